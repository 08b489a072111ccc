# Clock tree preparation

source $::env(WPQ_FLOW_DIR)/rules.tcl

# Estimate clock wires on M5, where the trunk is routed, instead of the
# platform's mixed-layer figure
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off their nets, so that the tree builder does not
# put the nine macros on a tree of their own. clock_repair.tcl hangs each
# macro on a leaf of its own slice once the tree is built.
set ::sram_clock_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {rclk wclk}} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            dict lappend ::sram_clock_nets [$net getName] $iterm
            $iterm disconnect
        }
    }
}
set pins 0
dict for {net iterms} $::sram_clock_nets {
    incr pins [llength $iterms]
}
puts "clock_prepare: took $pins SRAM clock pins off [dict size $::sram_clock_nets] nets"
if {$pins != 18} {
    error "clock_prepare: expected 18 SRAM clock pins, found $pins"
}

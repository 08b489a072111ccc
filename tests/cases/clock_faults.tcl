# Clock fault for the clock report

read_db $::env(CHECK_SOURCE_ODB)
set block [ord::get_db_block]

# Cut the core clock's pin from the tree it drives
set net [[$block findBTerm core_clk] getNet]
foreach iterm [$net getITerms] {
    puts "clock_faults: cut [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$net getName]"
    $iterm disconnect
}

write_db $::env(CHECK_ROUTED_ODB)

# wpq_channel

`wpq_channel` is the write-pending queue and wear-leveling mapper of one
phase-change media channel of a CXL memory-expansion controller. It takes line
reads, writes and persist barriers from the CXL transaction layer on its north
edge, holds writes in a queue inside the persistence domain, coalesces and
forwards from it, and drains it oldest first to the media sequencer on its
south edge, through a Start-Gap mapper with an online attack detector in each
of 16 regions. It is one flat block in SystemVerilog, built on the ASAP7 kit
at 900 MHz with OpenROAD-flow-scripts and the hooks in `flow/`, and placed four
times at the controller top.

![Routed block, run 28](runs/wpq_channel_routed.png)

**Release 1.0 is run 28, commit ea07e4d, and sign-off passes it.** Run 28
built the frozen design with `RELEASE=1 HANDOFF_RUN=28 make signoff
JOBS=8` in one start, in a fresh clone of ea07e4d with an empty build
folder, to GDS (2 h 24 min), and ran signoff's release run on it (`signoff
run signoff/wpq_channel.toml --release -j 8`, 43 min): **SIGNOFF PASS**, 29
checks passed, none open, and frozen, antenna, rebuilt, levels and faults
not applicable (record "Run 28: the closing run, from a clean checkout with
the wire edit"; release record "Release 1.0"). Slack is met in both modes at
every corner (+11.9 ps of setup at SS, +3.0 ps of hold at FF), as are slew
(283.8 ps worst at FF against 320 ps), port-register skew (40.9 ps from the
mean against 55.6 ps), static drop (0.89% on VDD, 0.90% on VSS, within the
3% limit and the block's 1.5% goal), routing, LVS, DRC, equivalence,
crossings, gatesim, mutants, coverage, power and the record of figures.

One target of the specification is **open**: the clock trunk below M5.
The rule script holds each segment below M5 to the via stack that a tree
pin on M1 needs to reach M5, with limits derived from the kit's tracks and
vias (46 nm on M2, 55 nm on M3, 84 nm on M4; specification, section
"Manufacturability rules"). Under that bound `make check-rules` counts 2,063
segments and 558.5 um of trunk wire outside the pin access on run 28's
layout, so release 1.0's rules item fails.

The flow's clock trunk stage is switched off at the head of `main`
(`WPQ_TRUNK = 0` in `flow/config.mk`), so the trunk is routed with the
signals as in release 1.0. The stage is deferred, and its scripts stay.
With it on, tree cells move so that every trunk pin has room for a stack,
the trunk is routed alone through one window per layer at each tree pin, a
slot one track wide that holds the planned piece and the router's
minimum-area patch, and its wiring is held as fixed wire through the
signals' route. The clock ports lie on M6. In run 30, a trial of the trunk
stage on run 29's global-route database, the trunk route left 14 segments
and 1.25 um outside the access (run 29: 387 and 20.9 um), with nine router
markers at three tree pins where the router takes another access point
than the database's preferred one (record "Clock trunk windows as slots,
and run 29's route read"). The signals' route with that trunk held ended
with no router violation and every fixed trunk wire kept (1 h 37 min,
43.0 GB), and the repair stage read -2.4 ps of setup and +5.4 ps of hold
before its three swaps (run 28: -22.8 and +0.8 ps, 77 swaps); the trunk
count there is the same 14 segments. The route stage's check then found one
M5 corner-spacing marker between a held trunk net and a signal net that the
router's own report had missed, so the stage would stop there. So the trunk
count is not zero yet, and `make signoff` from the head builds a layout that
no run has signed. Release 1.0 is built from its own commit, ea07e4d.

Run 27 had failed sign-off on one M3 corner-spacing marker that the
detailed router's own closing report had missed. That report is not a fresh
check: each worker of the router's later passes drops the markers in its
box and margin and adds back only those that its own check finds, and a box
without markers is not checked again. Release 1.0 mended the one net with a
scripted wire edit (`flow/eco_wire.tcl`, at ea07e4d). At the head, the edit
list is empty, and the route stage runs the router's checker over the whole
block in strips and stops on every marker that stands when checked again on
its own (`flow/route_check.tcl`). Its first run, on run 29's signal route,
found no marker that both of its passes report, and its fault case refused a
faulty route and named the edited net.

The first version of the repair stage destroyed the wires of every net on a
swapped cell. Sign-off's LVS found that on run 20 (103 nets open), and run 17,
whose setup sign-off after the repair was reported as passed, had 201 such
nets timed without parasitics; that result is withdrawn. The stage now makes
its swaps on the routed database as the router left it and stops if any
routed net loses its wire.

The block has one level, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL was frozen at 8012893, the RTL of release 1.0, and has changed since
only to mend six faults of release 1.0 (design review R24 to R29, commit
36333f7), which go into the next layout. Later RTL changes need a reason from
a report, a review or a failing test. The frozen floorplan is the outline
that 46% utilization gives this RTL, fixed in `flow/config.mk`
(`WPQ_FROZEN_CORE`):

| | Width | Height | Area |
|---|---|---|---|
| Core | 395.064 um | 98.820 um | 39,040.2 um2 |
| Die | 397.224 um | 100.980 um | 40,111.7 um2 |

Coverage has joined `make ci` with the freeze.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C | setup met at every corner in both modes: +11.9 ps at SS, +169.1 ps at TT, +233.7 ps at FF in func, after 55 swaps to SLVT in the repair stage (-22.8 ps before them) | sign-off `slack`, run 28 |
| Hold | 8 ps uncertainty, at FF too | met in both modes: +3.0 ps at FF, +19.3 ps at TT, +33.9 ps at SS, after 22 swaps to RVT in the repair stage (+0.8 ps before them) | sign-off `slack`, run 28 |
| Sustained throughput | 1 request per cycle | 1.0000 on the RTL, at every one of 700 seeds at 40 entries and 100 at 64, and with every line in one region; the bench, workload included, passes on the synthesized and the routed netlist | bench and `gatesim`, run 28; `make workload64`, run 28; seeds in run 21 |
| Read-hit latency | at most 6 cycles | 4 cycles | bench `+test=workload`, run 28 |
| Cells | about 50,000 | 98,180 after synthesis, 109,876 standard cells routed with scan, tree and repair (89,857 without buffers and ties) | sign-off `size` and `placement`, run 28 |
| Utilization at start | 46% | 46.39% with tap cells; 51.31% after routing | `make check-floorplan`, run 18; sign-off `placement`, run 28 |
| Outline | 4:1, long edges north and south | core 395.064 x 98.820 um, die 397.224 x 100.980 um (40,111.7 um2), frozen | sign-off `placement` and `goals`, run 28 |
| SLVT share | at most 35% of cells | 1.15% (1,265 of 109,876; 22 RVT from the repair stage's hold swaps) | `make check-vt`, run 28 |
| Power | | 87.3 mW on the workload at TT (61.3 internal, 11.2 switching, 11.9 clock, 1.3 leakage); the nine SRAMs take 58.5 mW of it, 6.5 mW each: 5.0 mW from their view and the 1.5 mW that the limits add to each | sign-off `power`, run 28 |
| Static IR drop | 3% per rail, block share 1.5% | 0.89% on VDD (6.22 mV, at the SRAM of slice 2), 0.90% on VSS (6.31 mV, at the SRAM of slice 0) | sign-off `ir` and `goals`, run 28 |
| Clock trunk below M5 | zero | **missed**: 2,063 segments, 558.5 um outside the pin access under the derived bound (464 segments, 296.9 um under the former halo); 910 access segments (32.8 um) reported apart; best figure at the head's trunk stage: 14 segments, 1.25 um on run 30's trunk route, with nine router markers at three pins | `make check-rules` on run 28's inputs; `scripts/check_rules.tcl` on run 30's trunk route |
| Cells missing padding | zero | 0 of 42,146 | `make check-rules`, run 28 |
| Shapes on reserved M7 tracks | zero | 0 on 1,552 tracks | `make check-rules`, run 28 |
| Slew, capacitance, fanout | Liberty and SDC limits | met: worst slew 283.8 ps at FF, 277.8 ps at SS against 320 ps; clock slew 47.9 ps against 60 ps; capacitance within at every corner; neither Liberty nor the SDC limits fanout | sign-off `electrical` and `clocks`, run 28 |
| Port registers against the mean clock arrival | within 5% of the period (55.6 ps) | all 2,371 `core_clk` port registers within: 40.9 ps from the 407.3 ps mean at SS, 31.5 ps at TT, 26.4 ps at FF; the 37 `csr_clk` port registers within 10.1 ps | sign-off `clocks`, run 28 |
| Clock-domain crossings | every crossing listed and checked | 79 crossings, 8 of 8 items | sign-off `crossings`, run 28 |
| DRC, LVS, routing | clean | pass: no routing marker, open or short after the repair stage's wire edit (run 27 failed on one M3 corner-spacing marker) | sign-off `drc`, `lvs`, `routing`, run 28 |
| Scan | 16 chains on `core_clk`, 1 on `csr_clk`, all shifting | 15 of 1,510, one of 1,511 and one of 37 registers, all shift in the routed netlist | `make scan-shift`, run 28 |
| Mutants | 26 of 30, 14 of 20 in control logic | 30 of 30 and 20 of 20 | sign-off `mutants`, run 28 (and `make mutants` at 14be167) |
| Coverage | 90% of lines and branches | 99.77% of lines, 99.15% of branches | sign-off `coverage`, run 28 |

`ENTRIES` is 40, the legal value (40 to 64) nearest the planned cell count.
Figures name their run: runs 20 and 21 are `make signoff` on the frozen RTL
(record "Runs 20 and 21: make signoff from a clean checkout"), run 24 all of
it again from a clean checkout in one go, runs 25 and 26 the closure changes
through routed runs, run 27 (commit a824ebe) `make signoff` in one start
with the global-route slew margin, and run 28 (commit ea07e4d, release 1.0)
`make signoff` in one start from a clean checkout with the wire edit and
signoff's release run. Run 28's sign-off figures equal run 27's (its slack
items read the same). Power and IR drop rest on the SRAMs' typical-only view
and the 1.5 mW that the limits add to each, so they are estimates.

## Open items

Every miss stands in `signoff/pending` with its figure. In short:

- Clock trunk below M5 (open): 2,063 segments and 558.5 um outside the pin access on run 28's layout. The trunk stage, now switched off and deferred, brought it to 14 segments and 1.25 um in run 30's trunk route, with nine router markers at three tree pins where the router takes an access point on the next M2 track; six M4 pieces at other pins pass their limit. Run 29's signal route with its held trunk, read since: -1.4 ps of setup and +5.8 ps of hold before the repair stage (run 28: -22.8 and +0.8), four swaps, and no marker from the route check; run 30's signal route with its trunk held ended clean, with -2.4 ps and +5.4 ps before three swaps. Neither layout has been signed off.
- Routing: the router's closing report can miss a marker (run 27). The route stage's check over the whole block (`flow/route_check.tcl`) ran on run 29's signal route with no marker, and on run 30's with one (M5 corner spacing between the trunk net `clknet_2_3__leaf_clock_htree_b1_16_4_net` and `net12577`); its fault case (`make check-route-faults`) refused a faulty route, by hand on run 29's build. Neither has run inside `make signoff`.
- Hold at FF is met by 3.0 ps after 22 swaps (run 28). Hold repair before routing still places about 4,600 buffers, mostly on input-port registers, whose minimum input delay is the specification's zero from the mean arrival.
- Port registers see about 407 ps of `core_clk` insertion at SS (run 28).

## Building and testing

You need the installed tools that the project uses: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys with read_slang, Verilator, Icarus Verilog, ImageMagick for the
layout pictures, and rumur (the Debian package of that name) for the protocol
models.

The test command, which CI runs, is:

    make ci

It runs the testbench, the mutant draw and coverage through sign-off and the
four-state reset check beside the flow. The early sign-off check starts on the
globally placed database, beside resizing and detailed placement, and the
placement report and the floorplan and scan check follow detailed placement.
CI passed in a fresh clone of 74e28d1 (the trunk stage of run 30's last
trial) with an empty HOME and an empty environment apart from PATH in
17 minutes 29 seconds (1,049 s), while run 30's trunk route took eight
threads of the same machine.
CI passed in a fresh clone of bf68a94 (the trunk trials' records) with an
empty HOME and an empty environment apart from PATH in 13 minutes 41 seconds
(820 s), while a small router probe shared the machine; in a fresh clone of
65edb2f (release 1.0's records) it took 770 s with no other run.
CI passed in a fresh clone of 7f6dcf1 with an empty HOME and an empty
environment apart from PATH in 17 minutes 45 seconds (1,065 s), while run
26's clock-tree stage took eight threads of the same machine. A fresh clone
of 64a1fc0 passed it the same way in 20 minutes 43 seconds (1,243 s), while
run 26's global placement ran with eight threads at the same time as CI's
own; CI's longest chain is synthesis, global placement (9 min 38 s there)
and the early check, which no commit since 7f6dcf1 touches. The last
landing's CI, which still ran the early check after detailed placement, took
1,383 s.

| Target | What it does |
|---|---|
| `make bench` | the twelve testbench runs on the RTL, through sign-off |
| `make mutants`, `make coverage` | the mutant draw and coverage, through sign-off |
| `make model` | the two Murphi models and their five fault variants (outside CI) |
| `make workload64` | the workload at 64 entries, outside sign-off |
| `make synth` to `make final` | the flow stages (`synth`, `floorplan`, `place`, `cts`, `grt`, `trunk`, `route`, `eco`, `final`), each saved under build/flow; `trunk` routes the clock trunk alone through stack windows, which `route` holds only with the trunk stage on (`WPQ_TRUNK = 1`; at the default 0 the trunk is routed with the signals), `route` routes the signals and runs the router's check over the block, `eco` repairs the routed database on extracted wires by threshold-voltage swaps that keep every wire (flow variant `eco`) and then makes the wire edits of `flow/eco_wire.txt`, and `final` writes the GDS from it |
| `make early` | sign-off's constraint and tap check on the globally placed database |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro placement, chains and layers |
| `make check-rules` | the manufacturability-rule counts on the routed database |
| `make check-vt` | the SLVT share of the routed database |
| `make clock-report` | clock insertion and skew of the routed database at SS, TT and FF, over all sinks, the SRAM clock pins and the port registers, and the slew at the clock trunk's loads, in build/flow/clock_report/clock_insertion.txt (`CLOCK_REPORT_ODB` names another database; run 24's table is in the run record "Run 24: clock insertion and skew") |
| `make four-state` | Icarus power-up run with no control output unknown after reset |
| `make scan-shift` | a pattern flushed through all 17 scan chains of the routed netlist in Icarus |
| `make handoff` | the hand-off views in build/flow/handoff: GDS, netlist, SPEF, constraints by mode and for the timing views, abstract LEF, a timing view at SS, TT and FF, and a manifest naming commit and run (`HANDOFF_RUN`) |
| `make handoff-views` | the same views from an existing results folder (`HANDOFF_SOURCE`, `HANDOFF_COMMIT`), without starting the layout |
| `make check-handoff-lef` | the abstract LEF against the routed database: outline, pins, supply straps and the reserved M7 tracks left open |
| `make check-handoff-lib` | the timing views' pins against the routed netlist |
| `make check-handoff-timing` | each timing view's port arcs against the block's own timing at its corner |
| `make handoff-top-trial` | four instances read from the LEF and each view, placed at the integration pitch, linked and timed |
| `make signoff` | everything from a clean checkout to GDS, sign-off in full and every project check, with verdicts in build/verdicts.txt; `RELEASE=1` makes its sign-off item signoff's release run (outside CI; 5 h 7 min on eight threads in run 24: 3 h 32 min to GDS, 1 h 3 min of sign-off; run 27: 3 h 17 min to GDS and 69 min of sign-off; run 28: 2 h 24 min to GDS and 43 min of release sign-off) |

Each project check also runs on a faulty input, which it must refuse
(`check-trunk-faults` for the trunk stage's stack plan, which must stop on a tree pin under an M5 strap, `check-rules-faults`, `check-vt-faults`, `check-floorplan-faults`,
`check-eco-faults` for the routed repair's swap check, `check-eco-wire-faults`
for the wire edit, which must refuse a net's route with one run lengthened to
under the minimum spacing from another net, `check-route-faults` for the
route stage's check, which must stop on that same lengthened run, `clock-report-faults`
for the clock report, `check-handoff-lef-faults`, `check-handoff-lib-faults`,
`check-handoff-timing-faults`, `handoff-top-trial-faults`, `bench-faults`
for the testbench's command-port comparison after core resets, and the
failing variants inside `four-state` and `scan-shift`).

build/ is best made a link to a cache folder, since a full run writes several
gigabytes.

## Documents

The specification is `doc/spec.rst`, with the ports and registers in
`doc/interface.rst`, the unit interfaces in `doc/units.rst`, the protocol
models in `doc/models.rst`, the design review in `doc/design_review.rst` and
the integration notes in `doc/integration.rst`. Each run that decided
something has a record in `runs/`, and `runs/runs.csv` lists them all.
`scripts/ir_model.sh` is the supply drop model that `flow/pdn.tcl` and two
records cite: it rebuilds a grid on a placed database and solves its drop, to
compare grids, and no target runs it. The scripts of earlier trials are gone
from the tree, and each record names the commit at which they ran.

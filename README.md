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

![Routed block, run 38](runs/wpq_channel_routed.png)

**Release 1.0 is run 28, commit ea07e4d, and sign-off passes it.** It was
built with `RELEASE=1 HANDOFF_RUN=28 make signoff JOBS=8` in one start, in a
fresh clone of ea07e4d with an empty build folder, and signoff's release run
on it said **SIGNOFF PASS** (record "Run 28: the closing run, from a clean
checkout with the wire edit"; release record "Release 1.0"). Its one open
target is the clock trunk below M5.

**The head of `main` is the repaired design, and sign-off passes it (run 38).**
It mends six RTL faults of release 1.0, three of which lose data or hang a
persist barrier under input that the interface specification allows, and
five faults of those mends, two of which return wrong data after a
sequencer reset (design review R24 to R29 and R31 to R35, each with its
test). A move keeps its buffer until its write is acknowledged, and the
block sends every move write lost in a sequencer reset again before any
queued command (specification, hazard rule 9). Three move buffers let one
region take the whole stream again at 75% writes. The flow builds a
balanced tree for the scan enable and times it at the shift budget (R30).

Run 38 built it in a fresh clone beside the checkout, with an empty build
folder, to GDS in 2 h 34 min, and `RECORD=1 HANDOFF_RUN=38 make signoff
JOBS=8` there says **SIGNOFF PASS** (28 passed): func setup +15.1 ps at SS,
shift setup +4.055 ns at SS, hold +3.3 ps at FF, port skew 33.7 ps at SS,
every bench run passing on the routed netlist, and the routed netlist proved
equal to the RTL (record "Run 38: the tree stage's clock-pin repair laid
out, SIGNOFF PASS"). The tree stage connects any register or clock-gate
clock pin that the tree builder leaves on no net to the nearest leaf net of
the core tree (`flow/clock_repair.tcl`); in run 38 it connected one. Every
project check passed except the clock-trunk rule count, which is open.
Signoff's release run has not been made on this design, so release 1.0
stays the release.

The clock trunk below M5 stays open: the rule script holds each segment
below M5 to the via stack that a tree pin on M1 needs to reach M5 (46 nm on
M2, 55 nm on M3, 84 nm on M4; specification, section "Manufacturability
rules"). The flow's own trunk stage is switched off (`WPQ_TRUNK = 0` in
`flow/config.mk`) and deferred, so the trunk is routed with the signals as
in release 1.0, and `make check-rules` counts 2,778 segments and 830.03 um
outside the pin access on run 38 (run 28: 2,063 segments, 558.5 um). With the stage on,
tree cells move so that every trunk pin has room for a stack, the trunk is
routed alone through one window per layer at each tree pin, and its wiring
is held through the signals' route. Its best trial, run 30 on run 29's
global-route database, left 14 segments and 1.25 um outside the access,
with nine router markers at three tree pins, and the route stage's check
then stopped on one M5 corner-spacing marker between a held trunk net and
a signal net (record "Clock trunk windows as slots, and run 29's route
read").

Run 27 had failed sign-off on one M3 corner-spacing marker that the
detailed router's own closing report had missed. That report is not a fresh
check: each worker of the router's later passes drops the markers in its
box and margin and adds back only those that its own check finds, and a box
without markers is not checked again. Release 1.0 mended the one net with a
scripted wire edit (`flow/eco_wire.tcl`, at ea07e4d). At the head, the eco
stage no longer runs the wire edit: `flow/eco_wire.tcl` and its empty list
`flow/eco_wire.txt` stay in the tree, outside the build and CI (`make
check-eco-wire-faults` runs the stage by hand on the route check's fault), and
release 1.0's edit runs at ea07e4d. The route stage runs the router's checker over the whole
block in strips and stops on every marker that stands when checked again on
its own (`flow/route_check.tcl`). On run 33's signal route, inside `make
signoff`, it found no marker that both of its passes report, and its fault
case refused a faulty route and named the edited net.

The first version of the repair stage destroyed the wires of every net on a
swapped cell. Sign-off's LVS found that on run 20 (103 nets open), and run 17,
whose setup sign-off after the repair was reported as passed, had 201 such
nets timed without parasitics; that result is withdrawn. The stage now makes
its swaps on the routed database as the router left it and stops if any
routed net loses its wire.

The block has one level, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL was frozen at 8012893, the RTL of release 1.0, and has changed since
only to mend six faults of release 1.0 (design review R24 to R29, commits
36333f7 and 57b2a99) and three faults of those mends (R31 to R33, b8c2a06,
with a declaration moved ahead of its use in 95c558a) and two faults found
after them (R34 and R35, 8354a91, with the slices' data registers taken off
reset in 7045387 to keep the floorplan), which run 38 laid out and sign-off passes. Later RTL
changes need a reason from a report, a review or a failing test.
The frozen floorplan is the outline that 46% utilization gave the frozen
RTL, fixed in `flow/config.mk` (`WPQ_FROZEN_CORE`). The repaired RTL fills it
to 46.80% at the start, within the floorplan check's 46 +- 1%, and the
locked die area keeps it from growing:

| | Width | Height | Area |
|---|---|---|---|
| Core | 395.064 um | 98.820 um | 39,040.2 um2 |
| Die | 397.224 um | 100.980 um | 40,111.7 um2 |

Coverage has joined `make ci` with the freeze.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C | func: setup met at every corner, +15.1 ps at SS, +181.4 ps at TT, +246.9 ps at FF, after 52 threshold swaps in the repair stage (+2.3 ps before them); shift: met, +4.055 ns at SS, +4.284 ns at TT, +4.411 ns at FF | sign-off `slack`, run 38 |
| Hold | 8 ps uncertainty, at FF too | met in both modes: +3.3 ps at FF, +14.7 ps at TT, +31.1 ps at SS | sign-off `slack`, run 38 |
| Sustained throughput | 1 request per cycle | 1.0000 on the RTL at 40 entries and at 64 (`make workload64`), and with every line in one region over 10,000 cycles, at 50% and at 75% writes; every bench run passes on the synthesized and the routed netlist | bench and `gatesim`, run 38 |
| Read-hit latency | at most 6 cycles | 4 cycles | bench `+test=workload`, run 38 |
| Cells | about 50,000 | 113,050 standard cells routed with scan, tree and repair | `make check-vt`, run 38 |
| Utilization at start | 46% | 46.80% with tap cells | `make check-floorplan`, run 38 |
| Outline | 4:1, long edges north and south | core 395.064 x 98.820 um, die 397.224 x 100.980 um (40,111.7 um2), frozen | sign-off `placement` and `goals`, run 38 |
| SLVT share | at most 35% of cells | 1.00% (1,131 of 113,050; 32 RVT) | `make check-vt`, run 38 |
| Power | | 88.8 mW on the sustained workload at TT, an estimate on the SRAMs' typical-only view | sign-off `power`, run 38 |
| Static IR drop | 3% per rail, block share 1.5% | 0.89% on VDD (6.25 mV), 0.91% on VSS (6.34 mV) | sign-off `ir` and `goals`, run 38 |
| Clock trunk below M5 | zero | **missed**: 2,754 segments, 838.55 um outside the pin access (run 28: 2,063, 558.5 um); 1,256 access segments (47.47 um) reported apart; the trunk stage is switched off, and its best trial left 14 segments, 1.25 um on run 30's trunk route | `make check-rules`, run 38; `scripts/check_rules.tcl` on run 30's trunk route |
| Cells missing padding | zero | 0 of 42,144 | `make check-rules`, run 38 |
| Shapes on reserved M7 tracks | zero | 0 on 1,552 tracks | `make check-rules`, run 38 |
| Slew, capacitance, fanout | Liberty and SDC limits | met in both modes at every corner: worst slew 275.2 ps at SS against 320 ps, capacitance 14.6 fF at FF against 23.0 fF; clock slew 37.7 ps at TT against 60 ps | sign-off `electrical` and `clocks`, run 38 |
| Port registers against the mean clock arrival | within 5% of the period (55.6 ps) | all 2,370 `core_clk` port registers within: 33.7 ps from the 424.8 ps mean at SS, 26.4 ps at TT, 22.4 ps at FF | sign-off `clocks`, run 38 |
| Clock-domain crossings | every crossing listed and checked | every crossing listed and passing, every register clocked, in both modes | sign-off `crossings`, run 38 |
| DRC, LVS, routing | clean | pass; the route stage's check found no marker | sign-off `drc`, `lvs`, `routing`, run 38; `flow/route_check.tcl`, run 38 |
| Scan | 16 chains on `core_clk`, 1 on `csr_clk`, all shifting | all 17 chains shift, 24,880 flops, none off a chain | `make scan-shift`, run 38 |
| Mutants | 26 of 30, 14 of 20 in control logic | 100% and 95% (one survivor, listed below) | sign-off `mutants`, run 38 |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.5% of branches | sign-off `coverage`, run 38 |

`ENTRIES` is 40, the legal value (40 to 64) nearest the planned cell count.
Figures name their run: run 28 (commit ea07e4d) is release 1.0, and run 38
is the repaired design, built at 264ea94 and signed off by `make signoff` at
648c869, which changes only `signoff/pending` (record "Run 38: the tree
stage's clock-pin repair laid out, SIGNOFF PASS"). Earlier runs are listed in `runs/runs.csv`. Power and IR
drop rest on the SRAMs' typical-only view and the 1.5 mW that the limits add
to each, so they are estimates.

## Open items

Every miss stands in `signoff/pending` with its figure. In short:

- Clock trunk below M5 (open, deferred): 2,754 segments and 838.55 um outside the pin access on run 38 with the trunk stage off. The stage brought it to 14 segments and 1.25 um in run 30's trunk route, with nine router markers at three tree pins, and the route stage's check then stopped on one M5 corner-spacing marker between a held trunk net and a signal net.
- Sending a lost move write again relies on the interface's rule that a sequencer ends its own reset with its counts at zero: if an acknowledgment of the original write came after the block re-entered Run, the write would go out twice and the second acknowledgment would count in `DROPPED`. The testbench's sequencer keeps the rule, and no test breaks it.
- Hold repair places about 6,200 cells, most of them on direct scan connections between one flop's QN and the next flop's SI (5,059 of 6,245 in run 35), which is what raised the count over release 1.0's 4,600.
- Port registers see about 425 ps of `core_clk` insertion at SS (run 38).
- One mutant survives in the control draw: `'!rewrite_found'` stuck at 1 in the drain's pick of the next lost move write to send again, which sends them in the opposite slot order. No rule orders those writes (they go to different lines, and every queued command waits for all of them), so no test of what the host and the media port see can tell the two apart.
- The slices' data registers behind the request register take no reset, so their contents and `host_rsp_data` and `media_wr_*` are unknown after reset until first loaded; the four-state check judges the control outputs only.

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
CI passed in a fresh clone of fad1604 (run 38's record) in 833 s, with an
empty HOME and an empty environment apart from PATH and FLOW_HOME, with no
other run on the machine.
CI passed in fresh clones of fa54868 (the repaired RTL with its tests) in
1,031 s and of bb7ea08 in 1,230 s, with an empty HOME and an empty
environment apart from PATH, while runs 33 and 34 shared the machine.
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
| `make synth` to `make final` | the flow stages (`synth`, `floorplan`, `place`, `cts`, `grt`, `trunk`, `route`, `eco`, `final`), each saved under build/flow; `trunk` routes the clock trunk alone through stack windows, which `route` holds only with the trunk stage on (`WPQ_TRUNK = 1`; at the default 0 the trunk is routed with the signals), `route` routes the signals and runs the router's check over the block, `eco` repairs the routed database on extracted wires by threshold-voltage swaps that keep every wire (flow variant `eco`), and `final` writes the GDS from it |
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
| `make signoff` | everything from a clean checkout to GDS, sign-off in full and every project check, with verdicts in build/verdicts.txt; `RELEASE=1` makes its sign-off item signoff's release run and `RECORD=1` has it write the run's figures to runs/signoff.csv (both outside CI; 5 h 7 min on eight threads in run 24: 3 h 32 min to GDS, 1 h 3 min of sign-off; run 27: 3 h 17 min to GDS and 69 min of sign-off; run 28: 2 h 24 min to GDS and 43 min of release sign-off) |

Each project check also runs on a faulty input, which it must refuse
(`check-trunk-faults` for the trunk stage's stack plan, which must stop on a tree pin under an M5 strap, `check-rules-faults`, `check-vt-faults`, `check-floorplan-faults`,
`check-eco-faults` for the routed repair's swap check, `check-route-faults` for the
route stage's check, which must stop on a net's route with one run lengthened
to under the minimum spacing from another net, `clock-report-faults`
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

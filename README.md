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

![Routed block, runs 21 and 24](runs/wpq_channel_routed.png)

The block is **not signed off**. The RTL is frozen (see below), and
`make signoff` has built it from a clean checkout of 288217d to GDS in one go,
the repair stage after routing included, and run sign-off in full in both
modes at SS, TT and FF (run 24, runs/13_closure_changes.rst). Its routed
database is bit for bit that of run 20, and its repair stage made the same
1,145 swaps to RVT and 29 to SLVT as run 23. Sign-off passed 25
checks, among them slack in both modes at every corner (+5.3 ps of setup at
SS, +0.6 ps of hold at FF), LVS, DRC, routing, equivalence, crossings,
gatesim, the bench on both netlists and the recorded figures, and left open
only the rows of `signoff/pending`: slew on one 113-load net in slice 6
(338 ps at FF against 320), static IR drop (3.10% on VDD against 3%, and so
the block's goal of 1.5%), and one reset register 79 ps ahead of the mean
clock arrival. Its verdict is SIGNOFF OPEN. Of the project checks, the rule
count failed on 880.9 um of clock-trunk wire below M5, and every other
project check passed.

Four changes to the flow have landed since (runs/13_closure_changes.rst),
each tried up to the stage that it touches and none yet through a routed
run: the tree stage holds every net to 64 loads, the port-clock step walks
the reset ports, each SRAM's supply straps stack straight to M8, and the
clock trunk's guide runs below M5 move to M5 and M6 ahead of detailed
routing.

The first version of the repair stage destroyed the wires of every net on a
swapped cell. Sign-off's LVS found that on run 20 (103 nets open), and run 17,
whose setup sign-off after the repair was reported as passed, had 201 such
nets timed without parasitics; that result is withdrawn. The stage now makes
its swaps on the routed database as the router left it and stops if any
routed net loses its wire.

The block has one level, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL is frozen: `rtl/` as of 8012893, unchanged since, built in runs 18
to 24. Later RTL changes need a reason from a report, a review or a failing
test. The frozen floorplan is the outline that 46% utilization gives this
RTL, fixed in `flow/config.mk` (`WPQ_FROZEN_CORE`):

| | Width | Height | Area |
|---|---|---|---|
| Core | 395.064 um | 98.820 um | 39,040.2 um2 |
| Die | 397.224 um | 100.980 um | 40,111.7 um2 |

Coverage has joined `make ci` with the freeze.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C | setup met at every corner in both modes: +10.1 ps at SS, +153.5 ps at TT, +215.8 ps at FF in func, after 29 swaps to SLVT in the repair stage (-28.3 ps before them); +5.3 ps at SS with the hold swaps too (run 23) | sign-off `slack`, runs 21, 23 and 24 |
| Hold | 8 ps uncertainty, at FF too | met with the repair stage's hold swaps: +0.6 ps at FF, +12.7 ps at TT, +20.7 ps at SS in both modes (run 23); -5.7 ps at FF on 27 input-port endpoints without them (run 21) | sign-off `slack`, runs 21, 23 and 24 |
| Sustained throughput | 1 request per cycle | 1.0000 on the RTL, at every one of 700 seeds at 40 entries and 100 at 64, and with every line in one region; the bench, workload included, passes on the synthesized and the routed netlist | bench and `gatesim`, run 21 |
| Read-hit latency | at most 6 cycles | 4 cycles | bench `+test=workload`, run 21 |
| Cells | about 50,000 | 98,180 after synthesis, 108,137 placed with scan, tree and repair | sign-off `size` and `placement`, run 21 |
| Utilization at start | 46% | 46.39% with tap cells; 50.5% after routing | `make check-floorplan`, run 18; sign-off `placement`, run 21 |
| Outline | 4:1, long edges north and south | core 395.064 x 98.820 um, die 397.224 x 100.980 um (40,111.7 um2), frozen | sign-off `placement`, run 21 |
| SLVT share | at most 35% of cells | 2.15% (2,328 of 108,137; 1,145 RVT from the repair stage's hold swaps) | `make check-vt`, run 24 (2.16% in run 21) |
| Power | | 87.1 mW on the workload at TT (61.1 internal, 11.1 switching, 11.7 clock, 1.4 leakage); the nine SRAMs take 58.5 mW of it, 6.5 mW each: 5.0 mW from their view and the 1.5 mW that the limits add to each | sign-off `power`, run 21 |
| Static IR drop | 3% per rail, block share 1.5% | 3.10% on VDD (21.7 mV, at the SRAM of slice 7), 2.91% on VSS | sign-off `ir` and `goals`, runs 21 and 24 |
| Clock trunk below M5 | zero | 2,867 segments, 880.9 um on 157 trunk nets | `make check-rules`, runs 21 and 24 |
| Cells missing padding | zero | 0 of 42,146 | `make check-rules`, run 21 |
| Shapes on reserved M7 tracks | zero | 0 on 1,552 tracks | `make check-rules`, run 21 |
| Slew, capacitance, fanout | Liberty and SDC limits | 31 pins over 320 ps at FF and 6 at TT in both modes, all on one 113-load net in slice 6 (worst 338.2 ps) | sign-off `electrical`, runs 21 and 24 |
| Port registers against the mean clock arrival | within 5% of the period (55.6 ps) | 2,368 of 2,369 within; `core_reset_delay[0]` 79.3 ps ahead at SS, 57.9 ps at TT | sign-off `clocks`, runs 21 and 24 |
| Clock-domain crossings | every crossing listed and checked | 79 crossings, 8 of 8 items | sign-off `crossings`, run 21 |
| DRC, LVS, routing | clean | pass; 0 router violations | sign-off `drc`, `lvs`, `routing`, run 21 |
| Scan | 16 chains on `core_clk`, 1 on `csr_clk`, all shifting | 15 of 1,510, one of 1,511 and one of 37 registers, all shift in the routed netlist | `make scan-shift`, run 20 |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30 and 20 of 20; the survivor changes only media port outputs while `media_cmd_valid` is low, which the interface leaves open | sign-off `mutants`, run 21 |
| Coverage | 90% of lines and branches | 99.16% of lines, 98.09% of branches | sign-off `coverage`, run 21 |

`ENTRIES` is 40, the legal value (40 to 64) nearest the planned cell count.
Figures name their run: runs 20 and 21 are `make signoff` on the frozen RTL
(runs/12_clean_rebuild.rst), runs 22 and 23 its repair stage with hold
swaps at two margins, and run 24 all of it again from a clean checkout in
one go (runs/13_closure_changes.rst). Power
and IR drop rest on the SRAMs' typical-only view and the 1.5 mW that the
limits add to each, so they are estimates.

## Open items

Every miss stands in `signoff/pending` with its figure. In short:

- Hold at FF is met by 0.6 ps only with 1,145 swaps to RVT after routing (run 23), and sign-off, one corner at a time, reads input-port paths more than 12 ps worse than the flow's two-corner session; the hold repair before routing should use sign-off's single-corner view.
- Slew on one 113-load net in slice 6 (runs 21 and 24). The tree stage now holds every net to 64 loads (runs/13_closure_changes.rst); tried from placement on through the tree, not yet from the tree stage, and not yet routed.
- Static IR drop of 3.10% at the SRAM of slice 7, against 3% and the goal of 1.5%. The SRAM's current crossed M6 and M8 to stacks beside the macro; each SRAM's straps now stack straight to M8, which a drop model of the project's own puts at about two thirds of the old drop at the SRAMs. Built into the floorplan, not yet through a run.
- `core_reset_delay[0]` is clocked 79 ps ahead of the mean arrival at SS: sign-off counts it as a port register, and the port-clock step skipped the reset ports. It now walks them; tried through the tree, not yet routed.
- Clock trunk below M5: the global router takes the clock layer range as a preference and gives trunk nets runs on M2 to M4. A step ahead of detailed routing now moves those guide runs to M5 and M6; not yet through a detailed route.
- Hold repair places about 4,500 to 5,200 buffers, mostly on input-port registers, whose minimum input delay is the specification's zero from the mean arrival.

## Building and testing

You need the installed tools that the project uses: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys with read_slang, Verilator, Icarus Verilog, ImageMagick for the
layout pictures, and rumur for the protocol models.

The test command, which CI runs, is:

    make ci

It runs the testbench, the mutant draw and coverage through sign-off beside
the flow through detailed placement, then the early sign-off check on the
placed database, the floorplan and scan check, and the four-state reset
check. It took 25 minutes in a fresh checkout of 1d19d28 with an empty HOME
and an empty environment apart from PATH, run at low priority beside run
24's repair stage and sign-off and a trial of the tree stage, against an aim
of 20 minutes (21 minutes for 335c8cf beside sign-off alone).

| Target | What it does |
|---|---|
| `make bench` | the twelve testbench runs on the RTL, through sign-off |
| `make mutants`, `make coverage` | the mutant draw and coverage, through sign-off |
| `make model` | the two Murphi models and their five fault variants (outside CI) |
| `make workload64` | the workload at 64 entries, outside sign-off |
| `make synth` to `make final` | the flow stages (`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`), each saved under build/flow; `eco` repairs the routed database on extracted wires by threshold-voltage swaps that keep every wire (flow variant `eco`), and `final` writes the GDS from it |
| `make early` | sign-off's constraint and tap check on the placed database |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro placement, chains and layers |
| `make check-rules` | the manufacturability-rule counts on the routed database |
| `make check-vt` | the SLVT share of the routed database |
| `make clock-report` | clock insertion and skew of the routed database at SS, TT and FF, over all sinks, the SRAM clock pins and the port registers, in build/flow/clock_report/clock_insertion.txt (`CLOCK_REPORT_ODB` names another database; run 24's table is in the run record "Run 24: clock insertion and skew") |
| `make four-state` | Icarus power-up run with no control output unknown after reset |
| `make scan-shift` | a pattern flushed through all 17 scan chains of the routed netlist in Icarus |
| `make handoff` | the hand-off views in build/flow/handoff: GDS, netlist, SPEF, constraints by mode and for the timing views, abstract LEF, a timing view at SS, TT and FF, and a manifest naming commit and run (`HANDOFF_RUN`) |
| `make handoff-views` | the same views from an existing results folder (`HANDOFF_SOURCE`, `HANDOFF_COMMIT`), without starting the layout |
| `make check-handoff-lef` | the abstract LEF against the routed database: outline, pins, supply straps and the reserved M7 tracks left open |
| `make check-handoff-lib` | the timing views' pins against the routed netlist |
| `make check-handoff-timing` | each timing view's port arcs against the block's own timing at its corner |
| `make handoff-top-trial` | four instances read from the LEF and each view, placed at the integration pitch, linked and timed |
| `make signoff` | everything from a clean checkout to GDS, sign-off in full and every project check, with verdicts in build/verdicts.txt (outside CI; 5 h 7 min on eight threads in run 24: 3 h 32 min to GDS, 1 h 3 min of sign-off) |

Each project check also runs on a faulty input, which it must refuse
(`check-rules-faults`, `check-vt-faults`, `check-floorplan-faults`,
`check-eco-faults` for the routed repair's swap check, `clock-report-faults`
for the clock report, `check-handoff-lef-faults`, `check-handoff-lib-faults`,
`check-handoff-timing-faults`, `handoff-top-trial-faults`, and the failing
variants inside `four-state` and `scan-shift`).

build/ is best made a link to a cache folder, since a full run writes several
gigabytes.

## Documents

The specification is `doc/spec.rst`, with the ports and registers in
`doc/interface.rst`, the unit interfaces in `doc/units.rst`, the protocol
models in `doc/models.rst`, the design review in `doc/design_review.rst` and
the integration notes in `doc/integration.rst`. Each run that decided
something has a record in `runs/`, and `runs/runs.csv` lists them all.
`experiments/` holds the scripts behind the trials in those records (a supply
drop model for comparing grids, the clock-trunk guide and wire counts, and
the stages of a clock path);
they are trials, not checks, and no target runs them.

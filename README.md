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

![Routed block, run 25](runs/wpq_channel_routed.png)

The block is **not signed off**. The RTL is frozen (see below). Run 25, the
last layout run, built the frozen design in a fresh clone with an empty build
folder to GDS and ran sign-off in full in both modes at SS, TT and FF and
every project check (record "Run 25: the closure changes through a routed
run"). It was built stage by stage while the changes landed, so it is the
layout of 2ad777d but was not made from a clean checkout in one go. Sign-off
passed 25 checks, among them slack in both modes at every corner (+10.6 ps of
setup at SS, +2.8 ps of hold at FF), LVS, DRC, routing, equivalence,
crossings, gatesim, mutants and power. Static drop (0.89% on VDD, 0.90% on
VSS) now meets the 3% limit and the block's 1.5% goal, and no pin breaks the
slew limit. The verdict was SIGNOFF FAIL, because three rows of
`signoff/pending` (slew, drop and the drop goal) had nothing left under them,
and one check stayed open: a `csr_req` synchronizer register clocked 56.2 ps
ahead of the mean arrival at SS, against 55.6 ps. The stale rows are removed,
and no full sign-off has run with the narrowed list. Of the project checks,
the rule count failed on 340.8 um of clock-trunk wire below M5 outside the
tree cells' pin access.

Three flow changes for the remaining misses have landed since run 25, none
yet run: every trunk guide below M5 away from the pins moves to M5 and M6,
the port-clock step walks the register port's inputs, and a repeater splits
the clock feed's 190 um run.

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
| Clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C | setup met at every corner in both modes: +10.6 ps at SS, +157.5 ps at TT, +218.6 ps at FF in func, after 19 swaps to SLVT in the repair stage (-12.6 ps before them) | sign-off `slack`, run 25 |
| Hold | 8 ps uncertainty, at FF too | met in both modes: +2.8 ps at FF, +18.7 ps at TT, +32.5 ps at SS, after 12 swaps to RVT in the repair stage (+0.5 ps before them) | sign-off `slack`, run 25 |
| Sustained throughput | 1 request per cycle | 1.0000 on the RTL, at every one of 700 seeds at 40 entries and 100 at 64, and with every line in one region; the bench, workload included, passes on the synthesized and the routed netlist | bench and `gatesim`, run 21 |
| Read-hit latency | at most 6 cycles | 4 cycles | bench `+test=workload`, run 21 |
| Cells | about 50,000 | 98,180 after synthesis, 109,019 standard cells routed with scan, tree and repair (89,857 without buffers and ties) | sign-off `size`, run 25 |
| Utilization at start | 46% | 46.39% with tap cells; 50.5% after routing | `make check-floorplan`, run 18; sign-off `placement`, run 21 |
| Outline | 4:1, long edges north and south | core 395.064 x 98.820 um, die 397.224 x 100.980 um (40,111.7 um2), frozen | sign-off `placement`, run 21 |
| SLVT share | at most 35% of cells | 1.08% (1,176 of 109,019; 12 RVT from the repair stage's hold swaps) | `make check-vt`, run 25 |
| Power | | 87.3 mW on the workload at TT (61.2 internal, 11.2 switching, 11.9 clock, 1.3 leakage); the nine SRAMs take 58.5 mW of it, 6.5 mW each: 5.0 mW from their view and the 1.5 mW that the limits add to each | sign-off `power`, run 25 |
| Static IR drop | 3% per rail, block share 1.5% | 0.89% on VDD (6.2 mV, at the SRAM of slice 2), 0.90% on VSS (6.3 mV, at the SRAM of slice 0); 3.9 mV at the worst standard cell | sign-off `ir` and `goals`, run 25 |
| Clock trunk below M5 | zero | 495 segments, 340.8 um outside the pin access on 167 trunk nets; 2,501 access segments (298.9 um) reported apart | `make check-rules`, run 25 |
| Cells missing padding | zero | 0 of 42,146 | `make check-rules`, run 21 |
| Shapes on reserved M7 tracks | zero | 0 on 1,552 tracks | `make check-rules`, run 21 |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over a limit at any corner; no net over 64 loads | sign-off `electrical`, run 25 |
| Port registers against the mean clock arrival | within 5% of the period (55.6 ps) | 2,370 of 2,371 within at SS; `u_csr_cdc/u_request_sync/first_stage` 56.2 ps ahead of the 401.8 ps mean at SS, within at TT (39.0 ps) | sign-off `clocks`, run 25 |
| Clock-domain crossings | every crossing listed and checked | 79 crossings, 8 of 8 items | sign-off `crossings`, run 21 |
| DRC, LVS, routing | clean | pass; 0 router violations | sign-off `drc`, `lvs`, `routing`, run 25 |
| Scan | 16 chains on `core_clk`, 1 on `csr_clk`, all shifting | 15 of 1,510, one of 1,511 and one of 37 registers, all shift in the routed netlist | `make scan-shift`, run 20 |
| Mutants | 26 of 30, 14 of 20 in control logic | 30 of 30 and 20 of 20 since the `core_reset` run compares the media command port after core resets in mid-traffic; run 25's draw left one survivor (no reset on one drain queue slot's info register, `rtl/wpq_drain.sv` line 389) | sign-off `mutants` by `make mutants` at 14be167 |
| Coverage | 90% of lines and branches | 99.16% of lines, 98.09% of branches | sign-off `coverage`, run 21 |

`ENTRIES` is 40, the legal value (40 to 64) nearest the planned cell count.
Figures name their run: runs 20 and 21 are `make signoff` on the frozen RTL
(record "Runs 20 and 21: make signoff from a clean checkout"), run 24 all of
it again from a clean checkout in one go, and run 25 the closure changes
through a routed run. Rows that name run 21 were not measured again since.
Power and IR drop rest on the SRAMs' typical-only view and the 1.5 mW that
the limits add to each, so they are estimates.

## Open items

Every miss stands in `signoff/pending` with its figure. In short:

- Port skew: the `csr_req` synchronizer's first stage is clocked 56.2 ps ahead of the mean arrival at SS against 55.6 ps (run 25). The port-clock step skipped the register port's inputs; it now walks them, not yet run.
- Clock trunk below M5: 340.8 um outside the pin access (run 25), mostly M4 joins between single-gcell guides that the guide step kept. Every trunk guide below M5 away from the pins now moves to M5 and M6, not yet through a detailed route.
- A full sign-off with the narrowed pending list has not run. Run 25's verdict was SIGNOFF FAIL only through the three rows that it closed.
- Hold at FF is met by 2.8 ps after 12 swaps (run 25). Pre-route hold estimates miss the routed clock arrivals by up to 41 ps on SRAM data paths (record "Closure diagnosis after run 24"), and hold repair still places about 5,000 buffers, mostly on input-port registers, whose minimum input delay is the specification's zero from the mean arrival.
- Port registers see about 400 ps of `core_clk` insertion at SS, two thirds of it in the H-tree (record "Run 24: clock insertion and skew"). A repeater on the feed's 190 um run has landed, not yet run.
- The hand-off views of run 25 pass their checks and the top-level read trial (record "Run 25: the closure changes through a routed run"), but they come from a run that is not signed off, and release 1.0 waits for the closing run. The integration notes still give run 24's clock and port figures.

## Building and testing

You need the installed tools that the project uses: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys with read_slang, Verilator, Icarus Verilog, ImageMagick for the
layout pictures, and rumur for the protocol models.

The test command, which CI runs, is:

    make ci

It runs the testbench, the mutant draw and coverage through sign-off and the
four-state reset check beside the flow. The early sign-off check starts on the
globally placed database, beside resizing and detailed placement, and the
placement report and the floorplan and scan check follow detailed placement.
CI passed in a fresh clone of 7f6dcf1 with an empty HOME and an empty
environment apart from PATH in 17 minutes 45 seconds (1,065 s), while run
26's clock-tree stage took eight threads of the same machine. The last
landing's CI, which still ran the early check after detailed placement, took
1,383 s.

| Target | What it does |
|---|---|
| `make bench` | the twelve testbench runs on the RTL, through sign-off |
| `make mutants`, `make coverage` | the mutant draw and coverage, through sign-off |
| `make model` | the two Murphi models and their five fault variants (outside CI) |
| `make workload64` | the workload at 64 entries, outside sign-off |
| `make synth` to `make final` | the flow stages (`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`), each saved under build/flow; `eco` repairs the routed database on extracted wires by threshold-voltage swaps that keep every wire (flow variant `eco`), and `final` writes the GDS from it |
| `make early` | sign-off's constraint and tap check on the globally placed database |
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
| `make signoff` | everything from a clean checkout to GDS, sign-off in full and every project check, with verdicts in build/verdicts.txt (outside CI; 5 h 7 min on eight threads in run 24: 3 h 32 min to GDS, 1 h 3 min of sign-off; run 25's sign-off took 65 min) |

Each project check also runs on a faulty input, which it must refuse
(`check-rules-faults`, `check-vt-faults`, `check-floorplan-faults`,
`check-eco-faults` for the routed repair's swap check, `clock-report-faults`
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
`experiments/` holds the scripts behind the trials in those records (a supply
drop model for comparing grids, the clock-trunk guide and wire counts, and
the stages of a clock path);
they are trials, not checks, and no target runs them.

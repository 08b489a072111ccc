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

![Routed block, run 16](runs/wpq_channel_routed.png)

The block is **not signed off**. The last block routed and signed off in
full is run 16, with the RTL before this round of changes. Its setup miss of
44.6 ps at SS on the one-cycle tag match was met on its rebuild (run 17) by
the new repair stage on the routed database, which swaps cells on the
failing paths to SLVT without touching a wire. Sign-off passed setup in every
mode and corner after its first version (56 swaps), which also swapped a
scan flop and broke hold by 2.4 ps at FF. Flops are now held out (76 swaps,
+10.1 ps in the stage's timing, not yet signed off). The RTL has since gained overlapping gap moves in
one region (design review R21), 16 read buffers and a drain write that may
leave beside a read miss (R22), which bring every workload seed and the
one-region run to one request per cycle, and `csr_ack` now falls with the
register-port reset pin (R23). Run 18 built that RTL at full size through
global route (setup +19.4 ps and hold +15.0 ps there, no overflow) and was
stopped in detailed routing to restart from the tree with a fix to the hold
session (run 19). Run 19 passed global route with setup +9.0 ps and hold
+14.4 ps and no overflow, and its detailed route had only started when this
was written.
Slew (49 pins over at SS after the swaps), the port-register clock spread, power, IR drop and one
manufacturability count are still open on the routed block.

The block has one level, so flat timing across a hierarchy does not apply.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C | -44.6 ps worst setup slack at SS in func on run 16 (71 endpoints); met at every corner in both modes after the repair stage on its rebuild (run 17, +10.2 ps in the stage's own timing) | sign-off `slack`, runs 16 and 17 |
| Hold | 8 ps uncertainty, at FF too | +3.7 ps at FF on run 16; run 17's first repair broke it by 2.4 ps with a swapped scan flop, and flops are now held out of the swaps (+3.7 ps in the stage's own timing) | sign-off `slack`, runs 16 and 17 |
| Sustained throughput | 1 request per cycle | 1.0000 on the RTL, at every one of 700 seeds at 40 entries and 100 at 64; 1.0000 with every line in one region (`one_region`); not yet run on run 18's netlists | bench, design review R21 and R22 |
| Read-hit latency | at most 6 cycles | 4 cycles | bench `+test=workload` |
| Cells | about 50,000 | 98,189 after synthesis (run 18; 77,869 in run 16) | runs 16 and 18 |
| Utilization at start | 46% | 46.39% | run 18, `make check-floorplan` |
| Outline | 4:1, long edges north and south | core 395.064 x 98.820 um (run 18; 357.372 x 89.370 um in run 16) | runs 16 and 18 |
| SLVT share | at most 35% of cells | 0.59% (508 of 85,672) | `make check-vt`, run 16 |
| Static IR drop | 3% per rail, block share 1.5% | not computed by sign-off (no workload activity on run 16's netlist); the flow's own analysis read 3.18% on VDD, 3.11% on VSS | run 16 |
| Clock trunk below M5 | zero | 2,313 segments, 654.2 um, of which 1,584 are via-stack jogs under 200 nm and about 95 run 1 to 30 um on M4 | `make check-rules`, runs 16 and 17 |
| Cells missing padding | zero | 0 of 32,988 | `make check-rules`, run 16 |
| Shapes on reserved M7 tracks | zero | 0 on 1,405 tracks | `make check-rules`, run 16 |
| Slew, capacitance, fanout | Liberty and SDC limits | 62 pins over 320 ps at SS on run 16, 49 after the repair stage on run 17 | sign-off `electrical`, runs 16 and 17 |
| Port registers against the mean clock arrival | within 5% of the period (55.6 ps) | 78.3 ps at SS on run 16; delay cells after the tree now take the earliest from 74 to 31 ps ahead of the mean in the estimate, not yet measured routed | sign-off `clocks`, run 16; runs/10_routed_repair.rst |
| Clock-domain crossings | every crossing listed and checked | 8 of 8 | sign-off `crossings` on run 16 |
| DRC, LVS, routing | clean | pass | sign-off `drc`, `lvs`, `routing`, run 16 |
| Scan | 16 chains on `core_clk`, 1 on `csr_clk`, all shifting | 16 of 1,198 and 1 of 35 registers, all shift in the routed netlist (run 16); 1,510 to 1,511 and 37 stitched in run 18 | `make scan-shift`, run 16; `make check-floorplan`, run 18 |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30 and 20 of 20; the survivor changes only media port outputs while `media_cmd_valid` is low, which the interface leaves open | sign-off `mutants` on the current RTL |
| Coverage | 90% of lines and branches | 99.16% of lines, 98.09% of branches | sign-off `coverage` on the current RTL and testbench |

`ENTRIES` is 40, the legal value (40 to 64) nearest the planned cell count.
Figures name their run. Runs 16 and 17 are the RTL of 1faac72 with the flow
of 8c508d4, and run 17 adds the repair stage of the current flow; run 18 is
the current RTL and flow. The IR figures from the flow rest on a
typical-only SRAM view and the flow's default activity, so they are
estimates.

## Open items

Every miss stands in `signoff/pending` with its figure. In short:

- Run 19 (the current RTL) is to be routed, repaired and signed off in full, with the netlist runs, power and IR.
- Hold repair after the tree places over 4,000 buffers, mostly on input-port registers whose minimum input delay is zero from the mean clock arrival; the minimum input delays and the 15 ps hold margin are to be reviewed.
- Slew after routing: the repair stage cannot upsize drivers without new wires, so the slew margin before routing has to cover it.
- Port-register clock spread after routing, with the delay cells placed after the tree.
- Manufacturability: clock-trunk wire below M5, from the global router's M4 guides near the trunk buffers' pins.
- The RTL freeze and the frozen outline wait for a routed and signed-off run of the current RTL.

## Building and testing

You need the installed tools that the project uses: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys with read_slang, Verilator, Icarus Verilog, ImageMagick for the
layout pictures, and rumur for the protocol models.

The test command, which CI runs, is:

    make ci

It runs the testbench and the mutant draw through sign-off beside the flow
through detailed placement, then the early sign-off check on the placed
database, the floorplan and scan check, and the four-state reset check. It
took 1,423 s (24 minutes) in a fresh checkout with an empty HOME, run at low
priority beside a detailed route, against an aim of 20 minutes.

| Target | What it does |
|---|---|
| `make bench` | the twelve testbench runs on the RTL, through sign-off |
| `make mutants`, `make coverage` | the mutant draw and coverage, through sign-off |
| `make model` | the two Murphi models and their five fault variants (outside CI) |
| `make workload64` | the workload at 64 entries, outside sign-off |
| `make synth` to `make final` | the flow stages (`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`), each saved under build/flow; `eco` repairs the routed database on extracted wires and routes the changed nets again (flow variant `eco`), and `final` writes the GDS from it |
| `make early` | sign-off's constraint and tap check on the placed database |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro placement, chains and layers |
| `make check-rules` | the manufacturability-rule counts on the routed database |
| `make check-vt` | the SLVT share of the routed database |
| `make four-state` | Icarus power-up run with no control output unknown after reset |
| `make scan-shift` | a pattern flushed through all 17 scan chains of the routed netlist in Icarus |
| `make handoff` | GDS, netlist, SPEF, constraints, abstract LEF and a timing view at each corner, in build/flow/handoff |
| `make signoff` | everything from a clean checkout to GDS, sign-off in full and every project check, with verdicts in build/verdicts.txt (outside CI, about three hours; not yet run end to end) |

Each project check also runs on a faulty input, which it must refuse
(`check-rules-faults`, `check-vt-faults`, `check-floorplan-faults`,
`check-eco-faults` for the routed repair's swap check, and the failing
variants inside `four-state` and `scan-shift`).

build/ is best made a link to a cache folder, since a full run writes several
gigabytes.

## Documents

The specification is `doc/spec.rst`, with the ports and registers in
`doc/interface.rst`, the unit interfaces in `doc/units.rst`, the protocol
models in `doc/models.rst`, the design review in `doc/design_review.rst` and
the integration notes in `doc/integration.rst`. Each run that decided
something has a record in `runs/`, and `runs/runs.csv` lists them all.

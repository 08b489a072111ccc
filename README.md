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

The block is **not signed off**. It is routed and streamed to GDS (run 16), and `signoff`
ran on it in full. Placement, the power grid, the macros, equivalence, LVS,
DRC, routing, hold at every corner and both modes pass, and so do the
clock-domain crossings with the entries added after the run. Setup misses by 44.6 ps at SS on the one-cycle tag match,
62 pins break the slew limit, the workload runs 0.9998 requests per cycle on
the netlist (so power and IR drop were not computed), three port registers
lie up to 78 ps from the mean clock arrival against 55.6 ps, one
manufacturability count is not zero, and a new stress run (`one_region`, design review R21)
fails at 0.41 requests per cycle, which keeps the mutant draw, coverage and
the netlist runs from running. The RTL is not frozen yet, because R21 needs
a change to the move engine.

The block has one level, so flat timing across a hierarchy does not apply.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C | -44.6 ps worst setup slack at SS in func, 71 of 41,298 endpoints; +166.7 ps at TT, +240.8 ps at FF; shift met at every corner | sign-off `slack`, run 16 |
| Hold | 8 ps uncertainty, at FF too | +24.0 ps at SS, +13.6 ps at TT, +3.7 ps at FF, both modes | sign-off `slack`, run 16 |
| Sustained throughput | 1 request per cycle | 1.0000 on the RTL; 0.9998 on the final netlist with sign-off's random stream; 0.41 with every line in one region (`one_region`) | bench, sign-off `power`, run 16 |
| Read-hit latency | at most 6 cycles | 4 cycles | bench `+test=workload` |
| Cells | about 50,000 | 77,869 after synthesis, 85,672 standard cells routed | run 16 |
| Utilization at start | 46% | 46.43% | run 16, `make check-floorplan` |
| Outline | 4:1, long edges north and south | core 357.372 x 89.370 um, die 359.532 x 91.530 um (32,908 um2) | run 16 |
| SLVT share | at most 35% of cells | 0.59% (508 of 85,672) | `make check-vt`, run 16 |
| Static IR drop | 3% per rail, block share 1.5% | not computed by sign-off (no workload activity); the flow's own analysis read 3.18% on VDD, 3.11% on VSS | run 16 |
| Clock trunk below M5 | zero | 2,313 segments, 654.2 um | `make check-rules`, run 16 |
| Cells missing padding | zero | 0 of 32,988 | `make check-rules`, run 16 |
| Shapes on reserved M7 tracks | zero | 0 on 1,405 tracks | `make check-rules`, run 16 |
| Slew, capacitance, fanout | Liberty and SDC limits | 62 pins over 320 ps at SS, 30 at TT, 36 at FF | sign-off `electrical`, run 16 |
| Port registers against the mean clock arrival | within 5% of the period (55.6 ps) | 78.3 ps at SS, 57.8 ps at TT, 3 of 2,367 registers over | sign-off `clocks`, run 16 |
| Clock-domain crossings | every crossing listed and checked | 8 of 8 | sign-off `crossings` after the run |
| DRC, LVS, routing | clean | pass | sign-off `drc`, `lvs`, `routing`, run 16 |
| Scan | 16 chains on `core_clk`, 1 on `csr_clk`, all shifting | 16 of 1,198 and 1 of 35 registers, all shift in the routed netlist | `make scan-shift`, run 16 |
| Mutants | 26 of 30, 14 of 20 in control logic | not run: the draw needs every bench run to pass | sign-off `mutants` |
| Coverage | 90% of lines and branches | not run, as for mutants | sign-off `coverage` |

`ENTRIES` is 40, the legal value (40 to 64) nearest the planned cell count,
since the design synthesized 55% above the estimate. The layout figures come from run 16 (runs/, flow of commit
8c508d4, with the global-route grid origin of d5f7819 as runs/09_first_route.rst
explains), the bench figures from the same commit, and the sign-off verdicts
from the full `signoff run` on run 16. The IR figures from the flow rest on a
typical-only SRAM view and the flow's default activity, so they are
estimates.

## Open items

Every miss stands in `signoff/pending` with its figure. In short:

- Setup at SS (-44.6 ps), slew (62 pins) and three early port registers (78 ps from the mean) after routing: an ECO on the routed database is the next step.
- Throughput: `one_region` (R21) needs overlapping moves in one region; the sustained workload has no margin, since the eight read buffers run out for two cycles on some random streams.
- Manufacturability: clock-trunk wire below M5 at pin access and three detours off the guides.
- Sign-off checks that need every bench run to pass (mutants, coverage, netlist runs), and power and IR, which need the workload to pass on the netlist.
- The RTL freeze and the frozen outline wait for the R21 change.

## Building and testing

You need the installed tools that the project uses: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys with read_slang, Verilator, Icarus Verilog, ImageMagick for the
layout pictures, and rumur for the protocol models.

The test command, which CI runs, is:

    make ci

It runs the testbench and the mutant draw through sign-off, the flow through
detailed placement, the early sign-off check on the placed database, the
floorplan and scan check, and the four-state reset check. It took 23 minutes
in a fresh checkout on this machine, against an aim of 20. While the
`one_region` run fails, the mutant draw stops at its first step and sign-off
reports the bench and the draw as open.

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
| `make signoff` | everything from a clean checkout to GDS, sign-off in full and every project check, with verdicts in build/verdicts.txt (outside CI, about three hours) |

Each project check also runs on a faulty input, which it must refuse
(`check-rules-faults`, `check-vt-faults`, `check-floorplan-faults`, and the
failing variants inside `four-state` and `scan-shift`).

build/ is best made a link to a cache folder, since a full run writes several
gigabytes.

## Documents

The specification is `doc/spec.rst`, with the ports and registers in
`doc/interface.rst`, the unit interfaces in `doc/units.rst`, the protocol
models in `doc/models.rst`, the design review in `doc/design_review.rst` and
the integration notes in `doc/integration.rst`. Each run that decided
something has a record in `runs/`, and `runs/runs.csv` lists them all.

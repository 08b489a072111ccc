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

![Placed block, run 6](runs/wpq_channel_placed.png)

The block is **not signed off**. It is placed on its designed floorplan with
scan chains stitched. A first stock clock tree has been built (runs 7 to 9),
but hold repair did not converge on the scan inputs and global routing was
stopped with overflow on the gated clock roots (run 10). The planned H-tree,
routing, GDS and the full sign-off run have not been done yet. The figures of
run 6 were taken before the flow constraints dropped setup checks from
`scan_en` (run 8), so a clean rebuild places slightly differently.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C | -1.8 ps worst setup slack at detailed placement, ideal clocks (limit for this stage -55 ps) | run 6 |
| Hold | 8 ps uncertainty, at FF too | +15.4 ps before any hold repair, ideal clocks, SS only; FF not run | run 6 |
| Sustained throughput | 1 request per cycle | 1.0000 at 40 entries and at 64 | bench `+test=workload`, `make workload64` |
| Read-hit latency | at most 6 cycles | 4 cycles | bench `+test=workload` |
| Cells | about 50,000 | 77,547 at 40 entries (87,842 at 64), first synthesis | flow synthesis |
| Utilization at start | 46% | 46.43% | run 6 |
| Outline | 4:1, long edges north and south | core 356.508 x 89.370 um, aspect 3.99 | run 6 |
| SLVT share | at most 35% of cells | 0.0% of 77,710 cells at placement | run 6 |
| Static IR drop | 3% per rail (block share 1.5%) | not run | |
| Manufacturability rules | zero in each count | not run (needs the routed database) | |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 16 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.6% of lines, 97.8% of branches | sign-off `coverage` |

`ENTRIES` is 40, the legal value (40 to 64) nearest the planned cell count,
since the design synthesized 55% above the estimate. The figures come from
commit 511278b for the bench and from run 6 (runs/, flow of commit a7b5127) for the layout. A CI run of commit 8de22fc in a fresh checkout gave the same placed slack.

## Building and testing

You need the installed tools that the project uses: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys with read_slang, Verilator, Icarus Verilog, and rumur for the
protocol models.

The test command, which CI runs, is:

    make ci

It runs the testbench and the mutant draw through sign-off, the flow through
detailed placement, the early sign-off check on the placed database, the
floorplan and scan check, and the four-state reset check. It took 41 minutes on this machine, against an aim of 20, most of it in the mutant draw (9 minutes) and placement.

| Target | What it does |
|---|---|
| `make bench` | the twelve testbench runs on the RTL, through sign-off |
| `make mutants`, `make coverage` | the mutant draw and coverage, through sign-off |
| `make model` | the two Murphi models and their five fault variants (outside CI) |
| `make workload64` | the workload at 64 entries, outside sign-off |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saved under build/flow |
| `make early` | sign-off's constraint and tap check on the placed database |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro placement, chains and layers |
| `make four-state` | Icarus power-up run with no control output unknown after reset, and its failing variant |

build/ is best made a link to a cache folder, since a full run writes several
gigabytes.

## Documents

The specification is `doc/spec.rst`, with the ports and registers in
`doc/interface.rst`, the unit interfaces in `doc/units.rst`, the protocol
models in `doc/models.rst`, the design review in `doc/design_review.rst` and
the integration notes in `doc/integration.rst`. Each run that decided
something has a record in `runs/`.

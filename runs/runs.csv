run,date,commit or note,stage reached,WNS ns,TNS ns,worst hold ns,overflow,DRC count,core area um2,cells
1,2026-12-20,RTL of e4beb24; flow uncommitted,floorplan (stopped in setup repair),-4.552,-18.932,not measured,not run,not run,31861,77546
2,2026-12-20,RTL of e4beb24; flow uncommitted,global placement (stopped in scan stitching),not measured,not measured,not measured,25.0 (0.62% of tiles),not run,31861,77546
3,2026-12-20,RTL of e4beb24; flow uncommitted,detailed placement,-0.0013,-0.0013,-0.0039 (ideal clocks),not recorded,not run,31861,77676
4,2026-12-20,RTL of e4beb24; flow uncommitted; M8 straps 0.6 um,detailed placement,-0.0013,-0.0013,-0.0039 (ideal clocks),24.9 (0.59% of tiles),not run,31861,77676
5,2026-12-20,RTL of e4beb24; flow uncommitted; scan ports buffered,detailed placement,-0.0018,-0.0025,0.0154 (ideal clocks),24.9 (0.59% of tiles),not run,31861,77710
6,2026-12-20,RTL of e4beb24; flow uncommitted; supplies connected after placement,detailed placement,-0.0018,-0.0025,0.0154 (ideal clocks),24.9 (0.59% of tiles),not run,31861,77710
7,2026-12-20,run 6 database; stock tree; scan enable timed at the core period,clock tree (stopped in setup repair),-0.3963 (before repair),-765.8 (before repair),-0.1431 (before repair),not run,not run,31861,82137
8,2026-12-20,run 6 database; stock tree; setup dropped from scan_en,clock tree (stopped in hold repair),0.0002,0.0000,-0.1203 (hold repair not converging),not run,not run,31861,98300 (about)
9,2026-12-20,run 6 database; stock tree; hold repair capped at 8% of instances,clock tree,-0.0002,-0.0002,-0.1204 (-46.3 ns in all),not run,not run,31861,89100 (about)
10,2026-12-20,run 9 database; clock range M5-M6 on every clock net that drives no register,global route (stopped in overflow iterations),not reached,not reached,not reached,226781 after five iterations (1260 tiles),not run,31861,89100 (about)
11,2026-12-20,run 6 database; H-tree to 16 taps; clock gates cloned to 24 registers,global route (report script stopped),0.0005,0.0,-0.0497 (hold repair capped at 8%),0 (24.15% usage),not run,31861,not recorded
12,2026-12-20,run 6 database; run 11 with scan chains ordered by clock group,clock tree (stopped after reading hold),not measured,not measured,-0.0821 (5083 endpoints before repair),not run,not run,31861,not recorded
13,2026-12-20,run 6 database; run 12 with SRAM clock buffers fed from the taps,global route (report script stopped),-0.0001,-0.0002,-0.0223 (hold repair capped at 8%),0 (25.72% usage),not run,31861,not recorded
14,2026-12-20,run 13 with the hold-repair cap at 20%,clock tree (stopped in hold repair),not recorded,not recorded,-0.0223 (not moving after 5563 buffers),not run,not run,31861,not recorded
15,2026-12-20,run 6 database; hold repaired in a session of its own with HB cells,detailed route (stopped with DRT-0255),-0.1569 (global route),-55.47 (global route),0.0066 (global route),0 (25.75% usage),not reached,31861,not recorded
16,2026-12-20,RTL of 1faac72; flow of 8c508d4 (global route with the grid origin of d5f7819),GDS and full sign-off,-0.0446 (sign-off SS; 71 endpoints),-0.847 (sign-off SS),0.0037 (sign-off FF),0 (25.63% usage),0 (router and DRC deck),31938,85672 standard cells
17,2026-12-20,rebuild of 0d9f10d (run 16) in an empty build folder; repair stage on the routed database tried,detailed route and repair stage (first repair stopped: incremental route rerouted every net),+0.0101 after 76 threshold-voltage swaps with flops held (repair stage; -0.0446 before),0.0 (repair stage; -0.847 before),0.0037 (repair stage at FF; -0.0024 in sign-off with flops swapped),0 (25.63% usage),0 (router),31938,85672 standard cells before the repair
18,2026-12-20,current RTL (R21 overlapping moves; 16 read buffers and the drain change of R22; R23) with the flow of 6c67108 up to routing,detailed route (stopped at 30% of the first pass with 9031 violations so that run 19 could start from the tree with the hold-session fix),+0.0194 (global route),0.0 (global route),0.0150 (global route at fast),0 (25.87% usage),not reached,39040,98189 after synthesis
19,2026-12-20,run 18 from the tree with clock wires on M5 in the hold session (flow of 1ab4d22),detailed route (started again from its global route in the next session; stopped after 39 minutes at 40.8 GB since run 20 repeats it bit for bit and two routers do not fit in 48 GB),+0.0090 (global route),0.0 (global route),0.0144 (global route at fast),0 (25.86% usage),not reached,39040,4903 + 318 hold buffers
20,2026-12-20,make signoff in a fresh clone of 7e99638 (RTL of 8012893),GDS and sign-off (stopped in sign-off after LVS found 103 nets open: the repair stage had destroyed the wires of every net on its 29 swapped cells),-0.0283 before the repair stage and +0.0101 after it (stage's own timing),-0.332 before the repair stage (stage's own timing),0.0006 (stage's own timing at fast),0 (25.86% usage),0 (router); LVS 103 opens,39040,108146 standard cells and 9 macros
21,2026-12-20,run 20's routed database with the repair stage of 335c8cf (swaps made on the untouched routed database); final stage and make signoff in the same checkout,GDS and full sign-off in both modes at SS TT and FF,setup met at every corner (sign-off),0.0 (sign-off),-0.0057 (sign-off FF; 27 endpoints),0 (25.86% usage),0 (router and DRC deck),39040,108146 standard cells and 9 macros
22,2026-12-20,run 21's routed database with hold swaps to RVT at a 12 ps margin in the repair stage (74 cells); final stage and sign-off's slack check only,GDS and sign-off --only slack,+0.0101 (sign-off SS),0.0 (sign-off),-0.00038 (sign-off FF; 4 endpoints),0 (25.86% usage),not run,39040,108146 standard cells and 9 macros
23,2026-12-20,run 21's routed database with hold swaps to RVT at a 25 ps margin in the repair stage (1145 cells); final stage then sign-off --only slack and sign-off in full with --record,GDS and full sign-off (24 passed; open: ir clocks electrical goals; record failed on a stale pending row),+0.0053 (sign-off SS),0.0 (sign-off),+0.0006 (sign-off FF),0 (25.86% usage),not run,39040,108146 standard cells and 9 macros
24,2026-12-20,make signoff JOBS=8 in a fresh clone of 288217d (RTL of 8012893),GDS and full sign-off in both modes at SS TT and FF in one go (SIGNOFF OPEN: 25 passed; open: ir clocks electrical goals),+0.0053 (sign-off SS),0.0 (sign-off),+0.0006 (sign-off FF),0 (25.86% usage),0 (router and DRC deck),39040,108146 standard cells and 9 macros
25,2026-12-21,fresh clone built stage by stage: synthesis at 30f5724; floorplan and placement at 28c091f; tree to route at 27d46c2; repair; final and make signoff JOBS=8 at 2ad777d (RTL of 8012893),GDS and full sign-off in both modes at SS TT and FF (SIGNOFF FAIL: 25 passed; failed ir electrical goals on stale pending rows only; open clocks port skew 56.2 ps against 55.6),+0.0106 (sign-off SS),0.0 (sign-off),+0.0028 (sign-off FF),0 (26.14% usage),0 (router and DRC deck),39040,109019 standard cells without tap fill and decap cells and 9 macros
26,2026-12-21,"make signoff JOBS=8 in a fresh clone of 64a1fc0, stopped in detailed route (DRT-0218 on 25 trunk nets); started again in the same clone at ecf225b from the guide step on (RTL of 8012893)",GDS and full sign-off in both modes at SS TT and FF (SIGNOFF FAIL: 28 passed; failed electrical on slew at TT and FF on one net; port skew closed at 41.1 ps),+0.0103 (sign-off SS),0.0 (sign-off),+0.0036 (sign-off FF),0 (26.16% usage),0 (router and DRC deck),39040,109249 standard cells without tap fill and decap cells and 9 macros
27,2026-12-21,make signoff JOBS=8 in one start in a fresh clone of a824ebe (RTL of 8012893),GDS and full sign-off in both modes at SS TT and FF in one go (SIGNOFF FAIL: 28 passed; failed routing on one M3 corner-spacing marker; slew closed at 283.8 ps),+0.0119 (sign-off SS),0.0 (sign-off),+0.0030 (sign-off FF),0 (26.16% usage),0 (router); 1 (sign-off routing check),39040,109876 standard cells without tap fill and decap cells and 9 macros
28,2026-12-22,RELEASE=1 HANDOFF_RUN=28 make signoff JOBS=8 in one start in a fresh clone of ea07e4d (RTL of 8012893),GDS and release-mode sign-off in both modes at SS TT and FF in one go (SIGNOFF PASS: 29 passed; none open; the wire edit cleared run 27's marker; project rules item fails on the clock trunk below M5),+0.0119 (sign-off SS),0.0 (sign-off),+0.0030 (sign-off FF),0 (26.16% usage),0 (router); 0 (sign-off routing check),39040,109876 standard cells without tap fill and decap cells and 9 macros
29,2026-12-22,copy of the working tree of 1ac6d35 (RTL of 8012893) from run 28's synthesis; started three times (trunk stage: 20 pins without room; tree stage: 2 cells without a site); third start to the trunk route,"trunk route (8 router markers; trunk check 387 segments and 20.90 um below M5 outside the access against 2,063 and 558.47 um in run 28); signal route with the trunk held: 0 violations, 169 trunk wires kept, 94 min, 42.0 GB; read on 2026-12-23 in a clone of bcde4ba: route check no marker in both passes, repair stage 4 swaps, final stage, clock report, check_rules 416 segments and 25.95 um; sign-off not run",+0.0108 (repair stage after 4 swaps; -0.0014 before),0.0 (repair stage),+0.0058 (repair stage),0 (global route),8 (trunk route); 0 (signal route); 0 (route check),39040,not counted
30,2026-12-23,trial build from run 29's global-route database with the trunk stage of 8a81202 and then 74e28d1 (RTL of 8012893); trunk route run four times,"trunk route, trial 4 (9 router markers on 3 nets; trunk check 14 segments and 1.25 um below M5 outside the access; 66 min, 29.3 GB); signal route with that trunk held: 0 violations, 169 trunk wires kept, 97 min, 43.0 GB; trunk check on it 14 segments, 1.25 um; repair stage 3 swaps; no final stage, sign-off not run",+0.0104 (repair stage after 3 swaps; -0.0024 before),0.0 (repair stage),+0.0054 (repair stage),0 (run 29's global route),9 (trunk route); 0 (signal route),39040,not counted
32,2026-12-24,HANDOFF_RUN=32 make signoff JOBS=8 in a fresh clone of 8c60471 (RTL of 36333f7),"stopped in the tree stage: CI on the same RTL found the start utilization at 47.11% (target 46 +- 1), and a trial bench found a barrier unanswered under reads every second cycle; RTL changed at 57b2a99",not measured,not measured,not measured,not run,not run,39040,not counted
33,2026-12-24,HANDOFF_RUN=33 make signoff JOBS=8 in a fresh clone of 57b2a99 (RTL of 57b2a99); sign-off pulled to fa54868 after the layout,"GDS in 3 h 14 min (start utilization 46.82%; 6,854 hold buffers; route check no marker); the repair stage left one hold path at -5.7 ps; release-mode sign-off stopped when run 34 began (slack failed on that path and on scan_en setup in shift mode)",+0.0100 (repair stage; -0.0125 before),0.0 (repair stage),-0.0057 (repair stage and sign-off FF),0 (26.63% usage),0 (router); 0 (route check),39040,110132 cells at global route
34,2026-12-24,"run 33's build copied; make final in a clone of 54933cd (repair stage with the launching-flop swap), then HANDOFF_RUN=34 make signoff JOBS=8 at bb7ea08 (layout inputs of 54933cd)","repair stage, final stage, make signoff: SIGNOFF FAIL (26 passed; slack OPEN on scan_en setup in shift mode, -2.329 ns at SS and -0.341 ns at TT; clocks failed on 4 clock pins at 61.5 ps slew at TT; record failed on figures recorded from an earlier run); every project check passed except rules (trunk)",+0.0100 (sign-off func SS); -2.3291 (sign-off shift SS),"-5580 (shift SS, pending)",+0.0039 (sign-off FF),0 (run 33),0 (run 33's router and route check),39040,110546 standard cells (check-vt)
35,2026-12-24,"HANDOFF_RUN=35 make signoff JOBS=8 in a fresh clone of 74b947e, pulled to 4ccc229 before the repair stage; sign-off rerun as RECORD=1 at f97d7c7 (layout inputs of 4ccc229)","GDS in 2 h 51 min; make signoff: SIGNOFF FAIL (27 passed; clocks failed on port skew at SS, 56.1 ps on the first stage of the cleared flag's synchronizer, at most 55.6); every project check passed except rules (trunk, 2,611 segments, 758.80 um)",+0.0110 (sign-off func SS); +4.0535 (sign-off shift SS),0.0 (sign-off),+0.0036 (sign-off FF),0 (26.52% usage),0 (router); 0 (route check),39040,112891 standard cells (check-vt)
36,2026-12-24,"RECORD=1 HANDOFF_RUN=36 make signoff JOBS=8 in a fresh clone of b8c2a06 (floorplan made first in the same folder), pulled to 95c558a before sign-off","GDS in 3 h 44 min; make signoff: SIGNOFF FAIL (26 passed; electrical failed on slew at 9 clock-gate SE pins, 353.7 ps at SS against 320); every project check passed except rules (trunk, 2,506 segments, 670.36 um)",+0.0140 (sign-off func SS); +3.9803 (sign-off shift SS),0.0 (sign-off),+0.0053 (sign-off FF),0,0 (router); 0 (route check),39040,113978 standard cells (check-vt)
37,2026-12-25,"make final JOBS=8 in a fresh clone of 7045387 beside the checkout, restarted at placement on bbb0722 (scan-enable tree top level), then pulled to 3352086 (tests and documents only) and RECORD=1 HANDOFF_RUN=37 make signoff JOBS=8","GDS in 3 h 27 min; make signoff: SIGNOFF FAIL (21 passed; slack, clocks and the slew limits met; structure, crossings, equiv, rtl, constrained and gatesim failed on one clock-gate clone CLK pin that the tree builder left unconnected, four unclocked registers; electrical failed only on the four stale slew pending rows); every project check passed except rules (trunk, 2,778 segments, 830.03 um) and scan-shift (chains 2 to 4 behind the unclocked registers)",+0.0180 (sign-off func SS); +4.0525 (sign-off shift SS),0.0 (sign-off),+0.0044 (sign-off FF),0 (26.05% usage),0 (router); 0 (route check),39040,113040 standard cells (check-vt)
38,2026-12-26,"RECORD=1 HANDOFF_RUN=38 make signoff JOBS=8 in a fresh clone of 264ea94 beside the checkout (tree stage with d287f16's clock-pin repair), pulled to 648c869 (signoff/pending only) during detailed routing","GDS in 2 h 34 min; make signoff: SIGNOFF PASS (28 passed); the tree stage reconnected the one CLK pin that the tree builder dropped; every project check passed except rules (trunk, 2,754 segments, 838.55 um)",+0.0151 (sign-off func SS); +4.0546 (sign-off shift SS),0.0 (sign-off),+0.0033 (sign-off FF),0 (26.05% usage),0 (router); 0 (route check),39040,113050 standard cells (check-vt)

run,date,commit or note,stage reached,WNS ns,TNS ns,worst hold ns,overflow,DRC count,core area um2,cells
1,2026-12-20,RTL of e4beb24; flow uncommitted,floorplan (stopped in setup repair),-4.552,-18.932,not measured,not run,not run,31861,77546
2,2026-12-20,RTL of e4beb24; flow uncommitted,global placement (stopped in scan stitching),not measured,not measured,not measured,25.0 (0.62% of tiles),not run,31861,77546
3,2026-12-20,RTL of e4beb24; flow uncommitted,detailed placement,-0.0013,-0.0013,-0.0039 (ideal clocks),not recorded,not run,31861,77676
4,2026-12-20,RTL of e4beb24; flow uncommitted; M8 straps 0.6 um,detailed placement,-0.0013,-0.0013,-0.0039 (ideal clocks),24.9 (0.59% of tiles),not run,31861,77676
5,2026-12-20,RTL of e4beb24; flow uncommitted; scan ports buffered,detailed placement,-0.0018,-0.0025,0.0154 (ideal clocks),24.9 (0.59% of tiles),not run,31861,77710
6,2026-12-20,RTL of e4beb24; flow uncommitted; supplies connected after placement,detailed placement,-0.0018,-0.0025,0.0154 (ideal clocks),24.9 (0.59% of tiles),not run,31861,77710

run,date,state,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,std-cell area um2,note
synth_m4,2026-12-22,6d5cae6 (RTL of 494f2ad),synthesis,,,,,,859759,"53,889 cells with the 9 macros, ABC buffers removed; MACS_PER_LANE 4"
place_outline_plan,2026-12-22,422f5ad (core 2570 x 1285),floorplan,,,,,,,"66% utilization of the planned L core after scan replacement; outline enlarged"
place_density_065,2026-12-22,422f5ad (PLACE_DENSITY 0.65),detailed placement,1.17,0.00,,,,,"slow corner, ideal clocks; courtyards half empty"
place_density_050,2026-12-22,422f5ad,detailed placement,1.25,0.00,-0.545,0,,987574,"slow corner, ideal clocks; fast-corner hold -0.234 ns; 55.3% of the L core; global-route trial with no overflow"

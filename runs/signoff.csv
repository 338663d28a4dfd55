name,figure,value
aberration_corrector,bench_iteration_cycles,10236
aberration_corrector,cell_area_um2,1.12978e+06
aberration_corrector,core_area_um2,4.04007e+06
aberration_corrector,die_area_um2,4.0996e+06
aberration_corrector,excepted_endpoints,280
aberration_corrector,exceptions,11
aberration_corrector,hold_slack_ns,0.033198
aberration_corrector,max_delays_ns,28.695
aberration_corrector,period_ns,8.695
aberration_corrector,power_mw,107.667
aberration_corrector,setup_slack_ns,0.358736
aberration_corrector,synth_cells,53880
aberration_corrector,timed_endpoints,51522
aberration_corrector,wire_length_um,2.98702e+06
aberration_corrector-0p1p3,bench_iteration_cycles,10236
aberration_corrector-0p1p3,cell_area_um2,1.07273e+06
aberration_corrector-0p1p3,core_area_um2,4.04007e+06
aberration_corrector-0p1p3,die_area_um2,4.0996e+06
aberration_corrector-0p1p3,excepted_endpoints,280
aberration_corrector-0p1p3,exceptions,11
aberration_corrector-0p1p3,hold_slack_ns,0.057717
aberration_corrector-0p1p3,max_delays_ns,28
aberration_corrector-0p1p3,period_ns,8
aberration_corrector-0p1p3,power_mw,98.9831
aberration_corrector-0p1p3,setup_slack_ns,0.459805
aberration_corrector-0p1p3,synth_cells,54403
aberration_corrector-0p1p3,timed_endpoints,51862
aberration_corrector-0p1p3,wire_length_um,3.06246e+06
aberration_corrector-0p1p4,bench_iteration_cycles,10236
aberration_corrector-0p1p4,cell_area_um2,1.07273e+06
aberration_corrector-0p1p4,core_area_um2,4.04007e+06
aberration_corrector-0p1p4,die_area_um2,4.0996e+06
aberration_corrector-0p1p4,excepted_endpoints,280
aberration_corrector-0p1p4,exceptions,11
aberration_corrector-0p1p4,hold_slack_ns,0.033893
aberration_corrector-0p1p4,max_delays_ns,28
aberration_corrector-0p1p4,period_ns,8
aberration_corrector-0p1p4,power_mw,100.004
aberration_corrector-0p1p4,setup_slack_ns,0.132527
aberration_corrector-0p1p4,synth_cells,54403
aberration_corrector-0p1p4,timed_endpoints,51862
aberration_corrector-0p1p4,wire_length_um,3.06246e+06
aberration_corrector_eco-0p1p3,bench_iteration_cycles,10236
aberration_corrector_eco-0p1p3,cell_area_um2,1.1318e+06
aberration_corrector_eco-0p1p3,core_area_um2,4.04007e+06
aberration_corrector_eco-0p1p3,die_area_um2,4.0996e+06
aberration_corrector_eco-0p1p3,excepted_endpoints,280
aberration_corrector_eco-0p1p3,exceptions,11
aberration_corrector_eco-0p1p3,hold_slack_ns,0.063858
aberration_corrector_eco-0p1p3,max_delays_ns,28.695
aberration_corrector_eco-0p1p3,period_ns,8.695
aberration_corrector_eco-0p1p3,power_mw,107.688
aberration_corrector_eco-0p1p3,setup_slack_ns,0.359991
aberration_corrector_eco-0p1p3,synth_cells,53880
aberration_corrector_eco-0p1p3,timed_endpoints,51522
aberration_corrector_eco-0p1p3,wire_length_um,2.99165e+06
aberration_corrector_eco-0p1p4,bench_iteration_cycles,10236
aberration_corrector_eco-0p1p4,cell_area_um2,1.1318e+06
aberration_corrector_eco-0p1p4,core_area_um2,4.04007e+06
aberration_corrector_eco-0p1p4,die_area_um2,4.0996e+06
aberration_corrector_eco-0p1p4,excepted_endpoints,280
aberration_corrector_eco-0p1p4,exceptions,11
aberration_corrector_eco-0p1p4,hold_slack_ns,0.013396
aberration_corrector_eco-0p1p4,max_delays_ns,28.695
aberration_corrector_eco-0p1p4,period_ns,8.695
aberration_corrector_eco-0p1p4,power_mw,108.787
aberration_corrector_eco-0p1p4,setup_slack_ns,0.01561
aberration_corrector_eco-0p1p4,synth_cells,53880
aberration_corrector_eco-0p1p4,timed_endpoints,51522
aberration_corrector_eco-0p1p4,wire_length_um,2.99165e+06

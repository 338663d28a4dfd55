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

name,figure,value
demod,bench_cycles,111788
demod,bench_segment_cycles,1024
demod,cell_area_um2,636927
demod,core_area_um2,6.09613e+06
demod,die_area_um2,6.20944e+06
demod,excepted_endpoints,3268
demod,exceptions,9
demod,hold_slack_ns,0.081921
demod,max_delays_ns,52.18
demod,period_ns,8.68
demod,power_mw,77.0496
demod,setup_slack_ns,0.255683
demod,synth_cells,27913
demod,timed_endpoints,21650
demod,wire_length_um,3.69896e+06
engine,bench_cycles,111788
engine,bench_segment_cycles,1024
engine,cell_area_um2,220504
engine,core_area_um2,385193
engine,die_area_um2,402329
engine,excepted_endpoints,0
engine,exceptions,4
engine,hold_slack_ns,0.037804
engine,period_ns,8.68
engine,power_mw,4.96659
engine,setup_slack_ns,2.205
engine,synth_cells,15849
engine,timed_endpoints,4760
engine,wire_length_um,524749

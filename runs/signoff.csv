name,figure,value
ccl_chip,bench_bist_cycles,10365
ccl_chip,bench_close_latency,24
ccl_chip,bench_line_cycles,2100
ccl_chip,cell_area_um2,722623
ccl_chip,core_area_um2,4.45543e+06
ccl_chip,die_area_um2,8.02597e+06
ccl_chip,excepted_endpoints,4012
ccl_chip,exceptions,23
ccl_chip,hold_slack_ns,-0.014897
ccl_chip,max_delays_ns,17.3915
ccl_chip,multicycles,1
ccl_chip,period_ns,8.6955
ccl_chip,power_mw,96.1295
ccl_chip,setup_slack_ns,-0.259192
ccl_chip,synth_cells,22811
ccl_chip,timed_endpoints,39099
ccl_chip,wire_length_um,2.3037e+06
defect_labeler,cell_area_um2,269106
defect_labeler,core_area_um2,872915
defect_labeler,die_area_um2,872915
defect_labeler,excepted_endpoints,0
defect_labeler,exceptions,4
defect_labeler,hold_slack_ns,0.005663
defect_labeler,period_ns,8.696
defect_labeler,power_mw,17.2103
defect_labeler,setup_slack_ns,0.419738
defect_labeler,synth_cells,12111
defect_labeler,timed_endpoints,22445
defect_labeler,wire_length_um,760744
object_labeler,cell_area_um2,429191
object_labeler,core_area_um2,1.11912e+06
object_labeler,die_area_um2,1.11912e+06
object_labeler,excepted_endpoints,0
object_labeler,exceptions,4
object_labeler,hold_slack_ns,0.013682
object_labeler,period_ns,8.696
object_labeler,power_mw,30.1031
object_labeler,setup_slack_ns,0.300377
object_labeler,synth_cells,20452
object_labeler,timed_endpoints,33411
object_labeler,wire_length_um,1.33311e+06

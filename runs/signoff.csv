name,figure,value
ccl_chip,bench_bist_cycles,10365
ccl_chip,bench_close_latency,24
ccl_chip,bench_line_cycles,2100
ccl_chip,cell_area_um2,524968
ccl_chip,core_area_um2,4.45543e+06
ccl_chip,die_area_um2,8.02597e+06
ccl_chip,excepted_endpoints,3538
ccl_chip,exceptions,23
ccl_chip,hold_slack_ns,0.108851
ccl_chip,max_delays_ns,17.3915
ccl_chip,multicycles,1
ccl_chip,period_ns,8.6955
ccl_chip,power_mw,62.6591
ccl_chip,setup_slack_ns,0.175101
ccl_chip,synth_cells,19068
ccl_chip,timed_endpoints,29705
ccl_chip,wire_length_um,1.56038e+06
defect_labeler,bench_bist_cycles,10365
defect_labeler,bench_close_latency,24
defect_labeler,bench_line_cycles,2100
defect_labeler,cell_area_um2,238472
defect_labeler,core_area_um2,872915
defect_labeler,die_area_um2,872915
defect_labeler,excepted_endpoints,0
defect_labeler,exceptions,4
defect_labeler,hold_slack_ns,0.052177
defect_labeler,period_ns,8.696
defect_labeler,power_mw,11.3074
defect_labeler,setup_slack_ns,0.494322
defect_labeler,synth_cells,10404
defect_labeler,timed_endpoints,21638
defect_labeler,wire_length_um,693680
object_labeler,bench_bist_cycles,10365
object_labeler,bench_close_latency,24
object_labeler,bench_line_cycles,2100
object_labeler,cell_area_um2,274169
object_labeler,core_area_um2,872915
object_labeler,die_area_um2,872915
object_labeler,excepted_endpoints,0
object_labeler,exceptions,4
object_labeler,hold_slack_ns,0.038363
object_labeler,period_ns,8.696
object_labeler,power_mw,11.6292
object_labeler,setup_slack_ns,0.279901
object_labeler,synth_cells,11945
object_labeler,timed_endpoints,24917
object_labeler,wire_length_um,846518

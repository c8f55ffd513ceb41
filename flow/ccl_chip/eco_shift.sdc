# ============================================================================
# eco_shift.sdc : shift constraints for the ECO's hold repair
# ============================================================================

source flow/ccl_chip/shift.sdc

# The repair's estimate of the input nets it reworked read 0.19 ns more hold
# slack than sign-off in top-20 (SCAN_IN into the first scan flip-flops), so
# those paths are repaired against data 0.3 ns earlier than the tester's.
# A larger margin on every path instead put 2,355 endpoints into repair in
# top-21 and stopped global routing on congestion.
set_input_delay {*}$test_clock -min 1.7 $test_inputs

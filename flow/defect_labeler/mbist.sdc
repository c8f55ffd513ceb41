# ============================================================================
# mbist.sdc : defect_labeler memory BIST mode constraints
# ============================================================================
source /opt/signoff/sdc.tcl

set period 8.696

# ---- Clock -----------------------------------------------------------------

create_clock -name CLK -period $period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks CLK]
set_clock_uncertainty -hold  0.05 [get_clocks CLK]

# ---- Mode ------------------------------------------------------------------

# Test mode and the scan enable are low, and bist_en stays high for the whole
# March run, so the collars hold their macros on the BIST inputs and only
# those paths are timed.
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_case_analysis 1 [get_ports bist_en]

# ---- On-chip variation -----------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---- Ports -----------------------------------------------------------------

set inputs  [all_inputs]
set outputs [all_outputs]
set data_inputs [delete_from_list $inputs [get_ports clk]]

set_driving_cell -lib_cell sg13g2_buf_4 $inputs
set_load 0.010 $outputs

# Every input reaches logic that fits in half the period, and every output
# leaves a register, so each side of the boundary gets half the period.
set outside [at_mean_arrival CLK]
set_input_delay  {*}$outside -max [expr {$period / 2.0}] $data_inputs
set_input_delay  {*}$outside -min 0.0                     $data_inputs
set_output_delay {*}$outside -max [expr {$period / 2.0}] $outputs
set_output_delay {*}$outside -min 0.0                     $outputs

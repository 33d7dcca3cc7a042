create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have a typical view only, so they take 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */ram_1r1w_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */ram_1r1w_128x64}]

# scan
if {$sdc_mode eq "func"} {
  # shift is the only mode that moves scan data, so function holds the scan enable low
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {rst_n in_* cfg_* ret_grant ret_copy scan_en scan_in*}]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# partition ports
# each port is registered on both sides, and each side gets half of the cycle
# left after uncertainty and the 100 ps hierarchy skew, 406 ps, so the other
# side's share and the skew stand outside as 941 - 28 - 406 = 507 ps
set partition_inputs [get_ports {rst_n in_valid in_first in_data* in_sequence* in_framing in_abort cfg_* ret_grant ret_copy}]
set partition_outputs [get_ports {in_free ret_request ret_valid ret_kind ret_data* sts_*}]
set_input_delay {*}$outside -max 507 $partition_inputs
set_input_delay {*}$outside -min 0 $partition_inputs
set_output_delay {*}$outside -max 507 $partition_outputs
set_output_delay {*}$outside -min 0 $partition_outputs

# scan ports
# the chains run straight from the top's scan pins, so in shift the top's
# tester budget of 4,000 ps and up to 2,000 ps of its wire stand outside, and in
# function the chain ends are timed like the other partition ports
if {$sdc_mode eq "shift"} {
  set_input_delay {*}$outside -max 6000 [get_ports {scan_en scan_in*}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
  set_output_delay {*}$outside -max 6000 [get_ports scan_out*]
  set_output_delay {*}$outside -min 0 [get_ports scan_out*]
} else {
  set_input_delay {*}$outside -max 507 [get_ports scan_in*]
  set_input_delay {*}$outside -min 0 [get_ports scan_in*]
  set_output_delay {*}$outside -max 507 [get_ports scan_out*]
  set_output_delay {*}$outside -min 0 [get_ports scan_out*]
}

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have a typical view only, so they take 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# scan
if {$sdc_mode eq "func"} {
  # shift is the only mode that moves scan data, so function holds the scan enable low
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk hclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# channel input, west edge
set_input_delay {*}$outside -max 423 [get_ports {ch_valid ch_data* ch_first ch_last}]
set_input_delay {*}$outside -min 0 [get_ports {ch_valid ch_data* ch_first ch_last}]
set_output_delay {*}$outside -max 423 [get_ports ch_ready]
set_output_delay {*}$outside -min 0 [get_ports ch_ready]

# decoded output, east edge
set_input_delay {*}$outside -max 376 [get_ports dec_ready]
set_input_delay {*}$outside -min 0 [get_ports dec_ready]
set_output_delay {*}$outside -max 376 [get_ports {dec_valid dec_data* dec_last dec_status*}]
set_output_delay {*}$outside -min 0 [get_ports {dec_valid dec_data* dec_last dec_status*}]

# fallback output, east edge
set_input_delay {*}$outside -max 470 [get_ports fb_ready]
set_input_delay {*}$outside -min 0 [get_ports fb_ready]
set_output_delay {*}$outside -max 470 [get_ports {fb_valid fb_data* fb_last fb_status*}]
set_output_delay {*}$outside -min 0 [get_ports {fb_valid fb_data* fb_last fb_status*}]

# pass-through, north in and south out
set_input_delay {*}$outside -max 517 [get_ports {pt_in_valid pt_in_data*}]
set_input_delay {*}$outside -min 0 [get_ports {pt_in_valid pt_in_data*}]
set_output_delay {*}$outside -max 517 [get_ports {pt_out_valid pt_out_data*}]
set_output_delay {*}$outside -min 0 [get_ports {pt_out_valid pt_out_data*}]

# AHB-Lite and its reset, north edge
set_input_delay {*}$fabric -max 1250 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hready ahb_hwdata* hresetn}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hready ahb_hwdata* hresetn}]
set_output_delay {*}$fabric -max 1250 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# core reset
# rst_n is asserted asynchronously and reaches only the reset synchronizers,
# whose release is timed inside the core domain, so its pin is bounded to one
# clk period and has no hold requirement
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clock domain crossings
# the handshake's request and acknowledge pass two-flop synchronizers, and the
# transfer register and counter snapshot are held stable while the other side
# samples them. the qualifying synchronizer output rises two capturing edges
# after its input at the earliest, so a bound of one capturing period keeps
# every crossing bit settled before it is taken, and no crossing has a hold
# requirement in either direction
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $hclk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# scan ports, south edge
# the tester takes 4,000 ps of the 10 ns shift cycle on each side. chains 0 to
# 38 are on clk and chain 39 on hclk, so each end is timed against its own
# clock and scan_en against both
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
if {$sdc_mode eq "shift"} {
  set_input_delay {*}$outside -max 4000 [get_ports [concat scan_en $core_scan_in]]
  set_input_delay {*}$outside -min 0 [get_ports [concat scan_en $core_scan_in]]
  set_output_delay {*}$outside -max 4000 [get_ports $core_scan_out]
  set_output_delay {*}$outside -min 0 [get_ports $core_scan_out]
  set_input_delay {*}$fabric -max 4000 [get_ports {scan_in[39]}]
  set_input_delay {*}$fabric -min 0 [get_ports {scan_in[39]}]
  set_input_delay {*}$fabric -max 4000 -add_delay [get_ports scan_en]
  set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
  set_output_delay {*}$fabric -max 4000 [get_ports {scan_out[39]}]
  set_output_delay {*}$fabric -min 0 [get_ports {scan_out[39]}]
} else {
  # the chain ends carry no data in function, but they still sit on flops and
  # partition pins, so they keep 100 ps outside because an end may cross from a
  # partition pin in the centre to the south edge
  set_input_delay {*}$outside -max 100 [get_ports $core_scan_in]
  set_input_delay {*}$outside -min 0 [get_ports $core_scan_in]
  set_output_delay {*}$outside -max 100 [get_ports $core_scan_out]
  set_output_delay {*}$outside -min 0 [get_ports $core_scan_out]

  # the hclk chain's ends keep the fabric clock's split of half its 2.5 ns
  # cycle outside, as the AHB ports do. their pins are on the south edge and
  # their flops in the register block under the north edge, and that crossing
  # fits in the other half
  set_input_delay {*}$fabric -max 1250 [get_ports {scan_in[39]}]
  set_input_delay {*}$fabric -min 0 [get_ports {scan_in[39]}]
  set_output_delay {*}$fabric -max 1250 [get_ports {scan_out[39]}]
  set_output_delay {*}$fabric -min 0 [get_ports {scan_out[39]}]
}

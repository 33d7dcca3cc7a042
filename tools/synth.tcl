lassign $argv level out_dir
if {$level ni {mussel_core mussel_top} || $out_dir eq ""} {
  error "usage: gatesyn tools/synth.tcl mussel_core|mussel_top OUT_DIR"
}
file mkdir $out_dir
set_thread_count 4

# slow corner cells
# LVT comes first, so flops and clock buffers are LVT; SLVT adds the faster
# logic and buffers only, never flops
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty [list \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz]

# macros
if {$level eq "mussel_core"} {
  read_liberty [list $lib_dir/fakeram_256x128.lib macros/ram_1r1w_128x64.lib]
} else {
  read_liberty [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib]
}

# DFFHQx4 and DFFLQx4 have no scan twin, and layout swaps every flop for one
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# sources
set sources [concat [lsort [glob rtl/common/*.sv]] [lsort [glob rtl/core/*.sv]]]
if {$level eq "mussel_top"} {
  set sources [concat $sources [lsort [glob rtl/top/*.sv]]]
  read_rtl -top mussel_top -blackbox mussel_core {*}$sources
} else {
  read_rtl -top mussel_core {*}$sources
}

# registers
# sign-off compares the netlist with the RTL register by register, so no
# register may be dropped, merged or inverted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc
synthesize -stages $out_dir/stages

# results
write_netlist $out_dir/synth.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv

# threshold mix of the standard cells, macros and partitions aside
set standard 0
set fast 0
set usage [open $out_dir/cells.txt]
foreach line [split [read $usage] \n] {
  if {[scan $line "%d %f %s" count area cell] != 3 || ![string match *_ASAP7_75t_* $cell]} continue
  incr standard $count
  if {[string match *_SL $cell]} { incr fast $count }
}
close $usage
set mix [open $out_dir/vt.txt w]
puts $mix "standard cells $standard"
puts $mix "SLVT cells $fast"
puts $mix [format "SLVT share %.1f%%" [expr {100.0 * $fast / max($standard, 1)}]]
close $mix

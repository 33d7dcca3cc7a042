source $::env(MUSSEL_HOME)/constraints/mussel_top_func.sdc

# The layout leaves scan_en free, so that repair also sees the shift paths.
# Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# Flat timing read the hold of the pass-through's input paths (pt_in to the
# stage flops, the chain heads to the output registers) 11.4 ps worse than the
# top alone at FF, because its reference register sits earlier (runs/19), so
# the layout repairs these paths against a minimum input delay 12 ps below
# sign-off's.
set_input_delay {*}$outside -min -12 [get_ports {pt_in_valid pt_in_data*}]
set_input_delay {*}$outside -min -12 [get_ports $core_scan_in]

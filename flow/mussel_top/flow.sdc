source $::env(MUSSEL_HOME)/constraints/mussel_top_func.sdc

# The layout leaves scan_en free, so that repair also sees the shift paths.
# Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

set sdc_mode func
set clk_period 941
source [file join [file dirname [info script]] mussel_core.sdc]

set sdc_mode shift
set clk_period 10000
source [file join [file dirname [info script]] mussel_core.sdc]

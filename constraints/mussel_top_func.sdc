set sdc_mode func
set clk_period 941
set hclk_period 2500
source [file join [file dirname [info script]] mussel_top.sdc]

# guayas_hes in functional mode

# core and fabric clocks, asynchronous to each other
source [file join [file dirname [info script]] core_period.sdc]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

source [file join [file dirname [info script]] common.sdc]

# scan_en is low whenever the block does its job, so the scan muxes and the clock
# gates' test enables are timed in their functional state.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] top_ports.sdc]

# hes_policy in functional mode

source [file join [file dirname [info script]] core_period.sdc]
create_clock -name clk -period $core_period [get_ports clk]

source [file join [file dirname [info script]] common.sdc]

# header and list SRAMs, a typical view only, derated to the corner
set srams [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
source [file join [file dirname [info script]] sram_corners.sdc]

# scan_en is low whenever the block does its job, so the scan muxes and the clock
# gates' test enables are timed in their functional state.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] partition_ports.sdc]

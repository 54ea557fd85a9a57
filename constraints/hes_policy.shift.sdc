# hes_policy in scan shift mode

create_clock -name clk -period 10000 [get_ports clk]

source [file join [file dirname [info script]] common.sdc]

# header and list SRAMs, a typical view only, derated to the corner
set srams [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
source [file join [file dirname [info script]] sram_corners.sdc]

# Shift mode holds scan_en high for the whole test, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] partition_ports.sdc]

# hes_policy in scan shift mode

create_clock -name clk -period 10000 [get_ports clk]

source [file join [file dirname [info script]] common.sdc]

# Both SRAMs have a typical-corner view only, so their delays get 10% each way.
set sram [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram

# Shift mode holds scan_en high for the whole test, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] partition_ports.sdc]

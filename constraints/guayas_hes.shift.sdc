# guayas_hes in scan shift mode

# The crossing bounds of the port constraints are one core period of the grade.
source [file join [file dirname [info script]] core_period.sdc]

# both clocks shift at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

source [file join [file dirname [info script]] common.sdc]

# Shift mode holds scan_en high for the whole test, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] top_ports.sdc]

# guayas_hes in the layout flow
#
# The functional constraints with scan_en left free, so that the flow times the
# shift paths between neighbouring scan flops and repairs their hold. Sign-off
# checks those paths in shift mode. Synthesis reads this file too.

source [file join [file dirname [info script]] guayas_hes.func.sdc]

unset_case_analysis [get_ports scan_en]

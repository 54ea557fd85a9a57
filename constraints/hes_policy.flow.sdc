# hes_policy in the layout flow
#
# The functional constraints with scan_en left free, so that the flow times the
# shift paths between neighbouring scan flops and repairs their hold. Sign-off
# checks those paths in shift mode. Synthesis reads this file too.

source [file join [file dirname [info script]] hes_policy.func.sdc]

unset_case_analysis [get_ports scan_en]

# Sign-off holds scan_en at 0 in func and at 1 in shift, so it times no path that starts
# at scan_en. The flow leaves the port free only to see both inputs of every scan flop,
# and cuts its own paths so that repair spends no cells on them. Timed at 909 ps as a
# functional input, scan_en to the clock gates' test enables once took the lane's repair
# after the tree 398 SLVT buffers.
set_false_path -from [get_ports scan_en]

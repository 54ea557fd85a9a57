# SRAM derates at each corner, for the SRAM library cells in srams
#
# The SRAMs have a typical view only (0.7 V, 25 C). Their delays and their setup
# and hold values are scaled to each corner by the kit's own flop and buffer
# ratios to typical, on the pessimistic side, with the 5% OCV and 10% for the
# missing view on top. The figures are those that flow/corner_ratios.py derives.
# Sign-off wants such an instance derated by 10% each way as a plain factor, so
# the early delay at SS and the late one at FF stay at 0.90 and 1.10.

# cell delay early and late, check early (hold) and late (setup)
set sram_derates {
  slow    {0.90 1.82 1.86 2.33}
  typical {0.85 1.16 1.16 1.16}
  fast    {0.58 1.10 1.16 1.28}
}

# Sign-off names its corner, and the flow's one-corner sessions set CORNERS to it.
# The layout flow has slow and fast loaded at once, and synthesis no corner, so
# they take the worst of their corners for delays and setup. Hold is repaired at
# the fast corner, and at SS the data paths into the SRAMs have 40 ps or more to
# spare, so the hold check takes the fast corner's figure: the slow one would have
# the flow repair 93 ps of SRAM hold at FF, where sign-off asks for 58.
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set sram_corners $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(CORNERS)]} {
  set sram_corners $::env(CORNERS)
} else {
  set sram_corners [dict keys $sram_derates]
}
lassign {1e9 0 0 0} delay_early delay_late hold_check setup_check
foreach corner $sram_corners {
  lassign [dict get $sram_derates $corner] early late hold setup
  set delay_early [expr {min($delay_early, $early)}]
  set delay_late [expr {max($delay_late, $late)}]
  set hold_check [expr {max($hold_check, $hold)}]
  set setup_check [expr {max($setup_check, $setup)}]
}
if {[llength $sram_corners] > 1 && "fast" in $sram_corners} {
  set hold_check [lindex [dict get $sram_derates fast] 2]
}

# An empty object list would derate every cell.
if {[llength $srams]} {
  set_timing_derate -early -cell_delay $delay_early $srams
  set_timing_derate -late -cell_delay $delay_late $srams
  set_timing_derate -early -cell_check $hold_check $srams
  set_timing_derate -late -cell_check $setup_check $srams
}

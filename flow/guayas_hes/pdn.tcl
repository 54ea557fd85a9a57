# Top power grid: an M8 and M9 mesh, M7 straps down to the policy's M6 straps and, through
# M6 straps over the lanes, to the lanes' M5 straps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $::env(HES_FLOW_DIR)/common/plan.tcl

# Rails in the columns and channels, M7 straps over the whole die, the mesh above. The M7
# pitch is a seventh of the way from the middle of the west column to the middle of the
# middle column, so a pair of straps stands on the middle of both, and every column wider
# than the pitch holds at least one pair for its rails. At an eighth the last pair fell on
# the east edge, and its via stacks from the rails shut 21 rewrite pins off from M6. The M8 straps stand 10.08 um apart,
# half the M9 pitch, so that no point of an M7 strap is more than about 5 um from M8:
# the policy's current reaches the top over its M6 straps and the M7 straps above them,
# and at 20.16 um the M7 segments between M8 straps held most of the top's drop.
set pitch [expr {($::plan(west_channel) / 2 + $::plan(lane_width) + $::plan(middle_channel) / 2) / 7}]
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.072 -pitch $pitch \
  -offset [expr {$::plan(west_channel) / 2 - 0.58}]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 10.08 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 20.16 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
# The stacks from the rails to M7 pass V6: its cuts are spread to 78 nm, as below, since
# the stock array sets them 34 nm apart and the V6 spacing rule asks for 45.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes: M6 straps across each copy join its M5 straps to the M7 straps. The V6 cuts are
# spread to 78 nm because the stock via array breaks the V6 spacing rule.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells hes_lane
add_pdn_stripe -grid lanes -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_connect -grid lanes -layers {M5 M6}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# policy: its own M6 straps meet the M7 straps
define_pdn_grid -name policy -voltage_domains CORE -macro -cells hes_policy
add_pdn_connect -grid policy -layers {M6 M7} -cut_pitch 0.078

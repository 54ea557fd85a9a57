# Partitions

source $::env(HES_FLOW_DIR)/common/plan.tcl

# Every copy of hes_lane and the policy goes where the plan puts its instance name. Lanes 2
# and 3 are mirrored about the x axis, so their policy pins face north.
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {hes_lane hes_policy}} {
    continue
  }
  set name [$inst getName]
  if {![info exists ::plan($name)]} {
    error "no place planned for $master $name"
  }
  lassign $::plan($name) x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Timing of a routed level at one corner, with the cells of VT_REVERT given back the
# flavour that they had before the stage that made them SLVT

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

proc fail {message} {
  puts "vt_revert: $message"
  exit 1
}

# Each line names an instance, its master now and the master to take. The flavours of a
# cell share one footprint, so the placement and the routes stay legal.
set reverted 0
if {[info exists ::env(VT_REVERT)] && $::env(VT_REVERT) ne ""} {
  set channel [open $::env(VT_REVERT)]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line name now wanted
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      fail "no instance $name"
    }
    if {[[$inst getMaster] getName] ne $now} {
      fail "$name is [[$inst getMaster] getName], not $now"
    }
    if {[get_lib_cells -quiet */$wanted] eq ""} {
      fail "no library cell $wanted for $name"
    }
    replace_cell [get_cells $name] [get_lib_cells */$wanted]
    incr reverted
  }
  close $channel
}

# The mode's constraints as sign-off reads them, at the grade's period from CORE_PERIOD
set mode $::env(VT_MODE)
set ::clock_tree_built 1
read_sdc $::env(HES_FLOW_DIR)/../constraints/$::env(DESIGN_NAME).$mode.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

set corner [lindex $::env(CORNERS) 0]
set result "$::env(DESIGN_NAME) $::env(VT_VARIANT) $reverted $mode $corner $::env(CORE_PERIOD)"
switch $corner {
  slow {
    set slack [sta::worst_slack_cmd max]
    report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end -digits 1
    append result " setup [format %.1f [sta::time_sta_ui $slack]]"
  }
  fast {
    set slack [sta::worst_slack_cmd min]
    report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format end -digits 1
    append result " hold [format %.1f [sta::time_sta_ui $slack]]"
  }
  default {
    fail "no corner slow or fast in CORNERS"
  }
}
puts $result
set channel [open $::env(VT_REPORT) a]
puts $channel $result
close $channel

# the design as timed, for the sign-off's own slack check
if {[info exists ::env(VT_DEF)] && $::env(VT_DEF) ne ""} {
  write_def $::env(VT_DEF)
}

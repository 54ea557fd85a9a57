# Synthesis of one level with gatesyn: gatesyn tools/synth.tcl LEVEL OUT_DIR SOURCES..

lassign $argv level out_dir
set sources [lrange $argv 2 end]
set root [file dirname [file dirname [file normalize [info script]]]]
file mkdir $out_dir

# slow corner, LVT and RVT ahead of SLVT, macros last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {LVT RVT SLVT} {
    lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    lappend cell_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $cell_libs
read_liberty [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib]

# DFFHQx4 has no scan twin. FAx1 is kept out because its sum output is slow
# (about 200 ps at SS into 5 fF), and the ECC parity trees mapped onto it
# failed setup behind the header SRAMs. The rest is what the platform bars:
# fractional drives, scan flops (swapped in after the floorplan) and clock
# gates, which the RTL instantiates through its own wrapper.
set_dont_use {DFFHQx4_* FAx1_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# The partitions are hardened on their own and stay instances at the top.
if {$level eq "guayas_hes"} {
    read_rtl -top $level -blackbox hes_lane -blackbox hes_policy $sources
    set_reset_inputs {rst_n hresetn}
} else {
    read_rtl -top $level $sources
    set_reset_inputs {rst_n}
}

# registers as written, so that the netlist pairs with the RTL bit by bit
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count 4

read_sdc -read_dir /opt/signoff $root/constraints/$level.flow.sdc

# The port delays count from the mean clock arrival at the registers, not from
# the clock pin, so the depth of the clock tree is not charged to port paths.
set_layout_estimate -figures {latency 0}

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv

# threshold-voltage mix, from the suffix of each cell name
set count [dict create LVT 0 RVT 0 SLVT 0 other 0]
foreach cell [get_cells *] {
    switch -glob -- [get_property $cell ref_name] {
        *_ASAP7_75t_L { dict incr count LVT }
        *_ASAP7_75t_R { dict incr count RVT }
        *_ASAP7_75t_SL { dict incr count SLVT }
        default { dict incr count other }
    }
}
set total [expr [join [dict values $count] +]]
set report [open $out_dir/vt.txt w]
puts $report "cells $total"
dict for {vt number} $count {
    puts $report [format "%-5s %6d %5.1f%%" $vt $number [expr {100.0 * $number / $total}]]
}
close $report

# The specification allows SLVT on at most 28% of the cells.
set slvt_share [expr {100.0 * [dict get $count SLVT] / $total}]
if {$slvt_share > 28.0} {
    error [format "SLVT holds %.1f%% of the cells of %s, over 28%%" $slvt_share $level]
}
write_netlist $out_dir/synth.v

# The layout reads one SDC file, so the copy holds the shared files in line.
set source_line {^source \[file join \[file dirname \[info script\]\] (\S+)\]$}
proc inline_sdc {path pattern} {
    set text ""
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        if {[regexp $pattern $line -> name]} {
            append text [inline_sdc [file join [file dirname $path] $name] $pattern]
        } else {
            append text $line \n
        }
    }
    close $channel
    return $text
}
set copy [open $out_dir/synth.sdc w]
puts $copy "# Written by tools/synth.tcl from constraints/$level.flow.sdc and the files it sources"
puts -nonewline $copy [inline_sdc $root/constraints/$level.flow.sdc $source_line]
close $copy

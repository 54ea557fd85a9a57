# Port budget of a hardened partition (hes_lane, hes_policy)
#
# Every partition port is registered inside the partition, so a bus between two
# partitions, or between a partition and a station of the top, is one
# register-to-register stage on clk. We split that stage in three:
#
#   launching partition   register to output pin           40% (400 ps at 1 GHz)
#   top level             wire and repeaters, and the      20% (200 ps)
#                         skew between the two partitions
#   receiving partition   input pin to register            40%, or about 350 ps
#                                                          after uncertainty and setup
#
# The top's share covers the longest hop that any placed copy sees: a lane pin
# across the 12 um channel to the policy, or a descriptor or rewrite pin routed
# over the neighbouring lane on M6 to its station (about 100 um). The lane's own
# paths do not change with its place, so the split holds in every lane
# position, mirrored or not. A station of the top has the whole 60% on its side.
#
# For hold, an output must not change before the edge. The 50 ps of skew
# planned at the slow corner becomes about 25 ps at the fast one, where cells
# are twice as fast, and the launching side keeps 8 ps of hold margin, so an
# input may change up to 20 ps before the receiving partition's mean clock
# arrival. The receiving side thus carries the hold repair of every bus. The
# shares scale with the period in shift mode, and the hold figures stay.

set period [get_property [get_clocks clk] period]
set inputs [all_inputs -no_clocks]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set_input_delay {*}$core -max [expr {0.6 * $period}] $inputs
set_input_delay {*}$core -min -20 $inputs
set_output_delay {*}$core -max [expr {0.6 * $period}] [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

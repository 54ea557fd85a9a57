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
# For hold, an output keeps its old value for 30 ps after the launching
# partition's mean clock arrival. Its register's clock to output at FF (about
# 24 ps after the early derate) and its output buffer give most of that, and the
# flow repairs an output that falls short. The 50 ps of skew planned at the slow
# corner becomes about 25 ps at the fast one, where cells are twice as fast, so
# an input may change from 5 ps after the receiving partition's mean clock
# arrival. A first budget let inputs change 20 ps before it, which left out the
# launching register and cost the lane three to four hold buffers on every input
# bit. The shares scale with the period in shift mode, and the hold figures stay.

set period [get_property [get_clocks clk] period]
set inputs [all_inputs -no_clocks]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set_input_delay {*}$core -max [expr {0.6 * $period}] $inputs
set_input_delay {*}$core -min 5 $inputs
set_output_delay {*}$core -max [expr {0.6 * $period}] [all_outputs]
set_output_delay {*}$core -min -30 [all_outputs]

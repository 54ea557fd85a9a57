# Port budgets and exceptions of guayas_hes, by interface

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# descriptors from the parser, on clk
set descriptor_in [get_ports {desc*_valid desc*_data*}]
set_input_delay {*}$core -max 400 $descriptor_in
set_input_delay {*}$core -min 0 $descriptor_in
set_output_delay {*}$core -max 450 [get_ports desc*_ready]
set_output_delay {*}$core -min 0 [get_ports desc*_ready]

# rewrites to the deparser, on clk
set_output_delay {*}$core -max 450 [get_ports rw*]
set_output_delay {*}$core -min 0 [get_ports rw*]

# AHB-Lite table port, on hclk
set ahb_in [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric -max 1250 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1250 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# Scan chains 0 to 24 shift on clk and chain 25 on hclk. Chains 0 to 21 pass
# straight through to the partitions, whose own budget takes 60% of the period
# at each end, so the scan ports and scan_en get 20% each way, as a share of
# the period of the port's own clock in both modes. That leaves about 40% for
# the wire between a north pin and a south lane.
set scan_delay [expr {0.20 * [get_property [get_clocks clk] period]}]
set fabric_scan_delay [expr {0.20 * [get_property [get_clocks hclk] period]}]
set fabric_scan [get_ports {scan_in[25] scan_out[25]}]
set core_scan_in [concat [get_ports scan_en] [delete_from_list [get_ports scan_in*] $fabric_scan]]
set core_scan_out [delete_from_list [get_ports scan_out*] $fabric_scan]
set_input_delay {*}$core -max $scan_delay $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $scan_delay $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max $fabric_scan_delay [get_ports {scan_in[25]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[25]}]
set_output_delay {*}$fabric -max $fabric_scan_delay [get_ports {scan_out[25]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[25]}]

# rst_n and hresetn reach the reset synchronizers, which clear at once and release
# on their own clock, and hresetn also the table port's wait flag, which samples it
# only with an offered transfer. The bound of one core period below replaces the
# recovery check, and removal has nothing to check. It bounds when a register that
# takes a synchronizer's output sees the fall, at the first or second edge after it,
# but not which of two such registers sees it first. The RTL allows for either: each
# output station takes it in one register, and a lane clears its output two edges
# after its partition copy. The input delays only give each port its domain's clock.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$fabric 0 [get_ports hresetn]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# A table command and its staging words cross from hclk to clk. The words are
# held still while the command is busy and are read only after the request has
# passed a two-flop synchronizer, so one core period bounds the skew between
# them. Hold has no meaning between the two asynchronous clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# The acknowledge, the core reset flag and the held read data cross back from
# clk to hclk. Read data is taken only after the synchronized acknowledge, so
# the same bound serves, and again hold has no meaning.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

include = "signoff/guayas_hes.limits.toml"
design = "design.json"

[files]
synth = "build/synth/guayas_hes/synth.v"
def = "build/pnr/guayas_hes/final.def"
gds = "build/pnr/guayas_hes/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name = "hes_lane"
lef = "build/pnr/hes_lane/hes_lane.lef"
gds = "build/pnr/hes_lane/final.gds"
lib = { slow = "build/pnr/hes_lane/hes_lane_slow.lib", fast = "build/pnr/hes_lane/hes_lane_fast.lib", typical = "build/pnr/hes_lane/hes_lane_typical.lib" }

[[macro]]
name = "hes_policy"
lef = "build/pnr/hes_policy/hes_policy.lef"
gds = "build/pnr/hes_policy/final.gds"
lib = { slow = "build/pnr/hes_policy/hes_policy_slow.lib", fast = "build/pnr/hes_policy/hes_policy_fast.lib", typical = "build/pnr/hes_policy/hes_policy_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/guayas_hes.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/guayas_hes.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
reason = "outside reset pins, each taken only by its domain's reset synchronizer"

# Scan ports pass through to the partitions' chains, which take 60% of the
# period at each end, so the top keeps 20% each way.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# the functional budgets hold in shift mode too
[[timing.port]]
name = "desc*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "rw*"
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_port.request", "u_table_controller.acknowledge", "u_table_controller.busy", "core_in_reset"]
reason = "handshake levels of the table port and the core reset level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_port.command", "u_ahb_port.g_data_word[*].stored"]
reason = "command and staging words are held still while the request is high, and the core copies them once on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_table_controller.read_uncorrectable", "u_table_controller.g_read_word[*].stored"]
reason = "held read data and its result are stable while the acknowledge is high, and the fabric copies them on the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave needs only HTRANS[1] to tell a transfer from IDLE or BUSY; bit 0 stays a port so that the bus connects as the protocol defines it"

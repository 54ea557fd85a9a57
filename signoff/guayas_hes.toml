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

# Bumps: one a rail every 40 um along each M9 strap (straps every 20.16 um),
# y = 20 to 340 um, as the plan's power grid section places them.
[power]
sources.VDD = [
  ["M9", 6.6, 20.0], ["M9", 6.6, 60.0], ["M9", 6.6, 100.0],
  ["M9", 6.6, 140.0], ["M9", 6.6, 180.0], ["M9", 6.6, 220.0],
  ["M9", 6.6, 260.0], ["M9", 6.6, 300.0], ["M9", 6.6, 340.0],
  ["M9", 26.76, 20.0], ["M9", 26.76, 60.0], ["M9", 26.76, 100.0],
  ["M9", 26.76, 140.0], ["M9", 26.76, 180.0], ["M9", 26.76, 220.0],
  ["M9", 26.76, 260.0], ["M9", 26.76, 300.0], ["M9", 26.76, 340.0],
  ["M9", 46.92, 20.0], ["M9", 46.92, 60.0], ["M9", 46.92, 100.0],
  ["M9", 46.92, 140.0], ["M9", 46.92, 180.0], ["M9", 46.92, 220.0],
  ["M9", 46.92, 260.0], ["M9", 46.92, 300.0], ["M9", 46.92, 340.0],
  ["M9", 67.08, 20.0], ["M9", 67.08, 60.0], ["M9", 67.08, 100.0],
  ["M9", 67.08, 140.0], ["M9", 67.08, 180.0], ["M9", 67.08, 220.0],
  ["M9", 67.08, 260.0], ["M9", 67.08, 300.0], ["M9", 67.08, 340.0],
  ["M9", 87.24, 20.0], ["M9", 87.24, 60.0], ["M9", 87.24, 100.0],
  ["M9", 87.24, 140.0], ["M9", 87.24, 180.0], ["M9", 87.24, 220.0],
  ["M9", 87.24, 260.0], ["M9", 87.24, 300.0], ["M9", 87.24, 340.0],
  ["M9", 107.4, 20.0], ["M9", 107.4, 60.0], ["M9", 107.4, 100.0],
  ["M9", 107.4, 140.0], ["M9", 107.4, 180.0], ["M9", 107.4, 220.0],
  ["M9", 107.4, 260.0], ["M9", 107.4, 300.0], ["M9", 107.4, 340.0],
  ["M9", 127.56, 20.0], ["M9", 127.56, 60.0], ["M9", 127.56, 100.0],
  ["M9", 127.56, 140.0], ["M9", 127.56, 180.0], ["M9", 127.56, 220.0],
  ["M9", 127.56, 260.0], ["M9", 127.56, 300.0], ["M9", 127.56, 340.0],
  ["M9", 147.72, 20.0], ["M9", 147.72, 60.0], ["M9", 147.72, 100.0],
  ["M9", 147.72, 140.0], ["M9", 147.72, 180.0], ["M9", 147.72, 220.0],
  ["M9", 147.72, 260.0], ["M9", 147.72, 300.0], ["M9", 147.72, 340.0],
  ["M9", 167.88, 20.0], ["M9", 167.88, 60.0], ["M9", 167.88, 100.0],
  ["M9", 167.88, 140.0], ["M9", 167.88, 180.0], ["M9", 167.88, 220.0],
  ["M9", 167.88, 260.0], ["M9", 167.88, 300.0], ["M9", 167.88, 340.0],
]
sources.VSS = [
  ["M9", 4.0, 20.0], ["M9", 4.0, 60.0], ["M9", 4.0, 100.0],
  ["M9", 4.0, 140.0], ["M9", 4.0, 180.0], ["M9", 4.0, 220.0],
  ["M9", 4.0, 260.0], ["M9", 4.0, 300.0], ["M9", 4.0, 340.0],
  ["M9", 24.16, 20.0], ["M9", 24.16, 60.0], ["M9", 24.16, 100.0],
  ["M9", 24.16, 140.0], ["M9", 24.16, 180.0], ["M9", 24.16, 220.0],
  ["M9", 24.16, 260.0], ["M9", 24.16, 300.0], ["M9", 24.16, 340.0],
  ["M9", 44.32, 20.0], ["M9", 44.32, 60.0], ["M9", 44.32, 100.0],
  ["M9", 44.32, 140.0], ["M9", 44.32, 180.0], ["M9", 44.32, 220.0],
  ["M9", 44.32, 260.0], ["M9", 44.32, 300.0], ["M9", 44.32, 340.0],
  ["M9", 64.48, 20.0], ["M9", 64.48, 60.0], ["M9", 64.48, 100.0],
  ["M9", 64.48, 140.0], ["M9", 64.48, 180.0], ["M9", 64.48, 220.0],
  ["M9", 64.48, 260.0], ["M9", 64.48, 300.0], ["M9", 64.48, 340.0],
  ["M9", 84.64, 20.0], ["M9", 84.64, 60.0], ["M9", 84.64, 100.0],
  ["M9", 84.64, 140.0], ["M9", 84.64, 180.0], ["M9", 84.64, 220.0],
  ["M9", 84.64, 260.0], ["M9", 84.64, 300.0], ["M9", 84.64, 340.0],
  ["M9", 104.8, 20.0], ["M9", 104.8, 60.0], ["M9", 104.8, 100.0],
  ["M9", 104.8, 140.0], ["M9", 104.8, 180.0], ["M9", 104.8, 220.0],
  ["M9", 104.8, 260.0], ["M9", 104.8, 300.0], ["M9", 104.8, 340.0],
  ["M9", 124.96, 20.0], ["M9", 124.96, 60.0], ["M9", 124.96, 100.0],
  ["M9", 124.96, 140.0], ["M9", 124.96, 180.0], ["M9", 124.96, 220.0],
  ["M9", 124.96, 260.0], ["M9", 124.96, 300.0], ["M9", 124.96, 340.0],
  ["M9", 145.12, 20.0], ["M9", 145.12, 60.0], ["M9", 145.12, 100.0],
  ["M9", 145.12, 140.0], ["M9", 145.12, 180.0], ["M9", 145.12, 220.0],
  ["M9", 145.12, 260.0], ["M9", 145.12, 300.0], ["M9", 145.12, 340.0],
  ["M9", 165.28, 20.0], ["M9", 165.28, 60.0], ["M9", 165.28, 100.0],
  ["M9", 165.28, 140.0], ["M9", 165.28, 180.0], ["M9", 165.28, 220.0],
  ["M9", 165.28, 260.0], ["M9", 165.28, 300.0], ["M9", 165.28, 340.0],
]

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

# begin of the section written by flow/guayas_hes/bumps.py; do not edit by hand
# Bumps of the plan's power grid section: rows 20 um apart, alternating between the
# rails, on each of nine strap pairs (VDD at y = 20 to 340 um, VSS at 40 to 320 um);
# a 16 um pad feeds its strap at ten points 1.6 um apart.
[power]
sources.VDD = [
  ["M9", 6.6, 12.8], ["M9", 6.6, 14.4], ["M9", 6.6, 16], ["M9", 6.6, 17.6],
  ["M9", 6.6, 19.2], ["M9", 6.6, 20.8], ["M9", 6.6, 22.4], ["M9", 6.6, 24],
  ["M9", 6.6, 25.6], ["M9", 6.6, 27.2], ["M9", 6.6, 52.8], ["M9", 6.6, 54.4],
  ["M9", 6.6, 56], ["M9", 6.6, 57.6], ["M9", 6.6, 59.2], ["M9", 6.6, 60.8],
  ["M9", 6.6, 62.4], ["M9", 6.6, 64], ["M9", 6.6, 65.6], ["M9", 6.6, 67.2],
  ["M9", 6.6, 92.8], ["M9", 6.6, 94.4], ["M9", 6.6, 96], ["M9", 6.6, 97.6],
  ["M9", 6.6, 99.2], ["M9", 6.6, 100.8], ["M9", 6.6, 102.4], ["M9", 6.6, 104],
  ["M9", 6.6, 105.6], ["M9", 6.6, 107.2], ["M9", 6.6, 132.8], ["M9", 6.6, 134.4],
  ["M9", 6.6, 136], ["M9", 6.6, 137.6], ["M9", 6.6, 139.2], ["M9", 6.6, 140.8],
  ["M9", 6.6, 142.4], ["M9", 6.6, 144], ["M9", 6.6, 145.6], ["M9", 6.6, 147.2],
  ["M9", 6.6, 172.8], ["M9", 6.6, 174.4], ["M9", 6.6, 176], ["M9", 6.6, 177.6],
  ["M9", 6.6, 179.2], ["M9", 6.6, 180.8], ["M9", 6.6, 182.4], ["M9", 6.6, 184],
  ["M9", 6.6, 185.6], ["M9", 6.6, 187.2], ["M9", 6.6, 212.8], ["M9", 6.6, 214.4],
  ["M9", 6.6, 216], ["M9", 6.6, 217.6], ["M9", 6.6, 219.2], ["M9", 6.6, 220.8],
  ["M9", 6.6, 222.4], ["M9", 6.6, 224], ["M9", 6.6, 225.6], ["M9", 6.6, 227.2],
  ["M9", 6.6, 252.8], ["M9", 6.6, 254.4], ["M9", 6.6, 256], ["M9", 6.6, 257.6],
  ["M9", 6.6, 259.2], ["M9", 6.6, 260.8], ["M9", 6.6, 262.4], ["M9", 6.6, 264],
  ["M9", 6.6, 265.6], ["M9", 6.6, 267.2], ["M9", 6.6, 292.8], ["M9", 6.6, 294.4],
  ["M9", 6.6, 296], ["M9", 6.6, 297.6], ["M9", 6.6, 299.2], ["M9", 6.6, 300.8],
  ["M9", 6.6, 302.4], ["M9", 6.6, 304], ["M9", 6.6, 305.6], ["M9", 6.6, 307.2],
  ["M9", 6.6, 332.8], ["M9", 6.6, 334.4], ["M9", 6.6, 336], ["M9", 6.6, 337.6],
  ["M9", 6.6, 339.2], ["M9", 6.6, 340.8], ["M9", 6.6, 342.4], ["M9", 6.6, 344],
  ["M9", 6.6, 345.6], ["M9", 6.6, 347.2], ["M9", 26.76, 12.8], ["M9", 26.76, 14.4],
  ["M9", 26.76, 16], ["M9", 26.76, 17.6], ["M9", 26.76, 19.2], ["M9", 26.76, 20.8],
  ["M9", 26.76, 22.4], ["M9", 26.76, 24], ["M9", 26.76, 25.6], ["M9", 26.76, 27.2],
  ["M9", 26.76, 52.8], ["M9", 26.76, 54.4], ["M9", 26.76, 56], ["M9", 26.76, 57.6],
  ["M9", 26.76, 59.2], ["M9", 26.76, 60.8], ["M9", 26.76, 62.4], ["M9", 26.76, 64],
  ["M9", 26.76, 65.6], ["M9", 26.76, 67.2], ["M9", 26.76, 92.8], ["M9", 26.76, 94.4],
  ["M9", 26.76, 96], ["M9", 26.76, 97.6], ["M9", 26.76, 99.2], ["M9", 26.76, 100.8],
  ["M9", 26.76, 102.4], ["M9", 26.76, 104], ["M9", 26.76, 105.6], ["M9", 26.76, 107.2],
  ["M9", 26.76, 132.8], ["M9", 26.76, 134.4], ["M9", 26.76, 136], ["M9", 26.76, 137.6],
  ["M9", 26.76, 139.2], ["M9", 26.76, 140.8], ["M9", 26.76, 142.4], ["M9", 26.76, 144],
  ["M9", 26.76, 145.6], ["M9", 26.76, 147.2], ["M9", 26.76, 172.8], ["M9", 26.76, 174.4],
  ["M9", 26.76, 176], ["M9", 26.76, 177.6], ["M9", 26.76, 179.2], ["M9", 26.76, 180.8],
  ["M9", 26.76, 182.4], ["M9", 26.76, 184], ["M9", 26.76, 185.6], ["M9", 26.76, 187.2],
  ["M9", 26.76, 212.8], ["M9", 26.76, 214.4], ["M9", 26.76, 216], ["M9", 26.76, 217.6],
  ["M9", 26.76, 219.2], ["M9", 26.76, 220.8], ["M9", 26.76, 222.4], ["M9", 26.76, 224],
  ["M9", 26.76, 225.6], ["M9", 26.76, 227.2], ["M9", 26.76, 252.8], ["M9", 26.76, 254.4],
  ["M9", 26.76, 256], ["M9", 26.76, 257.6], ["M9", 26.76, 259.2], ["M9", 26.76, 260.8],
  ["M9", 26.76, 262.4], ["M9", 26.76, 264], ["M9", 26.76, 265.6], ["M9", 26.76, 267.2],
  ["M9", 26.76, 292.8], ["M9", 26.76, 294.4], ["M9", 26.76, 296], ["M9", 26.76, 297.6],
  ["M9", 26.76, 299.2], ["M9", 26.76, 300.8], ["M9", 26.76, 302.4], ["M9", 26.76, 304],
  ["M9", 26.76, 305.6], ["M9", 26.76, 307.2], ["M9", 26.76, 332.8], ["M9", 26.76, 334.4],
  ["M9", 26.76, 336], ["M9", 26.76, 337.6], ["M9", 26.76, 339.2], ["M9", 26.76, 340.8],
  ["M9", 26.76, 342.4], ["M9", 26.76, 344], ["M9", 26.76, 345.6], ["M9", 26.76, 347.2],
  ["M9", 46.92, 12.8], ["M9", 46.92, 14.4], ["M9", 46.92, 16], ["M9", 46.92, 17.6],
  ["M9", 46.92, 19.2], ["M9", 46.92, 20.8], ["M9", 46.92, 22.4], ["M9", 46.92, 24],
  ["M9", 46.92, 25.6], ["M9", 46.92, 27.2], ["M9", 46.92, 52.8], ["M9", 46.92, 54.4],
  ["M9", 46.92, 56], ["M9", 46.92, 57.6], ["M9", 46.92, 59.2], ["M9", 46.92, 60.8],
  ["M9", 46.92, 62.4], ["M9", 46.92, 64], ["M9", 46.92, 65.6], ["M9", 46.92, 67.2],
  ["M9", 46.92, 92.8], ["M9", 46.92, 94.4], ["M9", 46.92, 96], ["M9", 46.92, 97.6],
  ["M9", 46.92, 99.2], ["M9", 46.92, 100.8], ["M9", 46.92, 102.4], ["M9", 46.92, 104],
  ["M9", 46.92, 105.6], ["M9", 46.92, 107.2], ["M9", 46.92, 132.8], ["M9", 46.92, 134.4],
  ["M9", 46.92, 136], ["M9", 46.92, 137.6], ["M9", 46.92, 139.2], ["M9", 46.92, 140.8],
  ["M9", 46.92, 142.4], ["M9", 46.92, 144], ["M9", 46.92, 145.6], ["M9", 46.92, 147.2],
  ["M9", 46.92, 172.8], ["M9", 46.92, 174.4], ["M9", 46.92, 176], ["M9", 46.92, 177.6],
  ["M9", 46.92, 179.2], ["M9", 46.92, 180.8], ["M9", 46.92, 182.4], ["M9", 46.92, 184],
  ["M9", 46.92, 185.6], ["M9", 46.92, 187.2], ["M9", 46.92, 212.8], ["M9", 46.92, 214.4],
  ["M9", 46.92, 216], ["M9", 46.92, 217.6], ["M9", 46.92, 219.2], ["M9", 46.92, 220.8],
  ["M9", 46.92, 222.4], ["M9", 46.92, 224], ["M9", 46.92, 225.6], ["M9", 46.92, 227.2],
  ["M9", 46.92, 252.8], ["M9", 46.92, 254.4], ["M9", 46.92, 256], ["M9", 46.92, 257.6],
  ["M9", 46.92, 259.2], ["M9", 46.92, 260.8], ["M9", 46.92, 262.4], ["M9", 46.92, 264],
  ["M9", 46.92, 265.6], ["M9", 46.92, 267.2], ["M9", 46.92, 292.8], ["M9", 46.92, 294.4],
  ["M9", 46.92, 296], ["M9", 46.92, 297.6], ["M9", 46.92, 299.2], ["M9", 46.92, 300.8],
  ["M9", 46.92, 302.4], ["M9", 46.92, 304], ["M9", 46.92, 305.6], ["M9", 46.92, 307.2],
  ["M9", 46.92, 332.8], ["M9", 46.92, 334.4], ["M9", 46.92, 336], ["M9", 46.92, 337.6],
  ["M9", 46.92, 339.2], ["M9", 46.92, 340.8], ["M9", 46.92, 342.4], ["M9", 46.92, 344],
  ["M9", 46.92, 345.6], ["M9", 46.92, 347.2], ["M9", 67.08, 12.8], ["M9", 67.08, 14.4],
  ["M9", 67.08, 16], ["M9", 67.08, 17.6], ["M9", 67.08, 19.2], ["M9", 67.08, 20.8],
  ["M9", 67.08, 22.4], ["M9", 67.08, 24], ["M9", 67.08, 25.6], ["M9", 67.08, 27.2],
  ["M9", 67.08, 52.8], ["M9", 67.08, 54.4], ["M9", 67.08, 56], ["M9", 67.08, 57.6],
  ["M9", 67.08, 59.2], ["M9", 67.08, 60.8], ["M9", 67.08, 62.4], ["M9", 67.08, 64],
  ["M9", 67.08, 65.6], ["M9", 67.08, 67.2], ["M9", 67.08, 92.8], ["M9", 67.08, 94.4],
  ["M9", 67.08, 96], ["M9", 67.08, 97.6], ["M9", 67.08, 99.2], ["M9", 67.08, 100.8],
  ["M9", 67.08, 102.4], ["M9", 67.08, 104], ["M9", 67.08, 105.6], ["M9", 67.08, 107.2],
  ["M9", 67.08, 132.8], ["M9", 67.08, 134.4], ["M9", 67.08, 136], ["M9", 67.08, 137.6],
  ["M9", 67.08, 139.2], ["M9", 67.08, 140.8], ["M9", 67.08, 142.4], ["M9", 67.08, 144],
  ["M9", 67.08, 145.6], ["M9", 67.08, 147.2], ["M9", 67.08, 172.8], ["M9", 67.08, 174.4],
  ["M9", 67.08, 176], ["M9", 67.08, 177.6], ["M9", 67.08, 179.2], ["M9", 67.08, 180.8],
  ["M9", 67.08, 182.4], ["M9", 67.08, 184], ["M9", 67.08, 185.6], ["M9", 67.08, 187.2],
  ["M9", 67.08, 212.8], ["M9", 67.08, 214.4], ["M9", 67.08, 216], ["M9", 67.08, 217.6],
  ["M9", 67.08, 219.2], ["M9", 67.08, 220.8], ["M9", 67.08, 222.4], ["M9", 67.08, 224],
  ["M9", 67.08, 225.6], ["M9", 67.08, 227.2], ["M9", 67.08, 252.8], ["M9", 67.08, 254.4],
  ["M9", 67.08, 256], ["M9", 67.08, 257.6], ["M9", 67.08, 259.2], ["M9", 67.08, 260.8],
  ["M9", 67.08, 262.4], ["M9", 67.08, 264], ["M9", 67.08, 265.6], ["M9", 67.08, 267.2],
  ["M9", 67.08, 292.8], ["M9", 67.08, 294.4], ["M9", 67.08, 296], ["M9", 67.08, 297.6],
  ["M9", 67.08, 299.2], ["M9", 67.08, 300.8], ["M9", 67.08, 302.4], ["M9", 67.08, 304],
  ["M9", 67.08, 305.6], ["M9", 67.08, 307.2], ["M9", 67.08, 332.8], ["M9", 67.08, 334.4],
  ["M9", 67.08, 336], ["M9", 67.08, 337.6], ["M9", 67.08, 339.2], ["M9", 67.08, 340.8],
  ["M9", 67.08, 342.4], ["M9", 67.08, 344], ["M9", 67.08, 345.6], ["M9", 67.08, 347.2],
  ["M9", 87.24, 12.8], ["M9", 87.24, 14.4], ["M9", 87.24, 16], ["M9", 87.24, 17.6],
  ["M9", 87.24, 19.2], ["M9", 87.24, 20.8], ["M9", 87.24, 22.4], ["M9", 87.24, 24],
  ["M9", 87.24, 25.6], ["M9", 87.24, 27.2], ["M9", 87.24, 52.8], ["M9", 87.24, 54.4],
  ["M9", 87.24, 56], ["M9", 87.24, 57.6], ["M9", 87.24, 59.2], ["M9", 87.24, 60.8],
  ["M9", 87.24, 62.4], ["M9", 87.24, 64], ["M9", 87.24, 65.6], ["M9", 87.24, 67.2],
  ["M9", 87.24, 92.8], ["M9", 87.24, 94.4], ["M9", 87.24, 96], ["M9", 87.24, 97.6],
  ["M9", 87.24, 99.2], ["M9", 87.24, 100.8], ["M9", 87.24, 102.4], ["M9", 87.24, 104],
  ["M9", 87.24, 105.6], ["M9", 87.24, 107.2], ["M9", 87.24, 132.8], ["M9", 87.24, 134.4],
  ["M9", 87.24, 136], ["M9", 87.24, 137.6], ["M9", 87.24, 139.2], ["M9", 87.24, 140.8],
  ["M9", 87.24, 142.4], ["M9", 87.24, 144], ["M9", 87.24, 145.6], ["M9", 87.24, 147.2],
  ["M9", 87.24, 172.8], ["M9", 87.24, 174.4], ["M9", 87.24, 176], ["M9", 87.24, 177.6],
  ["M9", 87.24, 179.2], ["M9", 87.24, 180.8], ["M9", 87.24, 182.4], ["M9", 87.24, 184],
  ["M9", 87.24, 185.6], ["M9", 87.24, 187.2], ["M9", 87.24, 212.8], ["M9", 87.24, 214.4],
  ["M9", 87.24, 216], ["M9", 87.24, 217.6], ["M9", 87.24, 219.2], ["M9", 87.24, 220.8],
  ["M9", 87.24, 222.4], ["M9", 87.24, 224], ["M9", 87.24, 225.6], ["M9", 87.24, 227.2],
  ["M9", 87.24, 252.8], ["M9", 87.24, 254.4], ["M9", 87.24, 256], ["M9", 87.24, 257.6],
  ["M9", 87.24, 259.2], ["M9", 87.24, 260.8], ["M9", 87.24, 262.4], ["M9", 87.24, 264],
  ["M9", 87.24, 265.6], ["M9", 87.24, 267.2], ["M9", 87.24, 292.8], ["M9", 87.24, 294.4],
  ["M9", 87.24, 296], ["M9", 87.24, 297.6], ["M9", 87.24, 299.2], ["M9", 87.24, 300.8],
  ["M9", 87.24, 302.4], ["M9", 87.24, 304], ["M9", 87.24, 305.6], ["M9", 87.24, 307.2],
  ["M9", 87.24, 332.8], ["M9", 87.24, 334.4], ["M9", 87.24, 336], ["M9", 87.24, 337.6],
  ["M9", 87.24, 339.2], ["M9", 87.24, 340.8], ["M9", 87.24, 342.4], ["M9", 87.24, 344],
  ["M9", 87.24, 345.6], ["M9", 87.24, 347.2], ["M9", 107.4, 12.8], ["M9", 107.4, 14.4],
  ["M9", 107.4, 16], ["M9", 107.4, 17.6], ["M9", 107.4, 19.2], ["M9", 107.4, 20.8],
  ["M9", 107.4, 22.4], ["M9", 107.4, 24], ["M9", 107.4, 25.6], ["M9", 107.4, 27.2],
  ["M9", 107.4, 52.8], ["M9", 107.4, 54.4], ["M9", 107.4, 56], ["M9", 107.4, 57.6],
  ["M9", 107.4, 59.2], ["M9", 107.4, 60.8], ["M9", 107.4, 62.4], ["M9", 107.4, 64],
  ["M9", 107.4, 65.6], ["M9", 107.4, 67.2], ["M9", 107.4, 92.8], ["M9", 107.4, 94.4],
  ["M9", 107.4, 96], ["M9", 107.4, 97.6], ["M9", 107.4, 99.2], ["M9", 107.4, 100.8],
  ["M9", 107.4, 102.4], ["M9", 107.4, 104], ["M9", 107.4, 105.6], ["M9", 107.4, 107.2],
  ["M9", 107.4, 132.8], ["M9", 107.4, 134.4], ["M9", 107.4, 136], ["M9", 107.4, 137.6],
  ["M9", 107.4, 139.2], ["M9", 107.4, 140.8], ["M9", 107.4, 142.4], ["M9", 107.4, 144],
  ["M9", 107.4, 145.6], ["M9", 107.4, 147.2], ["M9", 107.4, 172.8], ["M9", 107.4, 174.4],
  ["M9", 107.4, 176], ["M9", 107.4, 177.6], ["M9", 107.4, 179.2], ["M9", 107.4, 180.8],
  ["M9", 107.4, 182.4], ["M9", 107.4, 184], ["M9", 107.4, 185.6], ["M9", 107.4, 187.2],
  ["M9", 107.4, 212.8], ["M9", 107.4, 214.4], ["M9", 107.4, 216], ["M9", 107.4, 217.6],
  ["M9", 107.4, 219.2], ["M9", 107.4, 220.8], ["M9", 107.4, 222.4], ["M9", 107.4, 224],
  ["M9", 107.4, 225.6], ["M9", 107.4, 227.2], ["M9", 107.4, 252.8], ["M9", 107.4, 254.4],
  ["M9", 107.4, 256], ["M9", 107.4, 257.6], ["M9", 107.4, 259.2], ["M9", 107.4, 260.8],
  ["M9", 107.4, 262.4], ["M9", 107.4, 264], ["M9", 107.4, 265.6], ["M9", 107.4, 267.2],
  ["M9", 107.4, 292.8], ["M9", 107.4, 294.4], ["M9", 107.4, 296], ["M9", 107.4, 297.6],
  ["M9", 107.4, 299.2], ["M9", 107.4, 300.8], ["M9", 107.4, 302.4], ["M9", 107.4, 304],
  ["M9", 107.4, 305.6], ["M9", 107.4, 307.2], ["M9", 107.4, 332.8], ["M9", 107.4, 334.4],
  ["M9", 107.4, 336], ["M9", 107.4, 337.6], ["M9", 107.4, 339.2], ["M9", 107.4, 340.8],
  ["M9", 107.4, 342.4], ["M9", 107.4, 344], ["M9", 107.4, 345.6], ["M9", 107.4, 347.2],
  ["M9", 127.56, 12.8], ["M9", 127.56, 14.4], ["M9", 127.56, 16], ["M9", 127.56, 17.6],
  ["M9", 127.56, 19.2], ["M9", 127.56, 20.8], ["M9", 127.56, 22.4], ["M9", 127.56, 24],
  ["M9", 127.56, 25.6], ["M9", 127.56, 27.2], ["M9", 127.56, 52.8], ["M9", 127.56, 54.4],
  ["M9", 127.56, 56], ["M9", 127.56, 57.6], ["M9", 127.56, 59.2], ["M9", 127.56, 60.8],
  ["M9", 127.56, 62.4], ["M9", 127.56, 64], ["M9", 127.56, 65.6], ["M9", 127.56, 67.2],
  ["M9", 127.56, 92.8], ["M9", 127.56, 94.4], ["M9", 127.56, 96], ["M9", 127.56, 97.6],
  ["M9", 127.56, 99.2], ["M9", 127.56, 100.8], ["M9", 127.56, 102.4], ["M9", 127.56, 104],
  ["M9", 127.56, 105.6], ["M9", 127.56, 107.2], ["M9", 127.56, 132.8], ["M9", 127.56, 134.4],
  ["M9", 127.56, 136], ["M9", 127.56, 137.6], ["M9", 127.56, 139.2], ["M9", 127.56, 140.8],
  ["M9", 127.56, 142.4], ["M9", 127.56, 144], ["M9", 127.56, 145.6], ["M9", 127.56, 147.2],
  ["M9", 127.56, 172.8], ["M9", 127.56, 174.4], ["M9", 127.56, 176], ["M9", 127.56, 177.6],
  ["M9", 127.56, 179.2], ["M9", 127.56, 180.8], ["M9", 127.56, 182.4], ["M9", 127.56, 184],
  ["M9", 127.56, 185.6], ["M9", 127.56, 187.2], ["M9", 127.56, 212.8], ["M9", 127.56, 214.4],
  ["M9", 127.56, 216], ["M9", 127.56, 217.6], ["M9", 127.56, 219.2], ["M9", 127.56, 220.8],
  ["M9", 127.56, 222.4], ["M9", 127.56, 224], ["M9", 127.56, 225.6], ["M9", 127.56, 227.2],
  ["M9", 127.56, 252.8], ["M9", 127.56, 254.4], ["M9", 127.56, 256], ["M9", 127.56, 257.6],
  ["M9", 127.56, 259.2], ["M9", 127.56, 260.8], ["M9", 127.56, 262.4], ["M9", 127.56, 264],
  ["M9", 127.56, 265.6], ["M9", 127.56, 267.2], ["M9", 127.56, 292.8], ["M9", 127.56, 294.4],
  ["M9", 127.56, 296], ["M9", 127.56, 297.6], ["M9", 127.56, 299.2], ["M9", 127.56, 300.8],
  ["M9", 127.56, 302.4], ["M9", 127.56, 304], ["M9", 127.56, 305.6], ["M9", 127.56, 307.2],
  ["M9", 127.56, 332.8], ["M9", 127.56, 334.4], ["M9", 127.56, 336], ["M9", 127.56, 337.6],
  ["M9", 127.56, 339.2], ["M9", 127.56, 340.8], ["M9", 127.56, 342.4], ["M9", 127.56, 344],
  ["M9", 127.56, 345.6], ["M9", 127.56, 347.2], ["M9", 147.72, 12.8], ["M9", 147.72, 14.4],
  ["M9", 147.72, 16], ["M9", 147.72, 17.6], ["M9", 147.72, 19.2], ["M9", 147.72, 20.8],
  ["M9", 147.72, 22.4], ["M9", 147.72, 24], ["M9", 147.72, 25.6], ["M9", 147.72, 27.2],
  ["M9", 147.72, 52.8], ["M9", 147.72, 54.4], ["M9", 147.72, 56], ["M9", 147.72, 57.6],
  ["M9", 147.72, 59.2], ["M9", 147.72, 60.8], ["M9", 147.72, 62.4], ["M9", 147.72, 64],
  ["M9", 147.72, 65.6], ["M9", 147.72, 67.2], ["M9", 147.72, 92.8], ["M9", 147.72, 94.4],
  ["M9", 147.72, 96], ["M9", 147.72, 97.6], ["M9", 147.72, 99.2], ["M9", 147.72, 100.8],
  ["M9", 147.72, 102.4], ["M9", 147.72, 104], ["M9", 147.72, 105.6], ["M9", 147.72, 107.2],
  ["M9", 147.72, 132.8], ["M9", 147.72, 134.4], ["M9", 147.72, 136], ["M9", 147.72, 137.6],
  ["M9", 147.72, 139.2], ["M9", 147.72, 140.8], ["M9", 147.72, 142.4], ["M9", 147.72, 144],
  ["M9", 147.72, 145.6], ["M9", 147.72, 147.2], ["M9", 147.72, 172.8], ["M9", 147.72, 174.4],
  ["M9", 147.72, 176], ["M9", 147.72, 177.6], ["M9", 147.72, 179.2], ["M9", 147.72, 180.8],
  ["M9", 147.72, 182.4], ["M9", 147.72, 184], ["M9", 147.72, 185.6], ["M9", 147.72, 187.2],
  ["M9", 147.72, 212.8], ["M9", 147.72, 214.4], ["M9", 147.72, 216], ["M9", 147.72, 217.6],
  ["M9", 147.72, 219.2], ["M9", 147.72, 220.8], ["M9", 147.72, 222.4], ["M9", 147.72, 224],
  ["M9", 147.72, 225.6], ["M9", 147.72, 227.2], ["M9", 147.72, 252.8], ["M9", 147.72, 254.4],
  ["M9", 147.72, 256], ["M9", 147.72, 257.6], ["M9", 147.72, 259.2], ["M9", 147.72, 260.8],
  ["M9", 147.72, 262.4], ["M9", 147.72, 264], ["M9", 147.72, 265.6], ["M9", 147.72, 267.2],
  ["M9", 147.72, 292.8], ["M9", 147.72, 294.4], ["M9", 147.72, 296], ["M9", 147.72, 297.6],
  ["M9", 147.72, 299.2], ["M9", 147.72, 300.8], ["M9", 147.72, 302.4], ["M9", 147.72, 304],
  ["M9", 147.72, 305.6], ["M9", 147.72, 307.2], ["M9", 147.72, 332.8], ["M9", 147.72, 334.4],
  ["M9", 147.72, 336], ["M9", 147.72, 337.6], ["M9", 147.72, 339.2], ["M9", 147.72, 340.8],
  ["M9", 147.72, 342.4], ["M9", 147.72, 344], ["M9", 147.72, 345.6], ["M9", 147.72, 347.2],
  ["M9", 167.88, 12.8], ["M9", 167.88, 14.4], ["M9", 167.88, 16], ["M9", 167.88, 17.6],
  ["M9", 167.88, 19.2], ["M9", 167.88, 20.8], ["M9", 167.88, 22.4], ["M9", 167.88, 24],
  ["M9", 167.88, 25.6], ["M9", 167.88, 27.2], ["M9", 167.88, 52.8], ["M9", 167.88, 54.4],
  ["M9", 167.88, 56], ["M9", 167.88, 57.6], ["M9", 167.88, 59.2], ["M9", 167.88, 60.8],
  ["M9", 167.88, 62.4], ["M9", 167.88, 64], ["M9", 167.88, 65.6], ["M9", 167.88, 67.2],
  ["M9", 167.88, 92.8], ["M9", 167.88, 94.4], ["M9", 167.88, 96], ["M9", 167.88, 97.6],
  ["M9", 167.88, 99.2], ["M9", 167.88, 100.8], ["M9", 167.88, 102.4], ["M9", 167.88, 104],
  ["M9", 167.88, 105.6], ["M9", 167.88, 107.2], ["M9", 167.88, 132.8], ["M9", 167.88, 134.4],
  ["M9", 167.88, 136], ["M9", 167.88, 137.6], ["M9", 167.88, 139.2], ["M9", 167.88, 140.8],
  ["M9", 167.88, 142.4], ["M9", 167.88, 144], ["M9", 167.88, 145.6], ["M9", 167.88, 147.2],
  ["M9", 167.88, 172.8], ["M9", 167.88, 174.4], ["M9", 167.88, 176], ["M9", 167.88, 177.6],
  ["M9", 167.88, 179.2], ["M9", 167.88, 180.8], ["M9", 167.88, 182.4], ["M9", 167.88, 184],
  ["M9", 167.88, 185.6], ["M9", 167.88, 187.2], ["M9", 167.88, 212.8], ["M9", 167.88, 214.4],
  ["M9", 167.88, 216], ["M9", 167.88, 217.6], ["M9", 167.88, 219.2], ["M9", 167.88, 220.8],
  ["M9", 167.88, 222.4], ["M9", 167.88, 224], ["M9", 167.88, 225.6], ["M9", 167.88, 227.2],
  ["M9", 167.88, 252.8], ["M9", 167.88, 254.4], ["M9", 167.88, 256], ["M9", 167.88, 257.6],
  ["M9", 167.88, 259.2], ["M9", 167.88, 260.8], ["M9", 167.88, 262.4], ["M9", 167.88, 264],
  ["M9", 167.88, 265.6], ["M9", 167.88, 267.2], ["M9", 167.88, 292.8], ["M9", 167.88, 294.4],
  ["M9", 167.88, 296], ["M9", 167.88, 297.6], ["M9", 167.88, 299.2], ["M9", 167.88, 300.8],
  ["M9", 167.88, 302.4], ["M9", 167.88, 304], ["M9", 167.88, 305.6], ["M9", 167.88, 307.2],
  ["M9", 167.88, 332.8], ["M9", 167.88, 334.4], ["M9", 167.88, 336], ["M9", 167.88, 337.6],
  ["M9", 167.88, 339.2], ["M9", 167.88, 340.8], ["M9", 167.88, 342.4], ["M9", 167.88, 344],
  ["M9", 167.88, 345.6], ["M9", 167.88, 347.2],
]
sources.VSS = [
  ["M9", 4, 32.8], ["M9", 4, 34.4], ["M9", 4, 36], ["M9", 4, 37.6],
  ["M9", 4, 39.2], ["M9", 4, 40.8], ["M9", 4, 42.4], ["M9", 4, 44],
  ["M9", 4, 45.6], ["M9", 4, 47.2], ["M9", 4, 72.8], ["M9", 4, 74.4],
  ["M9", 4, 76], ["M9", 4, 77.6], ["M9", 4, 79.2], ["M9", 4, 80.8],
  ["M9", 4, 82.4], ["M9", 4, 84], ["M9", 4, 85.6], ["M9", 4, 87.2],
  ["M9", 4, 112.8], ["M9", 4, 114.4], ["M9", 4, 116], ["M9", 4, 117.6],
  ["M9", 4, 119.2], ["M9", 4, 120.8], ["M9", 4, 122.4], ["M9", 4, 124],
  ["M9", 4, 125.6], ["M9", 4, 127.2], ["M9", 4, 152.8], ["M9", 4, 154.4],
  ["M9", 4, 156], ["M9", 4, 157.6], ["M9", 4, 159.2], ["M9", 4, 160.8],
  ["M9", 4, 162.4], ["M9", 4, 164], ["M9", 4, 165.6], ["M9", 4, 167.2],
  ["M9", 4, 192.8], ["M9", 4, 194.4], ["M9", 4, 196], ["M9", 4, 197.6],
  ["M9", 4, 199.2], ["M9", 4, 200.8], ["M9", 4, 202.4], ["M9", 4, 204],
  ["M9", 4, 205.6], ["M9", 4, 207.2], ["M9", 4, 232.8], ["M9", 4, 234.4],
  ["M9", 4, 236], ["M9", 4, 237.6], ["M9", 4, 239.2], ["M9", 4, 240.8],
  ["M9", 4, 242.4], ["M9", 4, 244], ["M9", 4, 245.6], ["M9", 4, 247.2],
  ["M9", 4, 272.8], ["M9", 4, 274.4], ["M9", 4, 276], ["M9", 4, 277.6],
  ["M9", 4, 279.2], ["M9", 4, 280.8], ["M9", 4, 282.4], ["M9", 4, 284],
  ["M9", 4, 285.6], ["M9", 4, 287.2], ["M9", 4, 312.8], ["M9", 4, 314.4],
  ["M9", 4, 316], ["M9", 4, 317.6], ["M9", 4, 319.2], ["M9", 4, 320.8],
  ["M9", 4, 322.4], ["M9", 4, 324], ["M9", 4, 325.6], ["M9", 4, 327.2],
  ["M9", 24.16, 32.8], ["M9", 24.16, 34.4], ["M9", 24.16, 36], ["M9", 24.16, 37.6],
  ["M9", 24.16, 39.2], ["M9", 24.16, 40.8], ["M9", 24.16, 42.4], ["M9", 24.16, 44],
  ["M9", 24.16, 45.6], ["M9", 24.16, 47.2], ["M9", 24.16, 72.8], ["M9", 24.16, 74.4],
  ["M9", 24.16, 76], ["M9", 24.16, 77.6], ["M9", 24.16, 79.2], ["M9", 24.16, 80.8],
  ["M9", 24.16, 82.4], ["M9", 24.16, 84], ["M9", 24.16, 85.6], ["M9", 24.16, 87.2],
  ["M9", 24.16, 112.8], ["M9", 24.16, 114.4], ["M9", 24.16, 116], ["M9", 24.16, 117.6],
  ["M9", 24.16, 119.2], ["M9", 24.16, 120.8], ["M9", 24.16, 122.4], ["M9", 24.16, 124],
  ["M9", 24.16, 125.6], ["M9", 24.16, 127.2], ["M9", 24.16, 152.8], ["M9", 24.16, 154.4],
  ["M9", 24.16, 156], ["M9", 24.16, 157.6], ["M9", 24.16, 159.2], ["M9", 24.16, 160.8],
  ["M9", 24.16, 162.4], ["M9", 24.16, 164], ["M9", 24.16, 165.6], ["M9", 24.16, 167.2],
  ["M9", 24.16, 192.8], ["M9", 24.16, 194.4], ["M9", 24.16, 196], ["M9", 24.16, 197.6],
  ["M9", 24.16, 199.2], ["M9", 24.16, 200.8], ["M9", 24.16, 202.4], ["M9", 24.16, 204],
  ["M9", 24.16, 205.6], ["M9", 24.16, 207.2], ["M9", 24.16, 232.8], ["M9", 24.16, 234.4],
  ["M9", 24.16, 236], ["M9", 24.16, 237.6], ["M9", 24.16, 239.2], ["M9", 24.16, 240.8],
  ["M9", 24.16, 242.4], ["M9", 24.16, 244], ["M9", 24.16, 245.6], ["M9", 24.16, 247.2],
  ["M9", 24.16, 272.8], ["M9", 24.16, 274.4], ["M9", 24.16, 276], ["M9", 24.16, 277.6],
  ["M9", 24.16, 279.2], ["M9", 24.16, 280.8], ["M9", 24.16, 282.4], ["M9", 24.16, 284],
  ["M9", 24.16, 285.6], ["M9", 24.16, 287.2], ["M9", 24.16, 312.8], ["M9", 24.16, 314.4],
  ["M9", 24.16, 316], ["M9", 24.16, 317.6], ["M9", 24.16, 319.2], ["M9", 24.16, 320.8],
  ["M9", 24.16, 322.4], ["M9", 24.16, 324], ["M9", 24.16, 325.6], ["M9", 24.16, 327.2],
  ["M9", 44.32, 32.8], ["M9", 44.32, 34.4], ["M9", 44.32, 36], ["M9", 44.32, 37.6],
  ["M9", 44.32, 39.2], ["M9", 44.32, 40.8], ["M9", 44.32, 42.4], ["M9", 44.32, 44],
  ["M9", 44.32, 45.6], ["M9", 44.32, 47.2], ["M9", 44.32, 72.8], ["M9", 44.32, 74.4],
  ["M9", 44.32, 76], ["M9", 44.32, 77.6], ["M9", 44.32, 79.2], ["M9", 44.32, 80.8],
  ["M9", 44.32, 82.4], ["M9", 44.32, 84], ["M9", 44.32, 85.6], ["M9", 44.32, 87.2],
  ["M9", 44.32, 112.8], ["M9", 44.32, 114.4], ["M9", 44.32, 116], ["M9", 44.32, 117.6],
  ["M9", 44.32, 119.2], ["M9", 44.32, 120.8], ["M9", 44.32, 122.4], ["M9", 44.32, 124],
  ["M9", 44.32, 125.6], ["M9", 44.32, 127.2], ["M9", 44.32, 152.8], ["M9", 44.32, 154.4],
  ["M9", 44.32, 156], ["M9", 44.32, 157.6], ["M9", 44.32, 159.2], ["M9", 44.32, 160.8],
  ["M9", 44.32, 162.4], ["M9", 44.32, 164], ["M9", 44.32, 165.6], ["M9", 44.32, 167.2],
  ["M9", 44.32, 192.8], ["M9", 44.32, 194.4], ["M9", 44.32, 196], ["M9", 44.32, 197.6],
  ["M9", 44.32, 199.2], ["M9", 44.32, 200.8], ["M9", 44.32, 202.4], ["M9", 44.32, 204],
  ["M9", 44.32, 205.6], ["M9", 44.32, 207.2], ["M9", 44.32, 232.8], ["M9", 44.32, 234.4],
  ["M9", 44.32, 236], ["M9", 44.32, 237.6], ["M9", 44.32, 239.2], ["M9", 44.32, 240.8],
  ["M9", 44.32, 242.4], ["M9", 44.32, 244], ["M9", 44.32, 245.6], ["M9", 44.32, 247.2],
  ["M9", 44.32, 272.8], ["M9", 44.32, 274.4], ["M9", 44.32, 276], ["M9", 44.32, 277.6],
  ["M9", 44.32, 279.2], ["M9", 44.32, 280.8], ["M9", 44.32, 282.4], ["M9", 44.32, 284],
  ["M9", 44.32, 285.6], ["M9", 44.32, 287.2], ["M9", 44.32, 312.8], ["M9", 44.32, 314.4],
  ["M9", 44.32, 316], ["M9", 44.32, 317.6], ["M9", 44.32, 319.2], ["M9", 44.32, 320.8],
  ["M9", 44.32, 322.4], ["M9", 44.32, 324], ["M9", 44.32, 325.6], ["M9", 44.32, 327.2],
  ["M9", 64.48, 32.8], ["M9", 64.48, 34.4], ["M9", 64.48, 36], ["M9", 64.48, 37.6],
  ["M9", 64.48, 39.2], ["M9", 64.48, 40.8], ["M9", 64.48, 42.4], ["M9", 64.48, 44],
  ["M9", 64.48, 45.6], ["M9", 64.48, 47.2], ["M9", 64.48, 72.8], ["M9", 64.48, 74.4],
  ["M9", 64.48, 76], ["M9", 64.48, 77.6], ["M9", 64.48, 79.2], ["M9", 64.48, 80.8],
  ["M9", 64.48, 82.4], ["M9", 64.48, 84], ["M9", 64.48, 85.6], ["M9", 64.48, 87.2],
  ["M9", 64.48, 112.8], ["M9", 64.48, 114.4], ["M9", 64.48, 116], ["M9", 64.48, 117.6],
  ["M9", 64.48, 119.2], ["M9", 64.48, 120.8], ["M9", 64.48, 122.4], ["M9", 64.48, 124],
  ["M9", 64.48, 125.6], ["M9", 64.48, 127.2], ["M9", 64.48, 152.8], ["M9", 64.48, 154.4],
  ["M9", 64.48, 156], ["M9", 64.48, 157.6], ["M9", 64.48, 159.2], ["M9", 64.48, 160.8],
  ["M9", 64.48, 162.4], ["M9", 64.48, 164], ["M9", 64.48, 165.6], ["M9", 64.48, 167.2],
  ["M9", 64.48, 192.8], ["M9", 64.48, 194.4], ["M9", 64.48, 196], ["M9", 64.48, 197.6],
  ["M9", 64.48, 199.2], ["M9", 64.48, 200.8], ["M9", 64.48, 202.4], ["M9", 64.48, 204],
  ["M9", 64.48, 205.6], ["M9", 64.48, 207.2], ["M9", 64.48, 232.8], ["M9", 64.48, 234.4],
  ["M9", 64.48, 236], ["M9", 64.48, 237.6], ["M9", 64.48, 239.2], ["M9", 64.48, 240.8],
  ["M9", 64.48, 242.4], ["M9", 64.48, 244], ["M9", 64.48, 245.6], ["M9", 64.48, 247.2],
  ["M9", 64.48, 272.8], ["M9", 64.48, 274.4], ["M9", 64.48, 276], ["M9", 64.48, 277.6],
  ["M9", 64.48, 279.2], ["M9", 64.48, 280.8], ["M9", 64.48, 282.4], ["M9", 64.48, 284],
  ["M9", 64.48, 285.6], ["M9", 64.48, 287.2], ["M9", 64.48, 312.8], ["M9", 64.48, 314.4],
  ["M9", 64.48, 316], ["M9", 64.48, 317.6], ["M9", 64.48, 319.2], ["M9", 64.48, 320.8],
  ["M9", 64.48, 322.4], ["M9", 64.48, 324], ["M9", 64.48, 325.6], ["M9", 64.48, 327.2],
  ["M9", 84.64, 32.8], ["M9", 84.64, 34.4], ["M9", 84.64, 36], ["M9", 84.64, 37.6],
  ["M9", 84.64, 39.2], ["M9", 84.64, 40.8], ["M9", 84.64, 42.4], ["M9", 84.64, 44],
  ["M9", 84.64, 45.6], ["M9", 84.64, 47.2], ["M9", 84.64, 72.8], ["M9", 84.64, 74.4],
  ["M9", 84.64, 76], ["M9", 84.64, 77.6], ["M9", 84.64, 79.2], ["M9", 84.64, 80.8],
  ["M9", 84.64, 82.4], ["M9", 84.64, 84], ["M9", 84.64, 85.6], ["M9", 84.64, 87.2],
  ["M9", 84.64, 112.8], ["M9", 84.64, 114.4], ["M9", 84.64, 116], ["M9", 84.64, 117.6],
  ["M9", 84.64, 119.2], ["M9", 84.64, 120.8], ["M9", 84.64, 122.4], ["M9", 84.64, 124],
  ["M9", 84.64, 125.6], ["M9", 84.64, 127.2], ["M9", 84.64, 152.8], ["M9", 84.64, 154.4],
  ["M9", 84.64, 156], ["M9", 84.64, 157.6], ["M9", 84.64, 159.2], ["M9", 84.64, 160.8],
  ["M9", 84.64, 162.4], ["M9", 84.64, 164], ["M9", 84.64, 165.6], ["M9", 84.64, 167.2],
  ["M9", 84.64, 192.8], ["M9", 84.64, 194.4], ["M9", 84.64, 196], ["M9", 84.64, 197.6],
  ["M9", 84.64, 199.2], ["M9", 84.64, 200.8], ["M9", 84.64, 202.4], ["M9", 84.64, 204],
  ["M9", 84.64, 205.6], ["M9", 84.64, 207.2], ["M9", 84.64, 232.8], ["M9", 84.64, 234.4],
  ["M9", 84.64, 236], ["M9", 84.64, 237.6], ["M9", 84.64, 239.2], ["M9", 84.64, 240.8],
  ["M9", 84.64, 242.4], ["M9", 84.64, 244], ["M9", 84.64, 245.6], ["M9", 84.64, 247.2],
  ["M9", 84.64, 272.8], ["M9", 84.64, 274.4], ["M9", 84.64, 276], ["M9", 84.64, 277.6],
  ["M9", 84.64, 279.2], ["M9", 84.64, 280.8], ["M9", 84.64, 282.4], ["M9", 84.64, 284],
  ["M9", 84.64, 285.6], ["M9", 84.64, 287.2], ["M9", 84.64, 312.8], ["M9", 84.64, 314.4],
  ["M9", 84.64, 316], ["M9", 84.64, 317.6], ["M9", 84.64, 319.2], ["M9", 84.64, 320.8],
  ["M9", 84.64, 322.4], ["M9", 84.64, 324], ["M9", 84.64, 325.6], ["M9", 84.64, 327.2],
  ["M9", 104.8, 32.8], ["M9", 104.8, 34.4], ["M9", 104.8, 36], ["M9", 104.8, 37.6],
  ["M9", 104.8, 39.2], ["M9", 104.8, 40.8], ["M9", 104.8, 42.4], ["M9", 104.8, 44],
  ["M9", 104.8, 45.6], ["M9", 104.8, 47.2], ["M9", 104.8, 72.8], ["M9", 104.8, 74.4],
  ["M9", 104.8, 76], ["M9", 104.8, 77.6], ["M9", 104.8, 79.2], ["M9", 104.8, 80.8],
  ["M9", 104.8, 82.4], ["M9", 104.8, 84], ["M9", 104.8, 85.6], ["M9", 104.8, 87.2],
  ["M9", 104.8, 112.8], ["M9", 104.8, 114.4], ["M9", 104.8, 116], ["M9", 104.8, 117.6],
  ["M9", 104.8, 119.2], ["M9", 104.8, 120.8], ["M9", 104.8, 122.4], ["M9", 104.8, 124],
  ["M9", 104.8, 125.6], ["M9", 104.8, 127.2], ["M9", 104.8, 152.8], ["M9", 104.8, 154.4],
  ["M9", 104.8, 156], ["M9", 104.8, 157.6], ["M9", 104.8, 159.2], ["M9", 104.8, 160.8],
  ["M9", 104.8, 162.4], ["M9", 104.8, 164], ["M9", 104.8, 165.6], ["M9", 104.8, 167.2],
  ["M9", 104.8, 192.8], ["M9", 104.8, 194.4], ["M9", 104.8, 196], ["M9", 104.8, 197.6],
  ["M9", 104.8, 199.2], ["M9", 104.8, 200.8], ["M9", 104.8, 202.4], ["M9", 104.8, 204],
  ["M9", 104.8, 205.6], ["M9", 104.8, 207.2], ["M9", 104.8, 232.8], ["M9", 104.8, 234.4],
  ["M9", 104.8, 236], ["M9", 104.8, 237.6], ["M9", 104.8, 239.2], ["M9", 104.8, 240.8],
  ["M9", 104.8, 242.4], ["M9", 104.8, 244], ["M9", 104.8, 245.6], ["M9", 104.8, 247.2],
  ["M9", 104.8, 272.8], ["M9", 104.8, 274.4], ["M9", 104.8, 276], ["M9", 104.8, 277.6],
  ["M9", 104.8, 279.2], ["M9", 104.8, 280.8], ["M9", 104.8, 282.4], ["M9", 104.8, 284],
  ["M9", 104.8, 285.6], ["M9", 104.8, 287.2], ["M9", 104.8, 312.8], ["M9", 104.8, 314.4],
  ["M9", 104.8, 316], ["M9", 104.8, 317.6], ["M9", 104.8, 319.2], ["M9", 104.8, 320.8],
  ["M9", 104.8, 322.4], ["M9", 104.8, 324], ["M9", 104.8, 325.6], ["M9", 104.8, 327.2],
  ["M9", 124.96, 32.8], ["M9", 124.96, 34.4], ["M9", 124.96, 36], ["M9", 124.96, 37.6],
  ["M9", 124.96, 39.2], ["M9", 124.96, 40.8], ["M9", 124.96, 42.4], ["M9", 124.96, 44],
  ["M9", 124.96, 45.6], ["M9", 124.96, 47.2], ["M9", 124.96, 72.8], ["M9", 124.96, 74.4],
  ["M9", 124.96, 76], ["M9", 124.96, 77.6], ["M9", 124.96, 79.2], ["M9", 124.96, 80.8],
  ["M9", 124.96, 82.4], ["M9", 124.96, 84], ["M9", 124.96, 85.6], ["M9", 124.96, 87.2],
  ["M9", 124.96, 112.8], ["M9", 124.96, 114.4], ["M9", 124.96, 116], ["M9", 124.96, 117.6],
  ["M9", 124.96, 119.2], ["M9", 124.96, 120.8], ["M9", 124.96, 122.4], ["M9", 124.96, 124],
  ["M9", 124.96, 125.6], ["M9", 124.96, 127.2], ["M9", 124.96, 152.8], ["M9", 124.96, 154.4],
  ["M9", 124.96, 156], ["M9", 124.96, 157.6], ["M9", 124.96, 159.2], ["M9", 124.96, 160.8],
  ["M9", 124.96, 162.4], ["M9", 124.96, 164], ["M9", 124.96, 165.6], ["M9", 124.96, 167.2],
  ["M9", 124.96, 192.8], ["M9", 124.96, 194.4], ["M9", 124.96, 196], ["M9", 124.96, 197.6],
  ["M9", 124.96, 199.2], ["M9", 124.96, 200.8], ["M9", 124.96, 202.4], ["M9", 124.96, 204],
  ["M9", 124.96, 205.6], ["M9", 124.96, 207.2], ["M9", 124.96, 232.8], ["M9", 124.96, 234.4],
  ["M9", 124.96, 236], ["M9", 124.96, 237.6], ["M9", 124.96, 239.2], ["M9", 124.96, 240.8],
  ["M9", 124.96, 242.4], ["M9", 124.96, 244], ["M9", 124.96, 245.6], ["M9", 124.96, 247.2],
  ["M9", 124.96, 272.8], ["M9", 124.96, 274.4], ["M9", 124.96, 276], ["M9", 124.96, 277.6],
  ["M9", 124.96, 279.2], ["M9", 124.96, 280.8], ["M9", 124.96, 282.4], ["M9", 124.96, 284],
  ["M9", 124.96, 285.6], ["M9", 124.96, 287.2], ["M9", 124.96, 312.8], ["M9", 124.96, 314.4],
  ["M9", 124.96, 316], ["M9", 124.96, 317.6], ["M9", 124.96, 319.2], ["M9", 124.96, 320.8],
  ["M9", 124.96, 322.4], ["M9", 124.96, 324], ["M9", 124.96, 325.6], ["M9", 124.96, 327.2],
  ["M9", 145.12, 32.8], ["M9", 145.12, 34.4], ["M9", 145.12, 36], ["M9", 145.12, 37.6],
  ["M9", 145.12, 39.2], ["M9", 145.12, 40.8], ["M9", 145.12, 42.4], ["M9", 145.12, 44],
  ["M9", 145.12, 45.6], ["M9", 145.12, 47.2], ["M9", 145.12, 72.8], ["M9", 145.12, 74.4],
  ["M9", 145.12, 76], ["M9", 145.12, 77.6], ["M9", 145.12, 79.2], ["M9", 145.12, 80.8],
  ["M9", 145.12, 82.4], ["M9", 145.12, 84], ["M9", 145.12, 85.6], ["M9", 145.12, 87.2],
  ["M9", 145.12, 112.8], ["M9", 145.12, 114.4], ["M9", 145.12, 116], ["M9", 145.12, 117.6],
  ["M9", 145.12, 119.2], ["M9", 145.12, 120.8], ["M9", 145.12, 122.4], ["M9", 145.12, 124],
  ["M9", 145.12, 125.6], ["M9", 145.12, 127.2], ["M9", 145.12, 152.8], ["M9", 145.12, 154.4],
  ["M9", 145.12, 156], ["M9", 145.12, 157.6], ["M9", 145.12, 159.2], ["M9", 145.12, 160.8],
  ["M9", 145.12, 162.4], ["M9", 145.12, 164], ["M9", 145.12, 165.6], ["M9", 145.12, 167.2],
  ["M9", 145.12, 192.8], ["M9", 145.12, 194.4], ["M9", 145.12, 196], ["M9", 145.12, 197.6],
  ["M9", 145.12, 199.2], ["M9", 145.12, 200.8], ["M9", 145.12, 202.4], ["M9", 145.12, 204],
  ["M9", 145.12, 205.6], ["M9", 145.12, 207.2], ["M9", 145.12, 232.8], ["M9", 145.12, 234.4],
  ["M9", 145.12, 236], ["M9", 145.12, 237.6], ["M9", 145.12, 239.2], ["M9", 145.12, 240.8],
  ["M9", 145.12, 242.4], ["M9", 145.12, 244], ["M9", 145.12, 245.6], ["M9", 145.12, 247.2],
  ["M9", 145.12, 272.8], ["M9", 145.12, 274.4], ["M9", 145.12, 276], ["M9", 145.12, 277.6],
  ["M9", 145.12, 279.2], ["M9", 145.12, 280.8], ["M9", 145.12, 282.4], ["M9", 145.12, 284],
  ["M9", 145.12, 285.6], ["M9", 145.12, 287.2], ["M9", 145.12, 312.8], ["M9", 145.12, 314.4],
  ["M9", 145.12, 316], ["M9", 145.12, 317.6], ["M9", 145.12, 319.2], ["M9", 145.12, 320.8],
  ["M9", 145.12, 322.4], ["M9", 145.12, 324], ["M9", 145.12, 325.6], ["M9", 145.12, 327.2],
  ["M9", 165.28, 32.8], ["M9", 165.28, 34.4], ["M9", 165.28, 36], ["M9", 165.28, 37.6],
  ["M9", 165.28, 39.2], ["M9", 165.28, 40.8], ["M9", 165.28, 42.4], ["M9", 165.28, 44],
  ["M9", 165.28, 45.6], ["M9", 165.28, 47.2], ["M9", 165.28, 72.8], ["M9", 165.28, 74.4],
  ["M9", 165.28, 76], ["M9", 165.28, 77.6], ["M9", 165.28, 79.2], ["M9", 165.28, 80.8],
  ["M9", 165.28, 82.4], ["M9", 165.28, 84], ["M9", 165.28, 85.6], ["M9", 165.28, 87.2],
  ["M9", 165.28, 112.8], ["M9", 165.28, 114.4], ["M9", 165.28, 116], ["M9", 165.28, 117.6],
  ["M9", 165.28, 119.2], ["M9", 165.28, 120.8], ["M9", 165.28, 122.4], ["M9", 165.28, 124],
  ["M9", 165.28, 125.6], ["M9", 165.28, 127.2], ["M9", 165.28, 152.8], ["M9", 165.28, 154.4],
  ["M9", 165.28, 156], ["M9", 165.28, 157.6], ["M9", 165.28, 159.2], ["M9", 165.28, 160.8],
  ["M9", 165.28, 162.4], ["M9", 165.28, 164], ["M9", 165.28, 165.6], ["M9", 165.28, 167.2],
  ["M9", 165.28, 192.8], ["M9", 165.28, 194.4], ["M9", 165.28, 196], ["M9", 165.28, 197.6],
  ["M9", 165.28, 199.2], ["M9", 165.28, 200.8], ["M9", 165.28, 202.4], ["M9", 165.28, 204],
  ["M9", 165.28, 205.6], ["M9", 165.28, 207.2], ["M9", 165.28, 232.8], ["M9", 165.28, 234.4],
  ["M9", 165.28, 236], ["M9", 165.28, 237.6], ["M9", 165.28, 239.2], ["M9", 165.28, 240.8],
  ["M9", 165.28, 242.4], ["M9", 165.28, 244], ["M9", 165.28, 245.6], ["M9", 165.28, 247.2],
  ["M9", 165.28, 272.8], ["M9", 165.28, 274.4], ["M9", 165.28, 276], ["M9", 165.28, 277.6],
  ["M9", 165.28, 279.2], ["M9", 165.28, 280.8], ["M9", 165.28, 282.4], ["M9", 165.28, 284],
  ["M9", 165.28, 285.6], ["M9", 165.28, 287.2], ["M9", 165.28, 312.8], ["M9", 165.28, 314.4],
  ["M9", 165.28, 316], ["M9", 165.28, 317.6], ["M9", 165.28, 319.2], ["M9", 165.28, 320.8],
  ["M9", 165.28, 322.4], ["M9", 165.28, 324], ["M9", 165.28, 325.6], ["M9", 165.28, 327.2],
]
# end of the section written by flow/guayas_hes/bumps.py

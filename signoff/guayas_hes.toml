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

# The table port's wait flag reads hresetn itself, so that a transfer offered in the two
# cycles before the slave leaves reset is held and not lost. It samples hresetn only
# together with an offered transfer, and a master reset by hresetn offers none before the
# edge after hresetn rises (AHB-Lite), so the flag never samples hresetn as it changes.
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_port.waiting"]
reason = "sampled only with an offered transfer, which an AHB-Lite master reset by hresetn starts only after the edge at which hresetn rises"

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
# rails, on each of nine strap pairs (VDD at y = 12 to 332 um, VSS at 32 to 312 um);
# a 16 um pad feeds its strap at ten points 1.6 um apart.
[power]
sources.VDD = [
  ["M9", 6.6, 4.8], ["M9", 6.6, 6.4], ["M9", 6.6, 8], ["M9", 6.6, 9.6],
  ["M9", 6.6, 11.2], ["M9", 6.6, 12.8], ["M9", 6.6, 14.4], ["M9", 6.6, 16],
  ["M9", 6.6, 17.6], ["M9", 6.6, 19.2], ["M9", 6.6, 44.8], ["M9", 6.6, 46.4],
  ["M9", 6.6, 48], ["M9", 6.6, 49.6], ["M9", 6.6, 51.2], ["M9", 6.6, 52.8],
  ["M9", 6.6, 54.4], ["M9", 6.6, 56], ["M9", 6.6, 57.6], ["M9", 6.6, 59.2],
  ["M9", 6.6, 84.8], ["M9", 6.6, 86.4], ["M9", 6.6, 88], ["M9", 6.6, 89.6],
  ["M9", 6.6, 91.2], ["M9", 6.6, 92.8], ["M9", 6.6, 94.4], ["M9", 6.6, 96],
  ["M9", 6.6, 97.6], ["M9", 6.6, 99.2], ["M9", 6.6, 124.8], ["M9", 6.6, 126.4],
  ["M9", 6.6, 128], ["M9", 6.6, 129.6], ["M9", 6.6, 131.2], ["M9", 6.6, 132.8],
  ["M9", 6.6, 134.4], ["M9", 6.6, 136], ["M9", 6.6, 137.6], ["M9", 6.6, 139.2],
  ["M9", 6.6, 164.8], ["M9", 6.6, 166.4], ["M9", 6.6, 168], ["M9", 6.6, 169.6],
  ["M9", 6.6, 171.2], ["M9", 6.6, 172.8], ["M9", 6.6, 174.4], ["M9", 6.6, 176],
  ["M9", 6.6, 177.6], ["M9", 6.6, 179.2], ["M9", 6.6, 204.8], ["M9", 6.6, 206.4],
  ["M9", 6.6, 208], ["M9", 6.6, 209.6], ["M9", 6.6, 211.2], ["M9", 6.6, 212.8],
  ["M9", 6.6, 214.4], ["M9", 6.6, 216], ["M9", 6.6, 217.6], ["M9", 6.6, 219.2],
  ["M9", 6.6, 244.8], ["M9", 6.6, 246.4], ["M9", 6.6, 248], ["M9", 6.6, 249.6],
  ["M9", 6.6, 251.2], ["M9", 6.6, 252.8], ["M9", 6.6, 254.4], ["M9", 6.6, 256],
  ["M9", 6.6, 257.6], ["M9", 6.6, 259.2], ["M9", 6.6, 284.8], ["M9", 6.6, 286.4],
  ["M9", 6.6, 288], ["M9", 6.6, 289.6], ["M9", 6.6, 291.2], ["M9", 6.6, 292.8],
  ["M9", 6.6, 294.4], ["M9", 6.6, 296], ["M9", 6.6, 297.6], ["M9", 6.6, 299.2],
  ["M9", 6.6, 324.8], ["M9", 6.6, 326.4], ["M9", 6.6, 328], ["M9", 6.6, 329.6],
  ["M9", 6.6, 331.2], ["M9", 6.6, 332.8], ["M9", 6.6, 334.4], ["M9", 6.6, 336],
  ["M9", 6.6, 337.6], ["M9", 6.6, 339.2], ["M9", 26.76, 4.8], ["M9", 26.76, 6.4],
  ["M9", 26.76, 8], ["M9", 26.76, 9.6], ["M9", 26.76, 11.2], ["M9", 26.76, 12.8],
  ["M9", 26.76, 14.4], ["M9", 26.76, 16], ["M9", 26.76, 17.6], ["M9", 26.76, 19.2],
  ["M9", 26.76, 44.8], ["M9", 26.76, 46.4], ["M9", 26.76, 48], ["M9", 26.76, 49.6],
  ["M9", 26.76, 51.2], ["M9", 26.76, 52.8], ["M9", 26.76, 54.4], ["M9", 26.76, 56],
  ["M9", 26.76, 57.6], ["M9", 26.76, 59.2], ["M9", 26.76, 84.8], ["M9", 26.76, 86.4],
  ["M9", 26.76, 88], ["M9", 26.76, 89.6], ["M9", 26.76, 91.2], ["M9", 26.76, 92.8],
  ["M9", 26.76, 94.4], ["M9", 26.76, 96], ["M9", 26.76, 97.6], ["M9", 26.76, 99.2],
  ["M9", 26.76, 124.8], ["M9", 26.76, 126.4], ["M9", 26.76, 128], ["M9", 26.76, 129.6],
  ["M9", 26.76, 131.2], ["M9", 26.76, 132.8], ["M9", 26.76, 134.4], ["M9", 26.76, 136],
  ["M9", 26.76, 137.6], ["M9", 26.76, 139.2], ["M9", 26.76, 164.8], ["M9", 26.76, 166.4],
  ["M9", 26.76, 168], ["M9", 26.76, 169.6], ["M9", 26.76, 171.2], ["M9", 26.76, 172.8],
  ["M9", 26.76, 174.4], ["M9", 26.76, 176], ["M9", 26.76, 177.6], ["M9", 26.76, 179.2],
  ["M9", 26.76, 204.8], ["M9", 26.76, 206.4], ["M9", 26.76, 208], ["M9", 26.76, 209.6],
  ["M9", 26.76, 211.2], ["M9", 26.76, 212.8], ["M9", 26.76, 214.4], ["M9", 26.76, 216],
  ["M9", 26.76, 217.6], ["M9", 26.76, 219.2], ["M9", 26.76, 244.8], ["M9", 26.76, 246.4],
  ["M9", 26.76, 248], ["M9", 26.76, 249.6], ["M9", 26.76, 251.2], ["M9", 26.76, 252.8],
  ["M9", 26.76, 254.4], ["M9", 26.76, 256], ["M9", 26.76, 257.6], ["M9", 26.76, 259.2],
  ["M9", 26.76, 284.8], ["M9", 26.76, 286.4], ["M9", 26.76, 288], ["M9", 26.76, 289.6],
  ["M9", 26.76, 291.2], ["M9", 26.76, 292.8], ["M9", 26.76, 294.4], ["M9", 26.76, 296],
  ["M9", 26.76, 297.6], ["M9", 26.76, 299.2], ["M9", 26.76, 324.8], ["M9", 26.76, 326.4],
  ["M9", 26.76, 328], ["M9", 26.76, 329.6], ["M9", 26.76, 331.2], ["M9", 26.76, 332.8],
  ["M9", 26.76, 334.4], ["M9", 26.76, 336], ["M9", 26.76, 337.6], ["M9", 26.76, 339.2],
  ["M9", 46.92, 4.8], ["M9", 46.92, 6.4], ["M9", 46.92, 8], ["M9", 46.92, 9.6],
  ["M9", 46.92, 11.2], ["M9", 46.92, 12.8], ["M9", 46.92, 14.4], ["M9", 46.92, 16],
  ["M9", 46.92, 17.6], ["M9", 46.92, 19.2], ["M9", 46.92, 44.8], ["M9", 46.92, 46.4],
  ["M9", 46.92, 48], ["M9", 46.92, 49.6], ["M9", 46.92, 51.2], ["M9", 46.92, 52.8],
  ["M9", 46.92, 54.4], ["M9", 46.92, 56], ["M9", 46.92, 57.6], ["M9", 46.92, 59.2],
  ["M9", 46.92, 84.8], ["M9", 46.92, 86.4], ["M9", 46.92, 88], ["M9", 46.92, 89.6],
  ["M9", 46.92, 91.2], ["M9", 46.92, 92.8], ["M9", 46.92, 94.4], ["M9", 46.92, 96],
  ["M9", 46.92, 97.6], ["M9", 46.92, 99.2], ["M9", 46.92, 124.8], ["M9", 46.92, 126.4],
  ["M9", 46.92, 128], ["M9", 46.92, 129.6], ["M9", 46.92, 131.2], ["M9", 46.92, 132.8],
  ["M9", 46.92, 134.4], ["M9", 46.92, 136], ["M9", 46.92, 137.6], ["M9", 46.92, 139.2],
  ["M9", 46.92, 164.8], ["M9", 46.92, 166.4], ["M9", 46.92, 168], ["M9", 46.92, 169.6],
  ["M9", 46.92, 171.2], ["M9", 46.92, 172.8], ["M9", 46.92, 174.4], ["M9", 46.92, 176],
  ["M9", 46.92, 177.6], ["M9", 46.92, 179.2], ["M9", 46.92, 204.8], ["M9", 46.92, 206.4],
  ["M9", 46.92, 208], ["M9", 46.92, 209.6], ["M9", 46.92, 211.2], ["M9", 46.92, 212.8],
  ["M9", 46.92, 214.4], ["M9", 46.92, 216], ["M9", 46.92, 217.6], ["M9", 46.92, 219.2],
  ["M9", 46.92, 244.8], ["M9", 46.92, 246.4], ["M9", 46.92, 248], ["M9", 46.92, 249.6],
  ["M9", 46.92, 251.2], ["M9", 46.92, 252.8], ["M9", 46.92, 254.4], ["M9", 46.92, 256],
  ["M9", 46.92, 257.6], ["M9", 46.92, 259.2], ["M9", 46.92, 284.8], ["M9", 46.92, 286.4],
  ["M9", 46.92, 288], ["M9", 46.92, 289.6], ["M9", 46.92, 291.2], ["M9", 46.92, 292.8],
  ["M9", 46.92, 294.4], ["M9", 46.92, 296], ["M9", 46.92, 297.6], ["M9", 46.92, 299.2],
  ["M9", 46.92, 324.8], ["M9", 46.92, 326.4], ["M9", 46.92, 328], ["M9", 46.92, 329.6],
  ["M9", 46.92, 331.2], ["M9", 46.92, 332.8], ["M9", 46.92, 334.4], ["M9", 46.92, 336],
  ["M9", 46.92, 337.6], ["M9", 46.92, 339.2], ["M9", 67.08, 4.8], ["M9", 67.08, 6.4],
  ["M9", 67.08, 8], ["M9", 67.08, 9.6], ["M9", 67.08, 11.2], ["M9", 67.08, 12.8],
  ["M9", 67.08, 14.4], ["M9", 67.08, 16], ["M9", 67.08, 17.6], ["M9", 67.08, 19.2],
  ["M9", 67.08, 44.8], ["M9", 67.08, 46.4], ["M9", 67.08, 48], ["M9", 67.08, 49.6],
  ["M9", 67.08, 51.2], ["M9", 67.08, 52.8], ["M9", 67.08, 54.4], ["M9", 67.08, 56],
  ["M9", 67.08, 57.6], ["M9", 67.08, 59.2], ["M9", 67.08, 84.8], ["M9", 67.08, 86.4],
  ["M9", 67.08, 88], ["M9", 67.08, 89.6], ["M9", 67.08, 91.2], ["M9", 67.08, 92.8],
  ["M9", 67.08, 94.4], ["M9", 67.08, 96], ["M9", 67.08, 97.6], ["M9", 67.08, 99.2],
  ["M9", 67.08, 124.8], ["M9", 67.08, 126.4], ["M9", 67.08, 128], ["M9", 67.08, 129.6],
  ["M9", 67.08, 131.2], ["M9", 67.08, 132.8], ["M9", 67.08, 134.4], ["M9", 67.08, 136],
  ["M9", 67.08, 137.6], ["M9", 67.08, 139.2], ["M9", 67.08, 164.8], ["M9", 67.08, 166.4],
  ["M9", 67.08, 168], ["M9", 67.08, 169.6], ["M9", 67.08, 171.2], ["M9", 67.08, 172.8],
  ["M9", 67.08, 174.4], ["M9", 67.08, 176], ["M9", 67.08, 177.6], ["M9", 67.08, 179.2],
  ["M9", 67.08, 204.8], ["M9", 67.08, 206.4], ["M9", 67.08, 208], ["M9", 67.08, 209.6],
  ["M9", 67.08, 211.2], ["M9", 67.08, 212.8], ["M9", 67.08, 214.4], ["M9", 67.08, 216],
  ["M9", 67.08, 217.6], ["M9", 67.08, 219.2], ["M9", 67.08, 244.8], ["M9", 67.08, 246.4],
  ["M9", 67.08, 248], ["M9", 67.08, 249.6], ["M9", 67.08, 251.2], ["M9", 67.08, 252.8],
  ["M9", 67.08, 254.4], ["M9", 67.08, 256], ["M9", 67.08, 257.6], ["M9", 67.08, 259.2],
  ["M9", 67.08, 284.8], ["M9", 67.08, 286.4], ["M9", 67.08, 288], ["M9", 67.08, 289.6],
  ["M9", 67.08, 291.2], ["M9", 67.08, 292.8], ["M9", 67.08, 294.4], ["M9", 67.08, 296],
  ["M9", 67.08, 297.6], ["M9", 67.08, 299.2], ["M9", 67.08, 324.8], ["M9", 67.08, 326.4],
  ["M9", 67.08, 328], ["M9", 67.08, 329.6], ["M9", 67.08, 331.2], ["M9", 67.08, 332.8],
  ["M9", 67.08, 334.4], ["M9", 67.08, 336], ["M9", 67.08, 337.6], ["M9", 67.08, 339.2],
  ["M9", 87.24, 4.8], ["M9", 87.24, 6.4], ["M9", 87.24, 8], ["M9", 87.24, 9.6],
  ["M9", 87.24, 11.2], ["M9", 87.24, 12.8], ["M9", 87.24, 14.4], ["M9", 87.24, 16],
  ["M9", 87.24, 17.6], ["M9", 87.24, 19.2], ["M9", 87.24, 44.8], ["M9", 87.24, 46.4],
  ["M9", 87.24, 48], ["M9", 87.24, 49.6], ["M9", 87.24, 51.2], ["M9", 87.24, 52.8],
  ["M9", 87.24, 54.4], ["M9", 87.24, 56], ["M9", 87.24, 57.6], ["M9", 87.24, 59.2],
  ["M9", 87.24, 84.8], ["M9", 87.24, 86.4], ["M9", 87.24, 88], ["M9", 87.24, 89.6],
  ["M9", 87.24, 91.2], ["M9", 87.24, 92.8], ["M9", 87.24, 94.4], ["M9", 87.24, 96],
  ["M9", 87.24, 97.6], ["M9", 87.24, 99.2], ["M9", 87.24, 124.8], ["M9", 87.24, 126.4],
  ["M9", 87.24, 128], ["M9", 87.24, 129.6], ["M9", 87.24, 131.2], ["M9", 87.24, 132.8],
  ["M9", 87.24, 134.4], ["M9", 87.24, 136], ["M9", 87.24, 137.6], ["M9", 87.24, 139.2],
  ["M9", 87.24, 164.8], ["M9", 87.24, 166.4], ["M9", 87.24, 168], ["M9", 87.24, 169.6],
  ["M9", 87.24, 171.2], ["M9", 87.24, 172.8], ["M9", 87.24, 174.4], ["M9", 87.24, 176],
  ["M9", 87.24, 177.6], ["M9", 87.24, 179.2], ["M9", 87.24, 204.8], ["M9", 87.24, 206.4],
  ["M9", 87.24, 208], ["M9", 87.24, 209.6], ["M9", 87.24, 211.2], ["M9", 87.24, 212.8],
  ["M9", 87.24, 214.4], ["M9", 87.24, 216], ["M9", 87.24, 217.6], ["M9", 87.24, 219.2],
  ["M9", 87.24, 244.8], ["M9", 87.24, 246.4], ["M9", 87.24, 248], ["M9", 87.24, 249.6],
  ["M9", 87.24, 251.2], ["M9", 87.24, 252.8], ["M9", 87.24, 254.4], ["M9", 87.24, 256],
  ["M9", 87.24, 257.6], ["M9", 87.24, 259.2], ["M9", 87.24, 284.8], ["M9", 87.24, 286.4],
  ["M9", 87.24, 288], ["M9", 87.24, 289.6], ["M9", 87.24, 291.2], ["M9", 87.24, 292.8],
  ["M9", 87.24, 294.4], ["M9", 87.24, 296], ["M9", 87.24, 297.6], ["M9", 87.24, 299.2],
  ["M9", 87.24, 324.8], ["M9", 87.24, 326.4], ["M9", 87.24, 328], ["M9", 87.24, 329.6],
  ["M9", 87.24, 331.2], ["M9", 87.24, 332.8], ["M9", 87.24, 334.4], ["M9", 87.24, 336],
  ["M9", 87.24, 337.6], ["M9", 87.24, 339.2], ["M9", 107.4, 4.8], ["M9", 107.4, 6.4],
  ["M9", 107.4, 8], ["M9", 107.4, 9.6], ["M9", 107.4, 11.2], ["M9", 107.4, 12.8],
  ["M9", 107.4, 14.4], ["M9", 107.4, 16], ["M9", 107.4, 17.6], ["M9", 107.4, 19.2],
  ["M9", 107.4, 44.8], ["M9", 107.4, 46.4], ["M9", 107.4, 48], ["M9", 107.4, 49.6],
  ["M9", 107.4, 51.2], ["M9", 107.4, 52.8], ["M9", 107.4, 54.4], ["M9", 107.4, 56],
  ["M9", 107.4, 57.6], ["M9", 107.4, 59.2], ["M9", 107.4, 84.8], ["M9", 107.4, 86.4],
  ["M9", 107.4, 88], ["M9", 107.4, 89.6], ["M9", 107.4, 91.2], ["M9", 107.4, 92.8],
  ["M9", 107.4, 94.4], ["M9", 107.4, 96], ["M9", 107.4, 97.6], ["M9", 107.4, 99.2],
  ["M9", 107.4, 124.8], ["M9", 107.4, 126.4], ["M9", 107.4, 128], ["M9", 107.4, 129.6],
  ["M9", 107.4, 131.2], ["M9", 107.4, 132.8], ["M9", 107.4, 134.4], ["M9", 107.4, 136],
  ["M9", 107.4, 137.6], ["M9", 107.4, 139.2], ["M9", 107.4, 164.8], ["M9", 107.4, 166.4],
  ["M9", 107.4, 168], ["M9", 107.4, 169.6], ["M9", 107.4, 171.2], ["M9", 107.4, 172.8],
  ["M9", 107.4, 174.4], ["M9", 107.4, 176], ["M9", 107.4, 177.6], ["M9", 107.4, 179.2],
  ["M9", 107.4, 204.8], ["M9", 107.4, 206.4], ["M9", 107.4, 208], ["M9", 107.4, 209.6],
  ["M9", 107.4, 211.2], ["M9", 107.4, 212.8], ["M9", 107.4, 214.4], ["M9", 107.4, 216],
  ["M9", 107.4, 217.6], ["M9", 107.4, 219.2], ["M9", 107.4, 244.8], ["M9", 107.4, 246.4],
  ["M9", 107.4, 248], ["M9", 107.4, 249.6], ["M9", 107.4, 251.2], ["M9", 107.4, 252.8],
  ["M9", 107.4, 254.4], ["M9", 107.4, 256], ["M9", 107.4, 257.6], ["M9", 107.4, 259.2],
  ["M9", 107.4, 284.8], ["M9", 107.4, 286.4], ["M9", 107.4, 288], ["M9", 107.4, 289.6],
  ["M9", 107.4, 291.2], ["M9", 107.4, 292.8], ["M9", 107.4, 294.4], ["M9", 107.4, 296],
  ["M9", 107.4, 297.6], ["M9", 107.4, 299.2], ["M9", 107.4, 324.8], ["M9", 107.4, 326.4],
  ["M9", 107.4, 328], ["M9", 107.4, 329.6], ["M9", 107.4, 331.2], ["M9", 107.4, 332.8],
  ["M9", 107.4, 334.4], ["M9", 107.4, 336], ["M9", 107.4, 337.6], ["M9", 107.4, 339.2],
  ["M9", 127.56, 4.8], ["M9", 127.56, 6.4], ["M9", 127.56, 8], ["M9", 127.56, 9.6],
  ["M9", 127.56, 11.2], ["M9", 127.56, 12.8], ["M9", 127.56, 14.4], ["M9", 127.56, 16],
  ["M9", 127.56, 17.6], ["M9", 127.56, 19.2], ["M9", 127.56, 44.8], ["M9", 127.56, 46.4],
  ["M9", 127.56, 48], ["M9", 127.56, 49.6], ["M9", 127.56, 51.2], ["M9", 127.56, 52.8],
  ["M9", 127.56, 54.4], ["M9", 127.56, 56], ["M9", 127.56, 57.6], ["M9", 127.56, 59.2],
  ["M9", 127.56, 84.8], ["M9", 127.56, 86.4], ["M9", 127.56, 88], ["M9", 127.56, 89.6],
  ["M9", 127.56, 91.2], ["M9", 127.56, 92.8], ["M9", 127.56, 94.4], ["M9", 127.56, 96],
  ["M9", 127.56, 97.6], ["M9", 127.56, 99.2], ["M9", 127.56, 124.8], ["M9", 127.56, 126.4],
  ["M9", 127.56, 128], ["M9", 127.56, 129.6], ["M9", 127.56, 131.2], ["M9", 127.56, 132.8],
  ["M9", 127.56, 134.4], ["M9", 127.56, 136], ["M9", 127.56, 137.6], ["M9", 127.56, 139.2],
  ["M9", 127.56, 164.8], ["M9", 127.56, 166.4], ["M9", 127.56, 168], ["M9", 127.56, 169.6],
  ["M9", 127.56, 171.2], ["M9", 127.56, 172.8], ["M9", 127.56, 174.4], ["M9", 127.56, 176],
  ["M9", 127.56, 177.6], ["M9", 127.56, 179.2], ["M9", 127.56, 204.8], ["M9", 127.56, 206.4],
  ["M9", 127.56, 208], ["M9", 127.56, 209.6], ["M9", 127.56, 211.2], ["M9", 127.56, 212.8],
  ["M9", 127.56, 214.4], ["M9", 127.56, 216], ["M9", 127.56, 217.6], ["M9", 127.56, 219.2],
  ["M9", 127.56, 244.8], ["M9", 127.56, 246.4], ["M9", 127.56, 248], ["M9", 127.56, 249.6],
  ["M9", 127.56, 251.2], ["M9", 127.56, 252.8], ["M9", 127.56, 254.4], ["M9", 127.56, 256],
  ["M9", 127.56, 257.6], ["M9", 127.56, 259.2], ["M9", 127.56, 284.8], ["M9", 127.56, 286.4],
  ["M9", 127.56, 288], ["M9", 127.56, 289.6], ["M9", 127.56, 291.2], ["M9", 127.56, 292.8],
  ["M9", 127.56, 294.4], ["M9", 127.56, 296], ["M9", 127.56, 297.6], ["M9", 127.56, 299.2],
  ["M9", 127.56, 324.8], ["M9", 127.56, 326.4], ["M9", 127.56, 328], ["M9", 127.56, 329.6],
  ["M9", 127.56, 331.2], ["M9", 127.56, 332.8], ["M9", 127.56, 334.4], ["M9", 127.56, 336],
  ["M9", 127.56, 337.6], ["M9", 127.56, 339.2], ["M9", 147.72, 4.8], ["M9", 147.72, 6.4],
  ["M9", 147.72, 8], ["M9", 147.72, 9.6], ["M9", 147.72, 11.2], ["M9", 147.72, 12.8],
  ["M9", 147.72, 14.4], ["M9", 147.72, 16], ["M9", 147.72, 17.6], ["M9", 147.72, 19.2],
  ["M9", 147.72, 44.8], ["M9", 147.72, 46.4], ["M9", 147.72, 48], ["M9", 147.72, 49.6],
  ["M9", 147.72, 51.2], ["M9", 147.72, 52.8], ["M9", 147.72, 54.4], ["M9", 147.72, 56],
  ["M9", 147.72, 57.6], ["M9", 147.72, 59.2], ["M9", 147.72, 84.8], ["M9", 147.72, 86.4],
  ["M9", 147.72, 88], ["M9", 147.72, 89.6], ["M9", 147.72, 91.2], ["M9", 147.72, 92.8],
  ["M9", 147.72, 94.4], ["M9", 147.72, 96], ["M9", 147.72, 97.6], ["M9", 147.72, 99.2],
  ["M9", 147.72, 124.8], ["M9", 147.72, 126.4], ["M9", 147.72, 128], ["M9", 147.72, 129.6],
  ["M9", 147.72, 131.2], ["M9", 147.72, 132.8], ["M9", 147.72, 134.4], ["M9", 147.72, 136],
  ["M9", 147.72, 137.6], ["M9", 147.72, 139.2], ["M9", 147.72, 164.8], ["M9", 147.72, 166.4],
  ["M9", 147.72, 168], ["M9", 147.72, 169.6], ["M9", 147.72, 171.2], ["M9", 147.72, 172.8],
  ["M9", 147.72, 174.4], ["M9", 147.72, 176], ["M9", 147.72, 177.6], ["M9", 147.72, 179.2],
  ["M9", 147.72, 204.8], ["M9", 147.72, 206.4], ["M9", 147.72, 208], ["M9", 147.72, 209.6],
  ["M9", 147.72, 211.2], ["M9", 147.72, 212.8], ["M9", 147.72, 214.4], ["M9", 147.72, 216],
  ["M9", 147.72, 217.6], ["M9", 147.72, 219.2], ["M9", 147.72, 244.8], ["M9", 147.72, 246.4],
  ["M9", 147.72, 248], ["M9", 147.72, 249.6], ["M9", 147.72, 251.2], ["M9", 147.72, 252.8],
  ["M9", 147.72, 254.4], ["M9", 147.72, 256], ["M9", 147.72, 257.6], ["M9", 147.72, 259.2],
  ["M9", 147.72, 284.8], ["M9", 147.72, 286.4], ["M9", 147.72, 288], ["M9", 147.72, 289.6],
  ["M9", 147.72, 291.2], ["M9", 147.72, 292.8], ["M9", 147.72, 294.4], ["M9", 147.72, 296],
  ["M9", 147.72, 297.6], ["M9", 147.72, 299.2], ["M9", 147.72, 324.8], ["M9", 147.72, 326.4],
  ["M9", 147.72, 328], ["M9", 147.72, 329.6], ["M9", 147.72, 331.2], ["M9", 147.72, 332.8],
  ["M9", 147.72, 334.4], ["M9", 147.72, 336], ["M9", 147.72, 337.6], ["M9", 147.72, 339.2],
  ["M9", 167.88, 4.8], ["M9", 167.88, 6.4], ["M9", 167.88, 8], ["M9", 167.88, 9.6],
  ["M9", 167.88, 11.2], ["M9", 167.88, 12.8], ["M9", 167.88, 14.4], ["M9", 167.88, 16],
  ["M9", 167.88, 17.6], ["M9", 167.88, 19.2], ["M9", 167.88, 44.8], ["M9", 167.88, 46.4],
  ["M9", 167.88, 48], ["M9", 167.88, 49.6], ["M9", 167.88, 51.2], ["M9", 167.88, 52.8],
  ["M9", 167.88, 54.4], ["M9", 167.88, 56], ["M9", 167.88, 57.6], ["M9", 167.88, 59.2],
  ["M9", 167.88, 84.8], ["M9", 167.88, 86.4], ["M9", 167.88, 88], ["M9", 167.88, 89.6],
  ["M9", 167.88, 91.2], ["M9", 167.88, 92.8], ["M9", 167.88, 94.4], ["M9", 167.88, 96],
  ["M9", 167.88, 97.6], ["M9", 167.88, 99.2], ["M9", 167.88, 124.8], ["M9", 167.88, 126.4],
  ["M9", 167.88, 128], ["M9", 167.88, 129.6], ["M9", 167.88, 131.2], ["M9", 167.88, 132.8],
  ["M9", 167.88, 134.4], ["M9", 167.88, 136], ["M9", 167.88, 137.6], ["M9", 167.88, 139.2],
  ["M9", 167.88, 164.8], ["M9", 167.88, 166.4], ["M9", 167.88, 168], ["M9", 167.88, 169.6],
  ["M9", 167.88, 171.2], ["M9", 167.88, 172.8], ["M9", 167.88, 174.4], ["M9", 167.88, 176],
  ["M9", 167.88, 177.6], ["M9", 167.88, 179.2], ["M9", 167.88, 204.8], ["M9", 167.88, 206.4],
  ["M9", 167.88, 208], ["M9", 167.88, 209.6], ["M9", 167.88, 211.2], ["M9", 167.88, 212.8],
  ["M9", 167.88, 214.4], ["M9", 167.88, 216], ["M9", 167.88, 217.6], ["M9", 167.88, 219.2],
  ["M9", 167.88, 244.8], ["M9", 167.88, 246.4], ["M9", 167.88, 248], ["M9", 167.88, 249.6],
  ["M9", 167.88, 251.2], ["M9", 167.88, 252.8], ["M9", 167.88, 254.4], ["M9", 167.88, 256],
  ["M9", 167.88, 257.6], ["M9", 167.88, 259.2], ["M9", 167.88, 284.8], ["M9", 167.88, 286.4],
  ["M9", 167.88, 288], ["M9", 167.88, 289.6], ["M9", 167.88, 291.2], ["M9", 167.88, 292.8],
  ["M9", 167.88, 294.4], ["M9", 167.88, 296], ["M9", 167.88, 297.6], ["M9", 167.88, 299.2],
  ["M9", 167.88, 324.8], ["M9", 167.88, 326.4], ["M9", 167.88, 328], ["M9", 167.88, 329.6],
  ["M9", 167.88, 331.2], ["M9", 167.88, 332.8], ["M9", 167.88, 334.4], ["M9", 167.88, 336],
  ["M9", 167.88, 337.6], ["M9", 167.88, 339.2],
]
sources.VSS = [
  ["M9", 4, 24.8], ["M9", 4, 26.4], ["M9", 4, 28], ["M9", 4, 29.6],
  ["M9", 4, 31.2], ["M9", 4, 32.8], ["M9", 4, 34.4], ["M9", 4, 36],
  ["M9", 4, 37.6], ["M9", 4, 39.2], ["M9", 4, 64.8], ["M9", 4, 66.4],
  ["M9", 4, 68], ["M9", 4, 69.6], ["M9", 4, 71.2], ["M9", 4, 72.8],
  ["M9", 4, 74.4], ["M9", 4, 76], ["M9", 4, 77.6], ["M9", 4, 79.2],
  ["M9", 4, 104.8], ["M9", 4, 106.4], ["M9", 4, 108], ["M9", 4, 109.6],
  ["M9", 4, 111.2], ["M9", 4, 112.8], ["M9", 4, 114.4], ["M9", 4, 116],
  ["M9", 4, 117.6], ["M9", 4, 119.2], ["M9", 4, 144.8], ["M9", 4, 146.4],
  ["M9", 4, 148], ["M9", 4, 149.6], ["M9", 4, 151.2], ["M9", 4, 152.8],
  ["M9", 4, 154.4], ["M9", 4, 156], ["M9", 4, 157.6], ["M9", 4, 159.2],
  ["M9", 4, 184.8], ["M9", 4, 186.4], ["M9", 4, 188], ["M9", 4, 189.6],
  ["M9", 4, 191.2], ["M9", 4, 192.8], ["M9", 4, 194.4], ["M9", 4, 196],
  ["M9", 4, 197.6], ["M9", 4, 199.2], ["M9", 4, 224.8], ["M9", 4, 226.4],
  ["M9", 4, 228], ["M9", 4, 229.6], ["M9", 4, 231.2], ["M9", 4, 232.8],
  ["M9", 4, 234.4], ["M9", 4, 236], ["M9", 4, 237.6], ["M9", 4, 239.2],
  ["M9", 4, 264.8], ["M9", 4, 266.4], ["M9", 4, 268], ["M9", 4, 269.6],
  ["M9", 4, 271.2], ["M9", 4, 272.8], ["M9", 4, 274.4], ["M9", 4, 276],
  ["M9", 4, 277.6], ["M9", 4, 279.2], ["M9", 4, 304.8], ["M9", 4, 306.4],
  ["M9", 4, 308], ["M9", 4, 309.6], ["M9", 4, 311.2], ["M9", 4, 312.8],
  ["M9", 4, 314.4], ["M9", 4, 316], ["M9", 4, 317.6], ["M9", 4, 319.2],
  ["M9", 24.16, 24.8], ["M9", 24.16, 26.4], ["M9", 24.16, 28], ["M9", 24.16, 29.6],
  ["M9", 24.16, 31.2], ["M9", 24.16, 32.8], ["M9", 24.16, 34.4], ["M9", 24.16, 36],
  ["M9", 24.16, 37.6], ["M9", 24.16, 39.2], ["M9", 24.16, 64.8], ["M9", 24.16, 66.4],
  ["M9", 24.16, 68], ["M9", 24.16, 69.6], ["M9", 24.16, 71.2], ["M9", 24.16, 72.8],
  ["M9", 24.16, 74.4], ["M9", 24.16, 76], ["M9", 24.16, 77.6], ["M9", 24.16, 79.2],
  ["M9", 24.16, 104.8], ["M9", 24.16, 106.4], ["M9", 24.16, 108], ["M9", 24.16, 109.6],
  ["M9", 24.16, 111.2], ["M9", 24.16, 112.8], ["M9", 24.16, 114.4], ["M9", 24.16, 116],
  ["M9", 24.16, 117.6], ["M9", 24.16, 119.2], ["M9", 24.16, 144.8], ["M9", 24.16, 146.4],
  ["M9", 24.16, 148], ["M9", 24.16, 149.6], ["M9", 24.16, 151.2], ["M9", 24.16, 152.8],
  ["M9", 24.16, 154.4], ["M9", 24.16, 156], ["M9", 24.16, 157.6], ["M9", 24.16, 159.2],
  ["M9", 24.16, 184.8], ["M9", 24.16, 186.4], ["M9", 24.16, 188], ["M9", 24.16, 189.6],
  ["M9", 24.16, 191.2], ["M9", 24.16, 192.8], ["M9", 24.16, 194.4], ["M9", 24.16, 196],
  ["M9", 24.16, 197.6], ["M9", 24.16, 199.2], ["M9", 24.16, 224.8], ["M9", 24.16, 226.4],
  ["M9", 24.16, 228], ["M9", 24.16, 229.6], ["M9", 24.16, 231.2], ["M9", 24.16, 232.8],
  ["M9", 24.16, 234.4], ["M9", 24.16, 236], ["M9", 24.16, 237.6], ["M9", 24.16, 239.2],
  ["M9", 24.16, 264.8], ["M9", 24.16, 266.4], ["M9", 24.16, 268], ["M9", 24.16, 269.6],
  ["M9", 24.16, 271.2], ["M9", 24.16, 272.8], ["M9", 24.16, 274.4], ["M9", 24.16, 276],
  ["M9", 24.16, 277.6], ["M9", 24.16, 279.2], ["M9", 24.16, 304.8], ["M9", 24.16, 306.4],
  ["M9", 24.16, 308], ["M9", 24.16, 309.6], ["M9", 24.16, 311.2], ["M9", 24.16, 312.8],
  ["M9", 24.16, 314.4], ["M9", 24.16, 316], ["M9", 24.16, 317.6], ["M9", 24.16, 319.2],
  ["M9", 44.32, 24.8], ["M9", 44.32, 26.4], ["M9", 44.32, 28], ["M9", 44.32, 29.6],
  ["M9", 44.32, 31.2], ["M9", 44.32, 32.8], ["M9", 44.32, 34.4], ["M9", 44.32, 36],
  ["M9", 44.32, 37.6], ["M9", 44.32, 39.2], ["M9", 44.32, 64.8], ["M9", 44.32, 66.4],
  ["M9", 44.32, 68], ["M9", 44.32, 69.6], ["M9", 44.32, 71.2], ["M9", 44.32, 72.8],
  ["M9", 44.32, 74.4], ["M9", 44.32, 76], ["M9", 44.32, 77.6], ["M9", 44.32, 79.2],
  ["M9", 44.32, 104.8], ["M9", 44.32, 106.4], ["M9", 44.32, 108], ["M9", 44.32, 109.6],
  ["M9", 44.32, 111.2], ["M9", 44.32, 112.8], ["M9", 44.32, 114.4], ["M9", 44.32, 116],
  ["M9", 44.32, 117.6], ["M9", 44.32, 119.2], ["M9", 44.32, 144.8], ["M9", 44.32, 146.4],
  ["M9", 44.32, 148], ["M9", 44.32, 149.6], ["M9", 44.32, 151.2], ["M9", 44.32, 152.8],
  ["M9", 44.32, 154.4], ["M9", 44.32, 156], ["M9", 44.32, 157.6], ["M9", 44.32, 159.2],
  ["M9", 44.32, 184.8], ["M9", 44.32, 186.4], ["M9", 44.32, 188], ["M9", 44.32, 189.6],
  ["M9", 44.32, 191.2], ["M9", 44.32, 192.8], ["M9", 44.32, 194.4], ["M9", 44.32, 196],
  ["M9", 44.32, 197.6], ["M9", 44.32, 199.2], ["M9", 44.32, 224.8], ["M9", 44.32, 226.4],
  ["M9", 44.32, 228], ["M9", 44.32, 229.6], ["M9", 44.32, 231.2], ["M9", 44.32, 232.8],
  ["M9", 44.32, 234.4], ["M9", 44.32, 236], ["M9", 44.32, 237.6], ["M9", 44.32, 239.2],
  ["M9", 44.32, 264.8], ["M9", 44.32, 266.4], ["M9", 44.32, 268], ["M9", 44.32, 269.6],
  ["M9", 44.32, 271.2], ["M9", 44.32, 272.8], ["M9", 44.32, 274.4], ["M9", 44.32, 276],
  ["M9", 44.32, 277.6], ["M9", 44.32, 279.2], ["M9", 44.32, 304.8], ["M9", 44.32, 306.4],
  ["M9", 44.32, 308], ["M9", 44.32, 309.6], ["M9", 44.32, 311.2], ["M9", 44.32, 312.8],
  ["M9", 44.32, 314.4], ["M9", 44.32, 316], ["M9", 44.32, 317.6], ["M9", 44.32, 319.2],
  ["M9", 64.48, 24.8], ["M9", 64.48, 26.4], ["M9", 64.48, 28], ["M9", 64.48, 29.6],
  ["M9", 64.48, 31.2], ["M9", 64.48, 32.8], ["M9", 64.48, 34.4], ["M9", 64.48, 36],
  ["M9", 64.48, 37.6], ["M9", 64.48, 39.2], ["M9", 64.48, 64.8], ["M9", 64.48, 66.4],
  ["M9", 64.48, 68], ["M9", 64.48, 69.6], ["M9", 64.48, 71.2], ["M9", 64.48, 72.8],
  ["M9", 64.48, 74.4], ["M9", 64.48, 76], ["M9", 64.48, 77.6], ["M9", 64.48, 79.2],
  ["M9", 64.48, 104.8], ["M9", 64.48, 106.4], ["M9", 64.48, 108], ["M9", 64.48, 109.6],
  ["M9", 64.48, 111.2], ["M9", 64.48, 112.8], ["M9", 64.48, 114.4], ["M9", 64.48, 116],
  ["M9", 64.48, 117.6], ["M9", 64.48, 119.2], ["M9", 64.48, 144.8], ["M9", 64.48, 146.4],
  ["M9", 64.48, 148], ["M9", 64.48, 149.6], ["M9", 64.48, 151.2], ["M9", 64.48, 152.8],
  ["M9", 64.48, 154.4], ["M9", 64.48, 156], ["M9", 64.48, 157.6], ["M9", 64.48, 159.2],
  ["M9", 64.48, 184.8], ["M9", 64.48, 186.4], ["M9", 64.48, 188], ["M9", 64.48, 189.6],
  ["M9", 64.48, 191.2], ["M9", 64.48, 192.8], ["M9", 64.48, 194.4], ["M9", 64.48, 196],
  ["M9", 64.48, 197.6], ["M9", 64.48, 199.2], ["M9", 64.48, 224.8], ["M9", 64.48, 226.4],
  ["M9", 64.48, 228], ["M9", 64.48, 229.6], ["M9", 64.48, 231.2], ["M9", 64.48, 232.8],
  ["M9", 64.48, 234.4], ["M9", 64.48, 236], ["M9", 64.48, 237.6], ["M9", 64.48, 239.2],
  ["M9", 64.48, 264.8], ["M9", 64.48, 266.4], ["M9", 64.48, 268], ["M9", 64.48, 269.6],
  ["M9", 64.48, 271.2], ["M9", 64.48, 272.8], ["M9", 64.48, 274.4], ["M9", 64.48, 276],
  ["M9", 64.48, 277.6], ["M9", 64.48, 279.2], ["M9", 64.48, 304.8], ["M9", 64.48, 306.4],
  ["M9", 64.48, 308], ["M9", 64.48, 309.6], ["M9", 64.48, 311.2], ["M9", 64.48, 312.8],
  ["M9", 64.48, 314.4], ["M9", 64.48, 316], ["M9", 64.48, 317.6], ["M9", 64.48, 319.2],
  ["M9", 84.64, 24.8], ["M9", 84.64, 26.4], ["M9", 84.64, 28], ["M9", 84.64, 29.6],
  ["M9", 84.64, 31.2], ["M9", 84.64, 32.8], ["M9", 84.64, 34.4], ["M9", 84.64, 36],
  ["M9", 84.64, 37.6], ["M9", 84.64, 39.2], ["M9", 84.64, 64.8], ["M9", 84.64, 66.4],
  ["M9", 84.64, 68], ["M9", 84.64, 69.6], ["M9", 84.64, 71.2], ["M9", 84.64, 72.8],
  ["M9", 84.64, 74.4], ["M9", 84.64, 76], ["M9", 84.64, 77.6], ["M9", 84.64, 79.2],
  ["M9", 84.64, 104.8], ["M9", 84.64, 106.4], ["M9", 84.64, 108], ["M9", 84.64, 109.6],
  ["M9", 84.64, 111.2], ["M9", 84.64, 112.8], ["M9", 84.64, 114.4], ["M9", 84.64, 116],
  ["M9", 84.64, 117.6], ["M9", 84.64, 119.2], ["M9", 84.64, 144.8], ["M9", 84.64, 146.4],
  ["M9", 84.64, 148], ["M9", 84.64, 149.6], ["M9", 84.64, 151.2], ["M9", 84.64, 152.8],
  ["M9", 84.64, 154.4], ["M9", 84.64, 156], ["M9", 84.64, 157.6], ["M9", 84.64, 159.2],
  ["M9", 84.64, 184.8], ["M9", 84.64, 186.4], ["M9", 84.64, 188], ["M9", 84.64, 189.6],
  ["M9", 84.64, 191.2], ["M9", 84.64, 192.8], ["M9", 84.64, 194.4], ["M9", 84.64, 196],
  ["M9", 84.64, 197.6], ["M9", 84.64, 199.2], ["M9", 84.64, 224.8], ["M9", 84.64, 226.4],
  ["M9", 84.64, 228], ["M9", 84.64, 229.6], ["M9", 84.64, 231.2], ["M9", 84.64, 232.8],
  ["M9", 84.64, 234.4], ["M9", 84.64, 236], ["M9", 84.64, 237.6], ["M9", 84.64, 239.2],
  ["M9", 84.64, 264.8], ["M9", 84.64, 266.4], ["M9", 84.64, 268], ["M9", 84.64, 269.6],
  ["M9", 84.64, 271.2], ["M9", 84.64, 272.8], ["M9", 84.64, 274.4], ["M9", 84.64, 276],
  ["M9", 84.64, 277.6], ["M9", 84.64, 279.2], ["M9", 84.64, 304.8], ["M9", 84.64, 306.4],
  ["M9", 84.64, 308], ["M9", 84.64, 309.6], ["M9", 84.64, 311.2], ["M9", 84.64, 312.8],
  ["M9", 84.64, 314.4], ["M9", 84.64, 316], ["M9", 84.64, 317.6], ["M9", 84.64, 319.2],
  ["M9", 104.8, 24.8], ["M9", 104.8, 26.4], ["M9", 104.8, 28], ["M9", 104.8, 29.6],
  ["M9", 104.8, 31.2], ["M9", 104.8, 32.8], ["M9", 104.8, 34.4], ["M9", 104.8, 36],
  ["M9", 104.8, 37.6], ["M9", 104.8, 39.2], ["M9", 104.8, 64.8], ["M9", 104.8, 66.4],
  ["M9", 104.8, 68], ["M9", 104.8, 69.6], ["M9", 104.8, 71.2], ["M9", 104.8, 72.8],
  ["M9", 104.8, 74.4], ["M9", 104.8, 76], ["M9", 104.8, 77.6], ["M9", 104.8, 79.2],
  ["M9", 104.8, 104.8], ["M9", 104.8, 106.4], ["M9", 104.8, 108], ["M9", 104.8, 109.6],
  ["M9", 104.8, 111.2], ["M9", 104.8, 112.8], ["M9", 104.8, 114.4], ["M9", 104.8, 116],
  ["M9", 104.8, 117.6], ["M9", 104.8, 119.2], ["M9", 104.8, 144.8], ["M9", 104.8, 146.4],
  ["M9", 104.8, 148], ["M9", 104.8, 149.6], ["M9", 104.8, 151.2], ["M9", 104.8, 152.8],
  ["M9", 104.8, 154.4], ["M9", 104.8, 156], ["M9", 104.8, 157.6], ["M9", 104.8, 159.2],
  ["M9", 104.8, 184.8], ["M9", 104.8, 186.4], ["M9", 104.8, 188], ["M9", 104.8, 189.6],
  ["M9", 104.8, 191.2], ["M9", 104.8, 192.8], ["M9", 104.8, 194.4], ["M9", 104.8, 196],
  ["M9", 104.8, 197.6], ["M9", 104.8, 199.2], ["M9", 104.8, 224.8], ["M9", 104.8, 226.4],
  ["M9", 104.8, 228], ["M9", 104.8, 229.6], ["M9", 104.8, 231.2], ["M9", 104.8, 232.8],
  ["M9", 104.8, 234.4], ["M9", 104.8, 236], ["M9", 104.8, 237.6], ["M9", 104.8, 239.2],
  ["M9", 104.8, 264.8], ["M9", 104.8, 266.4], ["M9", 104.8, 268], ["M9", 104.8, 269.6],
  ["M9", 104.8, 271.2], ["M9", 104.8, 272.8], ["M9", 104.8, 274.4], ["M9", 104.8, 276],
  ["M9", 104.8, 277.6], ["M9", 104.8, 279.2], ["M9", 104.8, 304.8], ["M9", 104.8, 306.4],
  ["M9", 104.8, 308], ["M9", 104.8, 309.6], ["M9", 104.8, 311.2], ["M9", 104.8, 312.8],
  ["M9", 104.8, 314.4], ["M9", 104.8, 316], ["M9", 104.8, 317.6], ["M9", 104.8, 319.2],
  ["M9", 124.96, 24.8], ["M9", 124.96, 26.4], ["M9", 124.96, 28], ["M9", 124.96, 29.6],
  ["M9", 124.96, 31.2], ["M9", 124.96, 32.8], ["M9", 124.96, 34.4], ["M9", 124.96, 36],
  ["M9", 124.96, 37.6], ["M9", 124.96, 39.2], ["M9", 124.96, 64.8], ["M9", 124.96, 66.4],
  ["M9", 124.96, 68], ["M9", 124.96, 69.6], ["M9", 124.96, 71.2], ["M9", 124.96, 72.8],
  ["M9", 124.96, 74.4], ["M9", 124.96, 76], ["M9", 124.96, 77.6], ["M9", 124.96, 79.2],
  ["M9", 124.96, 104.8], ["M9", 124.96, 106.4], ["M9", 124.96, 108], ["M9", 124.96, 109.6],
  ["M9", 124.96, 111.2], ["M9", 124.96, 112.8], ["M9", 124.96, 114.4], ["M9", 124.96, 116],
  ["M9", 124.96, 117.6], ["M9", 124.96, 119.2], ["M9", 124.96, 144.8], ["M9", 124.96, 146.4],
  ["M9", 124.96, 148], ["M9", 124.96, 149.6], ["M9", 124.96, 151.2], ["M9", 124.96, 152.8],
  ["M9", 124.96, 154.4], ["M9", 124.96, 156], ["M9", 124.96, 157.6], ["M9", 124.96, 159.2],
  ["M9", 124.96, 184.8], ["M9", 124.96, 186.4], ["M9", 124.96, 188], ["M9", 124.96, 189.6],
  ["M9", 124.96, 191.2], ["M9", 124.96, 192.8], ["M9", 124.96, 194.4], ["M9", 124.96, 196],
  ["M9", 124.96, 197.6], ["M9", 124.96, 199.2], ["M9", 124.96, 224.8], ["M9", 124.96, 226.4],
  ["M9", 124.96, 228], ["M9", 124.96, 229.6], ["M9", 124.96, 231.2], ["M9", 124.96, 232.8],
  ["M9", 124.96, 234.4], ["M9", 124.96, 236], ["M9", 124.96, 237.6], ["M9", 124.96, 239.2],
  ["M9", 124.96, 264.8], ["M9", 124.96, 266.4], ["M9", 124.96, 268], ["M9", 124.96, 269.6],
  ["M9", 124.96, 271.2], ["M9", 124.96, 272.8], ["M9", 124.96, 274.4], ["M9", 124.96, 276],
  ["M9", 124.96, 277.6], ["M9", 124.96, 279.2], ["M9", 124.96, 304.8], ["M9", 124.96, 306.4],
  ["M9", 124.96, 308], ["M9", 124.96, 309.6], ["M9", 124.96, 311.2], ["M9", 124.96, 312.8],
  ["M9", 124.96, 314.4], ["M9", 124.96, 316], ["M9", 124.96, 317.6], ["M9", 124.96, 319.2],
  ["M9", 145.12, 24.8], ["M9", 145.12, 26.4], ["M9", 145.12, 28], ["M9", 145.12, 29.6],
  ["M9", 145.12, 31.2], ["M9", 145.12, 32.8], ["M9", 145.12, 34.4], ["M9", 145.12, 36],
  ["M9", 145.12, 37.6], ["M9", 145.12, 39.2], ["M9", 145.12, 64.8], ["M9", 145.12, 66.4],
  ["M9", 145.12, 68], ["M9", 145.12, 69.6], ["M9", 145.12, 71.2], ["M9", 145.12, 72.8],
  ["M9", 145.12, 74.4], ["M9", 145.12, 76], ["M9", 145.12, 77.6], ["M9", 145.12, 79.2],
  ["M9", 145.12, 104.8], ["M9", 145.12, 106.4], ["M9", 145.12, 108], ["M9", 145.12, 109.6],
  ["M9", 145.12, 111.2], ["M9", 145.12, 112.8], ["M9", 145.12, 114.4], ["M9", 145.12, 116],
  ["M9", 145.12, 117.6], ["M9", 145.12, 119.2], ["M9", 145.12, 144.8], ["M9", 145.12, 146.4],
  ["M9", 145.12, 148], ["M9", 145.12, 149.6], ["M9", 145.12, 151.2], ["M9", 145.12, 152.8],
  ["M9", 145.12, 154.4], ["M9", 145.12, 156], ["M9", 145.12, 157.6], ["M9", 145.12, 159.2],
  ["M9", 145.12, 184.8], ["M9", 145.12, 186.4], ["M9", 145.12, 188], ["M9", 145.12, 189.6],
  ["M9", 145.12, 191.2], ["M9", 145.12, 192.8], ["M9", 145.12, 194.4], ["M9", 145.12, 196],
  ["M9", 145.12, 197.6], ["M9", 145.12, 199.2], ["M9", 145.12, 224.8], ["M9", 145.12, 226.4],
  ["M9", 145.12, 228], ["M9", 145.12, 229.6], ["M9", 145.12, 231.2], ["M9", 145.12, 232.8],
  ["M9", 145.12, 234.4], ["M9", 145.12, 236], ["M9", 145.12, 237.6], ["M9", 145.12, 239.2],
  ["M9", 145.12, 264.8], ["M9", 145.12, 266.4], ["M9", 145.12, 268], ["M9", 145.12, 269.6],
  ["M9", 145.12, 271.2], ["M9", 145.12, 272.8], ["M9", 145.12, 274.4], ["M9", 145.12, 276],
  ["M9", 145.12, 277.6], ["M9", 145.12, 279.2], ["M9", 145.12, 304.8], ["M9", 145.12, 306.4],
  ["M9", 145.12, 308], ["M9", 145.12, 309.6], ["M9", 145.12, 311.2], ["M9", 145.12, 312.8],
  ["M9", 145.12, 314.4], ["M9", 145.12, 316], ["M9", 145.12, 317.6], ["M9", 145.12, 319.2],
  ["M9", 165.28, 24.8], ["M9", 165.28, 26.4], ["M9", 165.28, 28], ["M9", 165.28, 29.6],
  ["M9", 165.28, 31.2], ["M9", 165.28, 32.8], ["M9", 165.28, 34.4], ["M9", 165.28, 36],
  ["M9", 165.28, 37.6], ["M9", 165.28, 39.2], ["M9", 165.28, 64.8], ["M9", 165.28, 66.4],
  ["M9", 165.28, 68], ["M9", 165.28, 69.6], ["M9", 165.28, 71.2], ["M9", 165.28, 72.8],
  ["M9", 165.28, 74.4], ["M9", 165.28, 76], ["M9", 165.28, 77.6], ["M9", 165.28, 79.2],
  ["M9", 165.28, 104.8], ["M9", 165.28, 106.4], ["M9", 165.28, 108], ["M9", 165.28, 109.6],
  ["M9", 165.28, 111.2], ["M9", 165.28, 112.8], ["M9", 165.28, 114.4], ["M9", 165.28, 116],
  ["M9", 165.28, 117.6], ["M9", 165.28, 119.2], ["M9", 165.28, 144.8], ["M9", 165.28, 146.4],
  ["M9", 165.28, 148], ["M9", 165.28, 149.6], ["M9", 165.28, 151.2], ["M9", 165.28, 152.8],
  ["M9", 165.28, 154.4], ["M9", 165.28, 156], ["M9", 165.28, 157.6], ["M9", 165.28, 159.2],
  ["M9", 165.28, 184.8], ["M9", 165.28, 186.4], ["M9", 165.28, 188], ["M9", 165.28, 189.6],
  ["M9", 165.28, 191.2], ["M9", 165.28, 192.8], ["M9", 165.28, 194.4], ["M9", 165.28, 196],
  ["M9", 165.28, 197.6], ["M9", 165.28, 199.2], ["M9", 165.28, 224.8], ["M9", 165.28, 226.4],
  ["M9", 165.28, 228], ["M9", 165.28, 229.6], ["M9", 165.28, 231.2], ["M9", 165.28, 232.8],
  ["M9", 165.28, 234.4], ["M9", 165.28, 236], ["M9", 165.28, 237.6], ["M9", 165.28, 239.2],
  ["M9", 165.28, 264.8], ["M9", 165.28, 266.4], ["M9", 165.28, 268], ["M9", 165.28, 269.6],
  ["M9", 165.28, 271.2], ["M9", 165.28, 272.8], ["M9", 165.28, 274.4], ["M9", 165.28, 276],
  ["M9", 165.28, 277.6], ["M9", 165.28, 279.2], ["M9", 165.28, 304.8], ["M9", 165.28, 306.4],
  ["M9", 165.28, 308], ["M9", 165.28, 309.6], ["M9", 165.28, 311.2], ["M9", 165.28, 312.8],
  ["M9", 165.28, 314.4], ["M9", 165.28, 316], ["M9", 165.28, 317.6], ["M9", 165.28, 319.2],
]
# end of the section written by flow/guayas_hes/bumps.py

# ECO trial of guayas_hes at the 1.1 GHz grade. Written by flow/eco/trial_config.py
# from signoff/guayas_hes_g1100.toml as flow/grades.py writes it: edit the top's shared part
# and run both scripts again.
include = "signoff/guayas_hes_g1100.limits.toml"
design = "design.json"

# The trial's layout is the base tree's top after the metal-only change, judged against
# this tree's RTL and its synthesized netlist. The base tree's partitions have this tree's
# routed DEF and views, which make eco-partition-check compares, so the partitions named
# here, with their own sign-off runs, are this tree's. The trial has no hand-off views.
[files]
synth = "build/synth/guayas_hes/synth.v"
def = "build/eco/base/build/pnr/guayas_hes/eco/final.def"
gds = "build/eco/base/build/pnr/guayas_hes/eco/final.gds"

[frozen]
start = "build/eco/base/build/pnr/guayas_hes/final.def"
keep = ["ports", "placement", "base_layers", "pins", "outline"]
reason = "the change is made by metal alone, from spare cells placed with the base layout"

# The base-layer check must see a cell moved by one site, and a cell given another
# drive strength, in the changed layout.
[[fault]]
name = "moved_cell"
build = "python3 flow/eco/plant_fault.py build/eco/base/build/pnr/guayas_hes/eco/final.def build/eco/base/build/pnr/guayas_hes/eco/final.def --move"
fails = "frozen:base_layers"

[[fault]]
name = "swapped_master"
build = "python3 flow/eco/plant_fault.py build/eco/base/build/pnr/guayas_hes/eco/final.def build/eco/base/build/pnr/guayas_hes/eco/final.def --swap"
fails = "frozen:base_layers"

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
report = "build/signoff/hes_lane_g1100/report.json"

[[macro]]
name = "hes_policy"
lef = "build/pnr/hes_policy/hes_policy.lef"
gds = "build/pnr/hes_policy/final.gds"
lib = { slow = "build/pnr/hes_policy/hes_policy_slow.lib", fast = "build/pnr/hes_policy/hes_policy_fast.lib", typical = "build/pnr/hes_policy/hes_policy_typical.lib" }
report = "build/signoff/hes_policy_g1100/report.json"

[[mode]]
name = "func"
sdc = ["constraints/guayas_hes.func.sdc"]
vars = { CORE_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/guayas_hes.shift.sdc"]
vars = { CORE_PERIOD = "909" }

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
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]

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
# rails, on each of nine strap pairs (VDD at y = 22 to 302 um, VSS at 42 to 322 um);
# a 16 um pad feeds its strap at ten points 1.6 um apart.
[power]
sources.VDD = [
  ["M9", 6.6, 14.8], ["M9", 6.6, 16.4], ["M9", 6.6, 18], ["M9", 6.6, 19.6],
  ["M9", 6.6, 21.2], ["M9", 6.6, 22.8], ["M9", 6.6, 24.4], ["M9", 6.6, 26],
  ["M9", 6.6, 27.6], ["M9", 6.6, 29.2], ["M9", 6.6, 54.8], ["M9", 6.6, 56.4],
  ["M9", 6.6, 58], ["M9", 6.6, 59.6], ["M9", 6.6, 61.2], ["M9", 6.6, 62.8],
  ["M9", 6.6, 64.4], ["M9", 6.6, 66], ["M9", 6.6, 67.6], ["M9", 6.6, 69.2],
  ["M9", 6.6, 94.8], ["M9", 6.6, 96.4], ["M9", 6.6, 98], ["M9", 6.6, 99.6],
  ["M9", 6.6, 101.2], ["M9", 6.6, 102.8], ["M9", 6.6, 104.4], ["M9", 6.6, 106],
  ["M9", 6.6, 107.6], ["M9", 6.6, 109.2], ["M9", 6.6, 134.8], ["M9", 6.6, 136.4],
  ["M9", 6.6, 138], ["M9", 6.6, 139.6], ["M9", 6.6, 141.2], ["M9", 6.6, 142.8],
  ["M9", 6.6, 144.4], ["M9", 6.6, 146], ["M9", 6.6, 147.6], ["M9", 6.6, 149.2],
  ["M9", 6.6, 174.8], ["M9", 6.6, 176.4], ["M9", 6.6, 178], ["M9", 6.6, 179.6],
  ["M9", 6.6, 181.2], ["M9", 6.6, 182.8], ["M9", 6.6, 184.4], ["M9", 6.6, 186],
  ["M9", 6.6, 187.6], ["M9", 6.6, 189.2], ["M9", 6.6, 214.8], ["M9", 6.6, 216.4],
  ["M9", 6.6, 218], ["M9", 6.6, 219.6], ["M9", 6.6, 221.2], ["M9", 6.6, 222.8],
  ["M9", 6.6, 224.4], ["M9", 6.6, 226], ["M9", 6.6, 227.6], ["M9", 6.6, 229.2],
  ["M9", 6.6, 254.8], ["M9", 6.6, 256.4], ["M9", 6.6, 258], ["M9", 6.6, 259.6],
  ["M9", 6.6, 261.2], ["M9", 6.6, 262.8], ["M9", 6.6, 264.4], ["M9", 6.6, 266],
  ["M9", 6.6, 267.6], ["M9", 6.6, 269.2], ["M9", 6.6, 294.8], ["M9", 6.6, 296.4],
  ["M9", 6.6, 298], ["M9", 6.6, 299.6], ["M9", 6.6, 301.2], ["M9", 6.6, 302.8],
  ["M9", 6.6, 304.4], ["M9", 6.6, 306], ["M9", 6.6, 307.6], ["M9", 6.6, 309.2],
  ["M9", 26.76, 14.8], ["M9", 26.76, 16.4], ["M9", 26.76, 18], ["M9", 26.76, 19.6],
  ["M9", 26.76, 21.2], ["M9", 26.76, 22.8], ["M9", 26.76, 24.4], ["M9", 26.76, 26],
  ["M9", 26.76, 27.6], ["M9", 26.76, 29.2], ["M9", 26.76, 54.8], ["M9", 26.76, 56.4],
  ["M9", 26.76, 58], ["M9", 26.76, 59.6], ["M9", 26.76, 61.2], ["M9", 26.76, 62.8],
  ["M9", 26.76, 64.4], ["M9", 26.76, 66], ["M9", 26.76, 67.6], ["M9", 26.76, 69.2],
  ["M9", 26.76, 94.8], ["M9", 26.76, 96.4], ["M9", 26.76, 98], ["M9", 26.76, 99.6],
  ["M9", 26.76, 101.2], ["M9", 26.76, 102.8], ["M9", 26.76, 104.4], ["M9", 26.76, 106],
  ["M9", 26.76, 107.6], ["M9", 26.76, 109.2], ["M9", 26.76, 134.8], ["M9", 26.76, 136.4],
  ["M9", 26.76, 138], ["M9", 26.76, 139.6], ["M9", 26.76, 141.2], ["M9", 26.76, 142.8],
  ["M9", 26.76, 144.4], ["M9", 26.76, 146], ["M9", 26.76, 147.6], ["M9", 26.76, 149.2],
  ["M9", 26.76, 174.8], ["M9", 26.76, 176.4], ["M9", 26.76, 178], ["M9", 26.76, 179.6],
  ["M9", 26.76, 181.2], ["M9", 26.76, 182.8], ["M9", 26.76, 184.4], ["M9", 26.76, 186],
  ["M9", 26.76, 187.6], ["M9", 26.76, 189.2], ["M9", 26.76, 214.8], ["M9", 26.76, 216.4],
  ["M9", 26.76, 218], ["M9", 26.76, 219.6], ["M9", 26.76, 221.2], ["M9", 26.76, 222.8],
  ["M9", 26.76, 224.4], ["M9", 26.76, 226], ["M9", 26.76, 227.6], ["M9", 26.76, 229.2],
  ["M9", 26.76, 254.8], ["M9", 26.76, 256.4], ["M9", 26.76, 258], ["M9", 26.76, 259.6],
  ["M9", 26.76, 261.2], ["M9", 26.76, 262.8], ["M9", 26.76, 264.4], ["M9", 26.76, 266],
  ["M9", 26.76, 267.6], ["M9", 26.76, 269.2], ["M9", 26.76, 294.8], ["M9", 26.76, 296.4],
  ["M9", 26.76, 298], ["M9", 26.76, 299.6], ["M9", 26.76, 301.2], ["M9", 26.76, 302.8],
  ["M9", 26.76, 304.4], ["M9", 26.76, 306], ["M9", 26.76, 307.6], ["M9", 26.76, 309.2],
  ["M9", 46.92, 14.8], ["M9", 46.92, 16.4], ["M9", 46.92, 18], ["M9", 46.92, 19.6],
  ["M9", 46.92, 21.2], ["M9", 46.92, 22.8], ["M9", 46.92, 24.4], ["M9", 46.92, 26],
  ["M9", 46.92, 27.6], ["M9", 46.92, 29.2], ["M9", 46.92, 54.8], ["M9", 46.92, 56.4],
  ["M9", 46.92, 58], ["M9", 46.92, 59.6], ["M9", 46.92, 61.2], ["M9", 46.92, 62.8],
  ["M9", 46.92, 64.4], ["M9", 46.92, 66], ["M9", 46.92, 67.6], ["M9", 46.92, 69.2],
  ["M9", 46.92, 94.8], ["M9", 46.92, 96.4], ["M9", 46.92, 98], ["M9", 46.92, 99.6],
  ["M9", 46.92, 101.2], ["M9", 46.92, 102.8], ["M9", 46.92, 104.4], ["M9", 46.92, 106],
  ["M9", 46.92, 107.6], ["M9", 46.92, 109.2], ["M9", 46.92, 134.8], ["M9", 46.92, 136.4],
  ["M9", 46.92, 138], ["M9", 46.92, 139.6], ["M9", 46.92, 141.2], ["M9", 46.92, 142.8],
  ["M9", 46.92, 144.4], ["M9", 46.92, 146], ["M9", 46.92, 147.6], ["M9", 46.92, 149.2],
  ["M9", 46.92, 174.8], ["M9", 46.92, 176.4], ["M9", 46.92, 178], ["M9", 46.92, 179.6],
  ["M9", 46.92, 181.2], ["M9", 46.92, 182.8], ["M9", 46.92, 184.4], ["M9", 46.92, 186],
  ["M9", 46.92, 187.6], ["M9", 46.92, 189.2], ["M9", 46.92, 214.8], ["M9", 46.92, 216.4],
  ["M9", 46.92, 218], ["M9", 46.92, 219.6], ["M9", 46.92, 221.2], ["M9", 46.92, 222.8],
  ["M9", 46.92, 224.4], ["M9", 46.92, 226], ["M9", 46.92, 227.6], ["M9", 46.92, 229.2],
  ["M9", 46.92, 254.8], ["M9", 46.92, 256.4], ["M9", 46.92, 258], ["M9", 46.92, 259.6],
  ["M9", 46.92, 261.2], ["M9", 46.92, 262.8], ["M9", 46.92, 264.4], ["M9", 46.92, 266],
  ["M9", 46.92, 267.6], ["M9", 46.92, 269.2], ["M9", 46.92, 294.8], ["M9", 46.92, 296.4],
  ["M9", 46.92, 298], ["M9", 46.92, 299.6], ["M9", 46.92, 301.2], ["M9", 46.92, 302.8],
  ["M9", 46.92, 304.4], ["M9", 46.92, 306], ["M9", 46.92, 307.6], ["M9", 46.92, 309.2],
  ["M9", 67.08, 14.8], ["M9", 67.08, 16.4], ["M9", 67.08, 18], ["M9", 67.08, 19.6],
  ["M9", 67.08, 21.2], ["M9", 67.08, 22.8], ["M9", 67.08, 24.4], ["M9", 67.08, 26],
  ["M9", 67.08, 27.6], ["M9", 67.08, 29.2], ["M9", 67.08, 54.8], ["M9", 67.08, 56.4],
  ["M9", 67.08, 58], ["M9", 67.08, 59.6], ["M9", 67.08, 61.2], ["M9", 67.08, 62.8],
  ["M9", 67.08, 64.4], ["M9", 67.08, 66], ["M9", 67.08, 67.6], ["M9", 67.08, 69.2],
  ["M9", 67.08, 94.8], ["M9", 67.08, 96.4], ["M9", 67.08, 98], ["M9", 67.08, 99.6],
  ["M9", 67.08, 101.2], ["M9", 67.08, 102.8], ["M9", 67.08, 104.4], ["M9", 67.08, 106],
  ["M9", 67.08, 107.6], ["M9", 67.08, 109.2], ["M9", 67.08, 134.8], ["M9", 67.08, 136.4],
  ["M9", 67.08, 138], ["M9", 67.08, 139.6], ["M9", 67.08, 141.2], ["M9", 67.08, 142.8],
  ["M9", 67.08, 144.4], ["M9", 67.08, 146], ["M9", 67.08, 147.6], ["M9", 67.08, 149.2],
  ["M9", 67.08, 174.8], ["M9", 67.08, 176.4], ["M9", 67.08, 178], ["M9", 67.08, 179.6],
  ["M9", 67.08, 181.2], ["M9", 67.08, 182.8], ["M9", 67.08, 184.4], ["M9", 67.08, 186],
  ["M9", 67.08, 187.6], ["M9", 67.08, 189.2], ["M9", 67.08, 214.8], ["M9", 67.08, 216.4],
  ["M9", 67.08, 218], ["M9", 67.08, 219.6], ["M9", 67.08, 221.2], ["M9", 67.08, 222.8],
  ["M9", 67.08, 224.4], ["M9", 67.08, 226], ["M9", 67.08, 227.6], ["M9", 67.08, 229.2],
  ["M9", 67.08, 254.8], ["M9", 67.08, 256.4], ["M9", 67.08, 258], ["M9", 67.08, 259.6],
  ["M9", 67.08, 261.2], ["M9", 67.08, 262.8], ["M9", 67.08, 264.4], ["M9", 67.08, 266],
  ["M9", 67.08, 267.6], ["M9", 67.08, 269.2], ["M9", 67.08, 294.8], ["M9", 67.08, 296.4],
  ["M9", 67.08, 298], ["M9", 67.08, 299.6], ["M9", 67.08, 301.2], ["M9", 67.08, 302.8],
  ["M9", 67.08, 304.4], ["M9", 67.08, 306], ["M9", 67.08, 307.6], ["M9", 67.08, 309.2],
  ["M9", 87.24, 14.8], ["M9", 87.24, 16.4], ["M9", 87.24, 18], ["M9", 87.24, 19.6],
  ["M9", 87.24, 21.2], ["M9", 87.24, 22.8], ["M9", 87.24, 24.4], ["M9", 87.24, 26],
  ["M9", 87.24, 27.6], ["M9", 87.24, 29.2], ["M9", 87.24, 54.8], ["M9", 87.24, 56.4],
  ["M9", 87.24, 58], ["M9", 87.24, 59.6], ["M9", 87.24, 61.2], ["M9", 87.24, 62.8],
  ["M9", 87.24, 64.4], ["M9", 87.24, 66], ["M9", 87.24, 67.6], ["M9", 87.24, 69.2],
  ["M9", 87.24, 94.8], ["M9", 87.24, 96.4], ["M9", 87.24, 98], ["M9", 87.24, 99.6],
  ["M9", 87.24, 101.2], ["M9", 87.24, 102.8], ["M9", 87.24, 104.4], ["M9", 87.24, 106],
  ["M9", 87.24, 107.6], ["M9", 87.24, 109.2], ["M9", 87.24, 134.8], ["M9", 87.24, 136.4],
  ["M9", 87.24, 138], ["M9", 87.24, 139.6], ["M9", 87.24, 141.2], ["M9", 87.24, 142.8],
  ["M9", 87.24, 144.4], ["M9", 87.24, 146], ["M9", 87.24, 147.6], ["M9", 87.24, 149.2],
  ["M9", 87.24, 174.8], ["M9", 87.24, 176.4], ["M9", 87.24, 178], ["M9", 87.24, 179.6],
  ["M9", 87.24, 181.2], ["M9", 87.24, 182.8], ["M9", 87.24, 184.4], ["M9", 87.24, 186],
  ["M9", 87.24, 187.6], ["M9", 87.24, 189.2], ["M9", 87.24, 214.8], ["M9", 87.24, 216.4],
  ["M9", 87.24, 218], ["M9", 87.24, 219.6], ["M9", 87.24, 221.2], ["M9", 87.24, 222.8],
  ["M9", 87.24, 224.4], ["M9", 87.24, 226], ["M9", 87.24, 227.6], ["M9", 87.24, 229.2],
  ["M9", 87.24, 254.8], ["M9", 87.24, 256.4], ["M9", 87.24, 258], ["M9", 87.24, 259.6],
  ["M9", 87.24, 261.2], ["M9", 87.24, 262.8], ["M9", 87.24, 264.4], ["M9", 87.24, 266],
  ["M9", 87.24, 267.6], ["M9", 87.24, 269.2], ["M9", 87.24, 294.8], ["M9", 87.24, 296.4],
  ["M9", 87.24, 298], ["M9", 87.24, 299.6], ["M9", 87.24, 301.2], ["M9", 87.24, 302.8],
  ["M9", 87.24, 304.4], ["M9", 87.24, 306], ["M9", 87.24, 307.6], ["M9", 87.24, 309.2],
  ["M9", 107.4, 14.8], ["M9", 107.4, 16.4], ["M9", 107.4, 18], ["M9", 107.4, 19.6],
  ["M9", 107.4, 21.2], ["M9", 107.4, 22.8], ["M9", 107.4, 24.4], ["M9", 107.4, 26],
  ["M9", 107.4, 27.6], ["M9", 107.4, 29.2], ["M9", 107.4, 54.8], ["M9", 107.4, 56.4],
  ["M9", 107.4, 58], ["M9", 107.4, 59.6], ["M9", 107.4, 61.2], ["M9", 107.4, 62.8],
  ["M9", 107.4, 64.4], ["M9", 107.4, 66], ["M9", 107.4, 67.6], ["M9", 107.4, 69.2],
  ["M9", 107.4, 94.8], ["M9", 107.4, 96.4], ["M9", 107.4, 98], ["M9", 107.4, 99.6],
  ["M9", 107.4, 101.2], ["M9", 107.4, 102.8], ["M9", 107.4, 104.4], ["M9", 107.4, 106],
  ["M9", 107.4, 107.6], ["M9", 107.4, 109.2], ["M9", 107.4, 134.8], ["M9", 107.4, 136.4],
  ["M9", 107.4, 138], ["M9", 107.4, 139.6], ["M9", 107.4, 141.2], ["M9", 107.4, 142.8],
  ["M9", 107.4, 144.4], ["M9", 107.4, 146], ["M9", 107.4, 147.6], ["M9", 107.4, 149.2],
  ["M9", 107.4, 174.8], ["M9", 107.4, 176.4], ["M9", 107.4, 178], ["M9", 107.4, 179.6],
  ["M9", 107.4, 181.2], ["M9", 107.4, 182.8], ["M9", 107.4, 184.4], ["M9", 107.4, 186],
  ["M9", 107.4, 187.6], ["M9", 107.4, 189.2], ["M9", 107.4, 214.8], ["M9", 107.4, 216.4],
  ["M9", 107.4, 218], ["M9", 107.4, 219.6], ["M9", 107.4, 221.2], ["M9", 107.4, 222.8],
  ["M9", 107.4, 224.4], ["M9", 107.4, 226], ["M9", 107.4, 227.6], ["M9", 107.4, 229.2],
  ["M9", 107.4, 254.8], ["M9", 107.4, 256.4], ["M9", 107.4, 258], ["M9", 107.4, 259.6],
  ["M9", 107.4, 261.2], ["M9", 107.4, 262.8], ["M9", 107.4, 264.4], ["M9", 107.4, 266],
  ["M9", 107.4, 267.6], ["M9", 107.4, 269.2], ["M9", 107.4, 294.8], ["M9", 107.4, 296.4],
  ["M9", 107.4, 298], ["M9", 107.4, 299.6], ["M9", 107.4, 301.2], ["M9", 107.4, 302.8],
  ["M9", 107.4, 304.4], ["M9", 107.4, 306], ["M9", 107.4, 307.6], ["M9", 107.4, 309.2],
  ["M9", 127.56, 14.8], ["M9", 127.56, 16.4], ["M9", 127.56, 18], ["M9", 127.56, 19.6],
  ["M9", 127.56, 21.2], ["M9", 127.56, 22.8], ["M9", 127.56, 24.4], ["M9", 127.56, 26],
  ["M9", 127.56, 27.6], ["M9", 127.56, 29.2], ["M9", 127.56, 54.8], ["M9", 127.56, 56.4],
  ["M9", 127.56, 58], ["M9", 127.56, 59.6], ["M9", 127.56, 61.2], ["M9", 127.56, 62.8],
  ["M9", 127.56, 64.4], ["M9", 127.56, 66], ["M9", 127.56, 67.6], ["M9", 127.56, 69.2],
  ["M9", 127.56, 94.8], ["M9", 127.56, 96.4], ["M9", 127.56, 98], ["M9", 127.56, 99.6],
  ["M9", 127.56, 101.2], ["M9", 127.56, 102.8], ["M9", 127.56, 104.4], ["M9", 127.56, 106],
  ["M9", 127.56, 107.6], ["M9", 127.56, 109.2], ["M9", 127.56, 134.8], ["M9", 127.56, 136.4],
  ["M9", 127.56, 138], ["M9", 127.56, 139.6], ["M9", 127.56, 141.2], ["M9", 127.56, 142.8],
  ["M9", 127.56, 144.4], ["M9", 127.56, 146], ["M9", 127.56, 147.6], ["M9", 127.56, 149.2],
  ["M9", 127.56, 174.8], ["M9", 127.56, 176.4], ["M9", 127.56, 178], ["M9", 127.56, 179.6],
  ["M9", 127.56, 181.2], ["M9", 127.56, 182.8], ["M9", 127.56, 184.4], ["M9", 127.56, 186],
  ["M9", 127.56, 187.6], ["M9", 127.56, 189.2], ["M9", 127.56, 214.8], ["M9", 127.56, 216.4],
  ["M9", 127.56, 218], ["M9", 127.56, 219.6], ["M9", 127.56, 221.2], ["M9", 127.56, 222.8],
  ["M9", 127.56, 224.4], ["M9", 127.56, 226], ["M9", 127.56, 227.6], ["M9", 127.56, 229.2],
  ["M9", 127.56, 254.8], ["M9", 127.56, 256.4], ["M9", 127.56, 258], ["M9", 127.56, 259.6],
  ["M9", 127.56, 261.2], ["M9", 127.56, 262.8], ["M9", 127.56, 264.4], ["M9", 127.56, 266],
  ["M9", 127.56, 267.6], ["M9", 127.56, 269.2], ["M9", 127.56, 294.8], ["M9", 127.56, 296.4],
  ["M9", 127.56, 298], ["M9", 127.56, 299.6], ["M9", 127.56, 301.2], ["M9", 127.56, 302.8],
  ["M9", 127.56, 304.4], ["M9", 127.56, 306], ["M9", 127.56, 307.6], ["M9", 127.56, 309.2],
  ["M9", 147.72, 14.8], ["M9", 147.72, 16.4], ["M9", 147.72, 18], ["M9", 147.72, 19.6],
  ["M9", 147.72, 21.2], ["M9", 147.72, 22.8], ["M9", 147.72, 24.4], ["M9", 147.72, 26],
  ["M9", 147.72, 27.6], ["M9", 147.72, 29.2], ["M9", 147.72, 54.8], ["M9", 147.72, 56.4],
  ["M9", 147.72, 58], ["M9", 147.72, 59.6], ["M9", 147.72, 61.2], ["M9", 147.72, 62.8],
  ["M9", 147.72, 64.4], ["M9", 147.72, 66], ["M9", 147.72, 67.6], ["M9", 147.72, 69.2],
  ["M9", 147.72, 94.8], ["M9", 147.72, 96.4], ["M9", 147.72, 98], ["M9", 147.72, 99.6],
  ["M9", 147.72, 101.2], ["M9", 147.72, 102.8], ["M9", 147.72, 104.4], ["M9", 147.72, 106],
  ["M9", 147.72, 107.6], ["M9", 147.72, 109.2], ["M9", 147.72, 134.8], ["M9", 147.72, 136.4],
  ["M9", 147.72, 138], ["M9", 147.72, 139.6], ["M9", 147.72, 141.2], ["M9", 147.72, 142.8],
  ["M9", 147.72, 144.4], ["M9", 147.72, 146], ["M9", 147.72, 147.6], ["M9", 147.72, 149.2],
  ["M9", 147.72, 174.8], ["M9", 147.72, 176.4], ["M9", 147.72, 178], ["M9", 147.72, 179.6],
  ["M9", 147.72, 181.2], ["M9", 147.72, 182.8], ["M9", 147.72, 184.4], ["M9", 147.72, 186],
  ["M9", 147.72, 187.6], ["M9", 147.72, 189.2], ["M9", 147.72, 214.8], ["M9", 147.72, 216.4],
  ["M9", 147.72, 218], ["M9", 147.72, 219.6], ["M9", 147.72, 221.2], ["M9", 147.72, 222.8],
  ["M9", 147.72, 224.4], ["M9", 147.72, 226], ["M9", 147.72, 227.6], ["M9", 147.72, 229.2],
  ["M9", 147.72, 254.8], ["M9", 147.72, 256.4], ["M9", 147.72, 258], ["M9", 147.72, 259.6],
  ["M9", 147.72, 261.2], ["M9", 147.72, 262.8], ["M9", 147.72, 264.4], ["M9", 147.72, 266],
  ["M9", 147.72, 267.6], ["M9", 147.72, 269.2], ["M9", 147.72, 294.8], ["M9", 147.72, 296.4],
  ["M9", 147.72, 298], ["M9", 147.72, 299.6], ["M9", 147.72, 301.2], ["M9", 147.72, 302.8],
  ["M9", 147.72, 304.4], ["M9", 147.72, 306], ["M9", 147.72, 307.6], ["M9", 147.72, 309.2],
  ["M9", 167.88, 14.8], ["M9", 167.88, 16.4], ["M9", 167.88, 18], ["M9", 167.88, 19.6],
  ["M9", 167.88, 21.2], ["M9", 167.88, 22.8], ["M9", 167.88, 24.4], ["M9", 167.88, 26],
  ["M9", 167.88, 27.6], ["M9", 167.88, 29.2], ["M9", 167.88, 54.8], ["M9", 167.88, 56.4],
  ["M9", 167.88, 58], ["M9", 167.88, 59.6], ["M9", 167.88, 61.2], ["M9", 167.88, 62.8],
  ["M9", 167.88, 64.4], ["M9", 167.88, 66], ["M9", 167.88, 67.6], ["M9", 167.88, 69.2],
  ["M9", 167.88, 94.8], ["M9", 167.88, 96.4], ["M9", 167.88, 98], ["M9", 167.88, 99.6],
  ["M9", 167.88, 101.2], ["M9", 167.88, 102.8], ["M9", 167.88, 104.4], ["M9", 167.88, 106],
  ["M9", 167.88, 107.6], ["M9", 167.88, 109.2], ["M9", 167.88, 134.8], ["M9", 167.88, 136.4],
  ["M9", 167.88, 138], ["M9", 167.88, 139.6], ["M9", 167.88, 141.2], ["M9", 167.88, 142.8],
  ["M9", 167.88, 144.4], ["M9", 167.88, 146], ["M9", 167.88, 147.6], ["M9", 167.88, 149.2],
  ["M9", 167.88, 174.8], ["M9", 167.88, 176.4], ["M9", 167.88, 178], ["M9", 167.88, 179.6],
  ["M9", 167.88, 181.2], ["M9", 167.88, 182.8], ["M9", 167.88, 184.4], ["M9", 167.88, 186],
  ["M9", 167.88, 187.6], ["M9", 167.88, 189.2], ["M9", 167.88, 214.8], ["M9", 167.88, 216.4],
  ["M9", 167.88, 218], ["M9", 167.88, 219.6], ["M9", 167.88, 221.2], ["M9", 167.88, 222.8],
  ["M9", 167.88, 224.4], ["M9", 167.88, 226], ["M9", 167.88, 227.6], ["M9", 167.88, 229.2],
  ["M9", 167.88, 254.8], ["M9", 167.88, 256.4], ["M9", 167.88, 258], ["M9", 167.88, 259.6],
  ["M9", 167.88, 261.2], ["M9", 167.88, 262.8], ["M9", 167.88, 264.4], ["M9", 167.88, 266],
  ["M9", 167.88, 267.6], ["M9", 167.88, 269.2], ["M9", 167.88, 294.8], ["M9", 167.88, 296.4],
  ["M9", 167.88, 298], ["M9", 167.88, 299.6], ["M9", 167.88, 301.2], ["M9", 167.88, 302.8],
  ["M9", 167.88, 304.4], ["M9", 167.88, 306], ["M9", 167.88, 307.6], ["M9", 167.88, 309.2],
]
sources.VSS = [
  ["M9", 4, 34.8], ["M9", 4, 36.4], ["M9", 4, 38], ["M9", 4, 39.6],
  ["M9", 4, 41.2], ["M9", 4, 42.8], ["M9", 4, 44.4], ["M9", 4, 46],
  ["M9", 4, 47.6], ["M9", 4, 49.2], ["M9", 4, 74.8], ["M9", 4, 76.4],
  ["M9", 4, 78], ["M9", 4, 79.6], ["M9", 4, 81.2], ["M9", 4, 82.8],
  ["M9", 4, 84.4], ["M9", 4, 86], ["M9", 4, 87.6], ["M9", 4, 89.2],
  ["M9", 4, 114.8], ["M9", 4, 116.4], ["M9", 4, 118], ["M9", 4, 119.6],
  ["M9", 4, 121.2], ["M9", 4, 122.8], ["M9", 4, 124.4], ["M9", 4, 126],
  ["M9", 4, 127.6], ["M9", 4, 129.2], ["M9", 4, 154.8], ["M9", 4, 156.4],
  ["M9", 4, 158], ["M9", 4, 159.6], ["M9", 4, 161.2], ["M9", 4, 162.8],
  ["M9", 4, 164.4], ["M9", 4, 166], ["M9", 4, 167.6], ["M9", 4, 169.2],
  ["M9", 4, 194.8], ["M9", 4, 196.4], ["M9", 4, 198], ["M9", 4, 199.6],
  ["M9", 4, 201.2], ["M9", 4, 202.8], ["M9", 4, 204.4], ["M9", 4, 206],
  ["M9", 4, 207.6], ["M9", 4, 209.2], ["M9", 4, 234.8], ["M9", 4, 236.4],
  ["M9", 4, 238], ["M9", 4, 239.6], ["M9", 4, 241.2], ["M9", 4, 242.8],
  ["M9", 4, 244.4], ["M9", 4, 246], ["M9", 4, 247.6], ["M9", 4, 249.2],
  ["M9", 4, 274.8], ["M9", 4, 276.4], ["M9", 4, 278], ["M9", 4, 279.6],
  ["M9", 4, 281.2], ["M9", 4, 282.8], ["M9", 4, 284.4], ["M9", 4, 286],
  ["M9", 4, 287.6], ["M9", 4, 289.2], ["M9", 4, 314.8], ["M9", 4, 316.4],
  ["M9", 4, 318], ["M9", 4, 319.6], ["M9", 4, 321.2], ["M9", 4, 322.8],
  ["M9", 4, 324.4], ["M9", 4, 326], ["M9", 4, 327.6], ["M9", 4, 329.2],
  ["M9", 24.16, 34.8], ["M9", 24.16, 36.4], ["M9", 24.16, 38], ["M9", 24.16, 39.6],
  ["M9", 24.16, 41.2], ["M9", 24.16, 42.8], ["M9", 24.16, 44.4], ["M9", 24.16, 46],
  ["M9", 24.16, 47.6], ["M9", 24.16, 49.2], ["M9", 24.16, 74.8], ["M9", 24.16, 76.4],
  ["M9", 24.16, 78], ["M9", 24.16, 79.6], ["M9", 24.16, 81.2], ["M9", 24.16, 82.8],
  ["M9", 24.16, 84.4], ["M9", 24.16, 86], ["M9", 24.16, 87.6], ["M9", 24.16, 89.2],
  ["M9", 24.16, 114.8], ["M9", 24.16, 116.4], ["M9", 24.16, 118], ["M9", 24.16, 119.6],
  ["M9", 24.16, 121.2], ["M9", 24.16, 122.8], ["M9", 24.16, 124.4], ["M9", 24.16, 126],
  ["M9", 24.16, 127.6], ["M9", 24.16, 129.2], ["M9", 24.16, 154.8], ["M9", 24.16, 156.4],
  ["M9", 24.16, 158], ["M9", 24.16, 159.6], ["M9", 24.16, 161.2], ["M9", 24.16, 162.8],
  ["M9", 24.16, 164.4], ["M9", 24.16, 166], ["M9", 24.16, 167.6], ["M9", 24.16, 169.2],
  ["M9", 24.16, 194.8], ["M9", 24.16, 196.4], ["M9", 24.16, 198], ["M9", 24.16, 199.6],
  ["M9", 24.16, 201.2], ["M9", 24.16, 202.8], ["M9", 24.16, 204.4], ["M9", 24.16, 206],
  ["M9", 24.16, 207.6], ["M9", 24.16, 209.2], ["M9", 24.16, 234.8], ["M9", 24.16, 236.4],
  ["M9", 24.16, 238], ["M9", 24.16, 239.6], ["M9", 24.16, 241.2], ["M9", 24.16, 242.8],
  ["M9", 24.16, 244.4], ["M9", 24.16, 246], ["M9", 24.16, 247.6], ["M9", 24.16, 249.2],
  ["M9", 24.16, 274.8], ["M9", 24.16, 276.4], ["M9", 24.16, 278], ["M9", 24.16, 279.6],
  ["M9", 24.16, 281.2], ["M9", 24.16, 282.8], ["M9", 24.16, 284.4], ["M9", 24.16, 286],
  ["M9", 24.16, 287.6], ["M9", 24.16, 289.2], ["M9", 24.16, 314.8], ["M9", 24.16, 316.4],
  ["M9", 24.16, 318], ["M9", 24.16, 319.6], ["M9", 24.16, 321.2], ["M9", 24.16, 322.8],
  ["M9", 24.16, 324.4], ["M9", 24.16, 326], ["M9", 24.16, 327.6], ["M9", 24.16, 329.2],
  ["M9", 44.32, 34.8], ["M9", 44.32, 36.4], ["M9", 44.32, 38], ["M9", 44.32, 39.6],
  ["M9", 44.32, 41.2], ["M9", 44.32, 42.8], ["M9", 44.32, 44.4], ["M9", 44.32, 46],
  ["M9", 44.32, 47.6], ["M9", 44.32, 49.2], ["M9", 44.32, 74.8], ["M9", 44.32, 76.4],
  ["M9", 44.32, 78], ["M9", 44.32, 79.6], ["M9", 44.32, 81.2], ["M9", 44.32, 82.8],
  ["M9", 44.32, 84.4], ["M9", 44.32, 86], ["M9", 44.32, 87.6], ["M9", 44.32, 89.2],
  ["M9", 44.32, 114.8], ["M9", 44.32, 116.4], ["M9", 44.32, 118], ["M9", 44.32, 119.6],
  ["M9", 44.32, 121.2], ["M9", 44.32, 122.8], ["M9", 44.32, 124.4], ["M9", 44.32, 126],
  ["M9", 44.32, 127.6], ["M9", 44.32, 129.2], ["M9", 44.32, 154.8], ["M9", 44.32, 156.4],
  ["M9", 44.32, 158], ["M9", 44.32, 159.6], ["M9", 44.32, 161.2], ["M9", 44.32, 162.8],
  ["M9", 44.32, 164.4], ["M9", 44.32, 166], ["M9", 44.32, 167.6], ["M9", 44.32, 169.2],
  ["M9", 44.32, 194.8], ["M9", 44.32, 196.4], ["M9", 44.32, 198], ["M9", 44.32, 199.6],
  ["M9", 44.32, 201.2], ["M9", 44.32, 202.8], ["M9", 44.32, 204.4], ["M9", 44.32, 206],
  ["M9", 44.32, 207.6], ["M9", 44.32, 209.2], ["M9", 44.32, 234.8], ["M9", 44.32, 236.4],
  ["M9", 44.32, 238], ["M9", 44.32, 239.6], ["M9", 44.32, 241.2], ["M9", 44.32, 242.8],
  ["M9", 44.32, 244.4], ["M9", 44.32, 246], ["M9", 44.32, 247.6], ["M9", 44.32, 249.2],
  ["M9", 44.32, 274.8], ["M9", 44.32, 276.4], ["M9", 44.32, 278], ["M9", 44.32, 279.6],
  ["M9", 44.32, 281.2], ["M9", 44.32, 282.8], ["M9", 44.32, 284.4], ["M9", 44.32, 286],
  ["M9", 44.32, 287.6], ["M9", 44.32, 289.2], ["M9", 44.32, 314.8], ["M9", 44.32, 316.4],
  ["M9", 44.32, 318], ["M9", 44.32, 319.6], ["M9", 44.32, 321.2], ["M9", 44.32, 322.8],
  ["M9", 44.32, 324.4], ["M9", 44.32, 326], ["M9", 44.32, 327.6], ["M9", 44.32, 329.2],
  ["M9", 64.48, 34.8], ["M9", 64.48, 36.4], ["M9", 64.48, 38], ["M9", 64.48, 39.6],
  ["M9", 64.48, 41.2], ["M9", 64.48, 42.8], ["M9", 64.48, 44.4], ["M9", 64.48, 46],
  ["M9", 64.48, 47.6], ["M9", 64.48, 49.2], ["M9", 64.48, 74.8], ["M9", 64.48, 76.4],
  ["M9", 64.48, 78], ["M9", 64.48, 79.6], ["M9", 64.48, 81.2], ["M9", 64.48, 82.8],
  ["M9", 64.48, 84.4], ["M9", 64.48, 86], ["M9", 64.48, 87.6], ["M9", 64.48, 89.2],
  ["M9", 64.48, 114.8], ["M9", 64.48, 116.4], ["M9", 64.48, 118], ["M9", 64.48, 119.6],
  ["M9", 64.48, 121.2], ["M9", 64.48, 122.8], ["M9", 64.48, 124.4], ["M9", 64.48, 126],
  ["M9", 64.48, 127.6], ["M9", 64.48, 129.2], ["M9", 64.48, 154.8], ["M9", 64.48, 156.4],
  ["M9", 64.48, 158], ["M9", 64.48, 159.6], ["M9", 64.48, 161.2], ["M9", 64.48, 162.8],
  ["M9", 64.48, 164.4], ["M9", 64.48, 166], ["M9", 64.48, 167.6], ["M9", 64.48, 169.2],
  ["M9", 64.48, 194.8], ["M9", 64.48, 196.4], ["M9", 64.48, 198], ["M9", 64.48, 199.6],
  ["M9", 64.48, 201.2], ["M9", 64.48, 202.8], ["M9", 64.48, 204.4], ["M9", 64.48, 206],
  ["M9", 64.48, 207.6], ["M9", 64.48, 209.2], ["M9", 64.48, 234.8], ["M9", 64.48, 236.4],
  ["M9", 64.48, 238], ["M9", 64.48, 239.6], ["M9", 64.48, 241.2], ["M9", 64.48, 242.8],
  ["M9", 64.48, 244.4], ["M9", 64.48, 246], ["M9", 64.48, 247.6], ["M9", 64.48, 249.2],
  ["M9", 64.48, 274.8], ["M9", 64.48, 276.4], ["M9", 64.48, 278], ["M9", 64.48, 279.6],
  ["M9", 64.48, 281.2], ["M9", 64.48, 282.8], ["M9", 64.48, 284.4], ["M9", 64.48, 286],
  ["M9", 64.48, 287.6], ["M9", 64.48, 289.2], ["M9", 64.48, 314.8], ["M9", 64.48, 316.4],
  ["M9", 64.48, 318], ["M9", 64.48, 319.6], ["M9", 64.48, 321.2], ["M9", 64.48, 322.8],
  ["M9", 64.48, 324.4], ["M9", 64.48, 326], ["M9", 64.48, 327.6], ["M9", 64.48, 329.2],
  ["M9", 84.64, 34.8], ["M9", 84.64, 36.4], ["M9", 84.64, 38], ["M9", 84.64, 39.6],
  ["M9", 84.64, 41.2], ["M9", 84.64, 42.8], ["M9", 84.64, 44.4], ["M9", 84.64, 46],
  ["M9", 84.64, 47.6], ["M9", 84.64, 49.2], ["M9", 84.64, 74.8], ["M9", 84.64, 76.4],
  ["M9", 84.64, 78], ["M9", 84.64, 79.6], ["M9", 84.64, 81.2], ["M9", 84.64, 82.8],
  ["M9", 84.64, 84.4], ["M9", 84.64, 86], ["M9", 84.64, 87.6], ["M9", 84.64, 89.2],
  ["M9", 84.64, 114.8], ["M9", 84.64, 116.4], ["M9", 84.64, 118], ["M9", 84.64, 119.6],
  ["M9", 84.64, 121.2], ["M9", 84.64, 122.8], ["M9", 84.64, 124.4], ["M9", 84.64, 126],
  ["M9", 84.64, 127.6], ["M9", 84.64, 129.2], ["M9", 84.64, 154.8], ["M9", 84.64, 156.4],
  ["M9", 84.64, 158], ["M9", 84.64, 159.6], ["M9", 84.64, 161.2], ["M9", 84.64, 162.8],
  ["M9", 84.64, 164.4], ["M9", 84.64, 166], ["M9", 84.64, 167.6], ["M9", 84.64, 169.2],
  ["M9", 84.64, 194.8], ["M9", 84.64, 196.4], ["M9", 84.64, 198], ["M9", 84.64, 199.6],
  ["M9", 84.64, 201.2], ["M9", 84.64, 202.8], ["M9", 84.64, 204.4], ["M9", 84.64, 206],
  ["M9", 84.64, 207.6], ["M9", 84.64, 209.2], ["M9", 84.64, 234.8], ["M9", 84.64, 236.4],
  ["M9", 84.64, 238], ["M9", 84.64, 239.6], ["M9", 84.64, 241.2], ["M9", 84.64, 242.8],
  ["M9", 84.64, 244.4], ["M9", 84.64, 246], ["M9", 84.64, 247.6], ["M9", 84.64, 249.2],
  ["M9", 84.64, 274.8], ["M9", 84.64, 276.4], ["M9", 84.64, 278], ["M9", 84.64, 279.6],
  ["M9", 84.64, 281.2], ["M9", 84.64, 282.8], ["M9", 84.64, 284.4], ["M9", 84.64, 286],
  ["M9", 84.64, 287.6], ["M9", 84.64, 289.2], ["M9", 84.64, 314.8], ["M9", 84.64, 316.4],
  ["M9", 84.64, 318], ["M9", 84.64, 319.6], ["M9", 84.64, 321.2], ["M9", 84.64, 322.8],
  ["M9", 84.64, 324.4], ["M9", 84.64, 326], ["M9", 84.64, 327.6], ["M9", 84.64, 329.2],
  ["M9", 104.8, 34.8], ["M9", 104.8, 36.4], ["M9", 104.8, 38], ["M9", 104.8, 39.6],
  ["M9", 104.8, 41.2], ["M9", 104.8, 42.8], ["M9", 104.8, 44.4], ["M9", 104.8, 46],
  ["M9", 104.8, 47.6], ["M9", 104.8, 49.2], ["M9", 104.8, 74.8], ["M9", 104.8, 76.4],
  ["M9", 104.8, 78], ["M9", 104.8, 79.6], ["M9", 104.8, 81.2], ["M9", 104.8, 82.8],
  ["M9", 104.8, 84.4], ["M9", 104.8, 86], ["M9", 104.8, 87.6], ["M9", 104.8, 89.2],
  ["M9", 104.8, 114.8], ["M9", 104.8, 116.4], ["M9", 104.8, 118], ["M9", 104.8, 119.6],
  ["M9", 104.8, 121.2], ["M9", 104.8, 122.8], ["M9", 104.8, 124.4], ["M9", 104.8, 126],
  ["M9", 104.8, 127.6], ["M9", 104.8, 129.2], ["M9", 104.8, 154.8], ["M9", 104.8, 156.4],
  ["M9", 104.8, 158], ["M9", 104.8, 159.6], ["M9", 104.8, 161.2], ["M9", 104.8, 162.8],
  ["M9", 104.8, 164.4], ["M9", 104.8, 166], ["M9", 104.8, 167.6], ["M9", 104.8, 169.2],
  ["M9", 104.8, 194.8], ["M9", 104.8, 196.4], ["M9", 104.8, 198], ["M9", 104.8, 199.6],
  ["M9", 104.8, 201.2], ["M9", 104.8, 202.8], ["M9", 104.8, 204.4], ["M9", 104.8, 206],
  ["M9", 104.8, 207.6], ["M9", 104.8, 209.2], ["M9", 104.8, 234.8], ["M9", 104.8, 236.4],
  ["M9", 104.8, 238], ["M9", 104.8, 239.6], ["M9", 104.8, 241.2], ["M9", 104.8, 242.8],
  ["M9", 104.8, 244.4], ["M9", 104.8, 246], ["M9", 104.8, 247.6], ["M9", 104.8, 249.2],
  ["M9", 104.8, 274.8], ["M9", 104.8, 276.4], ["M9", 104.8, 278], ["M9", 104.8, 279.6],
  ["M9", 104.8, 281.2], ["M9", 104.8, 282.8], ["M9", 104.8, 284.4], ["M9", 104.8, 286],
  ["M9", 104.8, 287.6], ["M9", 104.8, 289.2], ["M9", 104.8, 314.8], ["M9", 104.8, 316.4],
  ["M9", 104.8, 318], ["M9", 104.8, 319.6], ["M9", 104.8, 321.2], ["M9", 104.8, 322.8],
  ["M9", 104.8, 324.4], ["M9", 104.8, 326], ["M9", 104.8, 327.6], ["M9", 104.8, 329.2],
  ["M9", 124.96, 34.8], ["M9", 124.96, 36.4], ["M9", 124.96, 38], ["M9", 124.96, 39.6],
  ["M9", 124.96, 41.2], ["M9", 124.96, 42.8], ["M9", 124.96, 44.4], ["M9", 124.96, 46],
  ["M9", 124.96, 47.6], ["M9", 124.96, 49.2], ["M9", 124.96, 74.8], ["M9", 124.96, 76.4],
  ["M9", 124.96, 78], ["M9", 124.96, 79.6], ["M9", 124.96, 81.2], ["M9", 124.96, 82.8],
  ["M9", 124.96, 84.4], ["M9", 124.96, 86], ["M9", 124.96, 87.6], ["M9", 124.96, 89.2],
  ["M9", 124.96, 114.8], ["M9", 124.96, 116.4], ["M9", 124.96, 118], ["M9", 124.96, 119.6],
  ["M9", 124.96, 121.2], ["M9", 124.96, 122.8], ["M9", 124.96, 124.4], ["M9", 124.96, 126],
  ["M9", 124.96, 127.6], ["M9", 124.96, 129.2], ["M9", 124.96, 154.8], ["M9", 124.96, 156.4],
  ["M9", 124.96, 158], ["M9", 124.96, 159.6], ["M9", 124.96, 161.2], ["M9", 124.96, 162.8],
  ["M9", 124.96, 164.4], ["M9", 124.96, 166], ["M9", 124.96, 167.6], ["M9", 124.96, 169.2],
  ["M9", 124.96, 194.8], ["M9", 124.96, 196.4], ["M9", 124.96, 198], ["M9", 124.96, 199.6],
  ["M9", 124.96, 201.2], ["M9", 124.96, 202.8], ["M9", 124.96, 204.4], ["M9", 124.96, 206],
  ["M9", 124.96, 207.6], ["M9", 124.96, 209.2], ["M9", 124.96, 234.8], ["M9", 124.96, 236.4],
  ["M9", 124.96, 238], ["M9", 124.96, 239.6], ["M9", 124.96, 241.2], ["M9", 124.96, 242.8],
  ["M9", 124.96, 244.4], ["M9", 124.96, 246], ["M9", 124.96, 247.6], ["M9", 124.96, 249.2],
  ["M9", 124.96, 274.8], ["M9", 124.96, 276.4], ["M9", 124.96, 278], ["M9", 124.96, 279.6],
  ["M9", 124.96, 281.2], ["M9", 124.96, 282.8], ["M9", 124.96, 284.4], ["M9", 124.96, 286],
  ["M9", 124.96, 287.6], ["M9", 124.96, 289.2], ["M9", 124.96, 314.8], ["M9", 124.96, 316.4],
  ["M9", 124.96, 318], ["M9", 124.96, 319.6], ["M9", 124.96, 321.2], ["M9", 124.96, 322.8],
  ["M9", 124.96, 324.4], ["M9", 124.96, 326], ["M9", 124.96, 327.6], ["M9", 124.96, 329.2],
  ["M9", 145.12, 34.8], ["M9", 145.12, 36.4], ["M9", 145.12, 38], ["M9", 145.12, 39.6],
  ["M9", 145.12, 41.2], ["M9", 145.12, 42.8], ["M9", 145.12, 44.4], ["M9", 145.12, 46],
  ["M9", 145.12, 47.6], ["M9", 145.12, 49.2], ["M9", 145.12, 74.8], ["M9", 145.12, 76.4],
  ["M9", 145.12, 78], ["M9", 145.12, 79.6], ["M9", 145.12, 81.2], ["M9", 145.12, 82.8],
  ["M9", 145.12, 84.4], ["M9", 145.12, 86], ["M9", 145.12, 87.6], ["M9", 145.12, 89.2],
  ["M9", 145.12, 114.8], ["M9", 145.12, 116.4], ["M9", 145.12, 118], ["M9", 145.12, 119.6],
  ["M9", 145.12, 121.2], ["M9", 145.12, 122.8], ["M9", 145.12, 124.4], ["M9", 145.12, 126],
  ["M9", 145.12, 127.6], ["M9", 145.12, 129.2], ["M9", 145.12, 154.8], ["M9", 145.12, 156.4],
  ["M9", 145.12, 158], ["M9", 145.12, 159.6], ["M9", 145.12, 161.2], ["M9", 145.12, 162.8],
  ["M9", 145.12, 164.4], ["M9", 145.12, 166], ["M9", 145.12, 167.6], ["M9", 145.12, 169.2],
  ["M9", 145.12, 194.8], ["M9", 145.12, 196.4], ["M9", 145.12, 198], ["M9", 145.12, 199.6],
  ["M9", 145.12, 201.2], ["M9", 145.12, 202.8], ["M9", 145.12, 204.4], ["M9", 145.12, 206],
  ["M9", 145.12, 207.6], ["M9", 145.12, 209.2], ["M9", 145.12, 234.8], ["M9", 145.12, 236.4],
  ["M9", 145.12, 238], ["M9", 145.12, 239.6], ["M9", 145.12, 241.2], ["M9", 145.12, 242.8],
  ["M9", 145.12, 244.4], ["M9", 145.12, 246], ["M9", 145.12, 247.6], ["M9", 145.12, 249.2],
  ["M9", 145.12, 274.8], ["M9", 145.12, 276.4], ["M9", 145.12, 278], ["M9", 145.12, 279.6],
  ["M9", 145.12, 281.2], ["M9", 145.12, 282.8], ["M9", 145.12, 284.4], ["M9", 145.12, 286],
  ["M9", 145.12, 287.6], ["M9", 145.12, 289.2], ["M9", 145.12, 314.8], ["M9", 145.12, 316.4],
  ["M9", 145.12, 318], ["M9", 145.12, 319.6], ["M9", 145.12, 321.2], ["M9", 145.12, 322.8],
  ["M9", 145.12, 324.4], ["M9", 145.12, 326], ["M9", 145.12, 327.6], ["M9", 145.12, 329.2],
  ["M9", 165.28, 34.8], ["M9", 165.28, 36.4], ["M9", 165.28, 38], ["M9", 165.28, 39.6],
  ["M9", 165.28, 41.2], ["M9", 165.28, 42.8], ["M9", 165.28, 44.4], ["M9", 165.28, 46],
  ["M9", 165.28, 47.6], ["M9", 165.28, 49.2], ["M9", 165.28, 74.8], ["M9", 165.28, 76.4],
  ["M9", 165.28, 78], ["M9", 165.28, 79.6], ["M9", 165.28, 81.2], ["M9", 165.28, 82.8],
  ["M9", 165.28, 84.4], ["M9", 165.28, 86], ["M9", 165.28, 87.6], ["M9", 165.28, 89.2],
  ["M9", 165.28, 114.8], ["M9", 165.28, 116.4], ["M9", 165.28, 118], ["M9", 165.28, 119.6],
  ["M9", 165.28, 121.2], ["M9", 165.28, 122.8], ["M9", 165.28, 124.4], ["M9", 165.28, 126],
  ["M9", 165.28, 127.6], ["M9", 165.28, 129.2], ["M9", 165.28, 154.8], ["M9", 165.28, 156.4],
  ["M9", 165.28, 158], ["M9", 165.28, 159.6], ["M9", 165.28, 161.2], ["M9", 165.28, 162.8],
  ["M9", 165.28, 164.4], ["M9", 165.28, 166], ["M9", 165.28, 167.6], ["M9", 165.28, 169.2],
  ["M9", 165.28, 194.8], ["M9", 165.28, 196.4], ["M9", 165.28, 198], ["M9", 165.28, 199.6],
  ["M9", 165.28, 201.2], ["M9", 165.28, 202.8], ["M9", 165.28, 204.4], ["M9", 165.28, 206],
  ["M9", 165.28, 207.6], ["M9", 165.28, 209.2], ["M9", 165.28, 234.8], ["M9", 165.28, 236.4],
  ["M9", 165.28, 238], ["M9", 165.28, 239.6], ["M9", 165.28, 241.2], ["M9", 165.28, 242.8],
  ["M9", 165.28, 244.4], ["M9", 165.28, 246], ["M9", 165.28, 247.6], ["M9", 165.28, 249.2],
  ["M9", 165.28, 274.8], ["M9", 165.28, 276.4], ["M9", 165.28, 278], ["M9", 165.28, 279.6],
  ["M9", 165.28, 281.2], ["M9", 165.28, 282.8], ["M9", 165.28, 284.4], ["M9", 165.28, 286],
  ["M9", 165.28, 287.6], ["M9", 165.28, 289.2], ["M9", 165.28, 314.8], ["M9", 165.28, 316.4],
  ["M9", 165.28, 318], ["M9", 165.28, 319.6], ["M9", 165.28, 321.2], ["M9", 165.28, 322.8],
  ["M9", 165.28, 324.4], ["M9", 165.28, 326], ["M9", 165.28, 327.6], ["M9", 165.28, 329.2],
]
# end of the section written by flow/guayas_hes/bumps.py
workload = "test=workload +test=$load +period_ns=0.909"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# the power check's case in tests/cases, the workload unless -D load=NAME is given
[vars]
load = "workload"

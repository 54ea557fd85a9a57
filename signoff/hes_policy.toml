# hes_policy at the 1.0 GHz grade. Written by flow/grades.py from
# signoff/hes_policy.common.toml: edit that file and run the script again.
include = "signoff/hes_policy.limits.toml"
design = "designs/hes_policy.json"

[files]
synth = "build/synth/hes_policy/synth.v"
def = "build/pnr/hes_policy/final.def"
gds = "build/pnr/hes_policy/final.gds"

# hand-off views, committed under handoff/ and written again by make views-hes_policy,
# with the constraints of each mode at both grades
[[rebuilt]]
committed = "handoff/lef/hes_policy.lef"
built = "build/handoff/lef/hes_policy.lef"

[[rebuilt]]
committed = "handoff/lib/hes_policy_*.lib"
built = "build/handoff/lib/hes_policy_*.lib"

[[rebuilt]]
committed = "handoff/sdc/hes_policy*.sdc"
built = "build/handoff/sdc/hes_policy*.sdc"

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/hes_policy.func.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/hes_policy.shift.sdc"]
vars = { CORE_PERIOD = "1000" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Port budget of the partition: a bus between partitions is one register stage,
# 40% of the period for the sending partition, 20% for the top wire and the
# skew between partitions, 40% for the receiving one (constraints, partition ports).
# For hold, an output keeps its value for 30 ps after the mean clock arrival and an
# input may change from 5 ps after it, which leaves 25 ps of skew at FF.
# The budgets are shares of the mode's period. The hold figures stay 5 ps and
# -30 ps in the constraints at both grades, and their shares bound them at both
# periods: 0.56% is 5.6 ps at 1.0 GHz and 5.1 ps at 1.1 GHz, -3.0% is -30 ps
# and -27.3 ps, and in shift 0.05% and -0.3% of 10 ns are 5 ps and -30 ps.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.56, 60]
output_pct = [-3.0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.05, 60]
output_pct = [-0.3, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the workload's activity at the grade's clock period, over its traffic window
[power]
workload = "test=workload +test=$load"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# the power check's case in tests/cases, the workload unless -D load=NAME is given
[vars]
load = "workload"

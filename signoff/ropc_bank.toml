# Bank partition: implementation settings beside the specification's limits
include = "signoff/ropc_bank.limits.toml"
design = "designs/ropc_bank.json"
patience = 3

[files]
synth = "build/flow/ropc_bank/backend/results/asap7/ropc_bank/base/1_2_yosys.v"
def = "build/flow/ropc_bank/backend/results/asap7/ropc_bank/base/6_final.def"
gds = "build/flow/ropc_bank/backend/results/asap7/ropc_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ropc_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ropc_bank.shift.sdc"]

# partition ports: the top keeps the other 500 ps of each path
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Slice top: implementation settings beside the specification's limits
include = "signoff/ropc_slice.limits.toml"
design = "design.json"
# The timing audit walks all 1,964 ports twice on one thread. It was stopped at 240 minutes
# with patience 4 (R18), and took 239 minutes with patience 8 (R19).
patience = 8

# The final layout: the hold ECO on the routed top (-D stage_dir names another, such as the back end's own).
[vars]
stage_dir = "build/flow/ropc_slice/eco"

[files]
synth = "build/flow/ropc_slice/backend/results/asap7/ropc_slice/base/1_2_yosys.v"
def = "$stage_dir/6_final.def"
gds = "$stage_dir/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ropc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ropc_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "ropc_bank"
lef = "build/flow/ropc_bank/results/ropc_bank.lef"
gds = "build/flow/ropc_bank/backend/results/asap7/ropc_bank/base/6_final.gds"
lib = { slow = "build/flow/ropc_bank/results/ropc_bank_slow.lib", fast = "build/flow/ropc_bank/results/ropc_bank_fast.lib", typical = "build/flow/ropc_bank/results/ropc_bank_typical.lib" }
# the bank's own whole run, which must have ended before this one starts
report = "build/signoff/ropc_bank.full/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# clock-domain crossings of the APB bridge
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "each asynchronous reset enters through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req"]
to = ["u_reg_access.u_req_sync.stage1"]
reason = "request level of the four-phase handshake, pclk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_access.ack"]
to = ["u_apb_bridge.u_sync.stage1*"]
reason = "acknowledge level of the four-phase handshake, clk to pclk; the raw rst_n into the same synchronizer is the reset entry's"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.req_addr", "u_apb_bridge.req_wdata", "u_apb_bridge.req_write"]
reason = "held stable while the request level is up; sampled only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_access.ack_rdata"]
reason = "loaded only by a run, which starts after the pclk side has seen the acknowledge fall, and not reset, so it is stable whenever the pclk side can see the acknowledge up; sampled only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_reg_access.ack_err"]
reason = "held stable while the acknowledge level is up, except that a core reset sets it; a single bit, so the read then ends with PSLVERR or OKAY with its data, both allowed; sampled only after the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge starts an access on psel in either phase and holds pready low until the core answers, so the access phase needs no separate decode"

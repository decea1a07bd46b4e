include = ["signoff/hpe_b1.limits.toml", "signoff/hpe_power.toml"]
design = "eco/hpe_b1_design.json"
patience = 3

[vars]
build = "build/hpe"
revision = "b1"

[files]
synth = "$build/b1/synth/hpe.v"
def = "$build/$revision/hpe.def"
gds = "$build/$revision/hpe.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hpe_func.sdc", "eco/hpe_b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpe_shift.sdc", "eco/hpe_b0.sdc"]

# PORTS
# The limits give scan ports a budget in shift only. In func they carry no
# data (scan_en is held low), and the same half-period budget keeps them
# constrained.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized in its own domain before use as a synchronous reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.ring_req", "u_ring_bridge.ring_rst_req", "u_ring_bridge.engine_in_reset", "u_ring_bridge.eng_ack", "u_ring_bridge.eng_rst_req", "u_ring_bridge.ring_rst_ack"]
reason = "request, acknowledge and reset flags of the ring bridge's handshake, each a flop into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.cmd_we_q", "u_ring_bridge.cmd_addr_q", "u_ring_bridge.cmd_wdata_q"]
reason = "command payload, held while the request is up; the engine side takes it when it first sees the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.eng_rsp_err", "u_ring_bridge.eng_rsp_rdata"]
reason = "response payload, held while the acknowledge is up; the ring side takes it on the synchronized acknowledge"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the layout flow"

# DROP BUDGET
# The block's half of the 2% per rail, the top keeping the other half
[[goal]]
figure = "ir_drop_pct"
max = 1.0

# POWER AT THE WORKLOAD
# Release 1.1 bounds the clock network (tree cells and clock gates) and the
# whole block, at TT with the bench's activity.
[[goal]]
figure = "clock_power_mw"
max = 8.0

[[goal]]
figure = "power_mw"
max = 107.5

# ECO
# The third revision is a change of function on the second one's routed
# layout, made in metal and vias alone: its cells are the second revision's,
# in the same places, and spare cells take the new logic.
[frozen]
start = "$build/b0/hpe.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "V6", "M7"]
except = ["spare_13_sdfhx1_0", "spare_19_sdfhx1_0", "spare_18_sdfhx1_0", "u_config.skip_parse_err$_DFFE_PP_", "u_modifier.entry_parse_skip[0]$_DFFE_PP_", "u_modifier.entry_parse_skip[1]$_DFFE_PP_"]
reason = "the three spare flops that the change uses take the names of the registers that they hold, so that equivalence pairs them; each keeps its cell, place, clock net and scan stitch"

[[goal]]
figure = "nets_rerouted"
max = 60

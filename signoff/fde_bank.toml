# fde_bank partition: implementation settings
include = "signoff/fde_bank.limits.toml"
design = "designs/fde_bank.json"

[files]
synth = "build/flow/fde_bank/synth.v"
def = "build/flow/fde_bank/6_final.def"
gds = "build/flow/fde_bank/6_fill.gds"

# The kit's density rules, on the stream with its metal fill
[decks]
density = true

[[mode]]
name = "func"
sdc = ["constraints/fde_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fde_bank.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Port budgets
# The top registers every bank port next to the bank, two register stages
# from its own units, so the top's share is one clock-to-output and a short
# wire, and the bank keeps the rest of the period for its own input and
# output registers.
[[timing.port]]
name = ["fwd_*", "mask_valid", "mask"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["flag_valid", "flag", "bwd_*"]
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["ring_in*", "ring_shift", "ring_update"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 10.0]

# Chain ports carry no data in functional use and take the budgets of their
# first and last links.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so the resets are held steady from their ports while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_request", "u_ring.config_acknowledge", "u_ring.status_request", "u_ring.status_acknowledge"]
reason = "toggles of the configuration and status handshakes, each through a two-flop synchronizer on the far side"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2", "u_ring_reset.stage2"]
reason = "each side sees the other domain's released reset through a two-flop synchronizer, which clears its handshake flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held_high", "u_ring.held_low"]
to = ["u_ring.offset"]
reason = "the held configuration stays still until the acknowledgement returns, and the core copies it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.core_status"]
to = ["u_ring.ring_status"]
reason = "the core holds its status until the acknowledgement returns, and the ring copies it on the synchronized request"

# Scan and lockup latches
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from the clk tree to the ring_clk tree"

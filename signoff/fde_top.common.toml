# fde_top: settings that every configuration of the level shares
include = "signoff/fde_top.limits.toml"

[files]
synth = "build/flow/fde_top/synth.v"
def = "build/flow/fde_top/6_final.def"
gds = "build/flow/fde_top/6_fill.gds"

[[mode]]
name = "func"
sdc = ["constraints/fde_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fde_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "fde_bank"
lef = "build/flow/fde_bank/fde_bank.lef"
gds = "build/flow/fde_bank/6_fill.gds"
lib = { slow = "build/flow/fde_bank/fde_bank_slow.lib", typical = "build/flow/fde_bank/fde_bank_typ.lib", fast = "build/flow/fde_bank/fde_bank_fast.lib" }

# Chain ports carry no data in functional use and take the budgets of their
# first and last links.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.3]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 10.0]

# Crossings
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_bank0.rst_n", "u_bank1.rst_n", "u_bank2.rst_n", "u_bank3.rst_n", "u_bank0.ring_rst_n", "u_bank1.ring_rst_n", "u_bank2.ring_rst_n", "u_bank3.ring_rst_n"]
modes = ["func"]
reason = "each bank releases both resets through two-flop synchronizers of its own, which the bank's sign-off checks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is released through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_request", "u_ring.config_ack", "u_ring.status_request", "u_ring.status_ack"]
reason = "toggles of the configuration and status handshakes, each through a two-flop synchronizer on the far side"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_sync.stage2", "u_ring_rst_sync.stage2"]
reason = "each side sees the other domain's released reset through a two-flop synchronizer, which clears its handshake flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring.ctrl_held"]
to = ["u_ring.mask_enable"]
reason = "the held control byte stays still until the acknowledgement returns, and the core copies it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_held"]
to = ["u_ring.ring_status"]
reason = "the core holds its status until the acknowledgement returns, and the ring copies it on the synchronized request"

# Scan
[[inserted]]
hold = { scan_en = 0, "u_bank*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first placement, so each bank's chain inputs come from the top's chain registers in place of the scan_in ports; the bank ignores them while scan_en is low, as its own equivalence proof shows"

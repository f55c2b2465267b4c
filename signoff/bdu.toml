include = ["signoff/bdu.limits.toml", "signoff/bdu.power.toml"]
design = "design.json"
patience = 4

[vars]
flow = "build/flow"
# Budgets of the crosstalk check, derived in the flow notes (section Crosstalk)
crosstalk_glitch_share = "0.20"
crosstalk_clock_delta_ns = "0.165"
crosstalk_insertion_limit_ns = "3.0"

[files]
synth = "$flow/bdu/synth/bdu.v"
def = "$flow/bdu/final/bdu.def"
gds = "$flow/bdu/final/bdu.gds"


# Hold at the fast corner at least what the flow built in release 1.2 (33 ps, run 024).
[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.033

[[mode]]
name = "func"
sdc = ["constraints/bdu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bdu_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "The scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low."

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "Both resets are asserted asynchronously and released through two-flop synchronizers in their own domain."

[[crossing]]
scheme = "reset"
from = ["u_clk_reset.stage2"]
reason = "The clk domain's synchronized reset into the ring's copy of it, a reset synchronizer on ring_clk that asserts at once and releases through its two flops. The copy holds the update and capture handshakes idle while the clk domain is in reset."

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "In scan shift test_mode bypasses the reset synchronizers, so the pins drive the resets directly and stay inactive."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.update_request", "u_ring.capture_request"]
reason = "Requests of the ring's update and capture handshakes, each a ring_clk register held until its acknowledge is seen, into its own two-flop synchronizer on clk."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.update_acknowledge", "u_ring.capture_acknowledge"]
reason = "Acknowledges of the two handshakes, each a clk register that follows its synchronized request, into its own two-flop synchronizer on ring_clk."

[[crossing]]
scheme = "qualified"
from = ["u_ring.chain_config"]
to = ["u_ring.cfg"]
reason = "Configuration bytes of the chain, unchanged from the update request until the handshake is idle; cfg is written through a clock gate whose enable is the synchronized update request."

[[crossing]]
scheme = "qualified"
from = ["u_ring.config_hold", "u_ring.status_hold"]
to = ["u_ring.chain_config", "u_ring.chain_status"]
reason = "Snapshot written in one clk cycle when the capture acknowledge rises and unchanged until the next capture request; the chain loads it through a select driven by the synchronized acknowledge."

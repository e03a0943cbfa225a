# -----------------------------------------------------------------------------
# konini_bpd.toml    sign-off configuration of the flat block
# -----------------------------------------------------------------------------
include = "signoff/konini_bpd.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

[[macro]]
name = "fakeram_256x64"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# =============================================================================
# Scan
# =============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*", "scan_in*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and the chains are stitched after global placement"

# =============================================================================
# Clock-domain crossings
# =============================================================================
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "in test mode the reset pins bypass their synchronizers and drive the synchronous resets directly"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous resets through their synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_bridge.req_q", "u_ring_bridge.ack_q", "u_ring_bridge.core_up_q"]
reason = "four-phase request and acknowledge, and the core reset state, between ring_clk and clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_bridge.ring_*_q", "u_ring_bridge.held_*_q", "u_ring_bridge.active_tag_q"]
reason = "bridge words held stable from before the request rises until the acknowledge falls"

# =============================================================================
# Port budgets outside the specification's functional ones
# =============================================================================
# Scan ports, half of their clock's period
[[timing.port]]
name       = "scan_*"
modes      = ["func", "shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

# Functional ports and resets keep their functional budgets in shift mode
[[timing.port]]
name      = "syn_*"
modes     = ["shift"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = "wt_*"
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name     = "ring_in_*"
modes    = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 5.0]

# The tester drives the reset pins in test mode, where they reach the gated
# output valids through the synchronizer bypass
[[timing.port]]
name     = "rst_n"
modes    = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name     = "ring_rst_n"
modes    = ["shift"]
input_ns = [0.0, 3.0]

# =============================================================================
# Power
# =============================================================================
# Activity of the workload's steps, without the store load through the ring
[power]
workload = "test=workload"
from_ns  = "active_start_ns"
to_ns    = "active_end_ns"

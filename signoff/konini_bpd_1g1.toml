# -----------------------------------------------------------------------------
# konini_bpd_1g1.toml    sign-off of the flat block at 1.1 GHz
# -----------------------------------------------------------------------------
include = "signoff/konini_bpd_1g1.limits.toml"
name    = "konini_bpd_1g1"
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
# The constraints take the functional clk period, here the grade's 1.1 GHz
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "909" }

# =============================================================================
# Scan
# =============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*", "scan_in*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan, and the chains are stitched after global placement and again by clock branch once the clock tree is built"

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
from   = ["u_ring_bridge.req_q_reg", "u_ring_bridge.ack_q_reg"]
reason = "four-phase request and acknowledge between ring_clk and clk, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_ring_bridge.core_up_q_reg"]
reason = "the core's reset state, which clears the ring side of the bridge through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_bridge.ring_select_q[*]_reg", "u_ring_bridge.ring_cmd_q[*]_reg", "u_ring_bridge.ring_address_q[*]_reg", "u_ring_bridge.ring_data_q[*]_reg"]
to     = ["u_ring_bridge.xfer_select[*]_reg", "u_ring_bridge.xfer_cmd[*]_reg", "u_ring_bridge.xfer_address[*]_reg", "u_ring_bridge.xfer_data[*]_reg"]
reason = "request words held stable from before the request rises until the acknowledge falls; the core loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_bridge.held_read_data_q[*]_reg", "u_ring_bridge.held_accepted_q_reg"]
to     = ["u_ring_bridge.slot_data[*]_reg", "u_ring_bridge.slot_accepted[*]_reg"]
reason = "response words held stable while the acknowledge is high; the ring side loads them on the synchronized acknowledge"

# =============================================================================
# Structure
# =============================================================================
[[allow]]
what   = "constant_output"
names  = ["wt_data[40]", "wt_data[41]"]
reason = "bits 41:40 of a weight beat are the low bits of the base index, which is four times the beat number (interface, section 3)"

# =============================================================================
# Port budgets outside the specification's functional ones
# =============================================================================
# Scan ports, half of their clock's period
[[timing.port]]
name       = "scan_*"
modes      = ["func", "shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

# Functional ports and resets keep their functional budgets in shift mode,
# 45% and 40% of the grade's 909 ps
[[timing.port]]
name      = "syn_*"
modes     = ["shift"]
input_ns  = [0.0, 0.40905]
output_ns = [0.0, 0.40905]

[[timing.port]]
name      = "wt_*"
modes     = ["shift"]
input_ns  = [0.0, 0.3636]
output_ns = [0.0, 0.3636]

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
# Activity of the workload's steps, without the store load through the ring.
# The workload runs at the grade's clock, because the power check takes the
# main clock within 1% of the mode's period, and every other bench run keeps
# design.json's 1.0 ns.
[power]
workload = "test=workload +period_ns=0.909"
from_ns  = "active_start_ns"
to_ns    = "active_end_ns"

# =============================================================================
# Hand-off views
# =============================================================================
# The LEF and the Liberty views are committed for the top's integration and
# must equal those that 'make views' builds from the final database. Each
# Liberty file is named, so that a view missing on either side fails.
[[rebuilt]]
committed = "views/konini_bpd.lef"
built     = "build/flow/views/konini_bpd.lef"

[[rebuilt]]
committed = "views/konini_bpd_SS.lib"
built     = "build/flow/views/konini_bpd_SS.lib"

[[rebuilt]]
committed = "views/konini_bpd_FF.lib"
built     = "build/flow/views/konini_bpd_FF.lib"

[[rebuilt]]
committed = "views/konini_bpd_shift_SS.lib"
built     = "build/flow/views/konini_bpd_shift_SS.lib"

[[rebuilt]]
committed = "views/konini_bpd_shift_FF.lib"
built     = "build/flow/views/konini_bpd_shift_FF.lib"

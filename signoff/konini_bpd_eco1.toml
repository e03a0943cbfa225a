# -----------------------------------------------------------------------------
# konini_bpd_eco1.toml    sign-off of release 1.2, the ECO on release 1.1
# -----------------------------------------------------------------------------
# Run from the root of the patched copy that 'make eco1' builds (build/eco1),
# where design.json names the patched RTL and testbench, and build/flow holds
# the copy's netlist and a link to release 1.1's final database.
include = "signoff/konini_bpd_eco1.limits.toml"
name    = "konini_bpd_eco1"
design  = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/eco/7_eco.odb"
gds   = "build/eco/7_eco.gds"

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

# =============================================================================
# Hand-off views
# =============================================================================
# Release 1.2's views, written from the ECO database by the base's view
# script. Release 1.1's stay in views/ under the base configuration.
[[rebuilt]]
committed = "views_eco1/konini_bpd.lef"
built     = "build/eco/views/konini_bpd.lef"

[[rebuilt]]
committed = "views_eco1/konini_bpd_SS.lib"
built     = "build/eco/views/konini_bpd_SS.lib"

[[rebuilt]]
committed = "views_eco1/konini_bpd_FF.lib"
built     = "build/eco/views/konini_bpd_FF.lib"

[[rebuilt]]
committed = "views_eco1/konini_bpd_shift_SS.lib"
built     = "build/eco/views/konini_bpd_shift_SS.lib"

[[rebuilt]]
committed = "views_eco1/konini_bpd_shift_FF.lib"
built     = "build/eco/views/konini_bpd_shift_FF.lib"

# =============================================================================
# ECO on release 1.1
# =============================================================================
# The ECO starts from release 1.1's final database, whose nets the finish
# stage has already renamed. New cells take only sites that fillers held.
# The fillers under them are not listed under except: sign-off counts no
# filler as a change and refuses an except name that matches none (run 18's
# trial listed the 483 removed fillers and failed on them). The ECO stage
# writes them to build/eco/reports/eco1_removed_fillers.txt.
[frozen]
start  = "build/flow/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2 adds read-and-clear logic in new cells on sites that fillers held; the fillers under the new cells are removed and no other start cell changes"

# Estimate made from the patch plan before the first ECO run: 160 cells
# added (about 150 gates and up to 10 hold delay cells), none removed but
# fillers, and 400 nets rerouted (the new nets, the D nets and sources they
# reach, and the router's neighbours). Each bound is twice that.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 320

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 800

# Konini-BPD

Konini-BPD is the belief-propagation soft-weight engine of a quantum
error-correction controller. It runs offset min-sum belief propagation on a
flooding schedule over the detector error model of a distance-5 surface-code
patch and sends one posterior weight per fault hyperedge to the matcher after
every window step. The block is one flat ASAP7 macro at 1.0 GHz (SS, 0.63 V,
100 C) with four hyperedge lanes and eight 256x64 SRAMs. The controller places
eight copies on a shared configuration ring.

![Placed layout](runs/placement/layout_placed.png)

## Targets and results

Each figure names the run that produced it. The block is not signed off: the
design is placed, clock-tree synthesized and routed once without violations,
but GDS, timing after routing and the full sign-off run are still open.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock at SS | 1.0 ns | WNS +5.3 ps setup after global routing and repair; +119.5 ps placed with ideal clocks | runs/r04_clock_tree_global_route.rst, runs/r03_placement_closed.rst |
| Hold at FF | 0 | +9.8 ps after global routing and repair | runs/r04_clock_tree_global_route.rst |
| Step of 16 iterations | at most 4,300 cycles | 4,066 cycles | bench `test=workload` on RTL |
| Full-window iteration | at most 264 cycles | 254 (248 records), 262 (256 records) | bench `test=workload`, `test=limits` |
| Bank conflicts on the workload | 0 | 0 stall cycles | bench `test=workload` |
| Placed cells | about 51,000 | 46,658 placed; 62,732 after clock tree and hold repair, plus 3,332 taps | runs/r03_placement_closed.rst, runs/r04_clock_tree_global_route.rst |
| Outline | 1.4:1 at 48% | 184.120 x 131.520 um, 48.00% | runs/r03_placement_closed.rst |
| M7 reservation | a third of the tracks | 960 of 2,877 tracks in two channels | runs/r03_placement_closed.rst |
| SLVT share | at most 25% | 0% | runs/r03_placement_closed.rst |
| Clock insertion and spread at SS | | 435 ps mean, 71 ps spread on `clk` | runs/r04_clock_tree_global_route.rst |
| Detailed routing | no violation | 0 router violations, 0 antenna violations | runs/r05_detailed_route.rst |
| Static IR drop | 2% per rail | not run yet | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model, workload generator and scheduler |
| `tests/` | model tests, generated vectors (`tests/cases/`) and inputs of the own checks |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, run records, layout picture and report excerpts |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Only SIGNOFF PASS
from `signoff run signoff/konini_bpd.toml` is signed off.

## Tests

The test command is:

    make ci

It runs the model tests, `signoff run signoff/konini_bpd.toml --only
lock,design,bench,mutants`, the four-state Icarus run, the flow through
placement with its checks, the floorplan check and its failure case, and
`signoff run --early` on the placed database. `make signoff` is the full
rebuild to GDS and sign-off, which takes hours and runs outside CI.

## Status

Closed: specification, reference model, RTL, testbench on RTL with mutants
and coverage, constraints, flow through placement at SS, clock tree and
global routing scripts. Open: detailed routing to completion, GDS, hand-off
views, the full sign-off run in both modes, IR drop, the count of hold
buffers after the clock tree, and RTL freeze. The figures of the SRAM paths
rest on the typical-only fakeram model and are estimates.

# Konini-BPD

Konini-BPD is the belief-propagation soft-weight engine of a quantum
error-correction controller. It runs offset min-sum belief propagation on a
flooding schedule over the detector error model of a distance-5 surface-code
patch and sends one posterior weight per fault hyperedge to the matcher after
every window step. The block is one flat ASAP7 macro at 1.0 GHz (SS, 0.63 V,
100 C) with four hyperedge lanes and eight 256x64 SRAMs. The controller places
eight copies on a shared configuration ring.

![Layout of release 1.1 (run 15, reproduced by the release build)](runs/r14/layout_run15.png)

## Release 1.1

Release 1.1 is `make signoff` in a clean clone at commit c5bf399, with
`build/` linked to an empty folder and 12 threads: SIGNOFF PASS for
`konini_bpd` (28 passed) in both modes at SS, TT and FF, with the frozen
outline as a goal, and all 16 own checks passed. `signoff run
signoff/konini_bpd.toml --release` in the same clone then gave SIGNOFF PASS
(29 passed, `rebuilt` 5 of 5). The release build reproduced the final
database of run 15 byte for byte, so the figures below are both runs'.

Release 1.1 keeps release 1.0's RTL, constraints, placement and testbench
and rebuilds the `clk` tree: clock gates at their registers, large gates
cloned per cluster of registers, no balancing chain longer than two
buffers, scan chains stitched again by clock branch, hold repaired by
endpoint class, and Liberty views of the `shift` mode. It is an interface
change: `clk` reaches the port registers 130.9 ps earlier at SS, so a top
balanced to release 1.0 must balance the clock to each copy again
(doc/integration.rst, section 6.2). The release notes are
doc/release_notes.rst, section 6, with the SHA-256 of each built view, and
the run record is runs/r14_release11.rst.

| Figure | Release 1.0 (run 11) | Release 1.1 | Aim of 1.1 |
|---|---|---|---|
| Placed cells | 62,231 | 51,042 | 53,500, met |
| Hold buffers (scripts/hold_classes.tcl) | 13,551 | 3,568 | 4,000, met |
| `clk` mean insertion at SS (scripts/clock_tree_report.tcl) | 422.8 ps | 274.1 ps | 300 ps, met |
| `clk` skew at SS (same script) | 76.9 ps | 45.0 ps | 40 ps, missed |
| Setup at SS, hold at FF (both modes) | +27.1 ps, +10.6 ps | +38.3 ps, +11.3 ps | no worse, met |
| Power, clock power at TT | 65.88 mW, 5.41 mW | 64.20 mW, 3.79 mW | lower, met |
| Static IR drop, VDD and VSS | 1.34%, 1.39% | 1.34%, 1.39% | 1.8%, met |
| Detailed routing time | 6,358 s | 1,547 s (run 15) | |

Release 1.0 is run 11: `make signoff` in a clean clone at commit a863d59
gave SIGNOFF PASS, and `signoff run signoff/konini_bpd.toml --release` in
the same clone SIGNOFF PASS (29 checks); record runs/r11_release.rst. It
stays buildable from that commit.

## Targets and results

Figures are the release 1.1 build's, from sign-off unless a bench run or a
project script is named.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV | 1.0 ns | setup slack +38.3 ps (design margin +20 ps) | sign-off |
| Hold at FF | 0 | +11.3 ps (design margin +10 ps) | sign-off |
| Scan shift (`shift` mode, 10 ns) | met | setup +807.1 ps at SS, hold +11.3 ps at FF; 17 chains shift in simulation | sign-off, own check |
| Step of 16 iterations | at most 4,300 cycles | 4,066 cycles | bench `test=workload` |
| Full-window iteration | at most 264 cycles | 254 (248 records), 262 (256 records) | bench `test=workload`, `test=limits` |
| Bank conflicts on the workload | 0 | 0 stall cycles | bench `test=workload` |
| Placed cells | about 51,000 | 51,042 with 3,568 hold buffers; 44,513 logic cells at synthesis | sign-off, scripts/hold_classes.tcl |
| Outline | 184.120 x 131.520 um, frozen | 24,215.46 um2; 48.00% at the floorplan | sign-off goal and own check |
| M7 reservation | a third of the tracks | 960 of 2,877 tracks in two channels, no wire, strap or LEF shape in them | own check |
| Layers | M1 to M7, M8 and M9 power | signals on M2 to M7, supply pins on M9 | sign-off |
| SLVT share | at most 25% | 0.03% | ECO log; own check passes |
| Static IR drop | 2% per rail (design margin 1.8%), 4 mW per SRAM | 1.34% on VDD, 1.39% on VSS (9.7 mV) | sign-off |
| Power on the workload | | 64.2 mW at TT, 54.6 mW of it in the SRAMs, 3.79 mW in the clock | sign-off |
| `clk` tree at SS | | 254 ps mean arrival, 42 ps skew, 44 ps slowest slew at TT; port registers within 21 ps of the mean | sign-off |
| Routing and DRC | no violation | 0 router markers, 0 DRC markers (54 of 266 windows in the release build's draw) | sign-off |
| Coverage and mutants | 90%; 85% and 70% | 100% lines, 99.6% branches; 96.7% and 90% | sign-off |

## Closed and open

Closed: the block signs off at 1.0 GHz inside the frozen outline in release
1.1, with the design margins of doc/specification.rst, section 11, met
(setup by 18.3 ps, hold by 1.3 ps, IR drop by 0.41 points), and the LEF and
the four Liberty views in `views/` equal those that the release build
wrote (`[[rebuilt]]`). Release 1.1's aims of cells, hold buffers, mean
insertion, power, clock power, margins, IR drop, outline and markers are
met. `signoff/pending` holds no row. The integration notes are
doc/integration.rst.

Open, and listed in doc/release_notes.rst, sections 5 and 6.7: the `clk`
skew aim of 40 ps is missed (45.0 ps at SS by scripts/clock_tree_report.tcl,
41.7 ps by sign-off), limited by the tree builder's balance of the gates'
clock pins; the SRAM model is typical only, so paths through the SRAMs,
their power and the IR drop are estimates; the SRAMs are black boxes in DRC
and LVS; DRC runs on a sample of windows; one mutant survivor
(`bpd_ring_bridge.v` lines 133 and 134) has no test, since the interface
leaves the cycle it would need open; the hold margin is thin (+1.3 ps over
the design margin).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, release notes, design review, verification |
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model, workload generator and scheduler |
| `tests/` | model tests, generated vectors (`tests/cases/`) and inputs of the own checks |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the ECO |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `views/` | LEF and Liberty (SS, FF) of the block for the top, written by `make views` |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Xvfb and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Only SIGNOFF PASS
from `signoff run signoff/konini_bpd.toml` is signed off.

## Tests

The test command is:

    make ci

It runs the model tests, `signoff run signoff/konini_bpd.toml --only
lock,design,bench,coverage,mutants`, the four-state Icarus run and the
LANES = 5 check with their failure cases, the mutant proof
`tests/cases/proofs/output_shift.sby` with its failing task, the flow through
placement with its
checks, the floorplan check and its failure case, and `signoff run --early`
on the placed database.

## Full build and sign-off

    make signoff

rebuilds the block from a clean checkout: synthesis, floorplan, scan, power
grid, placement, clock tree, global and detailed routing, the flavour-swap
ECO, fill and GDS (`build/flow/6_final.*`), then the hand-off views in
`build/flow/views/` (LEF with the M7 channels free, Liberty at SS and at FF
each from its own session, the same for the `shift` mode, netlist, SPEF,
SDC). It then runs `signoff run
signoff/konini_bpd.toml --record` and the project's own checks
(`scripts/final_checks.sh`: scan shift through every chain, the four-state
run on the final netlist, the Vt mix, the floorplan targets, the M7
channels, the three mutant proofs and the IR drop maps, each with its failure
case). It takes about two hours at 12 threads (the release 1.1 build: 55
minutes of flow stages, then sign-off and the own checks) and runs outside
CI. Open items stand in `signoff/pending`.

The constraints set no slew limit on clock paths, so there is no own clock
slew check; sign-off judges clock slews against Liberty.

# Konini-BPD

Konini-BPD is the belief-propagation soft-weight engine of a quantum
error-correction controller. It runs offset min-sum belief propagation on a
flooding schedule over the detector error model of a distance-5 surface-code
patch and sends one posterior weight per fault hyperedge to the matcher after
every window step. The block is one flat ASAP7 macro at 1.0 GHz (SS, 0.63 V,
100 C) with four hyperedge lanes and eight 256x64 SRAMs. The controller places
eight copies on a shared configuration ring.

![Layout of release 1.0 (run 11)](runs/r11/layout_release.png)

## Release 1.0

Release 1.0 is run 11: `make signoff` in a clean clone at commit a863d59,
with `build/` linked to an empty folder, gave SIGNOFF PASS for `konini_bpd`
in both modes (`func`, `shift`) at SS, TT and FF, with the frozen outline as
a goal, and every own check passed. `signoff run signoff/konini_bpd.toml
--release` in the same clone then gave SIGNOFF PASS (29 checks passed). The release notes
are doc/release_notes.rst, with the SHA-256 of each built view, and the run
record is runs/r11_release.rst. Every figure below is run 11's unless a
bench run is named. Run 11 reproduced run 10's final database byte for byte.

## Release 1.1, in preparation

Release 1.1 rebuilds the `clk` tree around its clock gates, stitches the scan
chains again by clock branch after the tree, repairs hold by endpoint class,
and adds Liberty views of the `shift` mode. The RTL, the constraints and the
placement are release 1.0's. The testbench is locked to release 1.0's
(`tb/` and the bench's vector folders under `tests/cases`). Its trial builds
are runs 12 and 13 (runs/r12_clock_scan.rst). Run 13 reached SIGNOFF FAIL on
two items, both open: sign-off's port-register skew limit on `clk` (63.0 ps
at SS against 50 ps, 11 of 235 port registers, the earliest of them all in
the intake's pending gate by scripts/port_clocks.tcl) and `rebuilt`, since the committed views
are still release 1.0's. Every other check passed. Its figures against
release 1.0 are below.

| Figure | Release 1.0 (run 11) | Run 13 |
|---|---|---|
| Placed cells | 62,231 | 53,354 |
| Hold buffers | 13,551 | 5,921 |
| `clk` mean insertion, skew at SS (scripts/clock_tree_report.tcl) | 422.8 ps, 76.9 ps | 287.2 ps, 109.5 ps |
| Setup at SS, hold at FF | +27.1 ps, +10.6 ps | +41.3 ps, +11.2 ps |
| Power, clock power at TT | 65.88 mW, 5.41 mW | 64.07 mW, 3.66 mW |
| Detailed routing time | 6,358 s | 1,805 s |

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV | 1.0 ns | setup slack +27.1 ps (design margin +20 ps) | run 11, sign-off |
| Hold at FF | 0 | +10.6 ps (design margin +10 ps) | run 11, sign-off |
| Scan shift (`shift` mode, 10 ns) | met | setup +804.9 ps at SS, hold +10.6 ps at FF; 17 chains shift in simulation | run 11 |
| Step of 16 iterations | at most 4,300 cycles | 4,066 cycles | bench `test=workload` |
| Full-window iteration | at most 264 cycles | 254 (248 records), 262 (256 records) | bench `test=workload`, `test=limits` |
| Bank conflicts on the workload | 0 | 0 stall cycles | bench `test=workload` |
| Placed cells | about 51,000 | 62,231 with 13,551 hold buffers; 44,513 logic cells at synthesis | run 11 |
| Outline | 184.120 x 131.520 um, frozen | 24,215.46 um2; 48.00% at the floorplan | run 11, sign-off goal and own check |
| M7 reservation | a third of the tracks | 960 of 2,877 tracks in two channels, no wire, strap or LEF shape in them | run 11, own check |
| Layers | M1 to M7, M8 and M9 power | signals on M2 to M7, supply pins on M9 | run 11 |
| SLVT share | at most 25% | 0.08% (52 cells) | run 11, own check |
| Static IR drop | 2% per rail (design margin 1.8%), 4 mW per SRAM | 1.34% on VDD, 1.39% on VSS (9.7 mV) | run 11, sign-off |
| Power on the workload | | 65.9 mW at TT, 54.6 mW of it in the SRAMs | run 11, sign-off |
| `clk` tree at SS | | 393 ps mean arrival, 71 ps skew, 46 ps slowest slew | run 11, sign-off |
| Routing and DRC | no violation | 0 router markers, 0 DRC markers in 5 draws (134 of 266 windows) | run 11, sign-off |
| Coverage and mutants | 90%; 85% and 70% | 100% lines, 99.6% branches; 96.7% and 90% | run 11, sign-off |

## Closed and open

Closed: the block signs off at 1.0 GHz inside the frozen outline, the
workload completes each step in 4,066 cycles, the design margins of
doc/specification.rst, section 11, are met (setup by 7.1 ps, hold by 0.6 ps,
IR drop by 0.41 points), and the LEF and Liberty views in `views/` equal
those that run 11 built (`[[rebuilt]]`). `signoff/pending` holds no row.
The integration notes are doc/integration.rst.

Open, and listed in doc/release_notes.rst, section 5: the SRAM model is
typical only, so paths through the SRAMs, their power and the IR drop are
estimates; the SRAMs are black boxes in DRC and LVS; DRC ran on a sample of
windows (157 of 266 over nine draws of the same layout); one mutant survivor
(`bpd_ring_bridge.v` lines 133 and 134) has no test, since the interface
leaves the cycle it would need open; the hold margin is thin; the `clk` tree
spreads 71 ps, and the worst setup path loses 67 ps to skew between the
ungated and the gated branches. After the release commit, a proof of the
output-stage survivor and the bench run `stepfull` (a full output buffer
across a step boundary) were added; they change no design file, and run 11
did not run them.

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
each from its own session, netlist, SPEF, SDC). It then runs `signoff run
signoff/konini_bpd.toml --record` and the project's own checks
(`scripts/final_checks.sh`: scan shift through every chain, the four-state
run on the final netlist, the Vt mix, the floorplan targets, the M7
channels, the three mutant proofs and the IR drop maps, each with its failure
case). It takes about three hours at 12 threads (runs 9 to 11) and runs
outside CI. Open items stand in `signoff/pending`.

The constraints set no slew limit on clock paths, so there is no own clock
slew check; sign-off judges clock slews against Liberty.

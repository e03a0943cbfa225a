# Konini-BPD

Konini-BPD is the belief-propagation soft-weight engine of a quantum
error-correction controller. It runs offset min-sum belief propagation on a
flooding schedule over the detector error model of a distance-5 surface-code
patch and sends one posterior weight per fault hyperedge to the matcher after
every window step. The block is one flat ASAP7 macro at 1.0 GHz (SS, 0.63 V,
100 C) with four hyperedge lanes and eight 256x64 SRAMs. The controller places
eight copies on a shared configuration ring.

![Final layout](runs/r07/layout_final.png)

## Targets and results

The block is signed off: run 8, `make signoff` at commit 7a78ce3 in a clean
clone of the repository (its first invocation built synthesis through
detailed routing, and runs 7 and 8 went on from the routed database), gave SIGNOFF PASS for `konini_bpd` in both modes (`func`, `shift`) at SS and
FF, and every own check passed (runs/r07_full_signoff.rst). Each figure below
names the run that produced it.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV | 1.0 ns | setup slack +5.7 ps, 0 failing endpoints of 42,134 | run 8, sign-off |
| Hold at FF | 0 | +3.9 ps | run 8, sign-off |
| Scan shift (`shift` mode, 10 ns) | met | setup +802 ps at SS, hold +3.9 ps at FF; 17 chains shift in simulation | run 8 |
| Step of 16 iterations | at most 4,300 cycles | 4,066 cycles | bench `test=workload` |
| Full-window iteration | at most 264 cycles | 254 (248 records), 262 (256 records) | bench `test=workload`, `test=limits` |
| Bank conflicts on the workload | 0 | 0 stall cycles | bench `test=workload` |
| Placed cells | about 51,000 | 55,821 with 7,143 hold buffers (6,313 after the tree, 830 after global routing); 44,596 at synthesis | run 8, scripts/hold_buffers.tcl |
| Outline | 1.4:1 at 48% | 184.120 x 131.520 um, 48.00% at the floorplan | run 8, own check |
| M7 reservation | a third of the tracks | 960 of 2,877 tracks in two channels, no wire, strap or LEF shape in them | run 8, own check |
| Layers | M1 to M7, M8 and M9 power | signals on M2 to M7, supply pins on M9 | run 8 |
| SLVT share | at most 25% | 0.03% (16 cells) | run 8, own check |
| Static IR drop | 2% per rail, 4 mW per SRAM | 1.97% (13.8 mV) | run 8, sign-off |
| Power on the workload | | 65.8 mW at TT, 54.6 mW of it in the SRAMs | run 8, sign-off |
| `clk` tree at SS | | 390 ps mean arrival, 73 ps skew, 45 ps slowest slew | run 8, sign-off |
| Routing and DRC | no violation | 0 router markers, 0 DRC markers | run 8, sign-off |
| Coverage and mutants | 90%; 85% and 70% | 100% lines, 99.6% branches; 96.7% and 90% | run 8, sign-off |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, verification |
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
LANES = 5 check with their failure cases, the flow through placement with its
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
run on the final netlist, the Vt mix, the floorplan targets and the M7
channels, each with its failure case). It takes about three and a half hours at 12
threads and runs outside CI. Open items stand in `signoff/pending`.

The constraints set no slew limit on clock paths, so there is no own clock
slew check; sign-off judges clock slews against Liberty.

## Status

Signed off (run 8, commit 7a78ce3). The figures above are run 8's. These
flow changes have landed since and have not yet had a full run: the outline
taken from `flow/settings.tcl` and held by the floorplan check, M8 straps at
10.8 um for the IR drop at the north SRAMs, hold repair in front of single
loads, and repair margins aimed at +20 ps setup and +10 ps hold
(doc/specification.rst, section 11). The locked limits now hold the outline
as a goal on `die_area_um2`; run 8 predates it. The RTL is frozen, with the die of 184.120 x 131.520 um
that 48% starting utilization gives (doc/specification.rst, section 11).
`signoff/pending` holds no row, since nothing fails. Weak points that stand:
the IR drop is 0.03 points under its limit; setup and hold margins are a few
picoseconds; figures through the SRAMs rest on the typical-only fakeram model
with a 10% derate; the DRC deck ran on a sample of windows, as the command
chooses; mutant survivors are listed with reasons in doc/verification.rst.

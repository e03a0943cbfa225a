# Konini-BPD

Konini-BPD is the belief-propagation soft-weight engine of a quantum
error-correction controller. It runs offset min-sum belief propagation on a
flooding schedule over the detector error model of a distance-5 surface-code
patch and sends one posterior weight per fault hyperedge to the matcher after
every window step. The block is one flat ASAP7 macro at 1.0 GHz (SS, 0.63 V,
100 C) with four hyperedge lanes and eight 256x64 SRAMs. The controller places
eight copies on a shared configuration ring.

![Final layout](runs/r09/layout_final.png)

## Targets and results

The block is signed off: run 10, `make signoff` at commit bba7d4d in a clean
clone of the repository (run 9 at commit 4f3327e built synthesis through the
ECO there, and run 10 went on from its routed database), gave SIGNOFF PASS
for `konini_bpd` in both modes (`func`, `shift`) at SS and FF, with the
frozen outline as a goal, and every own check passed
(runs/r09_closure_margin.rst). Each figure below names the run that produced
it.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV | 1.0 ns | setup slack +27.1 ps (design margin +20 ps) | run 10, sign-off |
| Hold at FF | 0 | +10.6 ps (design margin +10 ps) | run 10, sign-off |
| Scan shift (`shift` mode, 10 ns) | met | setup +805 ps at SS, hold +10.6 ps at FF; 17 chains shift in simulation | run 10 |
| Step of 16 iterations | at most 4,300 cycles | 4,066 cycles | bench `test=workload` |
| Full-window iteration | at most 264 cycles | 254 (248 records), 262 (256 records) | bench `test=workload`, `test=limits` |
| Bank conflicts on the workload | 0 | 0 stall cycles | bench `test=workload` |
| Placed cells | about 51,000 | 62,231 with 13,551 hold buffers, 33 of them on paths under 50 ps of setup slack; 44,513 logic cells at synthesis | run 10, scripts/hold_buffers.tcl |
| Outline | 184.120 x 131.520 um, frozen | 24,215.46 um2; 48.00% at the floorplan | run 10, sign-off goal and own check |
| M7 reservation | a third of the tracks | 960 of 2,877 tracks in two channels, no wire, strap or LEF shape in them | run 10, own check |
| Layers | M1 to M7, M8 and M9 power | signals on M2 to M7, supply pins on M9 | run 10 |
| SLVT share | at most 25% | 0.08% (52 cells) | run 10, own check |
| Static IR drop | 2% per rail (design margin 1.8%), 4 mW per SRAM | 1.34% on VDD, 1.39% on VSS (9.7 mV) | run 10, sign-off |
| Power on the workload | | 65.9 mW at TT, 54.6 mW of it in the SRAMs | run 10, sign-off |
| `clk` tree at SS | | 393 ps mean arrival, 71 ps skew, 46 ps slowest slew | run 10, sign-off |
| Routing and DRC | no violation | 0 router markers, 0 DRC markers | run 10, sign-off |
| Coverage and mutants | 90%; 85% and 70% | 100% lines, 99.6% branches; 96.7% and 90% | run 10, sign-off |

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
run on the final netlist, the Vt mix, the floorplan targets, the M7
channels, the three mutant proofs and the IR drop maps, each with its failure
case). It takes about three hours at 12 threads (runs 9 and 10) and runs
outside CI. Open items stand in `signoff/pending`.

The constraints set no slew limit on clock paths, so there is no own clock
slew check; sign-off judges clock slews against Liberty.

## Status

Signed off (run 10, commit bba7d4d), inside the frozen outline and with the
design margins of doc/specification.rst, section 11, met: setup by 7.1 ps,
hold by 0.6 ps, IR drop by 0.41 points. `signoff/pending` holds no row, since
nothing fails. The LEF and Liberty views of run 10 are committed in `views/`
and listed under `[[rebuilt]]`; `signoff run --release` on run 10's build
passed as a trial (29 checks), and the release run from an empty build is
still to come. Weak points that stand: the hold margin is thin;
13,551 hold buffers, one for nearly every scan hop; the `clk` tree spreads
71 ps, and the worst setup path loses 67 ps to skew between the ungated and
the gated branches; figures through the SRAMs rest on the typical-only
fakeram model with a 10% derate, and their power on the specification's
estimate; the DRC deck ran on a sample of windows, as the command chooses;
mutant survivors are listed in doc/verification.rst, three with proofs.

# Konini-BPD

Konini-BPD is the belief-propagation soft-weight engine of a quantum
error-correction controller. It runs offset min-sum belief propagation on a
flooding schedule over the detector error model of a distance-5 surface-code
patch and sends one posterior weight per fault hyperedge to the matcher after
every window step. The block is one flat ASAP7 macro with four hyperedge
lanes and eight 256x64 SRAMs, in two speed grades from one layout: 1.0 GHz
and 1.1 GHz at SS, 0.63 V, 100 C. The controller places eight copies on a
shared configuration ring.

![Layout of release 2.2 (run 32, the release build): placed cells, M4 to M7 signal wiring and the eight SRAMs](runs/r32/layout_run32.png)

## Release 2.2

Release 2.2 is release 2.1's block built again with one fault mended
(doc/design_review.rst, section 7): `ITERATION_CYCLES` saturates at 65,535,
as the interface specification has every counter do, when a long `wt_ready`
low stretches an iteration past that length. One database is signed off
twice: `signoff/konini_bpd.toml` at 1.0 GHz and `signoff/konini_bpd_1g1.toml`
at 1.1 GHz (909 ps), against the limits of doc/specification.rst, sections 9
and 13. The outline, pins, SRAM places and M7 channels are release 1.2's, so
either grade takes the same slot.

Release 2.2 is run 32 (runs/r32_release22.rst), laid out from commit
f07cf90, with its views and bench test at b7147e2. Its sign-off verdicts are:

    SIGNOFF PASS konini_bpd: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF PASS konini_bpd_1g1: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF PASS konini_bpd: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS konini_bpd_1g1: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The release notes are doc/release_notes.rst, section 10, with the SHA-256 of
each view.

The figures below are sign-off's, at both clocks on the one database of run
32, beside release 2.1's (run 29).

| Figure | Release 2.1, 1.0 GHz | Release 2.2, 1.0 GHz | Release 2.1, 1.1 GHz | Release 2.2, 1.1 GHz | Aim |
|---|---|---|---|---|---|
| Setup slack, func SS | +102.0 ps | +115.5 ps | +43.5 ps | +32.6 ps | +20 ps: met |
| Setup slack, func TT | +226.1 ps | +235.7 ps | +171.5 ps | +181.1 ps |  |
| Setup slack, func FF | +291.0 ps | +301.3 ps | +236.4 ps | +246.7 ps |  |
| Setup slack, shift SS | +819.4 ps | +770.9 ps | +728.4 ps | +679.9 ps | +20 ps: met |
| Setup slack, shift TT | +875.4 ps | +844.3 ps | +784.4 ps | +753.3 ps |  |
| Setup slack, shift FF | +905.8 ps | +884.3 ps | +814.8 ps | +793.3 ps |  |
| Hold slack, func SS | +34.9 ps | +34.8 ps | +34.9 ps | +34.8 ps |  |
| Hold slack, func TT | +21.6 ps | +21.4 ps | +21.6 ps | +21.4 ps |  |
| Hold slack, func FF | +11.3 ps | +11.1 ps | +11.3 ps | +11.1 ps | +10 ps: met |
| Hold slack, shift SS | +34.9 ps | +34.8 ps | +34.9 ps | +34.8 ps |  |
| Hold slack, shift TT | +21.6 ps | +21.4 ps | +21.6 ps | +21.4 ps |  |
| Hold slack, shift FF | +11.3 ps | +11.1 ps | +11.3 ps | +11.1 ps | +10 ps: met |
| Power on the workload, TT | 64.24 mW | 64.30 mW | 70.51 mW | 70.57 mW |  |
| Power in the SRAMs | 54.56 mW | 54.56 mW | 59.89 mW | 59.89 mW |  |
| Power outside the SRAMs | 9.68 mW | 9.73 mW | 10.62 mW | 10.68 mW | 11.1 mW at 1.1 GHz: met |
| Clock power | 3.80 mW | 3.86 mW | 4.17 mW | 4.24 mW | 4.38 mW at 1.1 GHz: met |
| Workload energy | 1,824.1 nJ | 1,825.6 nJ | 1,823.5 nJ | 1,825.1 nJ |  |
| Static IR drop, worst rail | 1.39% | 1.39% | 1.53% | 1.53% | 1.8%: met |
| clk skew | 53.2 ps | 45.6 ps | 53.2 ps | 45.6 ps | 40 ps: missed |
| Port skew | 27.7 ps | 24.7 ps | 27.7 ps | 24.7 ps | 50 ps at 1.0 GHz, 45.5 ps at 1.1 GHz (limits): met |
| Placed cells | 52,251 | 51,507 | 52,251 | 51,507 | 56,300: met |
| Wire length | 393,973 um | 399,570 um | 393,973 um | 399,570 um |  |

## Releases

| Release | Commit | Run | What it is |
|---|---|---|---|
| 2.2 | f07cf90 (flow), b7147e2 (views and bench) | 32 | release 2.1 with `ITERATION_CYCLES` saturating, laid out anew (runs/r32_release22.rst) |
| 2.1 | 4a244ef (flow), 0378bf7 (views), b61b59c (bench) | 29 | release 2.0 with `STEP_BUSY`, the `RECORDS` reset value and the ECO's margin gate mended, laid out anew (runs/r29_release21.rst) |
| 2.0 | f56c0f3 (flow), 08cf0df (views) | 28 | 1.1 GHz grade with release 1.2's function, one layout signed off at both clocks (runs/r21_release20.rst) |
| 1.2 | 415dc04, moved to bfdce6a | 19 | read-and-clear aliases as an ECO on release 1.1 (runs/r17_release12.rst) |
| 1.1 | c5bf399 | 16 | rebuilt clock tree and scan-hold recovery (runs/r14_release11.rst) |
| 1.0 | a863d59 | 11 | first release (runs/r11_release.rst) |

Each earlier release is rebuilt from its own commit with `make signoff`.
Release 1.2's commit holds its ECO stages, scripts and patches and its
configuration `konini_bpd_eco1`, which the main line no longer has. Releases
2.1 and 2.2 needed no ECO script or patch of their own.

## Targets and results

Figures are the release 2.2 build's (run 32), from sign-off unless a bench
run or a project script is named.

| Target | Limit | Result at 1.0 GHz | Result at 1.1 GHz | Source |
|---|---|---|---|---|
| Core clock at SS, 5% OCV | 1.0 ns; grade 909 ps | setup +115.5 ps | setup +32.6 ps (design margin +20 ps) | sign-off |
| Hold at FF | 0 (design margin +10 ps) | +11.1 ps | +11.1 ps | sign-off |
| Scan shift (`shift` mode, 10 ns) | met | setup +770.9 ps at SS, hold +11.1 ps at FF; 17 chains shift in simulation | setup +679.9 ps | sign-off, own check |
| Step of 16 iterations | at most 4,300 cycles | 4,066 cycles | 4,066 cycles (3.70 us) | bench `test=workload`, at 0.909 ns by CI and the grade's power run |
| Full-window iteration | at most 264 cycles | 254 (248 records), 262 (256 records) | same | bench `test=workload`, `test=limits` |
| `ITERATION_CYCLES` under a long `wt_ready` low | saturates at 65,535 | 65,535, alias 65,535, then 0 | same RTL | bench `test=stepbusy,itercycles`, five-lane bench |
| Placed cells | about 51,000; grade at most 56,300 | 51,507; 45,009 at synthesis | same | sign-off |
| Outline and pins | 184.120 x 131.520 um, release 1.2's pins | 24,215.46 um2; PIN sections equal to release 1.2's | same | sign-off goal, own check |
| M7 reservation | a third of the tracks | 960 of 2,877 tracks in two channels, no wire, strap or LEF shape in them | same | own check |
| Layers | M1 to M7, M8 and M9 power | signals on M2 to M7, supply pins on M9 | same | sign-off |
| SLVT share | at most 25% | 0.1% (29 cells) | same | own check |
| Static IR drop | 2% per rail (design margin 1.8%) | 1.34% on VDD, 1.39% on VSS at 4 mW per SRAM | 1.47% on VDD, 1.53% on VSS at 4.4 mW per SRAM | sign-off, own IR maps |
| Power on the workload | | 64.30 mW at TT, 54.56 mW in the SRAMs, 3.86 mW in the clock | 70.57 mW, 59.89 mW, 4.24 mW | sign-off |
| `clk` tree at SS | skew aim 40 ps | 45.6 ps skew, 49.9 ps slowest slew at TT (limit 60) | same | sign-off |
| Port skew | 5% of the period | 24.7 ps (limit 50 ps) | 24.7 ps (limit 45.5 ps) | sign-off |
| Routing and DRC | no violation | 0 router markers, 0 DRC markers in the drawn windows | same | sign-off |
| Coverage and mutants | 90%; 85% and 70% | 100% lines, 99.3% branches; 96.7% and 95% | | sign-off |

## Closed and open

Closed: release 2.2 signs off at 1.0 GHz and at 1.1 GHz from one database,
in both modes and at every corner, inside release 1.2's outline with its pins
(PIN sections equal) and SRAM places, and both configurations pass their
release runs. `ITERATION_CYCLES` saturates at 65,535, with the bench test
`itercycles` at four and five lanes and a model test, each failing on release
2.1's sources. The ECO of run 32 ended clean, and its final gate found no
endpoint under +20 ps setup at SS or +10 ps hold at FF. Power outside the
SRAMs is 10.68 mW and clock power 4.24 mW at TT at 1.1 GHz (aims 11.1 and
4.38 mW). Placed cells are 51,507 (at most 56,300), IR drop at most 1.53%
(aim 1.8%), 0 router and DRC markers. `signoff/pending` holds no row.

Open, and listed in doc/release_notes.rst, section 10.5:
- `clk` skew is 45.6 ps by sign-off against the aim of 40 ps, missed in
  five builds (runs 22, 27, 28, 29 and 32).
- The SRAM model is typical only, so paths through the SRAMs, their power
  and the IR drop are estimates; the SRAMs are black boxes in DRC and LVS;
  DRC covers sign-off's sample of windows; mutant survivors 20 and 99 have
  no test; the test-mode arms of the reset synchronizer's output selects
  are not reached by the bench.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, release notes, design review, verification |
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model, workload generator and scheduler |
| `tests/` | model tests, generated vectors (`tests/cases/`) and inputs of the own checks |
| `constraints/` | SDC of the modes `func` and `shift`, with the `clk` period from `CLK_PERIOD_PS` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations of both grades, the locked limits |
| `views/` | release 2.2's LEF and Liberty (`func` and `shift`, SS and FF) for the top, written by `make views` |
| `views_eco1/` | release 1.2's LEF and Liberty; its LEF gives the pin places that the flow keeps |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, SymbiYosys,
KLayout, Xvfb and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME` (`scripts/install_deps.sh` installs what is missing). Only
SIGNOFF PASS from `signoff run signoff/konini_bpd.toml` (1.0 GHz) and from
`signoff run signoff/konini_bpd_1g1.toml` (1.1 GHz) is signed off.

## Tests

The test command is:

    make ci

It runs the model tests, `signoff run signoff/konini_bpd.toml --only
lock,design,bench,coverage,mutants` and `signoff run
signoff/konini_bpd_1g1.toml --only lock,design,bench`, the bench's resets and
workload tests once more at 0.909 ns with a refused test as the failure
case, the four-state Icarus run and the LANES = 5
check (with its `records_reset` and `itercycles` tests) with their failure cases, the mutant proof `tests/cases/proofs/output_shift.sby`, the proof of
the port gates' reset copies and the reset synchronizer's equivalence with
release 1.2's, each with its failing case, the flow through placement with
its checks, the floorplan check and its failure case, and `signoff run
--early` of both configurations on the placed database. It takes about 47
minutes on this machine with an empty `HOME` (17 steps at e72a8a9).

## Full build and sign-off

    make signoff

rebuilds the block from a clean checkout at 909 ps: synthesis, floorplan
with the pins of release 1.2, scan, power grid, placement, clock tree,
global and detailed routing, the flavour-swap ECO, fill and GDS
(`build/flow/6_final.*`), then the hand-off views in `build/flow/views/`
(LEF with the M7 channels free, Liberty at SS and at FF each from its own
session, the same for the `shift` mode, netlist, SPEF, SDC). It then runs
`signoff run signoff/konini_bpd.toml --record`, `signoff run
signoff/konini_bpd_1g1.toml --record` and the project's own checks
(`scripts/final_checks.sh`: scan shift through every chain, the four-state
run on the final netlist, the Vt mix, the floorplan targets, the M7
channels, the PIN sections against release 1.2's LEF, the mutant proofs and
the reset copies' proof, and the IR drop maps of both grades, each with its
failure case). Any part failing fails the target. The release 2.2 build took 78 minutes of flow stages at 12 threads (run 32), 35 of them in detailed routing, and each sign-off 20 to 35 minutes.

    make record

then writes the setup endpoints by path class, the worst setup and hold
paths by mode and corner, the core reset's paths to the output valids at
909 and 1,000 ps, and the port registers' clocks into `build/record/`.

The constraints set no slew limit on clock paths, so there is no own clock
slew check; sign-off judges clock slews against Liberty.

# Konini-BPD

Konini-BPD is the belief-propagation soft-weight engine of a quantum
error-correction controller. It runs offset min-sum belief propagation on a
flooding schedule over the detector error model of a distance-5 surface-code
patch and sends one posterior weight per fault hyperedge to the matcher after
every window step. The block is one flat ASAP7 macro at 1.0 GHz (SS, 0.63 V,
100 C) with four hyperedge lanes and eight 256x64 SRAMs. The controller places
eight copies on a shared configuration ring.

![Layout of release 1.2 (run 19, the release build): placed cells, M4 to M7 signal wiring and the eight SRAMs](runs/r17/layout_run19.png)

## Release 1.2

Release 1.2 adds read-and-clear aliases of `STATUS` and the five event
counters at 0x13 to 0x18, and the revision 1 in `IDENT` bits [7:4]
(doc/interface.rst, sections 5 and 8). A host can now acknowledge an error
or start a new counting interval without the `ENABLE` edge, which drops the
records in flight. It is an ECO on release 1.1's final database: release
1.1's RTL, constraints and flow are the base of this checkout, the RTL, model
and testbench changes are patches in `eco/` that `make` applies to a copy in
`build/eco1`, and `eco/eco1_*.tcl` patches the database with 143 new cells on
sites that fillers held, and a setup round adds two buffers on the paths
that the new wires slowed. No start cell moved or changed. Its hand-off
views are in `views_eco1/`, and release 1.1's stay in `views/`.

Release 1.2 is run 19. `make signoff` in a clean clone of commit 415dc04,
with `build/` linked to an empty folder and 12 threads, rebuilt release 1.1
(SIGNOFF PASS, 28 passed; 16 own checks passed; final database with release
1.1's SHA-256) and ran the ECO's first stages. The clone then moved to
commit bfdce6a, which adds the setup round and changes neither the base nor
those stages, and `make eco1-signoff` finished release 1.2: SIGNOFF PASS for
`konini_bpd_eco1` (29 passed) and all 12 own checks of the ECO layout.
`signoff run signoff/konini_bpd_eco1.toml --release` in `build/eco1` then
gave SIGNOFF PASS (30 passed, `rebuilt` 5 of 5, `record` 20 of 20). The release notes are doc/release_notes.rst,
section 7, with the SHA-256 of each view, and the record is
runs/r17_release12.rst.

| Figure | Release 1.1 (run 16) | Release 1.2 (run 19) | Aim of 1.2 |
|---|---|---|---|
| Setup at SS, hold at FF (both modes) | +38.3 ps, +11.3 ps | +41.4 ps, +11.3 ps | design margins and no worse than 1.1 by 1 ps, met |
| Power at TT | 64.20 mW | 64.21 mW | within 1%, met |
| Static IR drop, VDD and VSS | 1.34%, 1.39% | 1.34%, 1.39% | 1.8%, met |
| Router and DRC markers | 0, 0 | 0, 0 | 0, met |
| Workload step, weights | 4,066 cycles, bit-exact | 4,066 cycles, bit-exact (alias reads during the run) | unchanged, met |
| Cells added, removed, moved (sign-off `frozen`) | | 145, 0, 0 | 320, 0, 0 (twice the estimate), met |
| Nets rerouted (same) | | 313 | 800, met |
| Placed cells, wire length | 51,042, 377,664 um | 51,187, 379,422 um | |

Release 1.1 is run 16: `make signoff` in a clean clone at commit c5bf399,
SIGNOFF PASS (28 passed), and `signoff run signoff/konini_bpd.toml
--release` in the same clone SIGNOFF PASS (29 passed, `rebuilt` 5 of 5); it
rebuilt the `clk` tree of release 1.0 (doc/release_notes.rst, section 6,
record runs/r14_release11.rst). `make signoff` builds it again as the base,
and the release 1.2 build reproduced its final database byte for byte.

Release 1.0 is run 11: `make signoff` in a clean clone at commit a863d59
gave SIGNOFF PASS, and `signoff run signoff/konini_bpd.toml --release` in
the same clone SIGNOFF PASS (29 checks); record runs/r11_release.rst. It
stays buildable from that commit.

## Targets and results

Figures are the release 1.2 build's (run 19, ECO configuration), from
sign-off unless a bench run or a project script is named. Release 1.1's are
in doc/release_notes.rst, section 6.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV | 1.0 ns | setup slack +41.4 ps (design margin +20 ps) | sign-off |
| Hold at FF | 0 | +11.3 ps (design margin +10 ps) | sign-off |
| Scan shift (`shift` mode, 10 ns) | met | setup +806.3 ps at SS, hold +11.3 ps at FF; 17 chains shift in simulation | sign-off, own check |
| Step of 16 iterations | at most 4,300 cycles | 4,066 cycles, with alias reads during the run | bench `test=workload` |
| Full-window iteration | at most 264 cycles | 254 (248 records), 262 (256 records) | bench `test=workload`, `test=limits` |
| Bank conflicts on the workload | 0 | 0 stall cycles | bench `test=workload` |
| Placed cells | about 51,000 | 51,187; 44,791 cells at synthesis of the patched RTL | sign-off |
| Outline | 184.120 x 131.520 um, frozen | 24,215.46 um2; release 1.1's outline, pins and placement kept | sign-off goal and `frozen` |
| M7 reservation | a third of the tracks | 960 of 2,877 tracks in two channels, no wire, strap or LEF shape in them | own check |
| Layers | M1 to M7, M8 and M9 power | signals on M2 to M7, supply pins on M9 | sign-off |
| SLVT share | at most 25% | 0.03% | own check passes |
| Static IR drop | 2% per rail (design margin 1.8%), 4 mW per SRAM | 1.34% on VDD, 1.39% on VSS | sign-off |
| Power on the workload | | 64.2 mW at TT, 54.6 mW of it in the SRAMs, 3.79 mW in the clock | sign-off |
| `clk` tree at SS | | 254 ps mean arrival at the port registers, 42 ps skew, 44 ps slowest slew at TT; port registers within 21 ps of the mean | sign-off |
| Routing and DRC | no violation | 0 router markers, 0 DRC markers (54 of 266 windows drawn, 62 of the 145 ECO cells in them) | sign-off, scripts/eco_drc_windows.py |
| Coverage and mutants | 90%; 85% and 70% | 100% lines, 99.6% branches; 96.7% and 95% on the patched RTL | sign-off |

## Closed and open

Closed: release 1.2 signs off at 1.0 GHz as an ECO on release 1.1, inside
the frozen outline and with release 1.1's pins, placement and clock tree
(`[frozen]`), its aims met: setup +41.4 ps and hold +11.3 ps (design margins
+20 and +10 ps, release 1.1 +38.3 and +11.3 ps), IR drop 1.34% and 1.39%,
power within 0.02% of release 1.1's, 0 router and DRC markers, and the
workload's step and weights unchanged. The LEF and the four Liberty views in
`views_eco1/` equal those that the release build wrote, and release 1.1's
in `views/` equal the base build's (`[[rebuilt]]` of both configurations).
The release 1.2 bench catches the mutant `bpd_ring_bridge.v` line 133
(`req_seen_q` stuck at 0) that no release 1.1 test caught. `signoff/pending`
holds no row. The integration notes are doc/integration.rst, section 12 for
release 1.2.

Open, and listed in doc/release_notes.rst, sections 5, 6.7 and 7.5: the
alias clear loads the core reset's root net, which makes the reset path to
`wt_valid` and `syn_ready` 14.5 ps slower at SS and their Liberty arcs 10 to
16 ps longer (slack stays at 192.6 ps); the DRC deck checked 62 of the 145
ECO cells' windows; the `clk` skew aim of release 1.1 (40 ps) stays missed
at 41.7 ps by sign-off; the SRAM model is typical only, so paths through the
SRAMs, their power and the IR drop are estimates; the SRAMs are black boxes
in DRC and LVS; the hold margin is thin (+1.3 ps over the design margin);
two mutant survivors of the release 1.2 draw (`bpd_conflict_detector.v`
line 175, `bpd_ring_node.v` line 147) have no test.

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
| `views/` | release 1.1's LEF and Liberty (`func` and `shift`, SS and FF) for the top, written by `make views` |
| `eco/` | release 1.2: RTL, model and testbench patches, the patched copy's script and the ECO stages |
| `views_eco1/` | release 1.2's LEF and Liberty, written from the ECO database by the same view script |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Xvfb and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and GNU patch
and rsync for the release 1.2 copy (`scripts/install_deps.sh` installs them
when missing). Only SIGNOFF PASS from `signoff run signoff/konini_bpd.toml`
(release 1.1) and from `signoff run signoff/konini_bpd_eco1.toml` in
`build/eco1` (release 1.2) is signed off.

## Tests

The test command is:

    make ci

It runs the model tests, `signoff run signoff/konini_bpd.toml --only
lock,design,bench,coverage,mutants`, then makes the release 1.2 copy
(`make eco1-copy`, which fails if a patch does not apply), runs the model
tests there and `signoff run signoff/konini_bpd_eco1.toml --only
lock,design,bench` in it (`make eco1-ci`), then the four-state Icarus run and the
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
case). This is release 1.1.

It then builds release 1.2 (`make eco1-signoff`, eco/eco1.mk): the copy
`build/eco1` with the patches applied, its netlist from the base's synthesis
script, the ECO stages on `build/flow/6_final.odb` (insert and place, route,
the base's finish stage, an extraction session and a timing session a
corner), the views in `build/eco1/build/eco/views/`, then, in the copy,
`signoff run signoff/konini_bpd_eco1.toml --record` and the own checks of
the ECO layout (`eco/eco1_checks.sh`). Any part failing fails the target.
The release 1.2 build took 55 minutes of base flow stages, 37 of ECO
stages, and sign-off and the own checks of both (run 19).
Open items stand in `signoff/pending`.

    make -C build/eco1 eco1-record

then writes the worst setup and hold paths of both layouts and the picture
zoomed on the ECO's cells into `build/eco1/build/eco/record/`.

The constraints set no slew limit on clock paths, so there is no own clock
slew check; sign-off judges clock slews against Liberty.

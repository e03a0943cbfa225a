# Konini-BPD

Konini-BPD is the belief-propagation soft-weight engine of a quantum
error-correction controller. It runs offset min-sum belief propagation on a
flooding schedule over the detector error model of a distance-5 surface-code
patch and sends one posterior weight per fault hyperedge to the matcher after
every window step. The block is one flat ASAP7 macro with four hyperedge
lanes and eight 256x64 SRAMs, in two speed grades from one layout: 1.0 GHz
and 1.1 GHz at SS, 0.63 V, 100 C. The controller places eight copies on a
shared configuration ring.

![Layout of release 2.0 (run 28, the release build): placed cells, M4 to M7 signal wiring and the eight SRAMs](runs/r21/layout_run28.png)

## Release 2.0

Release 2.0 is the block built again for a second speed grade at 1.1 GHz
(909 ps), with release 1.2's function synthesized with the rest of the RTL.
One database is signed off twice: `signoff/konini_bpd.toml` at 1.0 GHz
against the block's limits, and `signoff/konini_bpd_1g1.toml` at 1.1 GHz
against the grade's (doc/specification.rst, section 13). The outline, the
signal and supply pins, the SRAM places and the two M7 channels are release
1.2's, so either grade takes the same slot. The port budgets are shares of
the `clk` period, and the reset minimum stays 100 ns, which is 110 `clk`
cycles at 1.1 GHz (doc/integration.rst, section 13).

Release 2.0 is run 28 (runs/r21_release20.rst). Its flow ran in a clean
clone with `build/` linked to an empty folder under `/var/cache` and 12
threads, and the clone was moved to each commit that changed a stage before
that stage ran, so its layout is the one that commit f56c0f3 builds. The
views were committed (08cf0df), and `make signoff` in the same clone, from
the stage stamps, signed off both configurations and ran the own checks
(all 21 passed). After the run table of sign-off was committed (91356b7),
`signoff run --release` ran for both configurations in the clone. The
verdicts of `make signoff` and then of the two release runs were:

    SIGNOFF PASS konini_bpd: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF PASS konini_bpd_1g1: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF PASS konini_bpd: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS konini_bpd_1g1: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The release notes are doc/release_notes.rst, section 8, with the SHA-256 of
each view.

The figures below are sign-off's, at both clocks on the one database of run
28, beside release 1.2's (run 19, at 1.0 GHz).

| Figure | Release 1.2, 1.0 GHz | Release 2.0, 1.0 GHz | Release 2.0, 1.1 GHz | Aim |
|---|---|---|---|---|
| Setup slack, func SS | +41.4 ps | +117.2 ps | +30.5 ps | +20 ps at 1.1 GHz, +41.4 ps at 1.0 GHz: met |
| Setup slack, func TT | +185.0 ps | +241.8 ps | +191.7 ps |  |
| Setup slack, func FF | +256.9 ps | +309.3 ps | +259.3 ps |  |
| Setup slack, shift SS | +806.3 ps | +818.6 ps | +727.6 ps | +20 ps: met |
| Setup slack, shift TT | +868.0 ps | +874.9 ps | +783.9 ps |  |
| Setup slack, shift FF | +901.2 ps | +905.3 ps | +814.3 ps |  |
| Hold slack, func SS | +32.6 ps | +14.2 ps | +14.2 ps |  |
| Hold slack, func TT | +21.0 ps | +6.3 ps | +6.3 ps |  |
| Hold slack, func FF | +11.3 ps | +1.9 ps | +1.9 ps | +10 ps: missed |
| Hold slack, shift SS | +32.6 ps | +14.2 ps | +14.2 ps |  |
| Hold slack, shift TT | +21.0 ps | +6.3 ps | +6.3 ps |  |
| Hold slack, shift FF | +11.3 ps | +1.9 ps | +1.9 ps | +10 ps: missed |
| Power on the workload, TT | 64.21 mW | 64.23 mW | 70.49 mW |  |
| Power in the SRAMs | 54.56 mW | 54.56 mW | 59.89 mW |  |
| Power outside the SRAMs | 9.64 mW | 9.66 mW | 10.60 mW | 11.1 mW at 1.1 GHz: met |
| Clock power | 3.79 mW | 3.81 mW | 4.19 mW | 4.38 mW at 1.1 GHz: met |
| Workload energy | 1,823.0 nJ | 1,823.6 nJ | 1,823.1 nJ |  |
| Static IR drop, worst rail | 1.39% | 1.40% | 1.53% | 1.8%: met |
| clk skew | 41.7 ps | 59.0 ps | 59.0 ps | 40 ps: missed |
| Port skew | 21.2 ps | 33.8 ps | 33.8 ps | 50 ps at 1.0 GHz, 45.5 ps at 1.1 GHz (limits): met |
| Placed cells | 51,187 | 51,240 | 51,240 | 56,300: met |
| Wire length | 379,422 um | 396,413 um | 396,413 um |  |

## Releases

| Release | Commit | Run | What it is |
|---|---|---|---|
| 2.0 | f56c0f3 (flow), 08cf0df (views) | 28 | 1.1 GHz grade with release 1.2's function, one layout signed off at both clocks (runs/r21_release20.rst) |
| 1.2 | 415dc04, moved to bfdce6a | 19 | read-and-clear aliases as an ECO on release 1.1 (runs/r17_release12.rst) |
| 1.1 | c5bf399 | 16 | rebuilt clock tree and scan-hold recovery (runs/r14_release11.rst) |
| 1.0 | a863d59 | 11 | first release (runs/r11_release.rst) |

Each earlier release is rebuilt from its own commit with `make signoff`.
Release 1.2's commit holds its ECO stages and its configuration
`konini_bpd_eco1`, which the main line no longer has.

## Targets and results

Figures are the release 2.0 build's (run 28), from sign-off unless a bench
run or a project script is named.

| Target | Limit | Result at 1.0 GHz | Result at 1.1 GHz | Source |
|---|---|---|---|---|
| Core clock at SS, 5% OCV | 1.0 ns; grade 909 ps | setup +117.2 ps | setup +30.5 ps (design margin +20 ps) | sign-off |
| Hold at FF | 0 (design margin +10 ps) | +1.9 ps | +1.9 ps | sign-off |
| Scan shift (`shift` mode, 10 ns) | met | setup +818.6 ps at SS, hold +1.9 ps at FF; 17 chains shift in simulation | setup +727.6 ps | sign-off, own check |
| Step of 16 iterations | at most 4,300 cycles | 4,066 cycles | 4,066 cycles (3.70 us) | bench `test=workload`, at 0.909 ns by CI and the grade's power run |
| Full-window iteration | at most 264 cycles | 254 (248 records), 262 (256 records) | same | bench `test=workload`, `test=limits` |
| Placed cells | about 51,000; grade at most 56,300 | 51,240; 44,711 at synthesis | same | sign-off |
| Outline and pins | 184.120 x 131.520 um, release 1.2's pins | 24,215.46 um2; PIN sections equal to release 1.2's | same | sign-off goal, own check |
| M7 reservation | a third of the tracks | 960 of 2,877 tracks in two channels, no wire, strap or LEF shape in them | same | own check |
| Layers | M1 to M7, M8 and M9 power | signals on M2 to M7, supply pins on M9 | same | sign-off |
| SLVT share | at most 25% | 0.3% | same | own check |
| Static IR drop | 2% per rail (design margin 1.8%) | 1.34% on VDD, 1.40% on VSS at 4 mW per SRAM | 1.47% on VDD, 1.53% on VSS at 4.4 mW per SRAM | sign-off, own IR maps |
| Power on the workload | | 64.23 mW at TT, 54.56 mW in the SRAMs, 3.81 mW in the clock | 70.49 mW, 59.89 mW, 4.19 mW | sign-off |
| `clk` tree at SS | skew aim 40 ps | 255.8 ps mean arrival, 59.0 ps skew, 59.8 ps slowest slew at TT (limit 60) | same | sign-off |
| Routing and DRC | no violation | 0 router markers, 0 DRC markers in the drawn windows | same | sign-off |
| Coverage and mutants | 90%; 85% and 70% | 100% lines, 99.3% branches; 96.7% and 95% | | sign-off in CI |

## Closed and open

Closed: release 2.0 signs off at 1.0 GHz and at 1.1 GHz from one database
and one `make signoff`, in both modes and at every corner, inside release
1.2's outline with its pins (PIN sections equal) and SRAM places. At 909 ps
setup is +30.5 ps at SS (design margin +20 ps); at 1.0 GHz setup is +117.2
ps (release 1.2 +41.4 ps). Power outside the SRAMs is 10.60 mW and clock
power 4.19 mW at TT at 1.1 GHz (aims 11.1 and 4.38 mW). Placed cells are
51,240 (at most 56,300), SLVT 0.3% of the cells, IR drop at most 1.47% on VDD, 1.53% on VSS at
4.4 mW per SRAM (aim 1.8%), 0 router and DRC markers. Release 1.2's open item
on the core reset's root net is closed: the port gates take their own copies
of the synchronizer's last stage, the reset paths to `syn_ready` and
`wt_valid` have 320.3 and 314.5 ps of slack at 1.0 GHz (release 1.1: 247.3
and 204.6 ps), and their Liberty arcs at SS are 482.3 and 507.8 ps (release
1.1: 515.9 and 606.5 ps, rise at 5.76 fF). Release 1.2's function is folded
into the RTL, model and testbench, and `signoff lock` passes. The review
rows SG-1 to SG-3 are in doc/design_review.rst, section 5; the grade's
power ran its workload at 0.909 ns (`SIGNOFF clock clk 0.910000`, `BENCH
PASS` in the power run's log). `signoff/pending` holds no row.

Open, and listed in doc/release_notes.rst, section 8.5:
- Hold margin: hold at FF is +1.9 ps by sign-off, under the design margin
  of +10 ps, on the scan input port `scan_in[14]` to a scan flop. The ECO
  times SS and FF together and read +11.0 ps there, since the port budgets
  refer to the mean clock arrival of all loaded corners; sign-off times FF
  alone. The fix is to judge the ECO's port hold at FF alone.
- `clk` skew is 59.0 ps by sign-off against the aim of 40 ps, missed in
  three builds (runs 22, 27 and 28). The ECO's SLVT trunk buffer, which
  cured the one clock pin over the slew limit, left its register 33 ps
  ahead of the mean.
- The SRAM model is typical only, so paths through the SRAMs, their power
  and the IR drop are estimates; the SRAMs are black boxes in DRC and LVS;
  DRC covers sign-off's sample of windows; mutant survivors 20 and 99 have
  no test.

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
| `views/` | release 2.0's LEF and Liberty (`func` and `shift`, SS and FF) for the top, written by `make views` |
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
case, the four-state Icarus run and the LANES = 5 check with their failure
cases, the mutant proof `tests/cases/proofs/output_shift.sby`, the proof of
the port gates' reset copies and the reset synchronizer's equivalence with
release 1.2's, each with its failing case, the flow through placement with
its checks, the floorplan check and its failure case, and `signoff run
--early` of both configurations on the placed database. It took about 21
minutes on this machine.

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
failure case). Any part failing fails the target. The release 2.0 build took 54 minutes of flow stages (run 28), and each sign-off about 15 minutes.

    make record

then writes the setup endpoints by path class, the worst setup and hold
paths by mode and corner, the core reset's paths to the output valids at
909 and 1,000 ps, and the port registers' clocks into `build/record/`.

The constraints set no slew limit on clock paths, so there is no own clock
slew check; sign-off judges clock slews against Liberty.

..
   -----------------------------------------------------------------------------
   r07_full_signoff.rst    first make signoff from a clean checkout
   -----------------------------------------------------------------------------

=============================================
Runs 7 and 8: first full build and sign-off
=============================================

Both runs are ``make signoff`` in one clean clone of the repository, at 12
threads, with its own ``build/``. The clone was made at commit ``6b59f60``,
which built every stage from synthesis through detailed routing. The ECO
script changed while the router ran, so the clone took the later commits
before the ECO stage, and ``make signoff`` was started again in it; each time
the stages whose inputs were unchanged in content were skipped. Stage times
are in ``r07/flow_run8.txt``.

- Run 7, commit ``817c2cf``: ECO, fill, GDS, views, the sign-off command and
  the own checks on the routed database. SIGNOFF FAIL.
- Run 8, commit ``7a78ce3``: the same with the corrected ECO. SIGNOFF PASS,
  and all own checks pass.

Flow
====

Changes from run 6, each for a cause seen in a report:

- Hold repair after the tree may use the kit's hold buffers HB1xp67 to
  HB4xp67. The trial on the placed database of run 6 had inserted 11,405
  BUFx2 for 6,755 endpoints, most of them scan inputs fed straight from the
  previous flop's QN. The resizer's last message after the tree reported
  733 hold buffers, but the final database holds 7,143 (6,313 from the tree
  stage and 830 from global routing, counted later by
  ``scripts/hold_buffers.tcl``). The block has 55,821 placed cells against
  62,732 before.
- M6 straps at 2.7 um in place of 5.4 um. The routed block of run 6 dropped
  2.34% on VDD and 2.59% on VSS at the north SRAMs, where the M7 channels keep
  M8 from reaching down, so their current flows sideways on M6.
- The ECO after detailed routing swaps threshold flavours in place (SLVT for
  setup and slew, RVT for hold), so no wire moves.

Figures of the stages (SS unless stated; from ``r07/flow_run8.txt``):

=====================================  =========================================
Stage                                  Result
=====================================  =========================================
Placement, ideal clocks                setup +119.5 ps
Clock tree and repair                  setup +8.8 ps; hold +12.5 ps, +10.0 ps
                                       at FF; 54,966 cells
``clk`` tree at SS                     435.5 ps mean insertion, 70.7 ps spread
                                       over 9,727 register pins; SRAM clock
                                       pins 376.4 ps mean, 10.0 ps spread
Global routing and repair              setup +3.3 ps; hold +18.0 ps, +12.0 ps
                                       at FF; overflow 0 on every layer
Detailed routing                       0 violations after 2 h 0 min;
                                       358,607 um, 453 um on M7
ECO (run 8)                            15 cells to SLVT for setup, 1 for slew,
                                       1 to RVT for hold; setup +5.7 ps, hold
                                       +3.9 ps at FF
=====================================  =========================================

Run 7
=====

The sign-off command failed four checks (``r07/signoff_run7_failures.txt``):
routing and DRC with thousands of corner-spacing and V1 enclosure markers,
LVS with nine M2 shapes of the database missing from the GDS, and the slew of
six pins 7 ps over the 320 ps limit at SS. The routed database had shown 0
router violations. The ECO of run 7 wrote its database after
``extract_parasitics``, which drops the router's patches; those patches are
what the markers lacked. Run 8 extracts in a round of its own that writes
only the SPEF. Drivers of pins within 20 ps of the slew limit now become
SLVT in the ECO. Run 7's timing was already met (setup +5.7 ps, hold +3.9 ps).

Run 8
=====

The tool's lines are in ``r07/signoff_run8.txt``::

   SIGNOFF PASS konini_bpd: 27 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record

``lock`` was not applicable in the clone, which has no lock folder beside it.
The lock check was run on its own in the working checkout and passed.
``record`` wrote ``runs/signoff.csv`` for the first time.

=====================================  =========================================
Figure (sign-off, run 8)               Value
=====================================  =========================================
Setup slack, worst of all modes        +5.7 ps (func, SS)
Hold slack, worst of all modes         +3.9 ps (func, FF)
Timed endpoints                        42,134
``clk`` latency and skew at SS         390 ps mean arrival, 73 ps skew
Slowest clock slew                     45.4 ps
Placed cells                           55,821 (10,026 registers)
Cell area                              8,163 um2, 57.5% of the core with the
                                       SRAMs
Die                                    184.120 x 131.520 um (24,215.5 um2)
Wire length                            358,607 um, 569,471 vias, 453 um on M7
Router and DRC markers                 0 and 0 (DRC on 54 of 266 windows;
                                       36,113 markers in rules that stock
                                       blocks break too, not judged)
Power on the workload at TT            65.8 mW, of which 54.6 mW in the SRAMs
                                       (with the specified 4 mW each)
Static IR drop                         1.97% (13.8 mV), limit 2%
Coverage                               100% of lines, 99.6% of branches
Mutants                                96.7% of all, 90% in control logic
=====================================  =========================================

The worst setup path runs from ``u_conflict.f3_bank_q`` through the gather
select into ``g_bank[2].u_bank.g1_gather_q``; the worst hold path is an
intake-to-bank scan input behind one HB4xp67. Both are in
``r07/worst_paths.txt``.

Own checks of run 8 (``r07/final_checks_run8.txt``): the scan shift through
all 17 chains, the four-state run on the final netlist, the Vt mix (16 SLVT
and 1 RVT cell of 55,796), the floorplan targets on the final database and
the M7 channels in the DEF and LEF all pass, and each fails on its bad input.

The picture ``r07/layout_final.png`` shows M4, M5, the cells, the SRAMs and
the two M7 channels of run 8's final database. It was drawn by
``flow/picture.tcl`` with ``CHECKPOINT=6_final.odb`` under Xvfb and reduced to
700 pixels wide.

Weak points
===========

- The IR drop of 1.97% is 0.03 points under its limit, at the 4 mW per SRAM
  that the specification estimates. A higher SRAM figure would break it.
- Setup (+5.7 ps) and hold (+3.9 ps) margins are thin; the ECO closes them
  with flavour swaps only, so a miss that no swap mends needs a new run.
- SRAM paths rest on the typical-only fakeram model with a 10% derate.
- The DRC deck ran on a sample of windows, as the command chooses.

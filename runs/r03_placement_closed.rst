..
   -----------------------------------------------------------------------------
   r03_placement_closed.rst    placement closed at SS
   -----------------------------------------------------------------------------

=================================
Run 4: placement closed at SS
=================================

Run 4 is ``make ci-flow`` from an empty ``build/flow`` on the full design, with
8 threads. Besides the naming fix of run 3, it changed the floorplan and grid
after the CI checks failed on them.

- VSS at the south edge was unconnected (PSM-0069), because pdngen removed
  the rail vias that reached outside the die (PDN-0195). Rows now start one
  row above the die edge.
- 4,488 supply pins of port and repair buffers were unconnected. A
  ``global_connect`` now follows placement.
- pdngen put supply pins on M1, M2, M5, M6 and M8 along the die edge. The grid
  script now rebuilds them on M9 only.
- Shift mode had 13,880 unconstrained endpoints, because OpenSTA passes no
  clock edge through an ICG whose SE is held at 1. The flow check holds SE low
  in shift mode only, and ``shift.sdc`` gives the reset pins input delays.
- Stepping the outline by 2.16 um gave 48.38% and a ratio of 1.409. Stepping
  by the M4 pitch gives 48.00% and 1.400.

The summary of the run is below (``runs/placement/summary.txt``).

.. code-block:: text

   setup_wns                       119.5 ps
   setup_tns                         0.0 ps
   worst_c1                        320.4 ps    349 regs  depth  14
   worst_m1                        233.7 ps   2816 regs  depth  14
   cells                           46658
   scan_flops                      10012
   taps                             3332
   die                           184.120 x 131.520 um

All stages have at least 119 ps of slack, so no RTL change is needed for
timing. C1 arrives at 622 ps and M1 at 682 ps, against the plan's estimates of
about 886 ps and 850 ps, which rested on the unsplit C1 and on SS LVT gates
without placement. The worst paths of C1, M1 and G1 are in
``runs/placement/worst_paths.txt`` and the picture in
``runs/placement/layout_placed.png``.

Not covered by this run: clock tree, hold, the fast corner, routing,
congestion and IR drop. Both runs from an empty folder gave byte-identical
databases at 8 threads.

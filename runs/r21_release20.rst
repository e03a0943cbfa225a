..
   -----------------------------------------------------------------------------
   r21_release20.rst    1.1 GHz grade and release 2.0
   -----------------------------------------------------------------------------

================================================
Runs 21 and later: the 1.1 GHz grade, release 2.0
================================================

Release 2.0 builds the block again from release 1.2's RTL, with the
read-and-clear aliases synthesized with the rest, and signs one database off
twice: ``signoff/konini_bpd.toml`` at 1.0 GHz and
``signoff/konini_bpd_1g1.toml`` at 1.1 GHz (909 ps at SS). The flow builds and
repairs at 909 ps. Setup endpoints are counted by path class with
``scripts/endpoint_classes.tcl`` at SS in functional mode, against 0 ps and
against the design margin of +20 ps. Its classes are the conflict detector
to the gather registers, the scatter crossbar to the banks' read-modify-write
registers, SRAM outputs to the lanes, the sequencer's registered stall and
swap enables to their loads, paths from or to a port, and the rest.

Gap at 909 ps (run 21)
======================

Release 1.2's final database, timed with its sign-off SPEF at 909 ps, has
141 failing endpoints. Its worst path is the one that release 1.2 already
named: the scan flop ``u_conflict.f3_bank_q[2]`` (SDFHx1, fanout 9, 149 ps),
a NAND3x1 at fanout 8 (95 ps) and a NOR2x1 at fanout 7 (104 ps), launched
from a gate copy 42 ps later in the tree than the capturing bank's gate.
The same database gives +41.4 ps at 1,000 ps, sign-off's figure, so the
script and sign-off agree (``r21/classes_release12_at1000.txt``).

Run 21 then synthesized and placed the folded RTL with release 1.2's flow
unchanged but for the period (commit ``497ef11``), through global routing,
12 threads. The table gives failing endpoints and those under the margin,
with the worst slack of each class (ps). Placement and the tree before
repair time on the placement estimate, the repaired stages on their own
estimate.

.. list-table:: Setup endpoints by class at 909 ps, SS, func
   :header-rows: 1

   * - Class
     - Release 1.2, extracted
     - Run 21, placed
     - Run 21, tree
     - Run 21, tree repaired
     - Run 21, global route repaired
   * - conflict to gather
     - 117 / 168, -49.6
     - 0 / 0
     - 4 / 15, -16.3
     - 0 / 0
     - 0 / 0
   * - scatter to bank
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - SRAM to lane
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - stall and swap enables
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - ports
     - 6 / 9, -10.6
     - 0 / 0
     - 34 / 38, -333.7
     - 4 / 10, -13.1
     - 2 / 10, -11.0
   * - other
     - 18 / 24, -34.5
     - 0 / 0
     - 43 / 66, -28.2
     - 0 / 0
     - 0 / 0
   * - worst slack
     - -49.6
     - +69.0
     - -333.7
     - -13.1
     - -11.0

The worst path of each class is in ``r21/classes_*.txt``. In release 1.2's
database the class "other" is led by the path into the swap enable register
(``g_lane[0].u_store.f2_head_q[6]`` to ``u_sequencer.g_col[3].swap_col_q``,
-34.5 ps), through a BUFx2 at fanout 6 (104 ps) and a NAND2x1 at 10 fF
(95 ps). The worst port path is ``wt_ready`` to the weight output's entry
gate enable (-10.6 ps).

The new build repairs the conflict class and the rest in the tree stage, at
its margin of 30 ps, because repair now works at 909 ps. What it cannot
repair is one port path, ``syn_valid`` to the enable of the intake's round
register gate (``u_intake.u_rounds_gate``), which stays 11 to 13 ps short
(``r21/classes_cts.txt``, ``r21/classes_grt.txt``):

.. code-block:: text

     1   18.3  148.3   82.7  774.3 ^ syn_valid (in)
     2    2.6   15.3   36.6  810.9 ^ input86/Y (BUFx12f_ASAP7_75t_L)
     ...
     1    9.6   26.3   30.4  928.1 ^ load_slew5081/Y (BUFx6f_ASAP7_75t_L)
     2    6.4   13.9   32.3  960.4 ^ wire5079/Y (BUFx12f_ASAP7_75t_L)
     2   11.4   18.1   24.0  984.4 ^ wire5078/Y (BUFx12f_ASAP7_75t_L)
     2    4.6   11.7   33.1 1017.6 ^ wire5077/Y (BUFx12f_ASAP7_75t_L)
                12.4    1.5 1019.1 ^ u_intake.u_rounds_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_L)
                      -84.1 1005.9   library setup time
                             -13.1   slack (VIOLATED)

The input buffer ``input86`` stood at x = 92 um, 92 um from the pin on the
west edge, so the external BUFx2 drove the long wire (83 ps). The intake's
216 round flops had spread over 130 um towards the banks (centroid at
x = 76 um), and the gate's 14 copies with them (x = 15 to 142 um), so the
enable crossed the die through three repeaters (120 ps) to an ICGx8DC with
84 ps of setup. The path starts 409 ps after the mean clock arrival and ends
at a gate's clock pin, which is about 70 ps ahead of its registers.

Plan of fixes, in the order of the method:

1. Sizing. Scan flops could not be sized at all: ``SDF*`` is kept out of
   synthesis, and the same list bound repair. Repair may now size SDFHx1
   to SDFHx4 once the scan step has swapped the flops.
2. Ports. Each port buffer is placed at its pin after global placement, and
   the intake is kept in the band between the west macro pairs, so that its
   gate enables stay short. The weight output, whose gates take ``wt_ready``,
   gets the same in the east band as a trial.
3. Pins. The pin placer had placed pins by the cells' positions, so any
   change of placement would move them. The pins are now placed from
   release 1.2's LEF (``views_eco1/konini_bpd.lef``).
4. RTL restructuring, useful skew and the conflict detector's placement
   only for a class that steps 1 to 3 leave short.

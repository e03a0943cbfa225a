..
   -----------------------------------------------------------------------------
   r04_clock_tree_global_route.rst    clock tree, repair and global routing
   -----------------------------------------------------------------------------

=============================================
Run 5: clock tree, repair and global routing
=============================================

Run 5 took the placed database of run 4 through ``flow/cts.tcl`` and the
global step of ``flow/route.tcl``, with 8 threads, in the scratch folder of
the back-end scripts. Slack was read in four sessions, one per mode and
corner. The lines below are from the stage logs.

.. code-block:: text

   SLACK cts          func_SS  setup_wns     -6.4 hold_wns    -64.5 hold_tns   -29564.3 ps
   SLACK cts_repaired func_SS  setup_wns      2.7 hold_wns      2.7 hold_tns        0.0 ps
   SLACK cts_repaired func_FF  setup_wns    234.3 hold_wns    -18.4 hold_tns     -727.7 ps
   SLACK grt          func_SS  setup_wns     -9.0 hold_wns     -4.2 hold_tns      -10.0 ps
   SLACK grt_repaired func_SS  setup_wns      5.3 hold_wns     18.6 hold_tns        0.0 ps
   SLACK grt_repaired func_FF  setup_wns    242.2 hold_wns      9.8 hold_tns        0.0 ps
   SLACK grt_repaired shift_SS setup_wns   -244.3 hold_wns     18.6 hold_tns        0.0 ps

The clock tree of ``clk`` reaches 9,727 register pins with a mean insertion
delay of 435 ps at SS and a spread of 71 ps. The eight SRAM clock pins are
hung on the register tree after CTS and arrive 60 ps earlier on average
(375 ps), which gives their inputs part of the 50 ps hold. ``ring_clk`` has 299
register pins, 136 ps mean insertion and a spread of 9 ps. Global routing left
no overflow on any layer, with M2 the fullest at 42% and M7 at 0.12%.

The one shift-mode miss was ``ring_rst_n`` to ``ring_out_valid`` through the
synchronizer bypass and the output gate, with 5 ns of input delay and 5 ns of
output delay on one combinational path. The reset pins now have a 3 ns budget
in shift mode, which the sign-off configuration states.

The design holds 62,732 cells after repair, besides 3,332 taps. Of those,
14,047 are hold buffers and 1,800 clock buffers. The hold buffers are far
more than the closing notes lead one to expect, and the next run must find
where they sit (SRAM inputs, scan shift paths or gated branches) before
detailed routing is judged. Detailed routing of an earlier database of the
same flow left 20,109 violations after the first iteration and 2,824 after the
second, at about 30 minutes an iteration.

Not covered: detailed routing to completion, parasitic extraction, the full
sign-off run and IR drop.

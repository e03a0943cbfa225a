..
   -----------------------------------------------------------------------------
   integration.rst    Konini-BPD notes for chip integration
   -----------------------------------------------------------------------------

===============================
Konini-BPD integration notes
===============================

1 Block
=======

Konini-BPD is delivered as one flat hard macro named ``konini_bpd``. The
controller places eight copies, one per logical patch, and chains their
configuration rings. The ports, registers and packets are defined in the
interface specification, and the timing budgets at the ports in the locked
limits of ``signoff/konini_bpd.limits.toml``.

2 Views
=======

The hand-off views are built by ``make views`` from the final database. They
are listed below.

===========================  ===================================================
View                         Use
===========================  ===================================================
GDS                          layout of the block with its kit cells and macros
LEF                          abstract with pins, obstructions and the two free
                             M7 channels
Liberty, SS and FF           timing models, each written in a session of its
                             own from an SDC without ``set_driving_cell``
netlist                      final Verilog netlist with scan chains
SPEF                         parasitics at each corner
SDC                          ``constraints/func.sdc`` and ``constraints/shift.sdc``
===========================  ===================================================

The SRAM timing rests on the typical-only fakeram Liberty with a 10% derate,
so every figure that passes through a macro is an estimate.

3 Outline, pins and layers
==========================

The outline of the placed run is 184.120 x 131.520 um (1.400:1, 48.00%
starting utilization, run 4 in ``runs/``). The syndrome pins are on the west
edge and the weight pins on the east edge, on M4 or M6. The clocks, resets,
ring, scan and test pins are on the south edge on M5.

The block routes signals on M1 to M7. Two full-height M7 channels, each a sixth
of the die width, lie over the macro-pair columns and hold no wire or strap of
the block, so the controller's readout buses can cross the engine array there.
M8 and M9 carry power only, and the supply pins ``VDD`` and ``VSS`` are on M9.

4 Clocks and resets
===================

``clk`` (1.0 GHz) and ``ring_clk`` (100 MHz) are asynchronous and both enter
on the south edge. Both clocks must run while a reset is asserted, and each
reset must be held for at least 100 ns. The ring of the eight engines is wired
``ring_out`` to the next ``ring_in``, with the host closing the loop. An
engine serves the request whose hop count is zero on arrival, so the host
addresses engine ``h`` with ``HOP = h``.

5 Test
======

``test_mode`` and ``scan_en`` are low in functional use. In scan shift both
are high, ``clk`` and ``ring_clk`` run at 100 MHz, and 17 chains run from
``scan_in[i]`` to ``scan_out[i]``, 16 on ``clk`` and one on ``ring_clk``. The
scan flops have only an inverting output, so every chain inverts at each flop.

..
   -----------------------------------------------------------------------------
   r01_size_and_lanes.rst    first synthesis and the choice of LANES
   -----------------------------------------------------------------------------

==================================
Run 1: first synthesis and LANES
==================================

The full RTL was synthesized at SS with LVT cells by ``flow/synth.tcl`` at
``LANES = 4`` and, in a scratch copy with only the parameter changed, at
``LANES = 5``. The counts from ``stat`` are listed below.

=================  ==============  ==============
Figure             ``LANES = 4``   ``LANES = 5``
=================  ==============  ==============
cells              43,249          48,915
flops              9,943           10,634
macros             8               10
=================  ==============  ==============

The placed design at ``LANES = 4`` (run 4) holds 46,658 cells besides 3,332
taps and the eight macros. The clock tree and hold repair add to that, and the
closing notes of the sign-off tool report about five hold buffers for each
fakeram input and several hundred for scan paths, so the routed count at
``LANES = 4`` is expected near 51,000. ``LANES = 5`` would start about 5,700
cells higher and needs ten macros, where the requirements call for eight.

``LANES`` therefore stays at 4. The count after the clock tree and routing is
to be recorded when those stages run. A later synthesis of the same RTL after
the register-naming fix gave 44,596 cells (run 4).

After the clock tree and hold repair (run 5) the design holds 62,732 cells
besides the taps, more than the planned 51,000 at ``LANES = 4`` already, which
confirms the choice.

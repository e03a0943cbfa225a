..
   -----------------------------------------------------------------------------
   r02_first_placement.rst    first placement and the missing constraints
   -----------------------------------------------------------------------------

==========================
Runs 2 and 3: first place
==========================

Run 2 placed the full design, and the report gave a worst setup slack of INF.
No clock existed in the session. The shared loader read the SDC inside
``sta::with_output_to_variable``, which runs its body in a scope of its own
and discards errors, so a failing constraint left the design unconstrained
without a message.

The loader now redirects the output itself and raises every error again, and
a constraint that matches nothing stops the stage. Run 3 then reported the
following at SS with ideal clocks.

.. code-block:: text

   setup_wns                        41.8 ps
   setup_tns                         0.0 ps
   worst_g1                         41.8 ps    568 regs  depth  23
   worst_m1                        202.7 ps   2816 regs  depth  14

The worst path was a G1 gather read, and flop names in the reports were top
level aliases such as ``bank_gather[109]_reg``, because ``opt_clean -purge``
ran before the register rename in synthesis. Run 4 moved the purge after the
rename (``r03_placement_closed.rst``).

R12: hand-off views built and read back
=======================================

R12 built the hand-off views from the final database of run R11 with ``make handoff`` at commit ``aca18ba`` and read each back as its user will, with ``make handoff-check``. Only the final stage ran again, because it now writes the constraints with the drivers named by cell alone; its layout was unchanged, so the GDS was not streamed again. The views are not committed.

Built:

- GDS, final netlist, SPEF for the slow, typical and fast corners, and the constraints of func, shift and bist (final stage)
- LEF abstract and the Liberty of each corner, each corner in a session of its own (``flow/abstract.tcl``)
- the east-edge pin order, clock arrival and scan chain tables in ``build/fragment_engine/handoff/``, which sign-off now compares with the committed ones

.. code-block:: text

   PASS  lef: outline, 684 signal pins, 524 east pins in table order, supply pins on M9, obstructions over 22 macros and the core
   slow     view most optimistic by 3.02 ps at input ahb_haddr[9] ahb_clk fall min
   slow     view most pessimistic by 14.11 ps at input ahb_haddr[12] ahb_clk fall max
   PASS  liberty: views agree with flat timing at slow (2480), typical (2480), fast (2480), outputs within 2 ps, inputs at most 5 ps optimistic and 20 ps pessimistic
   PASS  constraints: modes func shift bist, source and written
   PASS  tables: 3 committed tables equal the ones built from the layout

=================================== =========================================================================
Read-back                           Result
=================================== =========================================================================
LEF abstract                        184.734 x 274.860 um as the die, 684 pins on their layers, positions and sides, 524 east pins in the table's order, 9 ``VDD`` and 9 ``VSS`` straps on M9, 22 macros and the core obstructed on M1 to M8, mirrorable about X
Timing views                        2,480 port figures a corner. Outputs within 0.6 ps of flat timing, pacer inputs within 0.4 ps, AHB inputs 3.3 ps optimistic to 14.1 ps pessimistic
Constraints                         func, shift and bist, source and written: every constraint matched, no unconstrained endpoint, written files equal to the source in clocks, limits and slacks
Tables                              equal to the committed ones
Bad inputs (``make handoff-cases``) 6 of 6 fail as expected: a moved pin, a missing LEF, a view with the driver counted in (25 ps), an unconstrained endpoint, a constraint that names nothing, a stale table
=================================== =========================================================================

The first read-backs showed two faults, both now fixed: the abstract had no ``SYMMETRY``, so the mirrored placement that the integration notes allow was refused, and the written constraints named the slow corner's library in every driver, so a session at another corner could not read them.

Not checked: the GDS (sign-off's DRC and LVS read it), the clock pins' insertion and pulse-width arcs of the views, the views at the scan and BIST modes, and load conditions other than the BUFx2 driver and 3 fF. No compared path starts or ends at a macro, so no read-back figure rests on the macros' typical-only view.

R06 to R08: slew on the static test inputs
==========================================

R06 rebuilt the layout with margins in every design-rule repair (15% of each slew limit, 10% of each capacitance limit) and with the port buffers kept from later repairs. A timing-only sign-off run on it passed the port buffer item, but still failed slew, now worse:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
         fail slew/func/SS: 7 pins over; worst rebuffer2433/A 0.4588 ns (at most 0.32)

The seven pins lie on one net, driven by an ``INVx1`` that feeds six inverters up to ``INVx8``. Tracing its drivers back led through a chain of repair inverters to the port buffer of ``test_mbist_mode``. A plain timing session on the final layout showed the same 0.47 ns, and the router's own session showed nothing until the case analysis on ``test_mbist_mode`` was lifted:

.. code-block:: text

   unset_case_analysis [get_ports test_mbist_mode]
   rebuffer2433/A    320.000  468.374 -148.374 (VIOLATED)

Case analysis holds that input in every mode (0 in func and shift, 1 in bist), so the timer gives its net no transition and no repair ever sees it. Sign-off judges slew on every net whatever its value.

R07 tried the repair option that buffers nets of ports under case analysis. The final DEF came out byte for byte equal to R06's, so the option does not reach a net behind a port buffer, and we took it out again. R08 lifts the case analysis on ``test_mode`` and ``test_mbist_mode`` in the ECO for one last design-rule repair, after the setup and hold repairs. Neither input starts a timed path, so the slacks stay as repaired.

============================================ ================ ================
Figure                                       R06              R08
============================================ ================ ================
slew pins over their limit, plain session    7                0
worst slew on the BIST mode net              0.469 ns         in limit
cells                                        58,730           58,731
setup, slow / hold, fast (router)            +63.7 / +9.5 ps  +63.7 / +9.5 ps
============================================ ================ ================

R09 and R10: gate simulation and the passing sign-off
=====================================================

R08's layout went through a whole sign-off run (R09) in which every check passed but one:

.. code-block:: text

   FAIL  gatesim      19 of 20 items passed
         fail final/test=ahb,ahb_phase_ns=1.591: fails from seed1, seed2, seed3, ones:
         BENCH FAIL: 5 errors in test ahb, after: ... test_scan_out is 0x9727 outside scan shift
   SIGNOFF FAIL fragment_engine (not signed off): 27 passed; failed: gatesim

The AHB run raises ``test_mode`` to check the held read data of each macro. On the final netlist the scan outputs then show the chain ends, while the bench required them low whenever no shift was running. The interface note now says that ``test_scan_out`` is low while ``test_mode`` is low. A second fault of the bench showed next: it changed ``test_mode`` at the falling edge at which its output checks sample, so a check could see the new ``test_mode`` before the scan outputs had settled. It now changes ``test_mode`` 0.1 ns after that edge. The AHB run then passed on the final netlist in a separate simulation.

R10 ran the whole sign-off again on the same layout, with the corrected bench, and recorded its figures in ``signoff.csv``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  placement    4 of 4 items passed, 40 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  grid         7 of 7 items passed, 73 s
   PASS  crossings    11 of 11 items passed, 112 s
   PASS  equiv        6 of 6 items passed, 270 s
   PASS  coverage     3 of 3 items passed, 272 s
   PASS  lvs          7 of 7 items passed, 276 s
   PASS  parasitics   3 of 3 items passed, 375 s
   PASS  electrical   19 of 19 items passed, 375 s
   PASS  slack        54 of 54 items passed, 377 s
   PASS  corners      14 of 14 items passed, 377 s
   PASS  bench        14 of 14 items passed, 534 s
   PASS  macros       15 of 15 items passed, 588 s
   PASS  constrained  26 of 26 items passed, 590 s
   PASS  clocks       24 of 24 items passed, 591 s
   PASS  exceptions   3 of 3 items passed, 591 s
   PASS  sdc          33 of 33 items passed, 591 s
   PASS  rtl          7 of 7 items passed, 677 s
   PASS  power        4 of 4 items passed, 700 s
   PASS  routing      6 of 6 items passed, 721 s
   PASS  ir           2 of 2 items passed, 859 s
   PASS  gatesim      20 of 20 items passed, 910 s
   PASS  mutants      2 of 2 items passed, 1078 s
   PASS  drc          3 of 3 items passed, 1096 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS fragment_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================================ =============
Figure                                       R10
============================================ =============
setup slack, worst (func, slow corner)       +71.6 ps
setup slack, shift, slow corner              +739.9 ps
hold slack, worst (fast corner)              +7.3 ps
clock insertion, slow corner                 264 ps
clock skew                                   36 ps
clock-pin slew, typical corner               40 ps
register arrivals on port paths, from mean   20 ps at most
static IR drop, worst rail                   1.92% (estimate)
power, workload                              164.6 mW (141.5 mW in macros, an estimate)
placed cells, utilization                    58,731, 57.4%
logic cells after synthesis                  49,350
router and DRC markers                       0 and 0 (93,891 in rules that stock blocks break)
line and branch coverage                     100% and 100%
============================================ =============

The project's own checks ran on the same final layout (``make signoff-own``, 8 passed, 0 failed): no control output unknown after resets of 32 ns on the RTL, the synthesized and the final netlist; clock insertion at most 298.5 ps and skew at most 35.0 ps at every corner and mode; SLVT 0% and utilization 57.38%; BIST 5,130 cycles with each of 22 stuck bits flagged alone; 16 chains of 947 to 948 flops with 13 lockup latches; the scan shift and capture simulation; and the floorplan check. The constraints set no clock-path transition limit, so the clock slew check judges nothing and says so.

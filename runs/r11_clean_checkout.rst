R11: sign-off from a clean checkout with the clock-path slew limit
==================================================================

Until R10 the clock tree stage set its clock-path transition limit in its own session, so the constraints that go to chip integration carried none, sign-off judged none and the project's clock slew check had nothing to judge. The constraints now set 60 ps on every clock path in every mode (*Fragment engine specification*, section *Clock tree*), and the clock tree stage takes its aim from them.

R11 is one ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit ``35c87cd``, with ``build/`` linked to an empty folder. Every stage ran from synthesis to GDS, then the sign-off command in func, shift and bist at the slow, typical and fast corners, then ``make signoff-own``. The locked limits now hold the outline goal (die area between 50,500 and 51,000 um2). The whole target took 52 minutes on a machine shared with other jobs, of which the sign-off command took 42 (2,500 s) and the layout stages from floorplan to final 213 s.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 759 s
   PASS  ir           2 of 2 items passed, 1385 s
   PASS  drc          3 of 3 items passed, 2500 s
   PASS  goals        5 of 5 items passed, 0 s
         die_area_um2/min: 50776 (at least 50500)
         die_area_um2/max: 50776 (at most 51000)
   SIGNOFF PASS fragment_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  clock slew (slow): worst 52.2 ps at g_template[8].u_collar.macro_wdata[17]$_DFF_N_/CLK (core_clk, func_slow) against 60.0 ps (settings read: 3)
   PASS  clock slew (typical): worst 36.9 ps at g_template[8].u_collar.macro_wdata[17]$_DFF_N_/CLK (core_clk, func_typical) against 60.0 ps (settings read: 3)
   PASS  clock slew (fast): worst 33.9 ps at core_clk_root7294/A (core_clk, func_fast) against 60.0 ps (settings read: 3)
   own checks: 8 passed, 0 failed

============================================ ======================= =======================
Figure                                       R10 (grown build tree)  R11 (clean checkout)
============================================ ======================= =======================
setup slack, worst (func, slow corner)       +71.6 ps                +66.3 ps
setup slack, shift, slow corner              +739.9 ps               +737.3 ps
hold slack, worst (fast corner)              +7.3 ps                 +8.6 ps
hold slack, slow corner                      +26.0 ps                +27.0 ps
clock insertion (mean, slow corner)          264 ps                  267 ps
clock skew (sign-off)                        36 ps                   29 ps
clock-pin slew, typical corner (sign-off)    40 ps                   41.3 ps
clock-path slew, slow corner (own check)     57.7 ps, not judged     52.2 ps against 60 ps
static IR drop, worst rail                   1.92% (estimate)        1.92% (estimate)
power, workload                              164.6 mW                164.7 mW
placed cells, utilization                    58,731, 57.4%           58,967, 57.4%
cell area                                    9,752 um2               9,755 um2
die area                                     50,776 um2              50,776 um2
router and DRC markers                       0 and 0                 0 and 0
============================================ ======================= =======================

The worst setup path is now in the header builder's checksum (``sum_terms_e9`` to ``header_bytes``), 5 ps worse than R10's, within the run-to-run spread of the repairs. The own clock tree check read insertion at most 296.7 ps and skew at most 28.4 ps at every corner and mode (limits 350 and 80 ps).

Two margins stay thin, and the clean rebuild moved neither much:

- Hold at the fast corner (+8.6 ps) is set by scan paths from one flop's output to the next flop's scan input in the FCS inserter, which the flow repairs to its 5 ps routed hold margin. Sign-off times these paths in every mode, since the timer does not cut the scan input's arc by the enable's constant.
- Static IR drop (1.92% of 2%) is set on VSS at the state macro ``g_state[0]`` on the west edge, far from the nearest feed. The grid, the macro placement and the 3 mW macro estimate are unchanged, so the figure is unchanged, and it remains an estimate.

Not run in R11: the hand-off views and their read-back checks, and the release faults.

R16 repeated the clean checkout at the release commit ``3b22f24``: ``make gds handoff-tables`` on a fresh clone with an empty build folder (5 min 18 s), whose final DEF equals R11's byte for byte, then ``make signoff`` in the same tree (37 minutes). Sign-off now also compares the three generated tables with the layout:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS fragment_engine: 30 passed; not applicable: frozen, antenna, levels, faults
   own checks: 8 passed, 0 failed

The release faults are planted only in a release run (R15), so R16 lists them as not applicable.

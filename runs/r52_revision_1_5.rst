Revision 1.5 in release 1.5
===========================

Revision 1.4's bridge raised its acknowledge of a template or header write at the edge at which it handed the word to the collar. A core reset that took effect at the next edge cleared the collar's request register a cycle before the macro write, while the acknowledge had been high for one core cycle. The fabric reads the acknowledge and the core reset through two synchronizers whose wires are each bounded to 888 ps, with no bound on their skew, so with the reset's wire the slower one a write could end with OKAY and never reach the macro. Revision 1.5 raises the acknowledge one cycle later, in a COMMIT step, at the edge at which the request register takes the word (*Fragment engine specification*, section *Revision 1.5*). Release 1.5 was laid out again with it, with the floorplan, settings and stage scripts of revision 1.4's layout unchanged. Every layout run below is at 8 threads.

Before and after
----------------

=========================================== ================================= =================================
Figure                                      Revision 1.4's layout (R45, R46)  Revision 1.5's layout (R52, R53)
=========================================== ================================= =================================
Synthesized cells (flow's count)            50,099                            50,046
Final DEF                                   ``2e141abf...a3ed4ba7``           ``3596977c...``
Global route overflow, routing stage        123, then 120 after repair        38, then 71 edges after repair
Setup, slow corner (sign-off)               +79.7 ps (bist), +83.2 ps (func)  +63.7 ps (bist), +66.3 ps (func)
Hold, fast corner (sign-off)                +7.3 ps                           +6.4 ps
Clock insertion, skew, slow (own check)     282.7 ps, 54.2 ps                 295.5 ps, 67.1 ps
East-edge mean arrival, slow / typ / fast   236.0 / 178.0 / 144.9 ps          250.4 / 187.6 / 151.9 ps
Final cells, utilization, SLVT              60,992, 68.23%, 0.80%             60,696, 68.17%, 3.44%
Header channel fill, final                  80.2%, 81.4%                      81.5%, 81.7%
Spares                                      56 clusters, 784 cells            55 clusters, 770 cells
Power, IR (estimates)                       165.2 mW, 1.38% / 1.16%           165.2 mW, 1.38% / 1.16%
=========================================== ================================= =================================

The worst functional setup path at the slow corner moved from a half-cycle request path (+83.2 ps) to the header builder's checksum patch sum (+66.3 ps), the path that limited the 1.25 GHz grade as well. The skew grew with a tree that the builder made for the new placement under the same settings. Both stay inside their limits, and no setting was changed to move them back.

R52: sign-off
-------------

``signoff run signoff/fragment_engine_compact.toml --record -j 8`` at ``0a81a85`` on the final layout, 25 minutes: SIGNOFF PASS, 29 passed, frozen, antenna, levels, faults and record not applicable, 26 figures written to ``runs/signoff.csv``.

.. code-block:: text

   setup/func/SS    0.066268 ns  u_header_builder.total_length_e5[0]$_DFF_P_/QN to u_header_builder.patch_sum_e6[15]$_DFF_P_/D
   setup/bist/SS    0.063697 ns  g_template[11].u_collar.bist_pattern_q[1]$_DFF_P_/QN to g_template[11].u_collar.macro_wdata[55]$_DFF_N_/D
   hold/func/FF     0.006394 ns  g_template[12].u_collar.macro_wdata[34]$_DFF_N_/QN to g_template[12].u_collar.macro_wdata[37]$_DFF_N_/SI
   setup/shift/SS   0.73529 ns   ahb_rst_n to u_ahb_reset_sync.first_stage$_DFF_P_/D
   port_skew/func/SS/core_clk 0.015084 ns (at most 0.0444); slew/func/TT 38.354 ps (at most 60)
   power 165.2 mW (TT, workload), of it macros 141.4 mW, leakage 2.93 mW
   drop/VSS 1.3753 % (at most 2), 9.63 mV at g_state[1].u_collar.u_macro
   drop/VDD 1.1603 % (at most 2), 8.12 mV at g_state[1].u_collar.u_macro
   PASS  bench 16 of 16; gatesim 24 of 24; mutants; coverage 3 of 3; equiv 6 of 6; rtl 7 of 7
   SIGNOFF PASS fragment_engine_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

Power, IR drop and macro paths rest on the macros' typical-only views and are estimates.

R53: own checks, write race, bad inputs, hand-off and trial
-----------------------------------------------------------

On the same layout:

.. code-block:: text

   own checks: 14 passed, 0 failed                            (make compact-signoff-own at 59cf1cf)
   clock tree (slow): insertion at most 295.5 ps, skew at most 67.1 ps, limits 350 and 80 ps
   clock slew (slow): worst 52.7 ps at g_template[3].u_collar.read_issued$_DFF_P_/CLK against 60.0 ps
   final: utilization 68.17% (the derivative's own start 63%, limit 72%), SLVT 3.44% of 60696 cells
   bist: 5130 cycles (limit 39999), a stuck bit flagged alone on 22 of 22 macros
   scan chains: 16, 15164 flops, lengths 947 to 948 (spread 0.1%), 12 lockup latches
   SCAN PASS: 16 chains, 1904 shift cycles and one capture
   PASS floorplan check; PASS east order check: 524 pins in release 1.0's order
   spare check: 55 clusters (19 in channels), 110 flops (102 on core_clk, 8 on ahb_clk), none in
        the chains, every site within 25.0 um (worst 24.192 um), SPARES PASS
   worst paths: setup 66.3 ps register to register, 111.1 ps at a port, hold 6.4 ps

The write race bench, the fourteenth own check (``make compact-write-race``), passed all 8 runs on revision 1.5, alone and among the own checks, and its bad input (``make compact-race-case``) caught revision 1.4's RTL in both runs:

.. code-block:: text

   PASS  race skew_ps=600: template 280 OKAY 241 ERROR, header 280 OKAY 241 ERROR, state 279 OKAY 242 ERROR, none lost
   PASS  race skew_ps=600,traffic=1: template 277 OKAY 324 ERROR, header 318 OKAY 323 ERROR, state 282 OKAY 239 ERROR, none lost
   PASS  race core_period_ps=800,skew_ps=600: template 280 OKAY 241 ERROR, header 280 OKAY 241 ERROR, state 272 OKAY 209 ERROR, none lost
   ok    race skew_ps=600,traffic=1 on revision 1.4: 4 writes lost after OKAY, RACE FAIL: 4 errors
   ok    race core_period_ps=800,skew_ps=600 on revision 1.4: 8 writes lost after OKAY, RACE FAIL: 8 errors

The other five runs on revision 1.5 (skews 0 and 850, traffic at 850 ps, 0.800 ns at 750 ps and with traffic) passed as well. Revision 1.4 lost template and header writes only, answered OKAY 8.95 to 9.45 ns after the reset pin fell (traffic) and 9.2 to 9.5 ns (0.800 ns), and never a state write. At 0.888 ns with the pacer idle it lost none at any skew or phase tried, since its one-cycle acknowledge then falls between two fabric edges. The release fault ``compact_acknowledge_at_read`` (a source copy whose READ goes straight to DONE with the acknowledge) made the bench print ``FAIL  race skew_ps=600,traffic=1`` when tried alone. An idle write was answered 22.0 ns (11 ``ahb_clk`` cycles) after its address phase on both revisions.

Bad inputs: ``make compact-cases`` 7 of 7, ``make compact-period-cases`` 11 of 11 (synthesis and the ten layout stages stopped on 800 ps), ``make compact-race-case`` 2 of 2. Hand-off read-back (``make compact-handoff-check``) 4 of 4, the Liberty views at most 0.26 ps optimistic against flat timing. ``make compact-bench``: bench 16 of 16.

The register that the port budgets count from (``make port-reference`` on this layout) lies 1.3, 1.2 and 1.0 ps before the east-edge mean at the slow, typical and fast corner (249.1 / 186.5 / 150.9 ps), late at slow 269.0 ps and early at fast 139.4 ps. On revision 1.4's layout it lay 5.5, 3.5 and 2.6 ps after it (R51).

The floorplan trial (``make compact-trial``) on this placement: setup +48.0 ps at placement, half-cycle paths +113.9 to +193.5 ps over 6.7 to 100.7 um, fill 55.2% to 58.6% in the template channels, 76.5% and 77.6% in the header channels, overflow 80 (M2 7, M3 26, M4 5, M5 7, M6 10, M7 25). Its map is ``runs/fragment_engine_compact_revision_1_5_trial.png``.

R54: released layouts unchanged
-------------------------------

``make gds eco-gds grade-gds spares-gds metal-gds`` reran no layout stage in 19 s, and the five final DEFs kept their checksums (``2ab629e4...``, ``639bb991...``, ``7377a3c6...``, ``eec7da80...``, ``b1b0dfed...``).

R55: release run
----------------

``signoff run signoff/fragment_engine_compact.toml --release -j 8`` at ``2e65a0c``, the release commit, on the same layout, 27 minutes, with CI (R56) beside it for most of the time:

.. code-block:: text

   PASS  faults       4 of 4 items passed, 45 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS fragment_engine_compact: 31 passed; not applicable: frozen, antenna, levels

The faults are the three of revision 1.4's layout (a die off 3:2, a narrowed channel, two swapped east pins) and ``compact_acknowledge_at_read``, the bridge acknowledging at the end of READ, which the write race bench fails.

R56: CI
-------

``.ci/run`` (``make ci``) on a clean clone of ``2e65a0c`` with the shared folder beside it and an empty ``HOME``: 21 of 21 steps passed, exit 0, in 23 minutes, with the release run R55 beside it for most of the time. The new steps are revision 1.5's bench (``make compact-bench``), the write race bench and its bad input. A first attempt, started with an emptied environment, could not find the kit (no ``FLOW_HOME``) and was stopped; it says nothing about the project.

The same target on a clean clone of ``8cfd156``, which changes only documents and records after ``2e65a0c``, passed 21 of 21 in 23 minutes alone.

After CI, ``make compact-gds`` in the first clean clone (which had synthesis and the first placement from CI's step) ran the remaining stages in 4 minutes and gave a final DEF equal to the one signed off, ``3596977c...``.

Not run
-------

A whole ``make signoff`` from a clean checkout was not run for revision 1.5's layout. The sign-off runs of releases 1.0 to 1.4 were not repeated, since none of their inputs changed.

Releases 1.3 and 1.4: clock-path slew with the kit's via resistance
=====================================================================

Release 1.3's final layout (final DEF ``eec7da80...eeaa003e``) and release 1.4's, which keeps release 1.3's clock tree (final DEF ``b1b0dfed...b7a3141e``), had five clock pin edges over the 60 ps clock-path limit of the grade's constraints (``set_max_transition 60 -clock_path``) at the slow corner in every mode, the worst 62.3 ps at ``clkbuf_leaf_207_core_clk_tree6359/A``. The sign-off command's electrical check passed both, and the project's own clock slew check passed both at 57.2 ps. Both layouts were built again at ``52f8fb3`` with the drivers of the tree nets that carry spare leaf buffers one size larger, and the own clock slew check now reads an extraction in which every via has the kit's resistance. Every layout run below is at 8 threads, every check session at 4.

R58: the miss found again
-------------------------

At ``3a07010``, with release 1.3's and 1.4's final DEFs rebuilt to their committed checksums:

- ``signoff run signoff/fragment_engine_1g25_spares.toml --only electrical -j 4``: electrical 28 of 28 passed. It does not judge the constraints' clock-path limit.
- ``make spares-check-clock-slew`` on the project's own extraction: PASS, 57.2 ps at ``clkbuf_leaf_207_core_clk_tree6359/A`` (slow), 45.4 ps (typical), 40.8 ps (fast).
- The same check on that sign-off run's parasitics (``CHECK_SPEF_SLOW``, ``_TYPICAL`` and ``_FAST`` set to its ``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef``): FAIL at the slow corner, 62.3 ps at the same pin, 5 pin edges over 60 ps in each of func, shift and bist; 51.5 ps typical and 47.6 ps fast.

The two extractions differ in the vias. The technology LEF gives the cut layers no resistance, so the project's extraction put every via at 0 ohm; the sign-off command's extraction script gives each cut layer a resistance (17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8, the figures of the kit's RC file, and 6.3 on V9, which that file does not name). The project's extraction for the clock slew check now takes the lines of that file and leaves V9 without resistance; no signal or clock wire of these layouts lies above M7. All five pin edges are rising edges on one net, ``clknet_5_14__f_core_clk_tree6359``:

.. code-block:: text

   driver clkbuf_5_14__f_core_clk_tree6359/Y   BUFx12f at (69, 210) um   rise 51.2 ps
   clkbuf_leaf_207_core_clk_tree6359/A         BUFx8   at (29, 194)      rise 62.3 ps
   clkbuf_spare_c33/A                          BUFx6f  at (35, 186)      rise 61.9 ps
   clkbuf_leaf_205_core_clk_tree6359/A         BUFx6f  at (35, 187)      rise 61.9 ps
   clkbuf_leaf_206_core_clk_tree6359/A         BUFx8   at (53, 182)      rise 60.3 ps
   clkbuf_spare_c34/A                          BUFx6f  at (53, 183)      rise 60.3 ps
   18 loads (15 leaf buffers, 3 spare leaf buffers c33, c34, c39), wire 18.0 fF, pins 16.0 to 21.5 fF

The three spare leaf buffers, which release 1.3's tree stage adds after the tree builder, are 3.5 fF of the net's 39.5 fF.

R59: the fix, built in a trial folder and on main
-------------------------------------------------

Release 1.3's settings read the derivative's tree script (``flow/compact/tree.tcl``), so that once the tree stands the driver of every tree net with a spare leaf buffer is one size larger. It was first built in a folder of its own with a settings file that read release 1.3's settings and then that script, and then on main at ``52f8fb3``. Both gave final DEF ``7069dc78a75762fce5a2...``. The floorplan, global placement and placement DEFs are equal to release 1.3's earlier ones; the layouts part at the clock tree stage. The routing stage's global route ended with an overflow of 45 gcell edges (20 on the first layout), and detailed routing, started with it, ended with no marker. Of the 21 tree nets with spare leaf buffers, 19 drivers grew by one size, and two, already ``BUFx24`` (``clkbuf_2_0__f_ahb_clk`` and ``clkbuf_5_9__f_core_clk_tree6359``), kept their size.

.. code-block:: text

   PASS  clock slew (slow): worst 55.2 ps at clkbuf_leaf_207_core_clk_tree6359/A (core_clk, func_slow) against 60.0 ps (settings read: 3)
   PASS  clock slew (typical): worst 47.3 ps at clkbuf_leaf_207_core_clk_tree6359/A (core_clk, func_typical) against 60.0 ps (settings read: 3)
   PASS  clock slew (fast): worst 45.0 ps at clkbuf_leaf_207_core_clk_tree6359/A (core_clk, func_fast) against 60.0 ps (settings read: 3)
   slow     east registers 522 mean 256.0 ps, release 1.0 522 at 256.1 ps, offset -0.1 ps: ok
   typical  east registers 522 mean 192.4 ps, release 1.0 522 at 192.0 ps, offset +0.4 ps: ok
   fast     east registers 522 mean 155.9 ps, release 1.0 522 at 155.5 ps, offset +0.4 ps: ok

``make metal-gds`` on the new release 1.3 mapped revision 1.4 as before: 55 spares used, 55 new nets, 77 existing nets with changed pins, 132 nets to route, 122 routed in the scratch session with 0 markers and none above M5, final DEF ``c191e40af6d7a512...``. The spare tables and scan chain tables of both releases are unchanged; both clock arrival tables were written again.

R60: sign-off of release 1.3's new layout
-----------------------------------------

``signoff run signoff/fragment_engine_1g25_spares.toml --record -j 4`` at ``52f8fb3`` on final DEF ``7069dc78...``, 47 minutes: SIGNOFF PASS, 30 passed; antenna, levels, faults and record not applicable; 26 figures written to ``runs/signoff.csv``.

.. code-block:: text

   setup/func/SS    0.052258 ns  u_header_builder.identification_e5[0]$_DFF_P_/QN to u_header_builder.patch_sum_e6[14]$_DFF_P_/D
   setup/shift/SS   0.6787 ns    ahb_rst_n to u_ahb_reset_sync.first_stage$_DFF_P_/D
   hold/func/FF     0.008247 ns  g_header[2].u_collar.config_wdata_q[161]$_DFF_P_/QN to g_header[2].u_collar.config_wdata_q[195]$_DFF_P_/SI
   port_skew/func/SS/core_clk 0.0096229 ns (at most 0.04); slew/func/TT 41.984 ps (at most 60), 0 of 15294 pins over
   power 183.3 mW (TT, workload), leakage 2.93 mW; drop/VSS 1.5164 %, drop/VDD 1.2804 % at g_state[0].u_collar.u_macro
   electrical 28 of 28; frozen 4 of 4; rebuilt 4 of 4; drc 3 of 3; routing 6 of 6

R61: own checks, bad inputs, and the clock slew check on every layout
---------------------------------------------------------------------

On release 1.3's new layout: ``make spares-signoff-own`` passed 12 of 12 (clock tree 294.1 ps and 34.6 ps at the slow corner; clock slew 55.2 / 47.3 / 45.0 ps; SLVT 5.77% of 59,994 final cells, utilization 57.41%; BIST 5,130 cycles, 22 of 22 flagged; 16 chains of 947 to 948 flops, 14 lockup latches; the spare check with 9 spares under one held M2 wire and none under two), ``make spares-cases`` 11 of 11, and ``make spares-handoff-check`` 4 of 4 (LEF, Liberty at three corners, constraints in three modes, tables). The spare picture was drawn again.

``make check-cases`` on release 1.0's layout: 10 of 10, the two new bad inputs among them:

.. code-block:: text

   check case via-rc-unread: failed as expected (FAIL  parasitics: cannot run, 'set_layer_rc -via V1 -res 1.5E-02')
   check case via-rc-none: failed as expected (FAIL  parasitics: cannot run, tests/cases/checks/via-rc-none.tcl sets no via resistance)

Releases 1.0, 1.1, 1.2 and 1.5 were rebuilt in this session from an empty build folder with the final DEF checksums of main (``2ab629e4...``, ``639bb991...``, ``7377a3c6...``, ``3596977c...``); none of their inputs changed. The clock slew check with the kit's via resistance, worst pin at the slow corner, every mode:

=================== ====================== ====================== ===================================================
Layout              Without via resistance With via resistance    Worst pin
=================== ====================== ====================== ===================================================
Release 1.0         52.2 ps (R11)          53.8 ps                ``g_template[8].u_collar.macro_wdata[17]$_DFF_N_/CLK``
Revision 1.1        52.2 ps                53.8 ps                the same
Release 1.2         53.2 ps (R24)          53.7 ps                ``clkbuf_3_0__f_core_clk_tree6359/A``
Release 1.3, new    \-                     55.2 ps                ``clkbuf_leaf_207_core_clk_tree6359/A``
Release 1.4, new    \-                     55.2 ps                the same
Release 1.5         52.7 ps (R53)          55.7 ps                ``clkbuf_leaf_22__017365_/A``
=================== ====================== ====================== ===================================================

R62: release 1.4's first build on the new release 1.3
-----------------------------------------------------

``signoff run signoff/fragment_engine_1g25_metal.toml --record -j 4`` at ``4c649ef`` on final DEF ``c191e40a...``: SIGNOFF PASS, 30 passed. ``make metal-signoff-own`` then passed 13 of 14: the spare check failed its pin access rule, ``spare_c14_xor2x1_0: 1 sites under 2 or more held wires ... (net121, rev14_fail_tree_9)``. The fix's net from ``spare_c14_oai22x1_0`` crossed the free XOR gate beside it on M2, where another net already ran. On the first layout no free spare was so crossed. From ``32a8286`` the scratch session places release 1.3's M2 fences over the islands and takes away the 321 that lie over the 55 used spares or the free sites beside them; the splice takes the fix's wiring alone. The layout was replaced, and its recorded figures with it.

R63: release 1.4's new layout
-----------------------------

``make metal-gds`` at ``32a8286``: 122 nets routed in the scratch session with 2,700 fences placed and 321 taken away, 0 markers in one call, none above M5, final checks 0 markers, final DEF ``28f3661161bc695b...``.

``signoff run signoff/fragment_engine_1g25_metal.toml --record -j 4`` at ``0ef7943``, 48 minutes: SIGNOFF PASS, 30 passed; antenna, levels, faults and record not applicable.

.. code-block:: text

   setup/func/SS    0.052594 ns  u_header_builder.identification_e5[0]$_DFF_P_/QN to u_header_builder.patch_sum_e6[14]$_DFF_P_/D
   setup/shift/SS   0.67871 ns   ahb_rst_n to u_ahb_reset_sync.first_stage$_DFF_P_/D
   hold/func/FF     0.008247 ns  g_header[2].u_collar.config_wdata_q[161]$_DFF_P_/QN to g_header[2].u_collar.config_wdata_q[195]$_DFF_P_/SI
   port_skew/func/SS/core_clk 0.0097167 ns (at most 0.04); slew/func/TT 41.984 ps (at most 60)
   power 183.3 mW (TT, workload), leakage 2.93 mW; drop/VSS 1.5164 %, drop/VDD 1.2804 %
   frozen 14 of 14 (clock tree, base layers, V5 to M9: 0 changes); goals 10 of 10: cells added, removed, moved, resized 0, nets rerouted 132 (at most 132)

On the same layout ``make metal-signoff-own`` passed 14 of 14 (clock tree 294.1 ps and 34.7 ps, clock slew 55.2 ps at the slow corner, arrival tables within 0.1 ps of release 1.3's, 16 chains of 947 to 951 flops, the spare check with the used spares excepted); ``make metal-cases`` 8 of 8 (the mapping's stop above M5 and its clean pass, the reset check on an undriven first stage and its clean pass, the mask list on a moved flop, a moved macro and an M6 rectangle, and its clean pass on an M2 rectangle); ``make metal-handoff-check`` 4 of 4; the mask list changed V1, M2, V2, M3, V3, M4, V4 and M5 only, with 33 new M1 via pads inside cell pins (M1 drawing unchanged); both pictures were drawn again.

R64 and R65: release runs
-------------------------

``signoff run signoff/fragment_engine_1g25_spares.toml --release -j 4`` at ``2a915b3`` on release 1.3's new layout, 43 minutes:

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       2 of 2 items passed
   PASS  record       28 of 28 items passed
   SIGNOFF PASS fragment_engine_1g25_spares: 32 passed; not applicable: antenna, levels

The two faults are release 1.3's: the east arrival check fails on a table 6 ps late, and the spare check on two held M2 wires over a spare output.

``signoff run signoff/fragment_engine_1g25_metal.toml --release -j 4`` at ``2a915b3`` on release 1.4's new layout, 84 minutes beside CI: SIGNOFF PASS, 32 passed, antenna and levels not applicable; faults 3 of 3 (a fail OR that leaves out one macro, a tapped net with an M6 wire and a V5 via, a GDS with one flop moved), record 28 of 28.

R66: CI
-------

``.ci/run`` on a clean clone of ``2a915b3`` with the shared folder beside it and an empty ``HOME``: 21 of 21 steps passed, exit 0, in 27 minutes (11:07 to 11:34 UTC), with release 1.4's release run R65 beside it for all of that time. Later commits change only documents and run records.

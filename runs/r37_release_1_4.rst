Release 1.4: revision 1.4 as a metal-only fix on release 1.3
==============================================================

Revision 1.4 gives the chip's software the result of the memory BIST in ``STATUS`` (bit 1 done, bit 2 fail) and reads ``ID`` 0x4645_0104. It is made in metal alone on release 1.3's final layout (final DEF ``eec7da80...eeaa003e``): every cell keeps its name, master and place, and only V1 to M5 change. The specification gives the design (*Fragment engine specification*, section *Revision 1.4 (release 1.4)*). The layout took seven builds of ``make metal-gds`` from release 1.3's final DEF, each a minute or two at 8 threads, while the mapping was written; the table below gives the builds that decided something.

Mapping and layout builds
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 50 45

   * - Build
     - What changed
     - Result
   * - 1
     - first mapping: the read data bits 0 to 2 changed at their D inputs
     - the mapping stopped: the D net of read data bit 2 (``_024000_``) has wires on M6 and V5
   * - 2
     - the read data AND gates of bits 1 to 7 and 9 fed through the bridge's read strobe buffer and a mask on each gate's other input; each synchronizer pair stitched into one chain link
     - 0 markers, final checks clean; sign-off timing (``--only``): setup -51.7 ps from ``ahb_haddr[12]`` to ``hrdata[3]`` through the ID read net, fanout 34 and 33 on two scan-enable nets, hold +4.3 ps on the new stitch out of the fail OR register
   * - 3
     - fabric read made beside the AHB slave's decode and buffered once to the read data gates, the strobe buffer fed by one OAI22, a delay buffer on each stitch out of the new flops, scan-enable nets kept under 32 loads; routed on M2 to M4 as a trial
     - read paths met; setup -45.5 ps on the fail OR tree (six two-input gates in a row, each placed on the free spare nearest the middle of its inputs, with long hops)
   * - 4 to 6
     - fail OR built one level at a time, nearest pairs first, with a buffer on every input that has more than 50 um to go, and its register on the spare flop nearest the root
     - fail OR path +192.7 ps in our own timing at the slow corner; arrival table within 0.2 ps of release 1.3's on M2 to M4 as on M2 to M5, so the fix is routed on M2 to M5 as planned
   * - 7
     - the constraints name the new fail OR register (``spare_c26_sdfhx1_0``), and the mapping checks them
     - final layout of R37

The final mapping uses 55 of the 840 spares: the four ``ahb_clk`` spare flops of clusters 0 and 1 and one ``core_clk`` spare flop (``spare_c26_sdfhx1_0``), 28 gates of the fail OR (18 two-input gates, 3 inverters, 3 INVx2 and BUFx2 repeaters among them), 19 gates of the read data, and 3 BUFx2 stitch delays. It changes the pins of 132 nets, of which 122 are routed again and 10 are left with one pin.

The equivalence run of the grade's and the patched synthesized netlists (``make metal-changed``, register-paired sweep with a placeholder for each new register in the grade's netlist) lists eight registers:

.. code-block:: text

   new registers: 5, given placeholders in the grade's netlist
   Verdict: INCONCLUSIVE (exit 2): points-left under the pairs that names give, 8 compare points seem to differ and 0 are not decided
   bist_pass$_DFF_P_
   u_ahb_slave.done_first_n$_DFF_P_
   u_ahb_slave.done_second$_DFF_P_
   u_ahb_slave.hrdata[0]$_DFF_P_
   u_ahb_slave.hrdata[1]$_DFF_P_
   u_ahb_slave.hrdata[2]$_DFF_P_
   u_ahb_slave.pass_first_n$_DFF_P_
   u_ahb_slave.pass_second$_DFF_P_

R37: whole sign-off
-------------------

``signoff run signoff/fragment_engine_1g25_metal.toml -j 4 --record`` at ``46d9687`` on the final layout (final DEF ``b1b0dfed...b7a3141e``), 50 minutes:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  frozen       14 of 14 items passed, 210 s
   PASS  crossings    12 of 12 items passed, 552 s
   PASS  electrical   28 of 28 items passed, 842 s
   PASS  slack        54 of 54 items passed, 850 s
   PASS  rtl          7 of 7 items passed, 1020 s
   PASS  equiv        6 of 6 items passed, 1040 s
   PASS  bench        16 of 16 items passed, 1658 s
   PASS  gatesim      24 of 24 items passed, 2201 s
   PASS  drc          3 of 3 items passed, 2988 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS fragment_engine_1g25_metal: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (R37)
     - Release 1.3 (R32)
   * - Setup, slow corner (func, bist / shift)
     - +60.2 ps / +683.1 ps
     - +60.6 ps / +683.1 ps
   * - Hold, fast corner
     - +4.4 ps (``pacer_stream[2]`` to ``u_request_input.request_stream[2]``)
     - +5.1 ps (the same path)
   * - Cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 132 (goal at most 132)
     - \-
   * - Clock latency, skew, clock-pin slew
     - 270.0 ps, 38.7 ps, 42.1 ps
     - 269.9 ps, 38.7 ps, 42.1 ps
   * - Power, leakage (typical, estimates)
     - 183.31 mW, 2.94 mW
     - 183.3 mW, 2.94 mW
   * - Static IR drop (estimate)
     - 1.52%
     - 1.52%
   * - Placed cells, utilization
     - 60,104, 57.5%
     - 60,104, 57.5%

The frozen check held ports, pins, pin order, outline, the clock tree and the base layers to release 1.3's final DEF, and every wire, via and fill shape on V5, M6, V6, M7, V7, M8, V8 and M9. Sign-off's equivalence check proved the final netlist equal to the patched synthesis, the spare flops matched to the new registers, and its gate-level runs passed all twelve bench tests on the final netlist, the status and stuck runs among them. The crossings check took the two new synchronizers as scheme synchroniser in func and bist.

The worst hold path is untouched by the fix, but its slack fell by 0.7 ps. Its port budget counts from the register nearest the mean clock arrival, which sign-off picks afresh on each layout. The fix's wires couple onto clock wires and move arrivals by up to 0.2 ps (the arrival tables), enough for sign-off to pick another register, 0.5 ps earlier, and the capture clock at the flop is 0.2 ps later. The new scan stitches hold with +13.8 ps or more at the fast corner in our own timing with the same extraction (``spare_c00_sdfhx1_1/SI`` the least).

R38: own checks, bad inputs and hand-off
----------------------------------------

``make metal-signoff-own`` at ``46d9687`` passed 13 of 14: the utilization check looked for a placed DEF in the revision's build folder, which has none. It reads release 1.3's placement since the next commit, and then passed (SLVT 0.00% of 55,794 placed cells, 4.58% of 60,104 final cells, utilization 57.54%). The other thirteen:

.. code-block:: text

   PASS  reset: RTL, synthesized and final netlists (24 known ID and STATUS reads in each)
   PASS  clock tree (slow): insertion at most 294.7 ps, skew at most 34.3 ps, limits 350 and 80 ps
   PASS  clock slew (slow): worst 57.2 ps against 60.0 ps
   PASS  bist: 5130 cycles (limit 39999), a stuck bit flagged alone on 22 of 22 macros
   scan chains: 16, 15164 flops, lengths 947 to 951 (spread 0.4%), 14 lockup latches
   SCAN PASS: 16 chains, 1910 shift cycles and one capture
   PASS floorplan check on build/fragment_engine_1g25_metal/final/fragment_engine.def
   PASS  east arrival: within 5.0 ps of release 1.0 at the slow, typical and fast corners
   PASS  arrival tables: 3 corners, largest difference 0.2 ps (tolerance 0.5 ps) against doc/clock_arrival_1g25_spares.rst
   SPARES PASS (55 used spares excepted by name; no unused spare under two held M2 wires, 15 under one)
   masks changed: V1, M2, V2, M3, V3, M4, V4, M5
   mask_list: PASS in 320 s

The mask list compares release 1.3's and 1.4's GDS layer by layer:

.. code-block:: text

   layer             gds     before   after    xor_polygons  xor_area_um2  result
   M1 drawing        19/0    1328227  1328262  0             0.0000        same drawing, +35 shapes
   V1 drawing        21/0    3443409  3443444  575           0.1863        changed
   M2 drawing        20/0    883012   883151   533           2.0424        changed
   V2 drawing        25/0    387302   387365   711           0.2304        changed
   M3 drawing        30/0    726538   727031   642           3.0776        changed
   V3 drawing        35/0    191992   192221   639           0.2760        changed
   M4 drawing        40/0    367956   369275   564           23.8478       changed
   V4 drawing        45/0    168999   169630   645           0.3715        changed
   M5 drawing        50/0    229676   230645   302           32.4958       changed

The 35 new M1 shapes are the M1 pads of new V1 vias, which lie inside the cells' M1 pins, so the M1 mask is unchanged. Every other layer, the cell layers and V5 to M9 among them, is the same, and all 180,106 placed cells keep their master and place.

Bad inputs (``make metal-cases``): the mapping passes on release 1.3's layout and stops on the copy with an M6 wire and a V5 via on the done register's output (``metal_map: FAIL _015156_ changes pins and has shapes on ['M6', 'V5']``); the reset check passes on revision 1.4's RTL and fails on the copy whose done synchronizer's first stage reads an undriven net (``RESET FAIL: 16 unknown samples, the first STATUS read data at 93.371 ns``); the mask list fails on a moved flop, a moved macro and an M6 rectangle, and passes on an M2 rectangle with M2 listed.

``make metal-handoff-check``: the LEF, the Liberty views, the written constraints and the four tables read back, 4 of 4.

R39: worst paths
----------------

``make paths`` on the final layout (fresh extraction, as sign-off's): setup +60.2 ps register to register in the header builder (the same path as release 1.3), +88.1 ps at a port, hold +4.4 ps on the pacer path, all equal to R37. The fail OR path from ``g_header[1].u_collar.fail_q`` to ``spare_c26_sdfhx1_0`` has +192.7 ps at the slow corner (our own timing, func), and the read data paths from the address pins +388.1 ps (``ahb_haddr[12]`` to ``hrdata[3]``).

R40: released layouts
---------------------

After release 1.4 was built, ``make gds eco grade-gds spares-gds`` reran no stage (15 s), and the four final DEFs kept their checksums: ``2ab629e4...0eeeacec``, ``639bb991...86e520bd``, ``7377a3c6...8b0a5dc6`` and ``eec7da80...eeaa003e``.

R41: release run
----------------

``signoff run signoff/fragment_engine_1g25_metal.toml --release -j 4`` at ``91516c6`` on the same layout (final DEF ``b1b0dfed...b7a3141e``), 60 minutes beside CI and R42. A first start at ``1ead379`` was stopped after 35 s: a trial of the moved-cell fault's input in a copy of the project showed that the layout writer would not write a file named ``fragment_engine.gds.moved``, and ``91516c6`` names it with the GDS extension.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  frozen       14 of 14 items passed
   PASS  slack        54 of 54 items passed, 1132 s
   PASS  gatesim      24 of 24 items passed, 2323 s
   PASS  mutants      2 of 2 items passed, 3079 s
   PASS  drc          3 of 3 items passed, 3101 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       3 of 3 items passed, 495 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS fragment_engine_1g25_metal: 32 passed; not applicable: antenna, levels

The three release faults are a patch copy whose fail OR leaves out template macro 13 (the bench's stuck test fails with ``STATUS should be 0x00000004``), release 1.3's final DEF with an M6 wire and a V5 via on the done register's output net (the mapping stops), and release 1.4's GDS with one flop moved by a site (the mask list fails on the cell layers and the placed cell).

``make ci`` on a clean clone of ``1ead379`` with the shared folder beside it and an empty ``HOME`` passed 17 of 17 steps in 1,508 s, with R41 and R42 beside it; revision 1.4's bench and release 1.3's final layout with the mapping's bad input are the new steps. ``91516c6`` changes only the release fault's make target.

R42: make signoff from a clean checkout
---------------------------------------

One ``make signoff`` on a clean clone of the release commit ``91516c6``, with an empty build folder and an empty ``HOME``, started at 21:40 beside R41 and CI. It rebuilt the five layouts in 41 minutes with final DEFs equal to main's (``2ab629e4...0eeeacec``, ``639bb991...86e520bd``, ``7377a3c6...8b0a5dc6``, ``eec7da80...eeaa003e`` and ``b1b0dfed...b7a3141e``), then ran the sign-off command on release 1.0 and revision 1.1 side by side, on the grade and release 1.3 side by side, and on release 1.4, at 4 threads each, followed by the own checks and bad inputs:

.. code-block:: text

   SIGNOFF PASS fragment_engine: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS fragment_engine_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS fragment_engine_1g25: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS fragment_engine_1g25_spares: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS fragment_engine_1g25_metal: 31 passed; not applicable: antenna, levels, faults
   own checks: 9 passed, 0 failed
   own checks: 10 passed, 0 failed
   own checks: 11 passed, 0 failed
   own checks: 12 passed, 0 failed
   spare cases: 11 passed, 0 failed
   own checks: 14 passed, 0 failed
   metal map cases: 2 passed, 0 failed
   metal reset cases: 2 passed, 0 failed
   ok    moved_cell, moved_macro, m6_box (exit 1), m2_box (exit 0)
   make signoff exit 0 after 13892 s

The grade's bad inputs stopped synthesis and all eleven layout stages and views. The record check of every configuration passed against the committed rows, release 1.4's among them. The run took 232 minutes, 87 more than R36's four layouts: release 1.4's sign-off run alone took about 55 minutes, and its own checks and bad inputs about 20.

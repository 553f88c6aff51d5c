Integration notes
=================

The fragment engine is the transmit stage of one 400GbE tester port. It is one flat hardened ASAP7 block, clocked at 1.125 GHz, that sends one 64-byte beat a cycle to its MAC on the east edge. The tester chip places eight copies, one for each port. Each copy has its own pacer on the west edge, AHB-Lite fabric port on the north edge and test ports on the south edge, and the copies share no signal. The behaviour at the ports is defined in the interface note (*Fragment engine interface*), and the BIST and scan procedures in *BIST and scan access*.

Views
-----

We write every view from the final layout. Figures in the timing views that involve the macros rest on the macros' typical-only Liberty and are estimates at the slow and fast corners.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - Where
     - Notes
   * - GDS
     - ``build/fragment_engine/final/fragment_engine.gds``
     - Checked by the kit's DRC and LVS at sign-off
   * - Layout (DEF)
     - ``build/fragment_engine/final/fragment_engine.def``
     - Pin shapes and positions, as in the pin order table
   * - Netlist
     - ``build/fragment_engine/final/fragment_engine.v``
     - With the scan chains, lockup latches and clock tree
   * - LEF abstract
     - ``build/fragment_engine/views/fragment_engine.lef``
     - Outline, pins, obstructions and the M9 supply pins, mirrorable about X
   * - Liberty
     - ``build/fragment_engine/views/fragment_engine_CORNER.lib``
     - One view for each corner (slow, typical, fast), each written in a session of its own
   * - Parasitics (SPEF)
     - ``build/fragment_engine/final/fragment_engine_CORNER.spef``
     - One file for each corner (slow, typical, fast)
   * - Constraints
     - ``build/fragment_engine/final/fragment_engine_MODE.sdc``
     - One file for each mode (func, shift, bist), written from ``constraints/fragment_engine.sdc`` with the tree built
   * - Chain description
     - ``build/fragment_engine/scan/chains.txt``
     - Order of every chain, flop by flop
   * - Tables
     - ``build/fragment_engine/handoff/``
     - East-edge pin order, clock arrival and scan chains, as committed in the notes

Revision 1.1
~~~~~~~~~~~~

Revision 1.1 (see the revision history in the interface note) is an ECO on the final database of release 1.0. Its views lie under ``build/fragment_engine_eco/`` with the same names as above, in ``final/``, ``views/`` and ``handoff/``, and its chains are those of ``build/fragment_engine/scan/chains.txt``. ``make handoff`` builds the views of both revisions, and ``make handoff-check`` reads both back. The revision keeps the outline, the pins and their order, the clock tree and every cell of release 1.0 in its place, which sign-off's frozen check compares with the release's final DEF. Its east-edge pin order, clock arrival and scan chain tables equal the release's, so the MAC's tree, the chip's pin plan and the test controller need no change. Only the netlist, GDS, parasitics and the timing of the AHB read data change. The figures in these notes are release 1.0's unless a figure names revision 1.1.

1.25 GHz grade
~~~~~~~~~~~~~~

The 1.25 GHz grade is revision 1.1 laid out again with ``core_clk`` at 0.800 ns (1.25 GHz) in the same slot as release 1.0. The specification gives what changes (*Fragment engine specification*, section *The 1.25 GHz grade*). Its views lie under ``build/fragment_engine_1g25/`` with the same names as above, in ``final/``, ``views/`` and ``handoff/``. ``make grade-handoff`` builds them, and ``make handoff-check`` reads them back together with the release's and the revision's.

- **Slot.** The outline, every pin with the M9 supply straps, and the east pin order are release 1.0's, which sign-off's frozen check compares with the release's final DEF. The chip's pin plan, its grid at the straps and the MAC's wiring order need no change. The cells, wires, scan chains and clock tree are new.
- **Scan chains.** The 16 chains are stitched again for the new placement. Their order is in ``build/fragment_engine_1g25/scan/chains.txt``, and the table *Scan chains, 1.25 GHz grade* replaces *Scan chains* for this grade. ``make grade-handoff-docs`` copies it and the arrival table into ``doc/``.
- **Clock arrival.** The table *Core clock arrival at the east edge, 1.25 GHz grade* gives the grade's mean arrival at the east-edge registers. It stays within 5 ps of release 1.0's table at each corner (``make grade-check-east-arrival``), so the MAC's tree can keep release 1.0's arrival.
- **Timing views.** The Liberty views hold the core clock at 0.800 ns. One view is written for each corner, each in a session of its own, from the functional constraints without the ports' driving cell, as for the release.
- **Power.** The power and leakage figures are estimates, since the macros have typical-only views and each macro is counted at 3.34 mW at full rate. The first grade layout (run R24) draws 182.8 mW in the workload and leaks 2.93 mW, both at the typical corner. At 182.8 mW a copy draws about 261 mA at the 0.7 V of sign-off's IR analysis, and eight copies about 1.46 W against about 1.32 W for release 1.0. The chip's grid from the bumps to the straps must carry this current, and the final figures are in the table below.

Results
"""""""

The grade's figures come from its whole sign-off run R26 and the own checks on the same layout, and revision 1.1's from its released runs R19 to R22. Clock insertion and skew are the own clock tree check's, at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision 1.1
     - 1.25 GHz grade
   * - Setup slack, slow corner
     - +66.3 ps
     - +71.4 ps
   * - Hold slack, fast corner
     - +8.6 ps
     - +8.2 ps
   * - Power, workload, typical corner (estimate)
     - 164.7 mW
     - 182.8 mW
   * - Current for each copy at 0.7 V (estimate)
     - 235 mA
     - 261 mA
   * - Leakage, typical corner (estimate)
     - Not recorded
     - 2.94 mW
   * - Static IR drop, worst rail (estimate)
     - 1.92% (``VSS``)
     - 1.52% (``VSS``)
   * - SLVT share
     - 0%
     - 6.6%
   * - Clock insertion, skew
     - 296.7 ps, 28.4 ps
     - 301.6 ps, 27.2 ps
   * - East-edge mean arrival, slow, typical, fast
     - 256.1, 192.0, 155.5 ps
     - 259.0, 192.2, 153.9 ps
   * - Placed cells
     - 58,995
     - 58,771
   * - Utilization, final
     - 57.4%
     - 57.1%

Release 1.3
~~~~~~~~~~~

Release 1.3 is the 1.25 GHz grade laid out once more with spare cells for metal-only fixes (*Fragment engine specification*, section *Spare cells (release 1.3)*). Its function, netlist before layout, constraints, timing views and port budgets are the grade's. Its views lie under ``build/fragment_engine_1g25_spares/`` with the same names as above, in ``final/``, ``views/`` and ``handoff/``, and ``make spares-handoff`` builds them. Release 1.3 is the grade's tape-out base; release 1.2 stays buildable as the grade without spares.

- **Slot.** The outline, every pin with the M9 supply straps, and the east pin order are release 1.0's, which sign-off's frozen check compares with release 1.0's final DEF. The copies are placed as before.
- **Clock arrival.** The table *Core clock arrival at the east edge, release 1.3* gives this layout's mean arrival at the east-edge registers, 256.0, 192.4 and 155.9 ps at the slow, typical and fast corners (-0.1, +0.4 and +0.4 ps), within 5 ps of release 1.0's table at each corner (``make spares-check-east-arrival``). The MAC's tree keeps release 1.0's arrival. The core-clock root is the tree builder's own ``BUFx24``, since the layout met the table without a resize.
- **Scan chains.** The 16 chains are stitched again for this placement, and the table *Scan chains, release 1.3* gives them. The spare flops are outside the chains, and the test controller must treat them as untestable (*BIST and scan access*, section *Spare flops of release 1.3*).
- **Spares.** The table *Spare cells, release 1.3* lists every spare cell with its instance, cell, place and clock. There are 60 clusters of 14 LVT cells each (840 cells), every standard-cell site lies within 25 um of one (the farthest, 23.1 um), and every spare keeps a free site on each side and free M2 over its sites. A fix routes to a spare output after cutting nothing; to use a spare input it cuts the input from its cluster's tie net. A fix that uses a spare flop stitches it into the nearest chain and moves its SE to that chain's scan enable, and the chain description and patterns must then be generated again. The spare flops of each cluster hang on a leaf buffer of their own (``clkbuf_spare_cNN``) on an ungated branch of ``core_clk``, or of ``ahb_clk`` for clusters 0 and 1, beside the AHB slave and the bridge.
- **Power.** Sign-off's power run R60 on the final layout reads 183.3 mW in the workload at the typical corner, 0.5 mW over the grade, and 2.93 mW of leakage, both estimates. A copy draws about 262 mA at 0.7 V, and eight copies about 1.47 W. The static drop is 1.52% on ``VSS`` and 1.28% on ``VDD`` (estimates), at the west state macro as in the grade.

.. figure:: ../runs/fragment_engine_1g25_spares.png
   :width: 60%

   The spare clusters of release 1.3 in red over the final layout, each marked by its number (an A marks the two clusters on ``ahb_clk``).

Release 1.4
~~~~~~~~~~~

Release 1.4 is revision 1.4, a metal-only fix on release 1.3 that lets software read the memory BIST result (*Fragment engine specification*, section *Revision 1.4 (release 1.4)*). Every cell of release 1.3 keeps its name, master and place, fill and fillers included, and only the layers from V1 to M5 change. Its views lie under ``build/fragment_engine_1g25_metal/`` with the same names as above, in ``final/``, ``views/`` and ``handoff/``. ``make metal-handoff`` builds them, and ``make metal-handoff-check`` reads them back.

- **Registers.** ``ID`` reads 0x4645_0104. ``STATUS`` bit 1 shows that the BIST has finished and bit 2 that it has found a fault, two to three ``ahb_clk`` cycles after the test pins show it, and both bits read 0 outside BIST mode (interface note, section *AHB slave*). The test pins and the BIST procedure do not change.
- **Slot and timing.** The outline, every pin with the M9 supply straps and the east pin order are release 1.3's, which sign-off's frozen check compares with release 1.3's final DEF. No pin and no port budget changes. The written constraints add the two new crossings into ``ahb_clk``, which lie inside the block, each bounded by one core period. The fix's gates lie on paths from the AHB inputs to the read data registers, so the AHB input arcs of the timing views can move, within the 1.0 ns budget that sign-off holds them to. No other change of the timing views is expected.
- **Clock arrival.** The clock tree keeps its cells, wires and sinks. The table *Core clock arrival at the east edge, release 1.4* differs from release 1.3's by at most 0.1 ps in any column, from new wires that couple onto clock wires, and its east-edge means are release 1.3's (256.0, 192.4 and 155.9 ps). ``make metal-arrival-as-1-3`` holds every figure of the table within 0.5 ps of release 1.3's, and ``make metal-check-east-arrival`` the east-edge means within 5 ps of release 1.0's. The MAC's tree keeps release 1.0's arrival.
- **Scan chains.** The five spare flops that the fix uses are stitched into chains 1 and 7, which now hold 951 and 949 flops. The table *Scan chains, release 1.4* gives the chains, and the test controller's patterns must be generated again from this netlist (*BIST and scan access*, section *Spare flops of release 1.4*).
- **Spares.** The fix uses 55 of the 840 spares (5 flops and 50 gates), and 785 are left. The table *Spare cells, release 1.4* marks each used spare with its use. The fabric domain had four spare flops, in clusters 0 and 1, and the fix uses all of them, so no spare flop on ``ahb_clk`` is left. A later fix that needs a new ``ahb_clk`` register cannot be made in metal alone on this layout.
- **Masks.** Only the masks from V1 to M5 may change. ``make metal-masks`` (``scripts/mask_list.py``) compares release 1.3's and release 1.4's GDS layer by layer and fails if any layer outside V1 to M5 differs. It is seen to fail on a GDS with one cell moved. The list below is its result on the two final layouts.

.. code-block:: text

   layer             gds     before   after    xor_polygons  xor_area_um2  result
   M1 drawing        19/0    1330591  1330624  0             0.0000        same drawing, +33 shapes
   V1 drawing        21/0    3444400  3444433  519           0.1682        changed
   M2 drawing        20/0    885075   885242   517           1.7635        changed
   V2 drawing        25/0    388261   388367   662           0.2145        changed
   M3 drawing        30/0    727364   727989   597           2.9496        changed
   V3 drawing        35/0    191795   192055   598           0.2583        changed
   M4 drawing        40/0    367637   369147   597           23.7946       changed
   V4 drawing        45/0    168988   169704   736           0.4239        changed
   M5 drawing        50/0    229732   230828   348           33.6106       changed
   masks changed: V1, M2, V2, M3, V3, M4, V4, M5

The masks to make again are V1, M2, V2, M3, V3, M4, V4 and M5. The 33 new M1 shapes are the M1 pads of new V1 vias and lie inside the cells' M1 pins, so the M1 mask is unchanged, as is every other layer, and all 180,937 placed cells keep their master and place (run R63).

Release 1.5
~~~~~~~~~~~

Release 1.5 is the compact derivative, revision 1.5's function laid out afresh for a derivative chip in a smaller 3:2 outline, with spare cells (*Fragment engine specification*, sections *Revision 1.5* and *The compact derivative (release 1.5)*). Its ports, registers, clocks, port budgets, resets and test procedures are release 1.4's. Software sees the same ``STATUS`` bits, ``ID`` reads 0x4645_0105, and a template or header access takes one ``core_clk`` cycle longer, so that a write that ends with OKAY has always reached the macro. Its views lie under ``build/fragment_engine_compact/`` with the same names as above. ``make compact-handoff`` builds them, and ``make compact-handoff-check`` reads them back with the checks of *Read-back checks* (LEF abstract, timing views, constraints) and compares its four tables with the committed ones.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - View
     - Where
     - Notes
   * - GDS
     - ``build/fragment_engine_compact/final/fragment_engine.gds``
     - Checked by the kit's DRC and LVS at sign-off
   * - Layout (DEF)
     - ``build/fragment_engine_compact/final/fragment_engine.def``
     -
   * - Netlist
     - ``build/fragment_engine_compact/final/fragment_engine.v``
     - With the scan chains, lockup latches, clock tree and spare cells
   * - LEF abstract
     - ``build/fragment_engine_compact/views/fragment_engine.lef``
     -
   * - Liberty
     - ``build/fragment_engine_compact/views/fragment_engine_CORNER.lib``
     - Slow, typical and fast, each written in a session of its own
   * - Parasitics (SPEF)
     - ``build/fragment_engine_compact/final/fragment_engine_CORNER.spef``
     - Slow, typical and fast
   * - Constraints
     - ``build/fragment_engine_compact/final/fragment_engine_MODE.sdc``
     - func, shift and bist, written from ``constraints/compact/fragment_engine_compact.sdc``
   * - Chain description
     - ``build/fragment_engine_compact/scan/chains.txt``
     -
   * - Tables
     - ``build/fragment_engine_compact/handoff/``
     - ``east_pin_order.rst``, ``clock_arrival.rst``, ``scan_chains.rst`` and ``spare_cells.rst``

The four tables are generated from the final layout and committed with the notes by ``make compact-handoff-docs``. Sign-off compares each committed table with the one built from the layout (``[[rebuilt]]``).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Table
     - Committed as
   * - East-edge pin order of release 1.5
     - ``doc/east_pin_order_compact.rst``
   * - *Core clock arrival at the east edge, release 1.5*
     - ``doc/clock_arrival_compact.rst``
   * - *Scan chains, release 1.5*
     - ``doc/scan_chains_compact.rst``
   * - *Spare cells, release 1.5*
     - ``doc/spare_cells_compact.rst``

These change from release 1.4:

- **Outline.** The die is 169.290 by 253.800 um instead of 184.734 by 274.860 um, still 3:2 with the long edges east and west. The derivative does not fit release 1.0's slot and is placed in a slot of the derivative chip. A copy may be placed as drawn (R0) or mirrored about its horizontal axis (MX), as *Placing the copies* describes.
- **Pins.** Every pin keeps its edge and the data flow is release 1.0's, but the places follow the shorter edges. The east pins keep release 1.0's order from north to south, so the MAC's connection list is unchanged. They span 117.924 um of the east edge at a mean pitch of 0.225 um, against 138.932 um and 0.266 um before, with ``core_clk`` and ``core_rst_n`` at the middle. The chip's pin plan must take the places from the east-edge pin order of release 1.5, not from release 1.0's table.
- **Supply pins.** The block is fed at eight ``VDD`` and eight ``VSS`` straps on M9, 1.6 um wide at a pitch of 22.38 um, against nine of each at 21.6 um before. The chip's grid must meet them at their new places. Below M9 the grid is the 1.25 GHz grade's, with M8 straps at 10.8 um.
- **Clock arrival.** The derivative chip places its own MAC, so the mean arrival at the east-edge registers is published in the table *Core clock arrival at the east edge, release 1.5* and is not held to release 1.0's. The MAC's tree on that chip must be built to this table, as *Balance with the MAC* describes.
- **Scan chains.** The 16 chains are stitched for the new placement, and the table *Scan chains, release 1.5* gives them. Revision 1.4's five registers are ordinary synthesized registers here, stitched like any other, so the patterns must be generated from this netlist (*BIST and scan access*, section *Release 1.5*).
- **Spares.** The table *Spare cells, release 1.5* lists every spare cell with its instance, cell, place and clock. There are 55 clusters of 14 LVT cells (770 cells). Four of them, beside the AHB slave and the bridge, hang on ``ahb_clk`` and hold eight spare flops, so a later fix that needs new fabric-domain registers can again be made in metal alone, which release 1.4 cannot. A fix uses the spares as described for release 1.3.
- **Constraints.** The written constraints come from the derivative's own. They add the fanout limit of 32 and bound revision 1.4's two crossings into ``ahb_clk`` by one core period, naming them by their synthesized registers. No port budget changes.

Figures
"""""""

The die size and area follow from the derivative's outline. Cells, utilization, SLVT share, clock tree and chains come from our own checks on each final layout, those of release 1.4 from run R63 and those of release 1.5 from run R53. Clock insertion and skew are at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Die
     - 184.734 by 274.860 um
     - 169.290 by 253.800 um
   * - Die area
     - 50,776 um2
     - 42,965.8 um2 (15.4% less)
   * - Core
     - 180.4 by 270.5 um
     - 164.970 by 249.480 um
   * - Cells, final layout
     - 59,994
     - 60,696
   * - Utilization, final
     - 57.41%
     - 68.17%
   * - SLVT share
     - 5.77%
     - 3.44%
   * - Clock insertion, skew
     - 294.1 ps, 34.7 ps
     - 295.5 ps, 67.1 ps
   * - Scan chains
     - 947 to 951 flops, 14 lockup latches
     - 947 to 948 flops, 12 lockup latches

The sign-off run R52 on the final layout gives the timing, power and IR figures. Power, IR drop and the paths through the macros rest on the macros' typical-only views, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Figure
     - Release 1.5
     - Limit
   * - Setup slack, slow corner
     - +63.7 ps (bist), +66.3 ps (func)
     - 0 ps
   * - Setup slack in shift, slow corner
     - +735.3 ps
     - 0 ps
   * - Hold slack, fast corner
     - +6.4 ps
     - 0 ps
   * - Clock port skew, slow corner
     - 15.1 ps
     - 44.4 ps
   * - Clock-pin slew, typical corner
     - 38.4 ps
     - 60 ps
   * - Power, workload, typical corner (estimate)
     - 165.2 mW, of it 141.4 mW in the macros
     - \-
   * - Leakage, typical corner (estimate)
     - 2.93 mW
     - \-
   * - Static IR drop (estimate)
     - 1.38% on ``VSS``, 1.16% on ``VDD``, worst at ``g_state[1]``
     - 2% per rail

Supply current and pins
"""""""""""""""""""""""

A copy draws about 236 mA at the typical corner's 0.70 V (165.2 mW over 0.70 V), and eight copies about 1.32 W. This is an estimate, because it rests on the macros' typical-only power. BIST runs all 22 macros at once, and the 3 mW that sign-off counts for each macro already assumes that.

The supply pins are the 16 M9 straps, eight for ``VDD`` and eight for ``VSS``, each 1.6 um wide and running from y 2.151 to 251.649 um. Their centres in the final layout, drawn as R0, are these. A copy placed MX keeps the same x places.

======= ======================================================================
Net     Strap centres, x (um)
======= ======================================================================
``VDD`` 4.160, 26.540, 48.920, 71.300, 93.680, 116.060, 138.440, 160.820
``VSS`` 6.760, 29.140, 51.520, 73.900, 96.280, 118.660, 141.040, 163.420
======= ======================================================================

Read-back
"""""""""

``make compact-handoff-check`` read the views of the final layout back in run R53 and passed 4 of 4. The LEF abstract matches the layout, the Liberty views at the three corners are at most 0.26 ps optimistic against flat timing, the written constraints of the three modes match their source, and the four tables equal the committed ones.

Placing the copies
------------------

The outline is a 3:2 rectangle with its long edges east and west, 184.734 um wide and 274.860 um tall (50,776 um2). Signals inside the block use M1 to M7, and M8 and M9 carry its power grid. The block's supply pins are its M9 straps. The pins lie on the sides that the data flow gives:

====== ============================================================
Edge   Pins
====== ============================================================
East   ``mac_*`` outputs, ``core_clk`` and ``core_rst_n``
West   ``pacer_*``
North  ``ahb_*``, with ``ahb_clk`` and ``ahb_rst_n``
South  ``test_*``
====== ============================================================

The east edge must face the MAC, so a copy may be placed as drawn (R0) or mirrored about its horizontal axis (MX). A mirrored copy has its east-edge pin order reversed, position 1 of the pin order table then being the north-east corner. Every other orientation would turn the MAC pins away from the MAC. Place the copies with the chip's macro placer, so that their pins land on the routing tracks, mirrored copies too.

The 524 pins of the east edge (the 522 ``mac_`` outputs, ``core_clk`` and ``core_rst_n``) are spread over the middle band of the edge on M4 and M6. Their order and positions are in the table *East-edge pin order*, which ``make handoff`` generates from the final layout. The MAC's input registers should follow the same order, so that the 512 data wires run straight and at even lengths.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - Clock
     - func and bist
     - shift
     - Pin
   * - ``core_clk``
     - 0.888 ns (1.125 GHz)
     - 10 ns
     - East edge, middle
   * - ``ahb_clk``
     - 2.0 ns (500 MHz), asynchronous to ``core_clk``
     - 10 ns, with the same edges as ``core_clk``
     - North edge, west half

The clock uncertainty is 25 ps for setup and 10 ps for hold in every mode. The block's tree starts at a buffer in the centre of the die. Its insertion delay is at most 350 ps to every flop and macro clock pin, and its skew at most 80 ps, at every corner and in every mode. We measure both on the final layout with extracted parasitics (``make check-clock-tree``).

Balance with the MAC
~~~~~~~~~~~~~~~~~~~~

The MAC takes the 512-bit output synchronously, with no FIFO, so the chip's tree must clock the MAC's input registers at the same time as the block's east-edge output registers. The table *Core clock arrival at the east edge*, which ``make handoff`` generates from the clock tree check of the final layout, gives their mean arrival from the ``core_clk`` pin at each corner: 256.1 ps at the slow, 192.0 ps at the typical and 155.5 ps at the fast corner (run R11). The chip's clock must therefore reach the MAC's registers later than the block's ``core_clk`` pin by that arrival, at each corner. Sign-off's port skew check puts every port register within 13 ps of the block's mean clock arrival at the slow corner, against its limit of 44 ps.

The port budgets below follow from this. The constraints count them from the clock arrival at one register, the one nearest the mean arrival over all the block's registers (macros and clock gates left out), which the timer picks at each corner. Each ``mac_`` output is valid 355 ps before the next rising edge at that reference register and holds for 0 ps after it. The timer takes the reference's late arrival for the 355 ps and its early arrival for the 0 ps.

Let the MAC's registers be clocked ``d`` ps after the reference. The chip's wiring from a ``mac_`` pin to the MAC's register and the MAC's setup time must then fit in ``355 + d`` ps at the slow corner, and the shortest of those wires must cover the MAC's hold time plus ``d`` at the fast corner. A late MAC clock therefore adds to the setup window and must be covered by wire for hold, and an early one takes from the setup window and costs nothing for hold. On releases 1.0 to 1.4 the reference lies later than the east-edge mean, so a MAC clocked at the east-edge mean, as above, is early by the figures below. On release 1.5 it lies earlier, so such a MAC is late by them. They come from ``make port-references`` on the final layouts (run R51, and run R53 for release 1.5) and are midway between early and late, as in the arrival tables.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Layout
     - Reference arrival, slow / typical / fast
     - After the east mean of its own table
     - Late at slow, early at fast
   * - Release 1.0
     - 258.5 / 193.8 / 156.9 ps
     - 2.5 / 1.7 / 1.4 ps
     - 278.5 ps, 145.8 ps
   * - Revision 1.1
     - 258.6 / 193.8 / 157.0 ps
     - 2.5 / 1.8 / 1.5 ps
     - 278.9 ps, 144.9 ps
   * - 1.25 GHz grade
     - 262.3 / 194.2 / 155.4 ps
     - 3.3 / 2.0 / 1.5 ps
     - 282.1 ps, 143.7 ps
   * - Release 1.3
     - 261.1 / 195.9 / 158.6 ps
     - 4.8 / 3.3 / 2.6 ps
     - 281.9 ps, 146.6 ps
   * - Release 1.4
     - 261.2 / 196.0 / 158.7 ps
     - 4.9 / 3.3 / 2.6 ps
     - 282.0 ps, 146.6 ps
   * - Release 1.5
     - 249.1 / 186.5 / 150.9 ps
     - -1.3 / -1.2 / -1.0 ps
     - 269.0 ps, 139.4 ps

The grade and releases 1.3 and 1.4 keep release 1.0's arrival for the MAC's tree, from whose east means (256.1, 192.0 and 155.5 ps) their reference lies between 0.1 ps earlier (the grade at the fast corner) and 6.2 ps later (the grade at the slow corner).

Port budgets
------------

Every budget counts from the clock arrival at the register nearest the mean arrival over the block's registers of the named clock, as *Balance with the MAC* describes. Each input is driven in the block's timing by a ``BUFx2_ASAP7_75t_L`` and each output is loaded with 3 fF.

=============== ============ ============ ============== ===============
Ports           Edge         Modes        Input delay    Output delay
=============== ============ ============ ============== ===============
``pacer_*``     West         func, bist   400 ps         400 ps
``mac_*``       East         func, bist                  355 ps
``ahb_h*``      North        func, bist   1.0 ns         1.0 ns
``test_*``      South        shift        5.0 ns         5.0 ns
=============== ============ ============ ============== ===============

The pacer and MAC ports are timed against ``core_clk`` and the AHB ports against ``ahb_clk``. In func and bist, ``test_mbist_start`` is asynchronous, ``test_mbist_done`` and ``test_mbist_fail`` are read through the test controller's own synchronizer, and the scan ports are not used.

Resets
------

``core_rst_n`` and ``ahb_rst_n`` are active low and asynchronous at the pins. Each is synchronized inside the block into its own domain, and each must be held low for at least 32 ns, with both clocks running. The chip's reset controller may assert and release them at any time and in any order. The interface note (section *Clocks and resets*) gives what a reset of each domain alone does, and the chip needs no sequence between the two.

``test_mbist_mode`` may change only while ``core_rst_n`` is low.

Memory contents
---------------

The 22 macros have no reset and keep their contents through either reset. Their contents are lost in two cases, after which software reloads the template store, the stream headers and the stream state before the port sends traffic:

- a BIST run, which writes every word of every macro
- a scan test, during which the macros are read and written with shifted values

Power
-----

The block is fed at its M9 straps (``VDD`` and ``VSS``). In the functional workload at the typical corner one copy draws 164.7 mW, of which 141.5 mW is in the macros (run R11). The macro figure rests on the macros' typical-only Liberty with 3 mW added for each macro, so it is an estimate, and so are the figures below that build on it.

The block's own static IR drop at the typical corner is 1.51% on ``VDD`` and 1.92% on ``VSS``, against 2% on each rail, worst at the state macro ``g_state[0]`` on the west edge. The drops of the levels add, so the chip's grid from the bumps to these straps must keep within what the chip's budget leaves after the block's 2%.

BIST runs all 22 macros every cycle, and the functional workload nearly as many, so a copy draws about as much in BIST as in the workload. Eight copies in the workload, or in BIST at once, draw about 1.3 W by this estimate.

Test
----

Each copy has 16 scan chains and its own BIST start, done and fail ports, so the copies can be tested one at a time or together. The chain lengths lie within 5% of each other, to match the chip's compression channels for each port. *BIST and scan access* gives the procedures and timing for the test controller.

Read-back checks
----------------

We read every view back as the chip will read it and compare it with the final layout that it was written from. ``make handoff-check`` runs four checks with openroad on the build folder that ``PNR_BUILD`` names and fails if any of them fails. ``make handoff`` builds the three generated tables into ``handoff/`` of that folder, where the sign-off command compares them with the committed ones, and ``make handoff-docs`` copies them into ``doc/``. Each check fails on a bad input of its own (``make handoff-cases``, inputs in ``tests/cases/handoff/``).

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Check
     - Reads
     - Against
     - Fails when
   * - LEF abstract
     - The abstract with the kit's technology LEF alone
     - The final DEF and the committed east-edge pin order
     - The outline differs from the die or lacks ``SYMMETRY X``, a pin differs in direction, layer, position or side, the east pins leave the table's order, ``VDD`` or ``VSS`` is not exactly the M9 straps, or a macro or the core is left open on a layer below M9
   * - Timing views
     - Each corner's Liberty, loaded into a top of its own with the abstract
     - Flat timing of the final netlist with that corner's parasitics under the written functional constraints
     - A figure lies outside the tolerances below, or one side has a path that the other lacks
   * - Constraints
     - Each mode's source constraints, and the file that the final stage wrote for it
     - The final netlist with the slow corner's parasitics, and the written file against the source
     - A constraint names nothing or is dropped, an endpoint has no required time, a register has no clock, or the written file differs from the source in its clocks, its transition limits or its slacks
   * - Tables
     - The east-edge pin order, clock arrival and scan chain tables built from the layout
     - The committed tables
     - Any word differs

An endpoint that only a maximum delay bounds (a reset pin, or a scan input outside shift) has a slack and counts as constrained, as in the flow's reports. So does a pin that the constraints set don't-care (the read-data clock gates' enables in shift). Slacks between registers of the written and the source constraints must agree within 0.2 ps. Slacks at the ports may differ by 10 ps, since the written file fixes the register nearest the mean clock arrival as the router's timer found it, and that timer puts the mean up to 5 ps from openroad's at the slow corner.

Timing views
~~~~~~~~~~~~

Both sides are timed under the same port conditions: every input driven by a ``BUFx2_ASAP7_75t_L``, every output loaded with 3 fF, 5% derates early and late, no clock uncertainty, and port delays of zero against each clock in turn. A figure is the worst slack at one port for one edge at the port, setup or hold, against one clock. We compare every figure of the ports that the constraints time against a clock edge (``pacer_*``, ``mac_*`` and ``ahb_h*``), 2,480 at each corner. The reset pins, ``test_mbist_start``, ``test_scan_in``, ``test_mbist_done`` and ``test_mbist_fail`` are bounded by maximum delays in the constraints, which a view cannot hold, so for them only the presence of arcs is compared. No compared path starts or ends at a macro, so no figure rests on the macros' typical-only view.

The views carry the 5% derates in their setup and hold values and not in their delays. The chip must therefore apply its own derates to the block's view, as its sign-off does to every cell, and the two sides agree only when the derates are set on both.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Figures
     - Tolerance
     - Reason
   * - Outputs
     - 2 ps either way
     - Each clock-to-output arc is the flat path itself, interpolated only along the load
   * - Inputs, view optimistic
     - 5 ps
     - The view lumps the wire from a port to its first cell into a pin capacitance, which moves the driver's delay and slew by a few ps either way. A view that counts the clock port's driving cell into its arcs is 25 ps off, and one that takes another corner's clock-to-output tens of ps.
   * - Inputs, view pessimistic
     - 20 ps
     - The view gives each input one setup and one hold value against all the registers that it reaches, which can only make it pessimistic

The final stage writes the constraints with the drivers named by cell alone, so that a session at any corner can read them.

Results
~~~~~~~

We built the views with ``make handoff`` from the final database of run R11 (clean checkout) and ran ``make handoff-check`` on them. Each bad input of ``tests/cases/handoff/`` fails its check (``make handoff-cases``).

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Result
     - Figures
   * - LEF abstract
     - Pass
     - 184.734 by 274.860 um, 684 signal pins, 524 east pins in the table's order, 9 straps each of ``VDD`` and ``VSS`` on M9, 22 macros and the core covered on M1 to M8
   * - Timing views
     - Pass
     - Outputs within 0.6 ps at every corner, pacer inputs within 0.4 ps. AHB inputs at most 3.3 ps optimistic (``ahb_haddr[9]`` hold at the typical corner, a pin with 10.4 fF of wire behind it) and 14.1 ps pessimistic (``ahb_haddr[12]`` setup at the slow corner).
   * - Constraints
     - Pass
     - Every mode, source and written. The written files count the ``core_clk`` port budgets from ``u_frame_packer.packed_data[135]``, 6 ps from the source's register at the slow corner.
   * - Tables
     - Pass
     - The committed east-edge pin order, clock arrival and scan chain tables equal the ones built from the layout. Sign-off compares them too (``[[rebuilt]]``).

Not checked: the GDS, which the sign-off's DRC and LVS read, the clock pins' insertion and pulse-width arcs of the timing views, and the views' figures at the scan and BIST modes.

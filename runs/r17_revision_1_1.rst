Revision 1.1: the ECO on release 1.0
=====================================

Revision 1.1 clears ``FRAME_COUNT`` on a write and reads ID 0x4645_0101 (interface note, Revision history). It is applied by ``make eco`` to the final database of release 1.0, as the ECO notes in ``eco/`` describe, and judged by ``signoff/fragment_engine_eco.toml``. Each run below rebuilt the ECO from the release's final database of run R11, which a fresh build reproduces with an equal DEF.

R17: a register missing from the list
-------------------------------------

At commit ``136f93a`` the changed registers were read from the equivalence run's list of differences, which named 33: ``frame_count[31:0]`` and ``low_full``. The ECO copied their cones (143 cells) and routed clean, but sign-off's equivalence of the final netlist with the 1.1 synthesized netlist failed:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 1028 s
         fail registers: 1 of 15165 registers' next states differ from the synthesised netlist: u_ahb_slave.hrdata[0]

The AHB read data bit 0 does change, since the ID's bit 0 does. The same equivalence tool, asked for one sweep of every compare point (``search: points``), lists 34 points left, the read data bit among them, where its full search had reported 33 differences and no truncation. The ECO now reads its list from that sweep and stops on any other end or any undecided point (``tools/eqcheck/changed_registers.py``); the excerpt is in the tools notes. The run was stopped after the equivalence check.

R18: a copied gate on a port pin
--------------------------------

At commit ``6cb3b17`` the ECO copied the 34 cones. The first scratch route ended with three end-of-line markers between ``net5387`` and ``net6955`` (``ahb_haddr[12]`` and ``[13]`` behind their buffers) at the pins of the new ``OA21x2`` ``eco__059891_``. Three held M2 wires crossed its site, which left its pins too few tracks. New cells are now kept off sites that two or more held M2 wires cross, during their legalization only, and the route closed in one call. A second pass of the router alone had not mended it (three calls, three markers).

The whole sign-off then failed one item:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 1396 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: ahb_haddr[0]
   SIGNOFF FAIL fragment_engine_eco (not signed off): 29 passed; failed: electrical; not applicable: antenna, levels, faults, record

The patch stage read a port behind its input buffer only when that buffer was a ``BUF`` cell. Repair had made the buffer of ``ahb_haddr[0]`` a pair of inverters (``rebuffer7312``, ``rebuffer7313``), so the copy loaded the port pin itself. A port is now read behind the buffer or inverter pair that its pin drives alone, and the stage stops where there is none. Every other check passed, with the figures of R19.

R19: the ECO signed off
-----------------------

At commit ``fa21edf``, ``signoff run signoff/fragment_engine_eco.toml -j 4 --record`` passed in 2,703 s and wrote the revision's figures into ``runs/signoff.csv``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 762 s
   PASS  electrical   19 of 19 items passed, 889 s
   PASS  slack        54 of 54 items passed, 893 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fragment_engine_eco: 30 passed; not applicable: antenna, levels, faults, record

The ECO's own records (``build/fragment_engine_eco/patch/reports``) and sign-off's frozen figures:

======================== ======== ======== =====================================================
Figure                   Goal     Result   Bound from
======================== ======== ======== =====================================================
cells_added              170      170      the copied cones: 170 cells, no repair buffer
cells_removed            215      142      the release's cones of the 34 registers: 215 cells
cells_resized            0        0        no start cell may change
cells_moved              0        0        no start cell may move
nets_rerouted            523      397      the copy's 170 nets and 72 sources, the release cones' 215 nets and 66 sources
======================== ======== ======== =====================================================

The release's cones hold 215 cells in its final netlist, counted with ``scripts/eco_cones.py`` on that netlist and the same 34 registers; 73 of them, such as the AHB address decode and the port buffers, feed other logic and stay. The 397 rerouted nets are the 255 nets that the scratch session routed (the copy's 170 new nets and 85 existing nets that gained or lost a load: the copy's sources and the inputs of removed gates) and the 142 nets of the removed cells. The scratch session held 62,721 nets as 1,365,510 shapes of special wiring and routed the 255 in one call, 3,765 um of wire and 4,457 vias, with no marker. The final stage found 0 rule markers and 0 antenna faults.

The frozen table kept ports, pins, pin order, outline, clock tree and placement, with the 142 removed cells under ``except``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 224 s
         note: placement: frozen.except allows 142 changes
   PASS  rebuilt      3 of 3 items passed, 0 s

The clock arrival table built from the 1.1 layout equals the committed 1.0 table (256.1, 192.0 and 155.5 ps at the east edge), and so do the east pin order and the scan chains.

Before and after
~~~~~~~~~~~~~~~~

==================================== ================= =================
Figure                               Release 1.0 (R15) Revision 1.1 (R19)
==================================== ================= =================
Setup slack, slow corner             +66.3 ps          +66.3 ps
Hold slack, fast corner              +8.6 ps           +8.6 ps
Shift setup slack                    +737.3 ps         +736.2 ps
Clock insertion, skew (own check)    296.7, 28.4 ps    296.7, 28.4 ps
Power, workload (estimate)           164.7 mW          164.7 mW
Static IR drop (estimate)            1.92%             1.92%
Placed cells                         58,967            58,995
Logic cells at synthesis             49,350            49,165
Router markers, DRC                  0, 0              0, 0
==================================== ================= =================

The new cells' paths have large margins at placement: the worst setup through them is +235.1 ps at ``u_ahb_slave.hrdata[0]`` on ``ahb_clk``, and the worst hold +26.1 ps at ``low_full``. The revision's synthesis has 185 fewer logic cells than the release's; only the 170 cells of the copied cones reach the layout.

Own checks and hand-off
~~~~~~~~~~~~~~~~~~~~~~~

``make eco-signoff-own`` passed 9 of 9 on the 1.1 layout: the proof of the 1.1 synthesized netlist against its RTL, the four-state reset check on the RTL, synthesized and final netlists, clock tree and clock slew at three corners, utilization and SLVT, BIST, and the chain check and shift simulation through the 1.1 final netlist along the release's chain list, and the floorplan check of the final layout. ``make eco-handoff-check`` passed 4 of 4: LEF, Liberty (2,480 figures a corner; inputs at most 3.4 ps optimistic and 13.7 ps pessimistic, outputs within 2 ps), constraints in three modes, source and written, and tables. ``make eco-bridge-test`` passed, and ``make eco-cases`` showed the bridge test failing on a copy that keeps the carry flag and on one that counts the frame meeting the clear, and the bench failing on one that keeps the old ID.

What sign-off did not judge
~~~~~~~~~~~~~~~~~~~~~~~~~~~

R19 printed the notes of release 1.0's R15 (record of R13 to R15), with these differences: the frozen check notes ``placement: frozen.except allows 142 changes``; ``size`` counts 49,165 cells; the rtl check rests 128 compare points on random cycles; the DRC deck counts 95,059 markers in the rules that stock blocks break. What stands in for each is as for release 1.0, with two changes: ``make signoff`` now runs the RTL-to-synthesized proof for both revisions, so the chain from RTL to final netlist is proved in functional mode at every ``make signoff``, and for revision 1.1 the chains are traced and shifted through the final netlist.

Not checked
~~~~~~~~~~~

- The frozen check compares cells, places and sinks of the clock tree. That the clock wires themselves are unchanged rests on the scratch route, which held them, and on the equal clock arrival table.
- The goals bound the figures that sign-off counts; the ECO's own list of rerouted nets is not compared with sign-off's net by net.
- The bench cannot reach the carry case at the top level; the bridge test covers it on the bridge alone. A fault that makes the count 1, rather than 0, when a frame end meets the clear cannot be told apart at the ports from a clear one cycle earlier, so no test catches that form.
- In BIST mode only the ERROR of a write is checked at the top level, since BIST mode is entered under a core reset that has already cleared the count. The bridge test checks that such a write clears nothing, by raising the BIST mode without a core reset, which the interface note does not allow.

R20 to R22: release runs and a clean checkout
---------------------------------------------

R20, the release run ``signoff run signoff/fragment_engine_eco.toml --release -j 3`` at commit ``79eabd3``, passed every check but the faults:

.. code-block:: text

   FAIL  faults       1 of 3 items passed, 290 s
         fail eco_carry_flag_kept: the command exited with 2 and did not print 'after a clear at 0x0000_FFFF and one frame end'
         fail eco_frame_end_beats_clear: the command exited with 2 and did not print 'after a clear and one frame end'
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF FAIL fragment_engine_eco (not signed off): 31 passed; failed: faults; not applicable: antenna, levels

The bridge test did fail on both broken copies (``BRIDGE FAIL: 4 errors``), but ``make eco-bridge-test`` printed only lines with ``Error`` or ``error``, and the simulator prints the bench's messages after ``ERROR:``. The target now prints those lines too (commit ``0b9cf94``), and the three faults alone, run from a copy of the configuration without ``release = true`` (``--only faults``), passed 3 of 3.

R21, one ``make signoff`` from a clean checkout of commit ``79eabd3`` with an empty build folder, ran alongside R20 and took 74 min. It rebuilt release 1.0's final DEF and the ECO's final DEF with the same checksums as the ones that R19 judged, then ran both configurations side by side:

.. code-block:: text

   == release
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS fragment_engine: 30 passed; not applicable: frozen, antenna, levels, faults
   == revision
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS fragment_engine_eco: 31 passed; not applicable: antenna, levels, faults
   == own checks, release 1.0
   own checks: 9 passed, 0 failed
   == own checks, revision 1.1
   own checks: 9 passed, 0 failed

R22, the release run ``signoff run signoff/fragment_engine_eco.toml --release -j 4`` at commit ``0b9cf94`` on the same layout, passed in 53 min, which declares release 1.1:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 218 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       3 of 3 items passed, 301 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS fragment_engine_eco: 32 passed; not applicable: antenna, levels

================================= =================================================================
Release fault                     Caught by
================================= =================================================================
eco_carry_flag_kept               ``make eco-bridge-test``: FRAME_COUNT reads 0x00010001 after a clear at 0x0000_FFFF and one frame end
eco_frame_end_beats_clear         ``make eco-bridge-test``: FRAME_COUNT reads 5 after a clear and one frame end
eco_old_id                        bench run ``frame_count``: read of 4 bytes at 0xf000 returned 0x46450100, ID is 0x46450101
================================= =================================================================

Its notes are those of release 1.0's R15, quoted in the record of R13 to R15, except these:

.. code-block:: text

   frozen   placement: frozen.except allows 142 changes
   size     the design has 49165 of the 100000 cells planned
   rtl      not a full proof: 128 of 48615 compare points rest on 20000 random cycles (u_crc32_unit.fcs_value[0], u_crc32_unit.fcs_value[10], u_crc32_unit.fcs_value[11] and 125 more)
   drc      95059 markers lie in 14 rules that stock blocks break too, and are not judged
   faults   the project is over 3 GB, so its copies lack 974 built files of over 1 MB; a fault's needs = [paths] adds some


R23: the clear's own cycle, the wiring against release 1.0 and pictures
-----------------------------------------------------------------------

After release 1.1, on the working tree of commit ``4d471c8``, three gaps in the checks of revision 1.1 were closed. No RTL, constraint, flow script or layout changed. Both final DEFs kept their checksums, the patched RTL kept its checksums, and ``make eco`` reran no stage.

The clear meeting a frame end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A design that applies both the clear and the count when a frame end meets the clear reads 1 where the clear wins and the count must read 0. At the ports this looks like a clear one cycle earlier. The bridge test's sweep only required that frame ends be lost up to some cycle and counted after it, so such a copy passed:

.. code-block:: text

   phase 0: frame ends at offsets 0 to 7 are cleared, from 8 on counted
   phase 53: frame ends at offsets 0 to 6 are cleared, from 7 on counted
   BRIDGE PASS

The bridge test now reads the core edge of each clear from the bridge's own ``count_clear``. A first write at a fixed phase finds that edge, and three more writes at the same phase place one frame end on the edge before it, on it and on the edge after it. These must read 0, 0 and 1, and one more after a further frame end. The bench also checks that each clear and each frame end fell on the intended edge, and that check was seen to fail once with the frame ends placed one edge late. At phase 0 the clear is taken 10 core edges after the write starts, and at phase 53 after 9, which agrees with the sweep of the correct design (offsets up to 8 and 7 cleared). On the broken copy ``tests/cases/eco/c_clear_and_count.patch``:

.. code-block:: text

   ERROR: .../tb/config_bridge_tb.sv:124: 117473.317 ns: FRAME_COUNT reads 0x00000001 after a frame end in the clear cycle (phase 0), expected 0x00000000
   ERROR: .../tb/config_bridge_tb.sv:124: 118245.317 ns: FRAME_COUNT reads 0x00000001 after a frame end in the clear cycle (phase 53), expected 0x00000000
   BRIDGE FAIL: 4 errors

That copy is the fourth release fault, ``eco_clear_and_count``. The four faults were run alone, from a copy of ``signoff/fragment_engine_eco.toml`` without the ``release = true`` lines (``signoff run ... --only faults -j 4``), and passed in 215 s with the verdict SIGNOFF PARTIAL that every ``--only`` run gives. The check's line and the items of its report:

.. code-block:: text

   PASS  faults       4 of 4 items passed, 215 s
   eco_frame_end_beats_clear  the command exited with 2 and printed 'after a clear and one frame end'
   eco_carry_flag_kept        the command exited with 2 and printed 'after a clear at 0x0000_FFFF and one frame end'
   eco_clear_and_count        the command exited with 2 and printed 'after a frame end in the clear cycle'
   eco_old_id                 caught by bench:run/test=frame_count,ahb_phase_ns=1.409,seed=4: BENCH FAIL: 1 errors in test frame_count

The wiring against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-wiring-check`` (``scripts/eco_wiring_check.py``), now the tenth check of ``make eco-signoff-own``, reads both final DEFs as text. It compares each net's wiring as a set of wire segments, vias, patches and virtual points, each with its layer, taper and mask, together with the definitions of the vias that it uses. The order in which the router writes them does not matter. The routed nets are the patch stage's ``nets.txt``. The patch stage writes no list of the nets it removes, so these are taken as the nets that the 142 cells of its ``cells_removed.txt`` drove in release 1.0, through the output pins in the cells' LEF. No flow script was changed for this. On R19's layout it took 21 s:

.. code-block:: text

   PASS  clock nets: 514 of 514 wired as in release 1.0 (44152 wire segments, 45336 vias)
   PASS  clock nets on the ECO's lists: 0
   PASS  nets off the ECO's lists: 62721 of 62721 wired as in release 1.0
   PASS  nets off the ECO's lists with other pins: 0
   PASS  special nets: 2 of 2 as in release 1.0
   PASS  nets both routed and removed: 0
   PASS  routed nets: 255 of 255 present and wired in the revision (170 new, 85 from release 1.0)
   PASS  removed nets: 142 of 142, driven by the 142 removed cells in release 1.0, gone from the revision
   PASS  nets in the revision only and not routed by the ECO: 0
   PASS  nets gone from the revision and not removed by the ECO: 0
   PASS wiring: 514 clock nets and 62721 nets off the ECO's lists as in release 1.0; 255 routed and 142 removed nets as listed

The 62,721 nets off the lists include the 514 clock nets, and are as many as the scratch session held. The check failed on both bad inputs kept in ``tests/cases/eco``, on the small DEF pair that ``make eco-cases`` uses and on copies of the two final layouts (``make eco-cases ECO_CASE_LAYOUT=1``). On the layouts:

.. code-block:: text

   _017336_: 'NEW M6 ( 25596 85840 ) ( 28140 * )' is now 'NEW M6 ( 25596 85876 ) ( 28140 * )'
   FAIL  clock nets: 513 of 514 wired as in release 1.0 (44152 wire segments, 45336 vias): _017336_
   _000001_: 'NEW M4 ( 175905 119004 ) ( 180873 * )' is now 'NEW M6 ( 175905 119004 ) ( 180873 * )'
   FAIL  nets off the ECO's lists: 62720 of 62721 wired as in release 1.0: _000001_

``make eco-cases`` passed 6 of 6: the three bridge copies, the old ID on the bench, and the two wiring cases.

Pictures
~~~~~~~~

``make eco-picture`` draws the 1.1 final layout with openroad, with the 170 added cells in red and the 255 routed nets in cyan over the outlines of the release's cells. ``runs/fragment_engine_1_1_eco_area.png`` shows a 20 um square at 32.7 to 52.7 um east and 93.0 to 113.0 um north, which holds 134 of the 170 cells. ``runs/fragment_engine_1_1_eco_die.png`` shows the whole die with a cross on every added cell and a frame around that square. Of the other 36 cells, 27 lie to the north, up to the north-west corner, where they connect to the AHB slave's registers. The committed picture of revision 1.1, ``runs/fragment_engine_1_1.png``, stays as it was.

Before and after
~~~~~~~~~~~~~~~~

============================================== ========================== ===========================================
Item                                           Before                     After (R23)
============================================== ========================== ===========================================
Copy that clears and counts in the same cycle  passes the bridge test     fails it, release fault 4 of 4 caught
Release faults of revision 1.1                 3                          4 (run alone, not in a release run)
Clock nets' wiring against release 1.0         not compared               514 of 514 equal
Nets off the ECO's lists                       not compared               62,721 of 62,721 equal
Own checks of revision 1.1                     9                          10 (only the new one run)
Broken copies and bad inputs (``eco-cases``)   4                          6
============================================== ========================== ===========================================

Not checked
~~~~~~~~~~~

- No release run has been made with the fourth fault. The faults ran alone.
- ``make eco-signoff-own`` was not run as a whole. The wiring check ran alone, directly and with the variables that ``eco-signoff-own`` passes to it. The inputs of the other nine checks did not change.
- The wiring check reads the DEFs, not the GDS, and compares wiring and pins. Placement is left to sign-off's frozen check.
- The list of removed nets is derived from the removed cells, not written by the patch stage. A net removed without a removed driver would show as a net gone from the revision, which fails the check.
- The bridge test names the bridge's internal ``count_clear``. A revision that renames it stops the bench from compiling, which fails the test.
- CI runs the wiring cases on the small DEF pair only, since it builds no final layout.

R29: release run with the fourth fault
--------------------------------------

``signoff run signoff/fragment_engine_eco.toml --release`` at ``54d6c71`` (4 threads, 41 minutes) judged revision 1.1's layout of R21, with its final DEF unchanged (``639bb991...e520bd``), and ran the four release faults, the copy that clears and counts in the same cycle among them.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 200 s
   PASS  slack        54 of 54 items passed, 579 s
   PASS  faults       4 of 4 items passed, 246 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS fragment_engine_eco: 32 passed; not applicable: antenna, levels

This closes the first item of the list above: the fourth fault has now run in a release run.

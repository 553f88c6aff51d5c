Runs
====

Each row is one run of the flow or of the sign-off command. Times are in ps at the slow corner unless marked, with 5% OCV and the 25 ps and 10 ps uncertainties. Macro paths rest on the macros' typical-only views, so figures on them are estimates. Records of the runs that decided something follow the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS setup
     - TNS setup
     - Worst hold (slow / fast)
     - Overflow
     - DRC
     - Cell area (um2)
   * - R01
     - ``f2dba24``
     - detailed placement
     - -89.4 (core_clk +28.8)
     - -268
     - not timed
     - none (1% of the die locally over)
     - not run
     - 8,166 after synthesis
   * - R02
     - ``f2dba24``
     - final, stopped by its own rule check
     - -242.8 (core_clk +115.2)
     - -715.9
     - +27.3 / +9.1
     - none
     - 16
     - 10,294
   * - R03
     - ``f75d1ef``
     - GDS
     - -257.4 (core_clk +105.2)
     - -510.5
     - +26.9 / +8.6
     - none
     - 0
     - 9,706
   * - R04
     - ``8fdaf69``
     - GDS
     - +57.8
     - 0
     - +28.3 / +8.8
     - none
     - 0
     - 9,706
   * - R05
     - ``8a95afe``
     - whole sign-off on R04
     - +66.5
     - 0
     - +26.3 / +8.4
     - none
     - 0 (95,153 markers of rules that stock blocks break)
     - 9,727

   * - R06
     - ``867c2c1``
     - GDS, timing sign-off only
     - +63.7 (router)
     - 0
     - +24.6 / +9.5 (router)
     - none
     - 0
     - 9,751
   * - R07
     - ``867c2c1`` with the tried option
     - GDS
     - +63.7 (router)
     - 0
     - +24.6 / +9.5 (router)
     - none
     - 0
     - 9,751
   * - R08
     - ``e28e024``
     - GDS, whole sign-off (R09)
     - +71.6
     - 0
     - +26.0 / +7.3
     - none
     - 0
     - 9,752
   * - R10
     - ``f0ce732``
     - whole sign-off on R08's layout, SIGNOFF PASS
     - +71.6
     - 0
     - +26.0 / +7.3
     - none
     - 0
     - 9,752

   * - R11
     - ``35c87cd``
     - whole ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +66.3
     - 0
     - +27.0 / +8.6
     - none
     - 0
     - 9,755

   * - R12
     - ``aca18ba``
     - hand-off views of R11's layout, built and read back
     - +66.3 (R11)
     - 0
     - +27.0 / +8.6 (R11)
     - none
     - 0
     - 9,755

   * - R13
     - ``aca18ba``
     - release run on R11's layout, failed on the record of new bench figures
     - +66.3
     - 0
     - +27.0 / +8.6
     - none
     - 0
     - 9,755
   * - R14
     - ``0aebe32``
     - release run on R11's layout, SIGNOFF PASS
     - +66.3
     - 0
     - +27.0 / +8.6
     - none
     - 0
     - 9,755

   * - R15
     - ``3b22f24``
     - release run on R11's layout, SIGNOFF PASS (release 1.0)
     - +66.3
     - 0
     - +27.0 / +8.6
     - none
     - 0
     - 9,755

   * - R16
     - ``3b22f24``
     - whole ``make signoff`` from a clean checkout at the release commit, SIGNOFF PASS
     - +66.3
     - 0
     - +27.0 / +8.6
     - none
     - 0
     - 9,755

   * - R17
     - ``136f93a``
     - ECO of revision 1.1 with 33 changed registers; sign-off stopped after equivalence failed at ``u_ahb_slave.hrdata[0]``
     - not reached
     - 
     - 
     - none
     - 0 (router)
     - 9,755

   * - R18
     - ``6cb3b17``
     - ECO with 34 registers; whole sign-off, SIGNOFF FAIL on one port buffer
     - +66.3
     - 0
     - +27.0 / +8.6
     - none
     - 0
     - 9,757

   * - R19
     - ``fa21edf``
     - ECO with ports read behind their buffers; whole sign-off of revision 1.1, SIGNOFF PASS
     - +66.3
     - 0
     - +27.0 / +8.6
     - none
     - 0
     - 9,757

   * - R20
     - ``79eabd3``
     - release run of revision 1.1, SIGNOFF FAIL: two faults' command printed no message
     - +66.3
     - 0
     - +27.0 / +8.6
     - none
     - 0
     - 9,757

   * - R21
     - ``79eabd3``
     - ``make signoff`` from a clean checkout, both revisions side by side: SIGNOFF PASS and PASS, own checks 9 and 9
     - +66.3 (both)
     - 0
     - +27.0 / +8.6
     - none
     - 0
     - 9,755 and 9,757

   * - R22
     - ``0b9cf94``
     - release run of revision 1.1 on R19's layout, SIGNOFF PASS (release 1.1)
     - +66.3
     - 0
     - +27.0 / +8.6
     - none
     - 0
     - 9,757

   * - R23
     - ``da5884d``
     - revision 1.1's four faults alone (``--only faults``), 4 of 4, and the wiring check on R19's layout, pass
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run

   * - R24
     - files of ``31f8fa0``, release 1.0's grid
     - the 1.25 GHz grade's first layout, ``--only timing,power,ir,frozen``: IR failed (2.14% on ``VSS``)
     - +36.8
     - 0
     - +27.5 / +9.0
     - none
     - 0
     - 9,665
   * - R25
     - files of ``31f8fa0``, three grids
     - the grade on three grids below M9, ``--only power,ir`` on each: 2.01%, 1.52%, 1.20% on ``VSS``
     - not timed
     - not timed
     - not timed
     - none
     - 0
     - 9,755, 9,660 and 9,801
   * - R26
     - ``114a274``
     - the grade's whole sign-off with ``--record``: SIGNOFF PASS, 30 passed
     - +71.4
     - 0
     - +26.6 / +8.2
     - none
     - 0
     - 9,632
   * - R27
     - ``78d9208``
     - release run of the grade on R26's layout: SIGNOFF PASS, 32 passed, faults 3 of 3, record 28 of 28 (release 1.2)
     - +71.4
     - 0
     - +26.6 / +8.2
     - none
     - 0
     - 9,632
   * - R28
     - ``b06bf78``
     - ``make signoff`` from a clean checkout, all three: SIGNOFF PASS for release 1.0, revision 1.1 and the grade, own checks 9, 10 and 11, the grade's bad inputs all stopped
     - +66.3 / +66.3 / +71.4
     - 0
     - +8.6 / +8.6 / +8.2 (fast)
     - none
     - 0
     - 9,755, 9,757 and 9,632
   * - R29
     - ``54d6c71``
     - release run of revision 1.1 with its fourth fault: SIGNOFF PASS, 32 passed, faults 4 of 4, record 28 of 28
     - +66.3
     - 0
     - +8.6 (fast)
     - none
     - 0
     - 9,757
   * - R30
     - ``54d6c71``
     - worst paths of the grade's R26 layout (``make paths``): register path +71.4, pacer port path +69.5, hold +7.9 (fast), depth 16 in the header builder
     - +69.5
     - 0
     - +7.9 (fast)
     - none
     - not run
     - 9,632
   * - R31
     - ``b66d310`` to ``33bfb0a``
     - release 1.3 layout study: sixteen layouts of the grade with 60 spare clusters; spare flops joined after the tree builder, M2 fences over the islands while routing; layout 16 passes the spare check, east arrival +0.3 / +0.6 / +0.6
     - not timed by sign-off
     - 0
     - not timed by sign-off
     - none
     - 0 (flow's check)
     - 9,833
   * - R32
     - ``33bfb0a``
     - whole sign-off of release 1.3, layout 16: SIGNOFF PASS, 30 passed, figures recorded
     - +60.6
     - 0
     - +23.7 / +5.1
     - none
     - 0
     - 9,833
   * - R33
     - ``33bfb0a`` and ``b65f0cf``
     - release 1.3's own checks 12 of 12, hand-off read-back 4 of 4 (after the written constraints were fixed), bad inputs 11 of 11, route and stitch trials passed
     - \-
     - \-
     - \-
     - \-
     - \-
     - 9,833
   * - R34
     - ``b65f0cf``
     - worst paths of release 1.3 (``make paths``): register path +62.1 in the header builder, pacer port path +78.9, hold +9.1 (fast)
     - +62.1
     - 0
     - +9.1 (fast)
     - none
     - not run
     - 9,833
   * - R35
     - ``9b9afba``
     - release run of release 1.3: SIGNOFF PASS, 32 passed, faults 2 of 2, record 28 of 28 (release 1.3)
     - +60.6
     - 0
     - +23.7 / +5.1
     - none
     - 0
     - 9,833
   * - R36
     - ``33bfb0a``
     - ``make signoff`` from a clean checkout, all four: SIGNOFF PASS for releases 1.0, 1.1 and 1.2; release 1.3 30 passed, failed only record (no recorded row at that commit); own checks 9, 10, 11 and 12, all bad inputs caught; 145 minutes
     - +66.3 / +66.3 / +71.4 / +60.6
     - 0
     - +8.6 / +8.6 / +8.2 / +5.1 (fast)
     - none
     - 0
     - 9,755, 9,757, 9,632 and 9,833
   * - R37
     - ``46d9687``
     - whole sign-off of release 1.4 (revision 1.4, metal-only on release 1.3): SIGNOFF PASS, 30 passed, frozen 14 of 14, goals 10 of 10, figures recorded
     - +60.2
     - 0
     - +23.7 / +4.4
     - none
     - 0
     - 9,833
   * - R38
     - ``46d9687`` and ``3ed9722``
     - release 1.4's own checks 14 of 14 (after the utilization check read release 1.3's placement), bad inputs 8 of 8, hand-off read-back 4 of 4, masks changed V1 to M5 only
     - \-
     - \-
     - \-
     - \-
     - \-
     - 9,833
   * - R39
     - ``3ed9722``
     - worst paths of release 1.4 (``make paths``, fresh extraction): register path +60.2, port +88.1, hold +4.4 (fast), fail OR path +192.7
     - +60.2
     - 0
     - +4.4 (fast)
     - none
     - not run
     - 9,833
   * - R40
     - ``3ed9722``
     - ``make gds eco grade-gds spares-gds`` after release 1.4: no stage reran, four final DEFs unchanged
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - R41
     - ``91516c6``
     - release run of release 1.4: SIGNOFF PASS, 32 passed, faults 3 of 3, record 28 of 28
     - +60.2
     - 0
     - +23.7 / +4.4
     - none
     - 0
     - 9,833
   * - R42
     - ``91516c6``
     - ``make signoff`` from a clean checkout, all five: SIGNOFF PASS for releases 1.0, 1.1, 1.2, 1.3 and 1.4; own checks 9, 10, 11, 12 and 14, all bad inputs caught; exit 0 after 232 minutes
     - +66.3 / +66.3 / +71.4 / +60.6 / +60.2
     - 0
     - +8.6 / +8.6 / +8.2 / +5.1 / +4.4 (fast)
     - none
     - 0
     - 9,755, 9,757, 9,632, 9,833 and 9,833
   * - R43
     - ``4cce58f`` to ``b65316d``
     - release 1.5, floorplan trials 1 to 8 (placement and global route) and layouts 1 to 5 to GDS; final layout 5
     - +71.1 (layout 5, the flow's own report)
     - 0
     - +29.3 / +8.8
     - trial 8: 115; routing stage of layout 5: 123
     - 0 markers
     - 9,899.5
   * - R44
     - ``4818f83``
     - sign-off of release 1.5's layout 3: SIGNOFF PASS, 29 passed (layout since replaced)
     - +73.6
     - 0
     - +8.8 (fast)
     - 23
     - 0
     - 9,743.9
   * - R45
     - ``b65316d``
     - sign-off of release 1.5's final layout (``--record``): SIGNOFF PASS, 29 passed; 165.2 mW, IR 1.38% (estimates)
     - +79.7
     - 0
     - +27.7 / +7.3
     - 123
     - 0
     - 9,899.5
   * - R46
     - ``b65316d``
     - release 1.5's own checks 13 of 13, bad inputs 7 of 7 and 11 of 11, hand-off read-back 4 of 4, worst paths (register +83.2, port +107.7, hold +7.3 fast)
     - +83.2
     - 0
     - +7.3 (fast)
     - \-
     - \-
     - 9,899.5
   * - R47
     - ``e59674e``
     - ``make gds eco-gds grade-gds spares-gds metal-gds`` after release 1.5's first layout: no layout stage reran, five final DEFs unchanged
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - R48
     - ``27387af``
     - release run of release 1.5: SIGNOFF PASS, 31 passed, faults 3 of 3, record 28 of 28
     - +79.7
     - 0
     - +27.7 / +7.3
     - none
     - 0
     - 9,899.5
   * - R49
     - ``41cfeb6``
     - ``make ci`` on a clean clone, 18 steps with release 1.5's beside the others: 18 passed in 28 minutes (30.4 minutes at ``7c240d0`` with the step in line)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - R50
     - ``27387af``
     - ``make signoff`` from a clean checkout, all six: SIGNOFF PASS for releases 1.0, 1.1, 1.2, 1.3, 1.4 and 1.5; own checks 9, 10, 11, 12, 14 and 13, all bad inputs caught; exit 0 after 257 minutes
     - +66.3 / +66.3 / +71.4 / +60.6 / +60.2 / +79.7
     - 0
     - +8.6 / +8.6 / +8.2 / +5.1 / +4.4 / +7.3 (fast)
     - none
     - 0
     - 9,755, 9,757, 9,632, 9,833, 9,833 and 9,899.5
   * - R51
     - ``9142bad``
     - ``make port-references`` on the six final layouts, rebuilt with DEFs equal to R50's: the register that the core-clock port budgets count from lies 1.4 to 5.5 ps after the east-edge mean
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - \-
   * - R52
     - ``0a81a85``
     - sign-off of revision 1.5's layout of release 1.5 (``--record``): SIGNOFF PASS, 29 passed; 165.2 mW, IR 1.38% (estimates)
     - +63.7
     - 0
     - +23.4 / +6.4
     - 38
     - 0
     - 9,875.4
   * - R53
     - ``0a81a85`` to ``59cf1cf``
     - revision 1.5's own checks 14 of 14, the write race bench 8 of 8 and its bad input on revision 1.4 2 of 2, bad inputs 7 of 7 and 11 of 11, hand-off read-back 4 of 4, worst paths (register +66.3, port +111.1, hold +6.4 fast), trial at placement (overflow 80)
     - +66.3
     - 0
     - +6.4 (fast)
     - 80 (trial)
     - \-
     - 9,875.4
   * - R54
     - ``59cf1cf``
     - ``make gds eco-gds grade-gds spares-gds metal-gds`` after revision 1.5's layout: no layout stage reran, five final DEFs unchanged
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - R55
     - ``2e65a0c``
     - release run of release 1.5 with revision 1.5: SIGNOFF PASS, 31 passed, faults 4 of 4, record 28 of 28
     - +63.7
     - 0
     - +23.4 / +6.4
     - none
     - 0
     - 9,875.4
   * - R56
     - ``2e65a0c``
     - ``make ci`` on a clean clone, 21 steps: 21 passed in 23 minutes, with R55 beside it, and in 23 minutes alone at ``8cfd156``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - R57
     - ``3a07010``
     - ``make ci`` on a clean clone, 21 steps: 21 passed in 19 minutes alone
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - R58
     - ``3a07010``
     - releases 1.3 and 1.4's first layouts: sign-off's electrical check passes, the own clock slew check 57.2 ps on its own extraction and 62.3 ps (5 pin edges over 60 ps) on sign-off's parasitics
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - R59
     - ``52f8fb3``
     - release 1.3 laid out again with the drivers of the tree nets with spare leaf buffers one size larger (trial folder and main, equal final DEFs); clock slew 55.2 ps with via resistance
     - +53.9 (flow's report)
     - 0
     - +28.7 / +9.4 (flow's report)
     - 45
     - 0
     - 9,769.9
   * - R60
     - ``52f8fb3``
     - whole sign-off of release 1.3's new layout: SIGNOFF PASS, 30 passed, figures recorded
     - +52.3
     - 0
     - +28.1 / +8.2
     - 45
     - 0
     - 9,769.9
   * - R61
     - ``52f8fb3`` to ``4c649ef``
     - own checks of release 1.3 12 of 12, bad inputs 11 of 11, read-back 4 of 4; check cases 10 of 10 on release 1.0; clock slew with via resistance on releases 1.0, 1.1, 1.2 and 1.5 (53.8, 53.8, 53.7, 55.7), all rebuilt to their final DEFs
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - R62
     - ``4c649ef``
     - release 1.4's first build on the new release 1.3: SIGNOFF PASS, 30 passed; own spare check failed (a free spare under two M2 wires); replaced
     - +52.6
     - 0
     - +28.1 / +8.2
     - \-
     - 0
     - 9,769.9
   * - R63
     - ``32a8286``, ``0ef7943``
     - release 1.4's new layout with fences over the free spares in the scratch route: SIGNOFF PASS, 30 passed, figures recorded; own checks 14 of 14, bad inputs 8 of 8, masks V1 to M5, read-back 4 of 4
     - +52.6
     - 0
     - +28.1 / +8.2
     - \-
     - 0
     - 9,769.9
   * - R64
     - ``2a915b3``
     - release run of release 1.3's new layout: SIGNOFF PASS, 32 passed, faults 2 of 2, record 28 of 28
     - +52.3
     - 0
     - +28.1 / +8.2
     - \-
     - 0
     - 9,769.9
   * - R65
     - ``2a915b3``
     - release run of release 1.4's new layout: SIGNOFF PASS, 32 passed, faults 3 of 3, record 28 of 28
     - +52.6
     - 0
     - +28.1 / +8.2
     - \-
     - 0
     - 9,769.9
   * - R66
     - ``2a915b3``
     - ``make ci`` on a clean clone, 21 steps: 21 passed in 27 minutes, with R65 beside it
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

Records
-------

- `R01 and R02: first placement and first routing <r01_r02_first_layout.rst>`_
- `R03 and R04: scan paths between the clocks <r03_r04_scan_crossing.rst>`_
- `R05: first whole sign-off <r05_first_signoff.rst>`_
- `R06 to R08: slew on the static test inputs <r06_r07_static_slew.rst>`_
- `R09 and R10: gate simulation and the passing sign-off <r09_r10_signoff_pass.rst>`_
- `R11 and R16: sign-off from a clean checkout with the clock-path slew limit <r11_clean_checkout.rst>`_
- `R12: hand-off views built and read back <r12_handoff_views.rst>`_
- `R13 to R15: release runs <r13_r15_release.rst>`_
- `R17 to R23 and R29: revision 1.1, the ECO on release 1.0 <r17_revision_1_1.rst>`_
- `R24 to R28 and R30: the 1.25 GHz grade <r24_grade_1g25.rst>`_
- `R31 to R36: release 1.3, spare cells in the grade <r31_release_1_3.rst>`_
- `R37 to R42: release 1.4, revision 1.4 as a metal-only fix on release 1.3 <r37_release_1_4.rst>`_
- `R43 to R50: release 1.5, the compact derivative <r43_release_1_5.rst>`_
- `R51: where the port budgets count from <r51_port_reference.rst>`_
- `R52 to R56: revision 1.5 in release 1.5 <r52_revision_1_5.rst>`_
- `R58 to R66: releases 1.3 and 1.4 laid out again for the clock-path slew <r58_clock_slew.rst>`_

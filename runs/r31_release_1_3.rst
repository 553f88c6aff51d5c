Release 1.3: spare cells in the 1.25 GHz grade
===============================================

Release 1.3 lays the 1.25 GHz grade out once more with 60 clusters of spare cells (840 cells), from the grade's synthesized netlist, constraints and settings. The specification gives the rules (*Fragment engine specification*, section *Spare cells (release 1.3)*). The layout was built sixteen times while the spare stages were written, each time from the floorplan or from the first stage whose inputs changed, at 8 threads. The final layout is the sixteenth (final DEF ``eec7da80...eeaa003e``, commit ``33bfb0a``).

R31: layout study
-----------------

Each row of run R31 is one layout, which changes one thing against the one before it. The east arrival is our own check's offset from release 1.0's table (slow, typical, fast), and pin access counts the spares with a site under two or more held M2 wires.

.. list-table::
   :header-rows: 1
   :widths: 5 45 18 10 22

   * - No.
     - What changed
     - East arrival (ps)
     - Clock skew
     - Spare check
   * - 1
     - 56 clusters, spare flops as sinks of the tree builder, the grade's BUFx8 root
     - +34.5, +22.3, +15.1
     - 27.6 ps
     - reach and pin access fail
   * - 2
     - the 22 spare flops outside the registers' extent joined to the nearest leaf net after the builder, root kept
     - -1.4, -0.4, +0.2
     - 91.0 ps
     - not run
   * - 3
     - those flops on a copy of the nearest leaf buffer
     - +0.7, +0.8, +1.0
     - 101.4 ps
     - not run
   * - 4
     - sampling of the rows fixed (60 clusters), global routing steered off the islands' M2
     - not measured
     - not measured
     - reach passes, 163 spares fail pin access
   * - 5
     - one tie level a row, M2 fences at the row ends
     - final stage stopped
     - not measured
     - 13 fail (repair stage's DEF)
   * - 6
     - a fence in every free site, removed ahead of fill
     - +6.9, +6.2, +5.6
     - 41.3 ps
     - 2 fail
   * - 7
     - fences over the outer tracks of every gate without M2
     - +11.4, +7.7, +5.5
     - not read
     - 2 flops fail
   * - 8
     - every spare flop joined after the builder on its cluster's leaf buffer
     - +1.2, +0.8, +0.4
     - 38.0 ps
     - 1 flop fails
   * - 9
     - fences over the flops' free tracks
     - final stage stopped
     - not measured
     - not run
   * - 10
     - nets at the routing stage's markers routed again in the repair
     - +8.1, +6.1, +4.8
     - 38.5 ps
     - passes
   * - 11
     - fences placed at the routing stage instead of at placement
     - -0.3, +0.2, +0.2
     - 44.9 ps
     - 1 XOR2 fails
   * - 12
     - fences over the XOR2's outer tracks
     - -0.2, +0.2, +0.2
     - 43.9 ps
     - passes
   * - 13
     - each cluster's leaf buffer beside the one it copies
     - -0.6, -0.1, +0.0
     - 35.6 ps
     - passes (by net)
   * - 14
     - the new leaf buffers all BUFx6f
     - -0.3, +0.2, +0.2
     - 37.3 ps
     - not run
   * - 15
     - at most two new leaf buffers on one net of the tree
     - clock tree stage stopped
     - not measured
     - not run
   * - 16
     - at most three
     - +0.3, +0.6, +0.6
     - 34.2 ps
     - passes

Layout 1 missed the east arrival by 34.5 ps. Trials of the clock tree stage alone on one placement read the east-edge mean at +10.1 ps against release 1.0's figure for that stage with the spare flops as sinks of the builder, and -3.7 ps without them, and on the first placement the 24 spare flops of the edge strips alone moved it by 17.8 ps. The spare flops are therefore taken off their clock while the builder runs and join it right after, on a leaf buffer of their own for each cluster. Joined to existing leaf nets instead (layout 2), they hung at the end of long leaf wires (91 ps of skew). A copy of a leaf buffer that hangs high in the tree gave its flops a clock 90 ps early (layout 3), so the copy is taken at the depth where most leaf buffers hang. A copy at the flops put a long branch on the driving net, where our clock-slew check read 98.6 ps against 60 ps (layouts 8 to 12), so the new buffer stands beside the leaf buffer and drives the wire to its flops itself. With the copies' own sizes (up to BUFx24) and up to eight of them on one net of the tree, a builder's leaf buffer on that net still read 62.2 ps (layout 13), and 60.4 ps with BUFx6f copies (layout 14). At most two a net left no room near some clusters (layout 15 stopped), and at most three gave 57.2 ps at the slow corner (layout 16), against 53.2 ps in release 1.2.

Layout 1 also left 8,097 sites in 140 rows farther than 25 um from every cluster: the placement sampled every other row segment, and in the macro bands the same segments were skipped on every row level. It now samples every other row level.

Free sites alone left 142 spares under two or more held M2 wires (layout 1), and steering global routing off the islands' M2 made it 163 (layout 4). Other nets dropped onto the islands' M2 between their M3 segments. Fences in the free sites stopped the runs along a row (2 fail in layout 6), fences over the outer tracks of the gates the short jogs (layout 7), and fences over the flops' free tracks and the XOR2's outer tracks the last crossings (layouts 10 and 12). Tie nets stay on the two middle tracks, which every input pin of the mix reaches. In layout 5 the fences touched the M2 rails (723 markers in the final stage's check), so they keep 27 nm from the row edges and are removed ahead of fill. Layout 9 ended the routing stage with one marker between two clock nets on M6, which the repair stage did not touch, so the repair now routes the nets at the routing stage's markers again. Placed at placement, the fences changed the clock tree: the clock tree stage's own estimate of the east arrival moved from -2.3 to +2.8 ps between layouts 8 and 9, which differ only in fences, and the final arrival from +1.2 to +8.1 ps. Placed at the routing stage (layout 11), they leave the placement and the tree as they were without them.

The core-clock root is the tree builder's ``BUFx24``. Layout 16 met release 1.0's table within 0.6 ps at every corner without a resize, so ``spares_clock_root_trim`` is empty.

In layout 13, one site of ``spare_c14_xor2x1_0`` lay under two M2 shapes of one net, ``_030806_`` (a 36 nm jog and its patch). Revision 1.1's placement rule counted shapes, which would count this site as busy. Our spare check now judges held wires by net and prints the count by shapes beside it. In layout 16 both counts are zero: 9 spares lie under one held wire at one site or more, none under two.

R32: whole sign-off of release 1.3
----------------------------------

``signoff run signoff/fragment_engine_1g25_spares.toml --record -j 4`` at ``33bfb0a`` on layout 16 (final DEF ``eec7da80...eeaa003e``), 35 minutes beside the own checks. The final stage ran twice more while it ran, for the written constraints (R33), and rewrote an equal DEF each time; the GDS was not rebuilt.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 211 s
   PASS  slack        54 of 54 items passed, 790 s
   PASS  clocks       24 of 24 items passed
   PASS  ir           2 of 2 items passed, 1716 s
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS fragment_engine_1g25_spares: 30 passed; not applicable: antenna, levels, faults, record

========================================== ================= =================
Figure                                     Release 1.3 (R32) Release 1.2 (R26)
========================================== ================= =================
Setup slack, slow corner                   +60.6 ps          +71.4 ps
Hold slack, fast corner                    +5.1 ps           +8.2 ps
Shift setup slack                          +683.1 ps         +685.4 ps
Clock latency, skew (sign-off)             269.9 ps, 38.7 ps 270.9 ps, 29.5 ps
Clock-pin slew, typical                    42.1 ps           36.7 ps
Power, workload, typical (estimate)        183.3 mW          182.8 mW
Leakage, typical (estimate)                2.94 mW           2.94 mW
IR drop, ``VSS`` and ``VDD`` (estimate)    1.52%, 1.28%      1.52%, 1.28%
Placed cells, utilization                  60,104, 57.5%     58,771, 57.1%
Cell area                                  9,833 um2         9,632 um2
========================================== ================= =================

The setup slack is 10.8 ps thinner than the grade's; R34 shows the same header builder path, two cells longer. Hold at the fast corner is +5.1 ps, thinner than the grade's +8.2 ps and within the flow's 5 ps routed margin, and it is positive in every mode and corner. The frozen check kept the ports, pins, pin order and outline of release 1.0 (4 of 4).

R33: own checks, views, bad inputs and trials
----------------------------------------------

On layout 16, ``make spares-signoff-own`` passed 12 of 12: equivalence of the synthesized netlist, the four-state reset on RTL, synthesized and final netlists, clock tree (insertion 294.7 ps, skew 34.2 ps at the slow corner), clock-path slew (57.2 ps), utilization (SLVT 4.58% of 60,104 cells, 57.54%), BIST (5,130 cycles, 22 of 22 stuck bits flagged), the scan check with the spare flops named (16 chains of 947 to 948 flops), the shift simulation, the floorplan check on the final layout, the tables, the east-edge arrival (+0.3, +0.6 and +0.6 ps) and the spare check:

.. code-block:: text

   ok    mix: 60 clusters with the table's cells (26 in channels), all LVT
   ok    tie inputs: 1680 inputs on their own cluster's tie cells, tie nets carry nothing else
   ok    open outputs: 720 spare outputs unconnected
   ok    clocks and chains: 120 spare flops on ungated branches (116 on core_clk, 4 on ahb_clk), none in the 16 chains
   ok    reach: every site within 25.0 um of a cluster, worst site ROW_1001_2 site 128 at (32.157, 272.565) um, 23.058 um from spare_c44, over 1997427 sites
   ok    free sites: the sites west and east of all 840 spares hold no logic cell
   ok    pin access: no site of a spare under 2 or more held M2 wires

``make spares-cases`` passed 11 of 11: the clean layout passes both the spare check and the scan check, and each bad input fails with its text (a spare input on logic, a connected output, a spare flop in a chain, a spare flop on the wrong clock, a cluster moved out of reach, two held M2 wires over a spare output, a logic cell beside a spare, and a listed spare flop in a chain and an unlisted flop outside them for the scan check).

``make spares-handoff-check`` first failed on the written constraints: the final stage, which reads the constraints before extraction, had named a template macro's clock pin as the register nearest the mean arrival, and then an unannotated register, which put the written port budgets 13 to 18 ps from the source's as openroad times them (the read-back allows 10 ps). The stage now names the register again once its extracted parasitics are read. With that the read-back passed 4 of 4 (LEF, Liberty at three corners within 2 ps on outputs and the stated input limits, constraints of every mode source and written, and the four tables); the final DEF stayed equal.

``make spares-trials`` passed both trials:

.. code-block:: text

   trial route: 60 clusters rewired, 120 nets to route
   trial route: 62823 nets held as special wiring with 1389312 shapes
   trial route: 120 of 120 nets routed, 0 unrouted
   trial route: new nets 60, wire length 12.6 um, 0.21 um each on average
   trial route: 0 markers after detailed route call 1, 0 antenna faults
   trial route: held shapes 1586370 before, 1586370 after, unchanged, 0 other nets with regular wiring
   trial stitch: spare spare_c02_sdfhx1_0 (SDFHx1_ASAP7_75t_L) at 28.350 110.430 um
   trial stitch: chain 0 grows from 948 to 949 flops
   SCAN CHAINS PASS
   SCAN PASS: 16 chains, 1906 shift cycles and one capture
   stitch case se_tied: simulation failed as expected (1 of 16 chains failed)
   stitch case si_kept: check failed as expected (netlist and description differ)

In each cluster the route trial moves one NAND2 input off the tie-high net onto a new net from an inverter's output, and routes the new nets and the tie nets that lost a pin with every other net held. The stitch trial rewires a scratch copy of the final netlist and chain description alone. Neither trial routes the stitched nets or times either change.

Releases 1.0, 1.1 and 1.2 unchanged
-----------------------------------

Release 1.3's files changed no released stage. The make variables that name stage scripts, settings and stage inputs default to the released files, and the new variable for the placement stage's inputs is empty for them. After release 1.3's layout was built, ``make gds eco grade-gds`` ran no stage, synthesis included, and the three final DEFs kept their checksums:

.. code-block:: text

   2ab629e45a9c42cb0ff4337b595a39846e0311f1bd76218e1265e7c20eeeacec  build/fragment_engine/final/fragment_engine.def
   639bb9919d3617a995cdc8886fabb8b3156be8f1f001c0547359276386e520bd  build/fragment_engine_eco/final/fragment_engine.def
   7377a3c6adbcac950fa8ab5f8e4bb4c808221c2a3f0aebe5b063c05a8b0a5dc6  build/fragment_engine_1g25/final/fragment_engine.def

While the own checks were written, a make nested in release 1.3's recursive make reran the grade's synthesis with an empty source list, which failed and deleted its netlist; the next check synthesized it again with the right sources, to an equal netlist (``c36908e9...3f56e4``, the one that the grade's and release 1.3's floorplans were built from). The grade's source lists now hold in a nested make, and ``make grade-synth`` afterwards reran nothing.

R34: worst paths of release 1.3
-------------------------------

``make paths PATHS_BUILD=build/fragment_engine_1g25_spares PATHS_CONFIG=flow/grade_1g25_spares/config.tcl`` on the final layout, as for the grade in R30:

=========================== ================================================ ===== ===== ===== ===== ============================
Path                        Start and end                                    Slack Depth Cells Wires Units
=========================== ================================================ ===== ===== ===== ===== ============================
Setup, register to register ``identification_e5[0]`` to ``patch_sum_e6[14]`` +62.1 18    683.9 2.4   ``u_header_builder`` at both
Setup at a port             ``pacer_valid`` to ``reserved[3]`` (register)    +78.9 7     209.4 1.0   port to ``u_request_input``
Hold (fast corner)          ``macro_wdata[9]`` to ``macro_wdata[0]``          +9.1  0     32.3  0.1   ``g_template[10]`` collar
=========================== ================================================ ===== ===== ===== ===== ============================

The worst register path is the grade's, the header builder's checksum patch sum, now 9.3 ps thinner, with two more cells (repair) and a launch clock 29 ps later than its capture. The ten worst register endpoints lie in the header builder (4), the CRC (4), the template reader and the state unit. The worst hold path is a scan stitch between two falling-edge collar registers, at +9.1 ps against the grade's +8.2 ps on a pacer input. The report counts 1,805 drivers without parasitics, against 1,079 on the grade's layout. The difference, 726, is close to the 720 spare outputs, which drive no wire; the drivers were not listed one by one.

R35: release run of release 1.3
-------------------------------

``signoff run signoff/fragment_engine_1g25_spares.toml --release -j 4`` at ``9b9afba`` on layout 16 (final DEF ``eec7da80...eeaa003e``), 49 minutes beside the runs of R36 and CI:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 294 s
   PASS  faults       2 of 2 items passed, 36 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS fragment_engine_1g25_spares: 32 passed; not applicable: antenna, levels

The two release faults are the east-edge arrival table 6 ps late (``make spares-check-east-arrival`` fails) and two held M2 wires laid over a spare output (``make spares-check`` fails on pin access).

``make ci`` on a clean clone of ``3d81a7b`` with the shared folder beside it and an empty ``HOME`` passed 15 of 15 steps in 1,310 s, with two sign-off runs beside it; release 1.3's placement stage with its spare clusters is the new step.

R36: make signoff from a clean checkout
---------------------------------------

One ``make signoff`` on a clean clone of ``33bfb0a``, with an empty build folder and an empty ``HOME``, started at 15:51. It rebuilt the four layouts with final DEFs equal to main's (``2ab629e4...eeacec``, ``639bb991...e520bd``, ``7377a3c6...0a5dc6`` and ``eec7da80...eeaa003e``), then ran the sign-off command on release 1.0 and revision 1.1 side by side and on the grade and release 1.3 side by side, at 4 threads each, with R35 and CI on the machine beside it:

.. code-block:: text

   SIGNOFF PASS fragment_engine: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS fragment_engine_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS fragment_engine_1g25: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF FAIL fragment_engine_1g25_spares (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults
     error run: runs/signoff.csv has no row for fragment_engine_1g25_spares: run once with --record, and commit it
   own checks: 9 passed, 0 failed
   own checks: 10 passed, 0 failed
   own checks: 11 passed, 0 failed
   own checks: 12 passed, 0 failed
   spare cases: 11 passed, 0 failed
   make signoff exit 2 after 8697 s

The grade's bad inputs stopped synthesis and all eleven layout stages and views. The one failure is the record check of release 1.3: ``33bfb0a`` is the commit that R32 judged, and R32's figures were committed after it (``9b9afba``), so the clean checkout had no record row to compare. Every other check of the four configurations passed. At the release commit the row is present, and the release run R35 passed the record check, 28 of 28. We did not repeat the 145-minute run at a later commit.

Review findings: the worst hold path and the drivers without parasitics
------------------------------------------------------------------------

Sign-off's worst hold path
~~~~~~~~~~~~~~~~~~~~~~~~~~

R32 timed release 1.3 (final DEF ``eec7da80...eeaa003e``) with a worst hold slack of +5.1 ps at the fast corner. Its report (``timing/func/FF/hold.rpt`` and ``sta.tsv`` of the run) gives the path below, and the fast corner of modes shift and bist has the same worst slack.

============== ===========================================================
Startpoint     ``pacer_stream[2]`` (input port, core_clk)
Endpoint       ``u_request_input.request_stream[2]$_DFF_P_/D``
Mode, corner   func, fast (FF)
Slack          +5.082 ps
Input budget   from ``g_template[11].u_collar.config_write_q$_DFF_P_/CLK`` at 155.0 ps
Data           ``port_buffer_617``, ``_060316_`` (AO32x1), ``hold8189``, ``hold8190``
============== ===========================================================

R34's worst-path report gave +9.1 ps on a scan stitch in the ``g_template[10]`` collar (``macro_wdata[9]`` to ``macro_wdata[0]``), which sign-off times at +8.7 ps.

What we ran
~~~~~~~~~~~

We loaded the final layout in openroad at the fast corner in mode func, as ``scripts/worst_paths.tcl`` loads it, and timed the path above with ``report_checks -from -to`` while changing one input at a time (4 threads).

=========================================================== ============ =====================
Parasitics read                                             Pacer path   Worst core_clk hold
=========================================================== ============ =====================
Final stage's SPEF, as ``make paths`` reads it              +9.36 ps     +9.11 ps (stitch)
The same, read again after the constraints                  +9.36 ps     +9.11 ps
Our own checks' extraction (openroad, no via resistance)    +5.57 ps     +5.57 ps (pacer)
Sign-off's extraction of R32                                +5.08 ps     +5.08 ps (pacer)
=========================================================== ============ =====================

The report did not miss the path. It timed it at +9.36 ps, second in group core_clk behind the +9.11 ps stitch, and it prints one path for each group.

Cause
~~~~~

The difference is the parasitics, and nothing else we tried:

- Mode and constraints are the same. Both read ``constraints/grade_1g25/fragment_engine_1g25.sdc`` in mode func, and sign-off's worst fast-corner hold is the same in all three modes.
- The libraries make no difference. Sign-off's copies of the sequential Liberty files drop the ``when`` condition of the clock gate's checks, but with sign-off's SPEF and our libraries the path times +5.08 ps.
- The kit has one set of extraction rules, so each corner reads one file either way. Clocks are propagated in both sessions.
- The capture flop's leaf buffer (``clkbuf_leaf_152``, BUFx6f) hangs on ``clknet_5_9__f_core_clk_tree6359``, which also drives three spare flops' leaf buffers (``clkbuf_spare_c03``, ``c29``, ``c51``). Both extractions hold those buffers, so they do not explain the gap.

The final stage's SPEF comes from the router's own extractor. Sign-off extracts the final DEF afresh in openroad with the kit's rules (``rcx_patterns.rules``) and the kit's via resistances (V1 to V3 17.2, V4 and V5 11.8, V6 and V7 8.2, V8 6.3 ohm). Over all 61,797 nets the router's file has 8.2% more capacitance (126.6 against 116.3 pF), and 23% more on nets named for a clock. On the core clock's trunk it has far less resistance. ``clknet_0_core_clk`` reads 26.1 fF and 465 ohm against 14.5 fF and 1,528 ohm. The grade's final SPEF differs from its sign-off extraction in the same way.

On the pacer path the router's parasitics move each term as follows.

=================================== ============== ============== ========
Term                                Router's SPEF  Sign-off's     Change
=================================== ============== ============== ========
Reference pin arrival               155.15 ps      155.01 ps      -0.14
Data, port to D                     43.53 ps       43.15 ps       -0.38
Capture clock at the flop           172.39 ps      176.19 ps      +3.80
of which at ``core_clk_root6359/A`` 31.20 ps       34.91 ps       +3.71
Library hold time                   6.92 ps        6.89 ps        -0.03
Slack                               +9.36 ps       +5.08 ps       -4.28
=================================== ============== ============== ========

The mean clock arrival is 155 ps with either file, but the branch to ``request_stream[2]`` runs through the trunk wire from ``clkbuf_0_core_clk`` to ``core_clk_root6359``, which the router's extractor gives 6.9 ps and sign-off's 12.8 ps. The via resistances alone account for 0.5 ps of the 4.3 ps (+5.57 against +5.08 ps). The rest is the extractor.

Fix
~~~

``scripts/worst_paths.tcl`` now extracts the final DEF in each session as sign-off does, unless ``PATHS_SPEF`` names a file. It sources the kit's RC script (the setting ``rc_script``) for the via resistances and stops if V1 has none, extracts with ``extraction_rules``, writes ``parasitics_slow.spef`` or ``parasitics_fast.spef`` into ``PATHS_DIR`` and reads it. The session record has a new line, ``extraction``, which ``scripts/worst_paths.py`` requires and prints. The written file equals sign-off's ``FF.spef`` of R32 byte for byte, apart from its date line. Each session takes about 70 s longer, and ``make paths`` on release 1.3 took 142 s.

``tools/paths.mk`` needs no functional change. Its comment on ``PATHS_SPEF_SLOW`` and ``PATHS_SPEF_FAST`` ("Empty for the final stage's extraction of each corner") is now wrong and should read "Empty for a fresh extraction of the final DEF in each session, as sign-off makes it". A bad input for the new line can be added to ``PATHS_CASE_LIST`` as ``no-extraction:"no 'extraction' line"``, made by ``sed -i '/^extraction /d' $$folder/session_fast.txt``.

Results
~~~~~~~

``make paths PATHS_BUILD=... PATHS_CONFIG=... PATHS_DIR=...`` on each final layout, with the DEF checksums that the sign-off runs in ``build/signoff`` read. Sign-off's figures are those runs' worst setup at the slow corner and worst hold at the fast corner, in mode func. Every new worst path has the same start and end as sign-off's.

============ ========================== ============== =================== ==============
Layout       Figure                     ``make paths`` Sign-off            Before the fix
============ ========================== ============== =================== ==============
Release 1.0  hold                       +8.6 ps        +8.578 ps           not run
Release 1.0  setup, register path       +66.3 ps       +66.326 ps          not run
Revision 1.1 hold                       +8.6 ps        +8.578 ps           not run
Revision 1.1 setup, register path       +66.3 ps       +66.326 ps          not run
Grade        hold (``pacer_stream[4]``) +8.2 ps        +8.154 ps           +7.9 ps (R30)
Grade        setup, pacer port path     +71.4 ps       +71.375 ps          +69.5 ps (R30)
Grade        setup, register path       +75.6 ps       not its worst       +71.4 ps (R30)
Release 1.3  hold (``pacer_stream[2]``) +5.1 ps        +5.082 ps           +9.1 ps (R34)
Release 1.3  setup, register path       +60.6 ps       +60.639 ps          +62.1 ps (R34)
Release 1.3  setup, pacer port path     +87.5 ps       not its worst       +78.9 ps (R34)
============ ========================== ============== =================== ==============

``make paths-cases`` passed 5 of 5 on release 1.3's new reports. Two new bad inputs failed as they should. A copy of the kit's RC script without via resistances stopped the fast session with ``FAIL  worst paths: cannot run, the kit's via resistances were not set by`` the copy, and a session record without its ``extraction`` line stopped the summary with ``no 'extraction' line``. With ``PATHS_SPEF`` set to the final stage's fast SPEF the script still reads that file and gives R34's +9.1 ps.

Drivers without parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~

We listed the 1,805 drivers of R34 with ``report_parasitic_annotation -report_unannotated`` in an openroad session loaded as the report loads it, and sorted them by kind:

=================================================== ===== =====
Driver and net                                      Count Timed
=================================================== ===== =====
FAx1 carry output ``CON`` on a net with one pin     1,084 yes
Spare cell outputs left open (no net)               720   no
Port buffer output with no load (``ahb_htrans[0]``) 1     no
=================================================== ===== =====

None of them is a net that should carry parasitics. Every net with two or more pins has parasitics in both extractions, the spare cells' tie and clock nets included, and the fresh extraction gives the same count. The open spare outputs and the port buffer have infinite slack, and ``report_checks -through`` finds no path through samples of each. The ``CON`` pins lie on timed paths, but only through the cell's own arc to ``SN``, with a load of 0.0 fF, which is what their nets hold.

The grade's 1,079 are 1,078 ``CON`` outputs and the same port buffer. The 726 more in release 1.3 are the 720 open spare outputs and six ``CON`` outputs of FAx1 cells that the synthesized netlist holds, that the grade's final netlist no longer has and that release 1.3's keeps.

Not checked
~~~~~~~~~~~

- We ran no sign-off. The comparison is with the sign-off reports already in ``build/signoff``.
- We did not find out why the router's extractor differs. Its extraction still feeds the router's repair, the reference pins of the final stage's written constraints and the hand-off timing views, which read ``final/*_fast.spef`` and ``*_slow.spef``. On release 1.3 those numbers can be about 4 ps optimistic at hold on clock branches like the one above, which is close to the 5 ps routed hold margin.
- The report still times mode func only, and prints one hold path for each group.
- Records R30 and R34 and their rows in the runs table keep the figures of the router's extraction.

The breakdown by master of the 720 open spare outputs: AOI22x1 120, INVx1 120, SDFHx1 94, BUFx2 60, INVx2 60, NAND2x1 60, NOR2x1 60, OAI22x1 60, XOR2x1 60, SDFLx1 26. The carry outputs are 1,034 LVT and 50 SLVT FAx1 cells. No tie net, clock net, port net or net of a physical-only cell is among them.

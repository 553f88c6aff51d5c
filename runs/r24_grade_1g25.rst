The 1.25 GHz grade
==================

The grade is revision 1.1's RTL and bench laid out again with ``core_clk`` at 0.800 ns in release 1.0's slot (specification, section *The 1.25 GHz grade*). ``make grade-gds`` builds it in ``build/fragment_engine_1g25`` and ``signoff/fragment_engine_1g25.toml`` judges it. The whole flow from synthesis to GDS takes about 5 minutes at 8 threads: synthesis 3 minutes, floorplan to detailed placement 35 s, clock tree 64 s, routing 58 s, the repair after routing 31 s and the final stage 16 s.

Synthesis and placement
-----------------------

Synthesis against the grade's constraints gave 50,537 cells, 15,159 of them registers, and 25,568 um2, where revision 1.1's synthesis at 0.888 ns gave 49,295 cells. The synthesis tool's own estimate missed 800 ps by 7 ps on the ``pacer_ready`` output. Placement met the clock by +51.3 ps in func before the tree, with ideal clocks (release 1.0: +15.9 ps at 0.888 ns). Every pin of the grade's placed DEF equals release 1.0's final DEF, the M9 supply straps included, since the grade takes the release's die and core and the pin script places the pins from them alone.

Fanout limit
~~~~~~~~~~~~

Before choosing the limit, sign-off's electrical check was run on release 1.0's final layout with a copy of the release constraints that set ``set_max_fanout 32`` and a copy of its configuration that named it. It reported 584 violations at the slow corner, 288 of them on the outputs of clock buffers with 64 sinks each, and data nets drove up to 66 loads:

.. code-block:: text

   clkbuf_0__017336_/Y                      32     64    -32 (VIOLATED)

Sign-off therefore holds the clock tree to the constraints' fanout limit, and the grade's tree builder, which fills sink clusters up to that limit, built leaves of at most 32 sinks (741 clock buffers in the final layout against release 1.0's 484). The limit of 32 is derived in the specification (``scripts/fanout_budget.py``).

R24: the first layout, on release 1.0's grid
--------------------------------------------

The first layout used release 1.0's power grid with the macros at 3.34 mW. ``signoff run --only timing,power,ir,frozen -j 8`` on it:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 130 s
   PASS  electrical   28 of 28 items passed, 289 s
   PASS  slack        54 of 54 items passed, 292 s
   PASS  clocks       24 of 24 items passed, 472 s
   FAIL  ir           1 of 2 items passed, 567 s
         fail drop/VSS: 2.1397 % (at most 2), 15 mV at g_state[0].u_collar.u_macro (6.34, 96.528)
   figures: power_mw=182.79 period_ns=0.8 setup_slack_ns=0.036824 hold_slack_ns=0.009031

Timing closed at the first try (setup +36.8 ps, hold +9.0 ps at the fast corner), with 5.6% of the cells SLVT after the setup repairs. The drop was as the plan had estimated. The worst point lies under the west state macro ``g_state[0]``, directly below a ``VSS`` M9 strap. The current there comes down M9 to an M8 strap, runs along it to the M7 strap at 4.16 um, and down M7 and M6 into the macro's M5 straps. The resistor currents of the analysis put the largest share of the drop on M8 (up to 5.6 mA in one strap segment) and on the M6 and M7 vias (up to 2.4 mA in one array).

R25: three grids below M9
-------------------------

The M9 straps are the block's supply pins, so only the layers below them were changed. Each grid was laid out to the final stage in a build folder of its own, from settings that differ from the grade's only in the straps named, and judged with ``signoff run --only power,ir -j 4``. Power was 182.8 mW in each (an estimate).

============================================== ============= ============= ======================
Grid                                           ``VSS`` drop  ``VDD`` drop  Routing and timing
============================================== ============= ============= ======================
Release 1.0's (R24)                            2.14% 15.0 mV 1.68%         setup +36.8 ps
M8 straps 2.0 um wide (the widest allowed)     2.01% 14.0 mV 1.61%         route clean
M8 straps at 10.8 um, 1.6 um wide              1.52% 10.6 mV 1.28%         route clean, +42.7 ps
M8 at 10.8 um and M7 at 5.4 um                 1.20% 8.4 mV  0.98%         route clean, +59.4 ps
============================================== ============= ============= ======================

The slack figures are the flow's own after routing. A wider M8 strap (2.0 um, the rule's widest) gained only 0.13 points. Halving the M8 pitch gained 0.62 points and holds 1.8% with margin, so it is the grade's grid. Halving the M7 pitch as well gained 0.32 points more but takes tracks from M7, a signal layer and the clock trunks' layer, which the release keeps as it is.

The hand-off check and the east-edge arrival
--------------------------------------------

The first layout with the chosen grid (commit ``3dbd926``) passed the east-edge arrival check (-1.4, +0.0 and +0.6 ps), but ``make grade-handoff-check`` failed on the timing views, so its whole sign-off run was stopped:

.. code-block:: text

   slow     input ahb_haddr[6] ahb_clk fall min: view -37.19, flat -44.17 ps (optimistic by 6.98, limit 5.0)
   FAIL  liberty: 9 figures of the views disagree with flat timing (outputs within 2 ps, inputs at most 5 ps optimistic and 20 ps pessimistic)

Placement's design-rule repair had hung four AHB address inputs on buffers 100 um inside the block, and the clock tree stage took each lone buffer for the port's own buffer, so the 17.5 fF port wire stood outside every view arc. Release 1.0 has the same structure on other address bits, within the limit. The grade's clock tree stage now adds a buffer at the pin wherever a port's lone buffer stands more than 10 um from it (682 port buffers against 667), and keeps the port nets from the repairs. The views then agreed with flat timing (most optimistic 0.16 ps).

That layout's clock tree came out 8.5, 5.9 and 4.8 ps early at the east edge, against release 1.0's table, where the first one had been within 1.4 ps. The tree builder's result moves by several ps with small changes of its input, and the flow's own estimate of the arrival did not follow the extracted one. The arrival is therefore set after routing, from the extracted figure: the root buffer of ``core_clk`` is resized in the repair stage after routing, which delays every sink alike and leaves the tree below it as built. On the routed layout, timed as the own clock tree check times it:

============== =========== =========== ===========
Root buffer    Slow (ps)   Typical     Fast
============== =========== =========== ===========
BUFx24 (built) 247.6       186.1       150.7
BUFx16f        244.6       182.8       147.6
BUFx12f        244.0       181.8       146.3
BUFx10         251.6       186.8       149.8
BUFx8          257.9       191.2       152.9
Release 1.0    256.1       192.0       155.5
============== =========== =========== ===========

With BUFx8 the slew at the root's loads is 46 ps at the slow corner. After the resize and the repair stage's reroute of the root's nets, ``make grade-check-east-arrival`` gave +2.9, +0.2 and -1.6 ps. Every clock buffer and clock gate stands as the tree builder placed it, from the clock tree stage to the final layout, apart from the root's size.

R26: the whole sign-off
-----------------------

On that layout (commit ``114a274``), ``signoff run signoff/fragment_engine_1g25.toml --record -j 8`` took 21 minutes:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 181 s
   PASS  electrical   28 of 28 items passed, 374 s
   PASS  slack        54 of 54 items passed, 377 s
   PASS  power        4 of 4 items passed, 608 s
   PASS  clocks       24 of 24 items passed, 733 s
   PASS  ir           2 of 2 items passed, 966 s
   PASS  drc          3 of 3 items passed, 1234 s
   PASS  mutants      2 of 2 items passed, 1245 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS fragment_engine_1g25: 30 passed; not applicable: antenna, levels, faults, record

Setup is met by +71.4 ps (func, slow corner) and hold by +8.2 ps (fast corner), shift by +685.4 ps. Power is 182.8 mW with 2.94 mW of leakage at the typical corner, and the worst drop 1.52% (10.6 mV) on ``VSS``, all estimates. Sign-off's clock figures are 270.9 ps of latency, 29.5 ps of skew, 12.9 ps of port skew and 36.7 ps of slew at the clock pins. The bench ran at 0.800 ns with the fabric clock at 2.0 ns: 100% of beats, a latency of 15 cycles and BIST in 5,130 cycles. The notes are those of release 1.0's runs, but for the fanout, which sign-off now judged, and one of the grade's own:

.. code-block:: text

   sdc      the design's flow.sdc names constraints/fragment_engine.sdc, which the main [[mode]] does not list

The design description may differ from the locked one only in the core clock and the bench's period, so it keeps that entry. Every mode of the configuration names the grade's constraints.

The own checks on the same layout (``make grade-signoff-own``) passed 11 of 11. The equivalence run proved the synthesized netlist equal to the RTL, and the others printed:

.. code-block:: text

   PASS  reset: RTL, synthesized and final netlists
   PASS  clock tree (slow): insertion at most 301.6 ps (scan_lockup_5_0/CLK, func_slow), skew at most 27.2 ps (core_clk, shift_slow), limits 350 and 80 ps
   PASS  clock slew (slow): worst 53.2 ps at clkbuf_leaf_0__017354_/A (core_clk, func_slow) against 60.0 ps (settings read: 3)
   final: PASS  utilization: SLVT 6.56% of 58771 cells (limit 28%), utilization 57.13% (start 53%)
   PASS  bist: 5130 cycles (limit 39999), a stuck bit flagged alone on 22 of 22 macros
   scan chains: 16, 15159 flops, lengths 947 to 948 (spread 0.1%), 14 lockup latches
   SCAN PASS: 16 chains, 1904 shift cycles and one capture
   PASS floorplan check on build/fragment_engine_1g25/final/fragment_engine.def
   PASS  east arrival: within 5.0 ps of release 1.0 at the slow, typical and fast corners

The scan chains were traced and shifted through the final netlist, and BIST ran at 0.800 ns. ``make grade-handoff-check`` read the views back, 4 of 4 (LEF, Liberty at three corners, constraints in three modes, tables), and ``make grade-cases`` stopped synthesis and every layout stage, the views' stage included, on a copy of the constraints at 888 ps:

.. code-block:: text

   ok    synthesis stopped: core_clk has a period of 888.0 ps, not the grade's 800 ps
   ok    floorplan stage stopped: core_clk has a period of 888.000000 ps in mode func, not the grade's 800 ps
   ok    view stage stopped: core_clk has a period of 888.000000 ps in mode func, not the grade's 800 ps

R27: the release run
--------------------

``signoff run signoff/fragment_engine_1g25.toml --release -j 8`` at commit ``78d9208``, on R26's layout, took 24 minutes and gave the same figures as R26:

.. code-block:: text

   PASS  faults       3 of 3 items passed, 113 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS fragment_engine_1g25: 32 passed; not applicable: antenna, levels

   grade_synthesis_at_888         the command exited with 2 and printed "not the grade's 800 ps"
   grade_layout_period_unchecked  the command exited with 2 and printed 'stage did not stop on the bad period'
   grade_east_arrival_6ps_late    the command exited with 2 and printed 'FAIL  east arrival'
   drop/VDD  1.2803 % (at most 2), 8.96 mV at g_state[0].u_collar.u_macro (6.34, 96.912)
   drop/VSS  1.5161 % (at most 2), 10.6 mV at g_state[0].u_collar.u_macro (6.34, 96.528)

Mutants: 30 of 30 and 20 of 20 caught. ``make grade-ir-map`` draws both rails of this run (``runs/fragment_engine_1g25_ir.png``): the worst point of each is still the west state macro ``g_state[0]``, now at 1.52% and 1.28%.

``make ci`` on a clean clone of ``78d9208``, with an empty ``HOME``, passed 14 of 14 steps in 847 s, the grade's function, placement, equivalence, early sign-off and period stops among them.

R28: make signoff from a clean checkout
---------------------------------------

One ``make signoff`` on a clean clone of ``b06bf78``, with an empty build folder, took 114 minutes. It rebuilt the three layouts in 15 minutes, with final DEFs equal to those of R19, R21 and R26 (checksums below and ``7377a3c6...0a5dc6`` for the grade), ran the sign-off command on release 1.0 and revision 1.1 side by side at 4 threads each and then on the grade, and then the own checks on the three layouts and the grade's bad inputs. The memory in use read 13 to 14 GB at the two times it was looked at while the two runs shared the machine; the peak was not measured.

.. code-block:: text

   SIGNOFF PASS fragment_engine: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS fragment_engine_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS fragment_engine_1g25: 31 passed; not applicable: antenna, levels, faults
   own checks: 9 passed, 0 failed
   own checks: 10 passed, 0 failed
   own checks: 11 passed, 0 failed
   ok    view stage stopped: core_clk has a period of 888.000000 ps in mode func, not the grade's 800 ps
   make signoff exit 0 after 6816 s

``make ci`` on a clean clone of ``431960d`` passed 14 of 14 steps in 1,035 s, with R28 running beside it.

R30: the grade's worst paths
----------------------------

The setup figure of R26 and R27, +71.4 ps, is sign-off's worst slack over all paths, which is the pacer port path. Run R30, ``make paths PATHS_BUILD=build/fragment_engine_1g25 PATHS_CONFIG=flow/grade_1g25/config.tcl``, timed R26's final layout in mode func, with the final stage's extraction, in one openroad session at the slow corner for setup and one at the fast corner for hold. The port budgets are taken from each corner's mean clock arrival, as sign-off takes them. Depth counts the cells after the launch register, and a wire delay runs from an output pin to the next input pin.

=========================== ================================================ ===== ===== ===== ===== ============================
Path                        Start and end                                    Slack Depth Cells Wires Units
=========================== ================================================ ===== ===== ===== ===== ============================
Setup, register to register ``identification_e5[0]`` to ``patch_sum_e6[14]`` +71.4 16    679.9 1.7   ``u_header_builder`` at both
Setup at a port             ``pacer_valid`` to ``pacer_ready`` (register)    +69.5 7     236.5 1.1   port to ``u_request_input``
Hold (fast corner)          ``pacer_stream[4]`` to ``request_stream[4]``     +7.9  4     47.1  1.3   port to ``u_request_input``
=========================== ================================================ ===== ===== ===== ===== ============================

Figures are in ps, cell delay with the launch register's clock to output (83.0 ps on the first path). The cells between the ends are unnamed logic, but for the port buffer on both port paths and two hold buffers on the hold path. The pacer path starts after the 400 ps input delay, and its budget's reference pin sees the clock at 317.2 ps against 274.4 ps at the capture register. The ten worst register-to-register endpoints at the slow corner, grouped by unit:

.. code-block:: text

   u_header_builder     3   worst +71.4 ps  patch_sum_e6[14], [15], [13], depth 15 to 16
   g_template[6]        2   worst +80.3 ps  macro_address[4], [5], falling-edge capture at 400 ps, depth 4
   u_crc32_unit         3   worst +81.7 ps  running[19], [7], [10], depth 11 to 13
   u_stream_state_unit  1         +83.1 ps  e3_state[28], depth 17
   u_template_reader    1         +84.1 ps  current_line[8] from u_descriptor_queue, depth 17

Against sign-off's reports of R27 on the same layout, these slacks are 4.2 ps (register path, sign-off +75.6 ps), 1.9 ps (port, +71.4 ps) and 0.3 ps (hold, +8.2 ps) lower. Timed with sign-off's own extraction instead, the three equal sign-off's to 0.1 ps, so the gap is the extraction alone. The written ``fragment_engine_func.sdc`` of the final stage keeps the reference pin of the session that wrote it and gave the pacer path +62.2 ps, so the report reads the constraints themselves.

A faster grade is limited by logic depth, not by wires. On the ten worst register paths the wires take 1.7 to 13.1 ps, while 11 to 17 cells of full-adder and AND-OR chains (the header builder's checksum patch sum, the CRC and the stream state update) take 630 to 680 ps. These sums would need another pipeline stage or a shallower structure. The pacer port path loses one ps of slack for every ps taken off the period, because its 400 ps budget is absolute, so at +69.5 ps it limits a shorter period about as soon as the checksum patch sum does. The clock costs 7 to 32 ps on these paths after the reconvergence credit, mostly from the 5% derates and the skew on the tree branches that launch and capture do not share. Hold does not scale with the period, and no hold buffer lies on the ten worst setup paths.

Release 1.0 and revision 1.1 unchanged
--------------------------------------

The grade's files changed no released stage. The make variables that name stage scripts and settings default to the release's files, and the released stages' content stamps were equal before and after. After the grade landed, ``make gds eco`` ran no stage, and the final DEFs kept the checksums that they had before the grade's files were added:

.. code-block:: text

   2ab629e45a9c42cb0ff4337b595a39846e0311f1bd76218e1265e7c20eeeacec  build/fragment_engine/final/fragment_engine.def
   639bb9919d3617a995cdc8886fabb8b3156be8f1f001c0547359276386e520bd  build/fragment_engine_eco/final/fragment_engine.def

Release 1.5: the compact derivative
===================================

Release 1.5 is revision 1.4's function laid out afresh at 0.888 ns in a 3:2 outline of at most 43,000 um2, with spare cells, as the sign-off level ``fragment_engine_compact`` (``make compact-gds``). The specification gives the design (*Fragment engine specification*, section *The compact derivative (release 1.5)*). Every run below is at 8 layout threads.

R43: floorplan trials
---------------------

Synthesis of the patched RTL with the released script against the derivative's constraints gave 50,099 cells (15,164 registers), 7,873.8 um2 of cells beside 18,022.0 um2 of macros, and an estimated clock met with 5 ps to spare. The outline derived from the die goal is 169.290 by 253.800 um (42,965.8 um2, height over width 1.4992), with a core of 164.970 by 249.480 um, which starts at 62.92%.

A trial (``make compact-trial``) places the layout, times the half-cycle request paths at placement and routes it globally as the routing stage will, with overflow reported rather than fatal. The map of the last trial (demand over the average capacity of a gcell, overflow gcells crossed) is ``runs/fragment_engine_compact_trial_congestion.png``.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Trial
     - What changed
     - Result
   * - 1
     - first floorplan: one fence for each template channel column through both banks, one for each header channel, mouth regions; channel density 0.60
     - the floorplan stopped: ``header_channel_0`` needs 18.127 um at 0.60 and has 15.984 um. At a channel density of 0.70 (69.2% fill at the floorplan), setup +10.9 ps at placement; global route overflow 61, tightest place 113% at (80.9, 156.2) um, on the south edge of the two centre template regions, where the read data and the request buses cross; half-cycle paths +101.7 to +168.3 ps
   * - 2, 3
     - placement density 0.50 and 0.45 against 0.60, to spread the middle band
     - overflow 40 and 82, setup -40.8 and -41.4 ps at placement; the tightest place stayed at the centre template regions. Dropped
   * - 4, 5
     - a soft blockage 4.05 um and 6.48 um deep across the core south of the template regions
     - overflow 33 and 39, setup +11.9 and +9.0 ps; no overflow left at the template regions. 4.05 um kept
   * - 6, 7
     - a second band, 2.7 and 4.05 um deep, north of the header regions
     - overflow 53 and 59. Dropped
   * - 8
     - one channel fence for each bank (after layout 1, below)
     - setup +43.8 ps at placement; overflow 115, at the walls of ``header_channel_0`` (x 46 to 49 um) and over header macro 3 (x 159 um); half-cycle paths +123.2 to +181.8 ps over 8.9 to 99.8 um. Fill at placement 55 to 58% in the template channels, 76.1% and 77.5% in the header channels, 59 to 60% in the regions

The trials' overflow is the global router's total left after its rounds, judged as the routing stage judges it but without stopping. A map draws demand over the average capacity of a gcell, so it marks crowded places, not overflow as such.

Layouts
~~~~~~~

Each layout ran every stage from the floorplan to GDS (``make compact-gds``, about eight minutes).

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Layout
     - What changed
     - Result
   * - 1
     - trial 4's floorplan; the fabric clock's tree took four spare leaf buffers on one net (the tree stage stopped first on "no leaf buffer of ahb_clk at depth 3 has room for spare_c03", since its 12 leaf buffers at the usual depth hang from one net)
     - routing stage: global route overflow 153, detailed route 0 markers in one call; final: setup +45.6 ps; sign-off timing (``--only slack,electrical``): setup +58.3 ps, hold +3.3 ps, electrical 28 of 28. Own clock tree check failed at the slow corner: insertion 361.5 ps at ``g_template[9].u_collar.read_data_q[59]``, skew 83.4 ps, 157 sinks over 350 ps, all of them read-data registers behind the read gates of template collars, which the single fence of a channel column let spread over both banks (84 um)
   * - 2
     - one fence for each bank in every template channel
     - tree: skew 113.6 ps, and no tree buffer in bank 1's channels: the tree builder places no buffer inside a fence whose group it is not in, so bank 1's read-data registers got their clock over about 80 um of unbuffered wire from below the band; final insertion 481.5 ps
   * - 3
     - the fences taken away inside the tree builder's call
     - tree: latency 266.6 to 289.5 ps, skew 22.8 ps; routing stage overflow 23, 0 markers; final setup +66.2 ps, hold +29.2 / +9.1 ps (slow / fast). Sign-off R44 and own checks passed, but the hand-off read-back of the Liberty views failed on 38 figures: the AHB inputs' hold up to 7.8 ps optimistic against the 5 ps allowed. The port buffers, legalized just before the tree while the fences still stood, could not stand in the template channels beside the north pins, so the AHB inputs drove 18 fF of wire over the template band
   * - 4
     - the fences taken away at the tree stage's first legalization, ahead of the port buffers
     - tree: latency 247.4 to 274.3 ps, skew 26.8 ps; routing stage overflow 151, 0 markers; final setup +62.5 ps, hold +28.9 / +9.1 ps; hand-off read-back 4 of 4, the Liberty views within 0.34 ps of flat timing. Own clock slew check failed at the slow corner: 60.8 ps at ``clkbuf_spare_c35/A``, 19 pins over 60 ps, all on ``clknet_5_0`` (a BUFx6f driving 13 leaf buffers and two spare leaf buffers). Its whole sign-off run was stopped by us once the own check had failed
   * - 5
     - once the tree stands, the driver of every tree net that gained a spare leaf buffer one size larger (``flow/compact/tree.tcl``)
     - the drivers of 26 tree nets one size larger; routing stage overflow 123, 0 markers in one call; final setup +71.1 ps, hold +29.3 / +8.8 ps (slow / fast) in the flow's own report; 60,992 cells, 0.8% SLVT; clock slew at most 54.5 ps at the slow corner. Final DEF ``2e141abf...a3ed4ba7``, the layout of R45 to R48

R44: sign-off of layout 3
-------------------------

``signoff run signoff/fragment_engine_compact.toml --record`` at ``4818f83`` on layout 3: SIGNOFF PASS, 29 passed, frozen, antenna, levels, faults and record not applicable; setup +73.6 ps, hold +8.8 ps, 165.2 mW, IR 1.38% ``VSS`` and 1.16% ``VDD`` (estimates), 31 minutes at ``-j 8``. Layout 3 was then replaced (read-back of its views, above), so its figures stand for the record only.

R45: sign-off of the final layout
---------------------------------

``signoff run signoff/fragment_engine_compact.toml --record`` at ``b65316d`` on the final layout (layout 5): SIGNOFF PASS, 29 passed, frozen, antenna, levels, faults and record not applicable, 26 figures written to ``runs/signoff.csv``; about 31 minutes at ``-j 8``.

.. code-block:: text

   setup/func/SS    0.083159 ns  g_template[9].u_collar.config_valid_q$_DFF_P_/QN to g_template[9].u_collar.macro_add...
   setup/bist/SS    0.079689 ns  g_template[10].u_collar.bist_pattern_q[1]$_DFF_P_/QN to g_template[10].u_collar.macr...
   hold/func/FF     0.007318 ns  g_template[13].u_collar.macro_wdata[56]$_DFF_N_/QN to g_template[13].u_collar.macro_...
   setup/shift/SS   0.7484 ns    ahb_rst_n to u_ahb_reset_sync.first_stage$_DFF_P_/D
   port_skew/func/SS/core_clk 0.012402 ns (at most 0.0444); slew/func/TT 36.129 ps (at most 60)
   power 165.2 mW (TT, workload), of it macros 141.4 mW, leakage 2.92 mW
   drop/VSS 1.3774 % (at most 2), 9.64 mV at g_state[1].u_collar.u_macro
   drop/VDD 1.162 % (at most 2), 8.13 mV at g_state[1].u_collar.u_macro
   figures: die_area_um2=42966 cell_area_um2=9899.5 synth_cells=50077 wire_length_um=7.834e+05
   SIGNOFF PASS fragment_engine_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst setup paths are the half-cycle paths from a template region to bank 1's falling-edge registers, which the trial judged at placement (+123 ps there, +83.2 ps extracted). The worst hold path is a scan path between two falling-edge flops of a template collar's write data at the fast corner. Power, IR drop and macro paths rest on the macros' typical-only views and are estimates.

R46: own checks, bad inputs, hand-off and worst paths
-----------------------------------------------------

On the final layout at ``b65316d``:

.. code-block:: text

   own checks: 13 passed, 0 failed                            (make compact-signoff-own)
   clock tree (slow): insertion at most 282.7 ps, skew at most 54.2 ps, limits 350 and 80 ps
   clock slew (slow): worst 54.5 ps at clkbuf_leaf_8_core_clk_tree6862/A against 60.0 ps
   final: utilization 68.23% (the derivative's own start 63%, limit 72%), SLVT 0.80% of 60992 cells
   bist: 5130 cycles (limit 39999), a stuck bit flagged alone on 22 of 22 macros
   SCAN CHAINS PASS; SCAN PASS: 16 chains, 1904 shift cycles and one capture
   PASS floorplan check: 3:2 outline, 22 macros in their bands, channels at their derived widths,
        fences at most 85% full, core clock mid-east, straps on M8 and M9
   PASS east order check: 524 pins in release 1.0's order
   spare check: 56 clusters (19 in channels), 112 flops (104 on core_clk, 8 on ahb_clk), none in
        the chains, every site within 25.0 um (worst 24.192 um), SPARES PASS

The fences' fill in the final layout is 57.4% to 63.5% in the template channels, 62.1% to 64.2% in the template regions, 80.2% and 81.4% in the header channels and 61.6% and 61.8% in the header regions (limit 85%).

Bad inputs, each seen to fail: ``make compact-cases`` 7 of 7 (the three checks pass on the final layout; a die 10 um taller fails ``outline/aspect``, a bank 0 macro moved 2.0 um into its channel fails ``channel/template_channel_0_bank0``, two swapped east pins fail ``east order: position``, 30% of the logic cells placed twice fail ``utilization: over the limit``), and ``make compact-period-cases`` 11 of 11 (a copy of the constraints at 800 ps stopped synthesis and the floorplan, power, pins, global, place, cts, route, eco, final and view stages with "core_clk has a period of 800 ps ..., not the derivative's 888 ps"). Hand-off read-back (``make compact-handoff-check``) 4 of 4: the LEF against the final layout and the derivative's east table, the Liberty views of three corners against flat timing (at most 0.27 ps optimistic), the written constraints of three modes against the source, and the four tables.

Worst paths (``make compact-paths``, fresh extraction of the final DEF, mode func): register to register +83.2 ps at the slow corner, on the half-cycle path from ``g_template[9].u_collar.config_valid_q`` to ``macro_address[2]`` of bank 1; port to register +107.7 ps (``pacer_valid`` to ``u_request_input.pacer_ready``); hold +7.3 ps at the fast corner, on a scan path between two falling-edge flops of ``g_template[13]``'s write data. The report counts 2,241 drivers without parasitics, the kinds of release 1.3 (full-adder carry outputs on one-pin nets, open spare outputs, the unused ``ahb_htrans[0]`` port buffer), not listed one by one here.

R47: released layouts unchanged
-------------------------------

After release 1.5's first layout, ``make gds eco-gds grade-gds spares-gds metal-gds`` reran no layout stage, and the five final DEFs kept their checksums (``2ab629e4...``, ``639bb991...``, ``7377a3c6...``, ``eec7da80...``, ``b1b0dfed...``).

R48: release run
----------------

``signoff run signoff/fragment_engine_compact.toml --release`` at ``27387af``, the release commit, on the final layout, 36 minutes at ``-j 8``:

.. code-block:: text

   PASS  faults       3 of 3 items passed, 92 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS fragment_engine_compact: 31 passed; not applicable: frozen, antenna, levels

The faults are the derivative's own checks failing on planted copies: a die 10 um taller (``FAIL  outline/aspect``), a bank 0 macro moved 2.0 um into its channel (``FAIL  channel/template_channel_0_bank0``) and two east pins swapped (``FAIL  east order: position``). Later commits change only documents, tools notes, run records and the CI target (R49).

R49: CI
-------

``make ci`` on clean clones with the shared folder beside them and an empty ``HOME``:

- ``e59674e``: 18 of 18 passed in 35 minutes, with a sign-off run, the own checks and the hand-off read-back of release 1.5 beside it;
- ``7c240d0``: 18 of 18 passed in 30 minutes 21 seconds alone; release 1.5's step (``make compact-ci``) took 141 s of it on its own;
- ``41cfeb6``: with ``compact-ci`` run beside the other steps from the start, 18 of 18 passed in 28 minutes 17 seconds alone.

R50: make signoff from a clean checkout
---------------------------------------

One ``make signoff`` on a clean clone of the release commit ``27387af``, with the shared folder beside it, an empty build folder and an empty ``HOME``, started first in its session at 07:50 with nothing beside it. It rebuilt the six layouts in 34 minutes with final DEFs equal to main's (``2ab629e4...``, ``639bb991...``, ``7377a3c6...``, ``eec7da80...``, ``b1b0dfed...`` and release 1.5's ``2e141abf...a3ed4ba7``), then ran the sign-off command on release 1.0 and revision 1.1 side by side, on the grade and release 1.3 side by side, and on release 1.4 and release 1.5 side by side, at 4 threads each (about 55 minutes a pair), followed by the own checks and bad inputs (68 minutes):

.. code-block:: text

   SIGNOFF PASS fragment_engine: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS fragment_engine_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS fragment_engine_1g25: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS fragment_engine_1g25_spares: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS fragment_engine_1g25_metal: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS fragment_engine_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   own checks: 9 passed, 0 failed
   own checks: 10 passed, 0 failed
   own checks: 11 passed, 0 failed
   own checks: 12 passed, 0 failed
   spare cases: 11 passed, 0 failed
   own checks: 14 passed, 0 failed
   metal map cases: 2 passed, 0 failed
   metal reset cases: 2 passed, 0 failed
   own checks: 13 passed, 0 failed
   compact cases: 7 passed, 0 failed
   make signoff exit 0 after 15401 s

Release 1.5's sign-off run passed the record check (28 of 28) against the committed figures, with setup +79.7 ps (bist, slow corner; func +83.2 ps) and hold +7.3 ps at the fast corner, as in R45. Its worst-path report gave register +83.2 ps, port +107.7 ps and hold +7.3 ps, as in R46. The grade's bad inputs stopped synthesis and all eleven layout stages and views; release 1.4's mask list caught the moved cell, the moved macro and the M6 rectangle and passed the M2 rectangle; release 1.5's period cases stopped synthesis and all ten layout stages and the views on a core period of 800 ps. The sign-off figures of releases 1.0 to 1.4 equal R42's (setup +66.3, +66.3, +71.4, +60.6 and +60.2 ps; hold at the fast corner +8.6, +8.6, +8.2, +5.1 and +4.4 ps). The build folder took 25 GB.

Release runs R13 to R15
=======================

The release run (``signoff run signoff/fragment_engine.toml --release``) adds the release faults to a whole sign-off: each of the eight own checks runs on a clean copy of the project and must pass there, then on a copy with its kept bad input planted, where it must fail and print the text that the fault names. Four broken copies of the RTL or the bench must fail the bench. All three runs judged the layout that R11 built from a clean checkout, with the views and tables of R12.

R13, at commit ``aca18ba``, passed every check but one. The bench now prints six figures of the same-stream distances, which ``runs/signoff.csv`` did not hold yet:

.. code-block:: text

   PASS  faults       12 of 12 items passed, 337 s
   FAIL  record       21 of 22 items passed, 0 s
         listed: 6 figures are not in runs/signoff.csv (--record writes them): bench_same_stream_distance_1_pairs, ...
   SIGNOFF FAIL fragment_engine (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels

``signoff run --only design,bench --record`` wrote them (457, 607 and 615 pairs at distances 1, 2 and 3, of which 250, 221 and 90 with a state write between), and R14, at commit ``0aebe32``, passed:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  faults       12 of 12 items passed, 367 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS fragment_engine: 31 passed; not applicable: frozen, antenna, levels

================================= =================================================================
Release fault                     Caught by
================================= =================================================================
reset_credit_count_unreset        ``make check-reset``: FAIL  reset (rtl): RESET FAIL
clock_tree_state_macro_wire       ``make check-clock-tree``: FAIL  clock tree (typical): insertion
clock_slew_tight_limit            ``make check-clock-slew``: FAIL  clock slew (typical): worst
utilization_slvt_share            ``make check-utilization``: placed: FAIL  utilization: SLVT
bist_template_collar_unflagged    ``make check-bist``: a stuck bit flagged alone on 21 of 22 macros
scan_chain_output_broken          ``make scan-check``: FAIL: chain 0: the trace reaches
scan_lockup_latches_removed       ``make scan-sim``: mismatches
floorplan_state_macro_off_core    ``make floorplan-check``: FAIL  macros/g_state[0]...inside
bench_no_distance_one             bench run ``same_stream``: no two requests of one stream were taken at distance 1
forward_after_access              bench run ``same_stream``: the state accesses of stream 3 fit no order with its requests
state_held_read                   bench run ``ahb``: state read in test mode returned another stream's word
config_window_short               bench run ``config_traffic``: a frame byte differs from the model
================================= =================================================================

R15 repeated the release run at commit ``3b22f24``, after the project's own test inputs had moved under ``tests/cases/``, and passed in 1,537 s:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  slack        54 of 54 items passed, 564 s
   PASS  coverage     3 of 3 items passed, 564 s
   PASS  faults       12 of 12 items passed, 224 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS fragment_engine: 31 passed; not applicable: frozen, antenna, levels

The figures of R14 and R15 equal R11's, since the layout is the same: setup +66.3 ps, hold +8.6 ps at the fast corner, shift +737.3 ps, clock insertion 267 ps, skew 29 ps, clock-pin slew 41.3 ps at the typical corner, IR drop 1.92% and power 164.7 mW (both estimates), 58,967 placed cells at 57.4%, die 50,776 um2, no DRC or router marker, coverage 100% of lines and branches, mutants 30 of 30 and 20 of 20.

Not run in these runs: the project's own checks on a clean checkout (R11 ran them), and the hand-off read-back (R12). Some own-check faults take the netlists and layouts as built (``make -o``), and the floorplan check's clean pass is read from its stored result when its inputs are unchanged.

What sign-off did not judge
---------------------------

The report of R15 holds a note for each check that left something out or estimated it. They follow as the command prints them, under the name of their check, with the sixteen lines of the scan inputs shortened. R16, the clean checkout at the same commit, gave the same notes, apart from those of the release faults, which it does not plant.

.. code-block:: text

   coverage
         note: 13 points in constant functions, or in code that constants switch off, are not counted
   size
         note: the design has 49350 of the 100000 cells planned
   equiv
         note: compared only with test_scan_en = 0, SDFL*/SE = 0
         note: outputs not compared: test_scan_out[0], test_scan_out[1], test_scan_out[2], test_scan_out[3], test_scan_out[4] and 11 more
   rtl
         note: compared only with test_scan_en = 0, SDFL*/SE = 0
         note: outputs not compared: test_scan_out[0], test_scan_out[1], test_scan_out[2], test_scan_out[3], test_scan_out[4] and 11 more
         note: not a full proof: 119 of 48615 compare points rest on 20000 random cycles (u_crc32_unit.fcs_value[0], u_crc32_unit.fcs_value[10], u_crc32_unit.fcs_value[12] and 116 more)
   structure
         note: latches that are listed: 13
         note: unread inputs that are listed: 1
   crossings
         note: test_scan_en is taken as 0, so paths along the scan chains are not searched
         note: test_scan_in[0] is taken as 0, so paths along the scan chains are not searched
         ...
         note: test_scan_in[15] is taken as 0, so paths along the scan chains are not searched
         note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
         note: listed with a reason, and not verified: other/core_rst_n, other/*
         note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   frozen
         note: the configuration freezes nothing
   routing
         note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   antenna
         note: the kit has no antenna rules
   power
         note: activity comes from a run without cell delays, so glitch power is left out
         note: the power of fakeram7_64x256, fakeregfile_128x64, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   ir
         note: static, with ideal supplies: VDD over its 9 pin shapes on M9; VSS over its 9 pin shapes on M9
   drc
         note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x64, fakeregfile_128x64
         note: the deck ran on 107 of the die's 532 windows; --seed draws others
         note: 94961 markers lie in 14 rules that stock blocks break too, and are not judged
   lvs
         note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x64, fakeregfile_128x64
         note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   corners
         note: one set of RC rules serves the slow and the fast corner
   slack
         note: paths that touch fakeram7_64x256, fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
   electrical
         note: neither Liberty nor the SDC limits fanout
   constrained
         note: timed by set_max_delay alone, with no port budget: ahb_rst_n, core_rst_n, test_mbist_done, test_mbist_fail[0], test_mbist_fail[10] and 20 more
   levels
         note: no macro is a hardened block with a gds and no netlist
   faults
         note: the project is over 3 GB, so its copies lack 886 built files of over 1 MB; a fault's needs = [paths] adds some

The size, frozen and levels notes leave nothing out. For the others, this is what stands in and which run ran it:

.. list-table::
   :header-rows: 1

   * - Check
     - Not judged
     - What stands in
   * - rtl
     - 119 compare points, each a register of the CRC unit: 23 bits of ``fcs_value`` and all 32 bits of ``running``, ``last_value_e12`` and ``middle_e13``
     - The chain of proofs below
   * - equiv, rtl
     - Shift and scan outputs: ``test_scan_en`` and every ``SDFL*/SE`` are held at 0, the 16 ``test_scan_out`` outputs are left out, and the 13 lockup latches are found in the final netlist alone
     - ``make scan-check`` and ``make scan-sim`` in ``make signoff-own`` (R16, both passed), on the netlist stitched at global placement. The final netlist's chains, after the clock tree, repair and routing, are not simulated
   * - crossings
     - Paths along the scan chains, with ``test_scan_en`` and ``test_scan_in`` taken as 0
     - Sign-off's timing of the shift mode in R15 (setup +737.3 ps at the slow corner, hold +8.6 ps at the fast one) and the scan shift simulation
   * - crossings
     - The two shift-mode entries of scheme other, taken on their reasons
     - Sign-off's timing of the shift mode, in which both clocks come from the tester's one clock
   * - crossings
     - Inputs that the constraints time against a clock, taken as synchronous
     - Their port budgets, met in R15's timing
   * - crossings
     - Gray coding, pulse widths and the data's stability
     - The bench's ``ahb``, ``config_traffic`` and reset runs against the model (R15). The design has no Gray-coded crossing
   * - constrained
     - A port budget for 25 ports bounded by a maximum delay alone: both reset pins, ``test_mbist_done`` and the 22 ``test_mbist_fail`` bits
     - The crossing check's reset scheme in func and bist (R15), and ``make check-bist`` (R16). The integration notes ask the test controller to synchronize ``test_mbist_done``. No budget is set at the chip
   * - electrical
     - Fanout
     - Nothing
   * - corners
     - RC variation between the slow and the fast corner
     - Nothing. The kit has one set of extraction rules, and the own clock checks use the same one
   * - routing
     - The spacing of the clock trunks' non-default rule
     - Nothing
   * - power
     - Glitch power, and macro power beyond Liberty's and the 3 mW a macro of ``power.macro_mw``
     - Nothing. The 164.7 mW is an estimate
   * - ir
     - Dynamic drop, and the supply outside the 9 ``VDD`` and 9 ``VSS`` pin shapes on M9
     - Nothing. The 1.92% is an estimate
   * - slack
     - Macro paths at the slow and fast corners
     - The constraints derate macro cell delays by 10% early and late. The figures are estimates
   * - drc
     - The macros' layout, 425 of the 532 windows, and 94,961 markers in 14 rules that stock blocks break
     - The router's rule check of the whole final layout, with the LEF's rules only: 0 markers in the final stage of R16
   * - lvs
     - Devices, and the macros' layout
     - Nothing
   * - antenna
     - Antenna ratios
     - Nothing. The kit has no antenna rules
   * - coverage
     - 13 points in constant functions or in code that constants switch off
     - Nothing
   * - structure
     - The lockup latches and the unread ``ahb_htrans[0]``, on their listed reasons
     - ``make scan-check`` (R16) holds the 13 latches to the chain rules, and the fault ``scan_lockup_latches_removed`` fails ``make scan-sim`` (R15)
   * - faults
     - Built files over 1 MB in the copies of the release faults, 886 of them
     - The ``needs`` list of each own-check fault, and ``make -o`` on the built netlists and layouts

The FCS registers (``u_crc32_unit.fcs_value``) are among the points that the rtl check leaves to random cycles. Three equivalence proofs reach them:

- Sign-off's equiv check compares the final netlist with the synthesized one register by register and fails on any undecided point. It passed in R15 and R16.
- ``make equiv-global``, a step of CI, proves the netlist of the global placement equal to the RTL at its outputs, with the scan outputs removed and ``test_scan_en`` and ``SDFL*/SE`` held at 0. It passed in CI's ``make ci`` at commits ``28fa99c`` and ``ace987d``, on the same global placement netlist as the release build (equal by hash).
- ``make equiv-synth`` proves the synthesized netlist equal to the RTL at its outputs. Neither CI nor ``make signoff`` runs it. We ran it once by hand after R16, at commit ``ace987d``, whose RTL and synthesis inputs equal those of ``3b22f24``, on the synthesized netlist that R15 judged (the same file by its hash). It passed in 10 s.

The global placement proof and sign-off's equiv do not chain, because neither compares the other's netlist. The first stops before the clock tree, repair, routing and ECO, and the second starts from the synthesized netlist. The hand run of ``make equiv-synth`` closes the chain, from the RTL to the synthesized netlist at the outputs and from there to the final netlist register by register. What the FCS registers send to the MAC ports is therefore proved from the RTL to the final netlist in functional mode. The registers themselves are not paired with the RTL's, and shift is outside every proof. A new synthesis is covered only if ``make equiv-synth`` is run again.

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

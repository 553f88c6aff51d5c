R05: first whole sign-off
=========================

The sign-off command ran on R04's layout, the whole set of checks in func, shift and bist at the slow, typical and fast corners. 26 checks passed, and three failed:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
         fail slew/func/SS: 11 pins over; worst rebuffer2366/A 0.3604 ns (at most 0.32)
         fail port_buffers: 3 ports meet logic with no buffer or pad between: ahb_hready, ahb_hsel, ahb_htrans[1]
   ERROR mutants      0 of 1 items passed
         error run: with no mutant on, run test=workload,ahb_phase_ns=0.371 of fragment_engine_tb
         does not pass on the RTL as Yosys reads it
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for fragment_engine
   SIGNOFF FAIL fragment_engine (not signed off): 26 passed; failed: mutants, electrical, record

**Slew.** Eleven input pins of large repair inverters (``CKINVDCx20``) saw 0.36 ns against their 0.32 ns limit in sign-off's own extraction, while the router's extraction had them inside it. The repairs after the tree, after routing and in the ECO now keep 15% of each slew limit and 10% of each capacitance limit in hand, and 10% more on nets into cells that they enlarge.

**Port buffers.** The clock-tree stage gave every port a buffer, but a later timing repair removed the three on the AHB inputs that feed the address decode. The port buffers are now kept from repairs.

**Mutants.** The mutation check reads the RTL with another front end, and on that reading words written over AHB kept only their lowest byte. The bench caught this in every run, so no mutant was drawn. The cause is being traced in the configuration bridge's read-modify-write.

**Record.** The figures were not yet recorded in ``runs/signoff.csv``.

Main figures of the run:

======================================= ============
Figure                                  R05
======================================= ============
setup slack, worst mode and corner      +66.5 ps
hold slack, worst (fast corner)         +8.4 ps
clock insertion, slow corner            266 ps
clock skew                              37 ps
clock-pin slew, typical corner          38 ps
static IR drop, worst rail              1.92%
power, workload                         164.6 mW (141.5 mW in macros, an estimate)
utilization                             57.3%
line and branch coverage                100% and 100%
bench: beat rate, latency, BIST cycles  100.0%, 15, 5,130
======================================= ============

The power and IR drop rest on the macros' typical-only views and the 3 mW a macro that the specification gives, so they are estimates.

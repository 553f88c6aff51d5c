BIST and scan access
====================

The fragment engine is tested through its south-edge test ports in two ways. A memory BIST controller runs a March C- test on all 22 SRAM macros at once at the core clock, and 16 scan chains hold the registers of both clock domains. This note gives the chip's test controller what it needs to drive both. What the ports do in functional use is defined in the interface note (*Fragment engine interface*).

Test ports
----------

===================== ===== ===== =================================================================
Port                  Dir   Width Use
===================== ===== ===== =================================================================
``test_mode``         in    1     Scan configuration, high for a whole scan test and low otherwise
``test_scan_en``      in    1     High while the chains shift
``test_scan_in``      in    16    Scan input of chain ``i`` on bit ``i``
``test_scan_out``     out   16    Scan output of chain ``i`` on bit ``i``, low while ``test_mode`` is low
``test_mbist_mode``   in    1     BIST mode, changed only while ``core_rst_n`` is low
``test_mbist_start``  in    1     A rising edge starts the March test, asynchronous
``test_mbist_done``   out   1     The March test has finished
``test_mbist_fail``   out   22    Bit ``k`` is set when macro ``k`` has read a wrong value
===================== ===== ===== =================================================================

In functional use all test inputs are held low. The ports sit on the south edge and, in the shift mode, are timed at half the shift period (5.0 ns) each way, counted from the mean clock arrival at the block's registers.

Memory BIST
-----------

Operation
~~~~~~~~~

BIST runs with ``test_mbist_mode`` high and ``test_mode`` and ``test_scan_en`` low. Both clocks run at their functional rates, so the macros are tested at 1.125 GHz. The controller drives every macro through the BIST multiplexer of its collar, and each collar compares the macro's read data in its own comparator. While ``test_mbist_mode`` is high the engine takes no request (``pacer_ready`` stays low) and answers every AHB access that needs the core with ERROR, so the rest of the port can stay connected.

The test is March C- with a solid background and then a checkerboard, in which bit ``i`` of word ``w`` is inverted where ``i + w`` is odd. Its six elements are:

- up, write 0
- up, read 0 and write 1
- up, read 1 and write 0
- down, read 0 and write 1
- down, read 1 and write 0
- up, read 0

One address counter steps over 256 words for all macros at once. The header and state macros take part only while the address lies within their 64 or 128 words, so the 256-word template macros set the length of the run. That is 10 operations a word, 256 words and two backgrounds, or 5,120 cycles, to which the start synchronizer and the drain of the last comparison add about a dozen. Testing the macros one after another would take 92,160 cycles. The limit is 40,000 cycles from the start edge to ``test_mbist_done``.

Start, done and fail
~~~~~~~~~~~~~~~~~~~~

``test_mbist_start`` passes through a two-stage synchronizer into ``core_clk``, and the controller starts on a rise of the synchronized level while ``test_mbist_mode`` is high and the core is out of reset. Each level of the pin must last at least two core clock cycles (1.8 ns) so that the synchronizer samples it. A rise during a run starts the test again from the beginning.

Note that a start pin that is already high when the core reset ends counts as a rise, because the synchronizer comes out of reset low. Keep ``test_mbist_start`` low while ``core_rst_n`` is low.

``test_mbist_done`` and every ``test_mbist_fail`` bit fall in the first cycles after the start. ``test_mbist_fail[k]`` rises when collar ``k`` reads a wrong value and stays high. ``test_mbist_done`` rises once the last read has been compared, and stays high until the next start. Both are cleared by a core reset and held low while ``test_mbist_mode`` is low. The fail bits are assigned to the macros as the interface note's section *Memory BIST* gives (0 to 15 template store, 16 to 19 stream headers, 20 and 21 stream state).

In the BIST mode these outputs are not timed to the tester's clock. The constraints bound the path from their registers to the pins to one core cycle. The test controller must read ``test_mbist_done`` through its own synchronizer and read ``test_mbist_fail`` only after it has seen done. The flags are settled by then, since done waits for the last comparison.

From release 1.4 the chip's software can read the same result in ``STATUS`` (interface note, section *AHB slave*). The pins and this procedure do not change.

Procedure
~~~~~~~~~

1. Hold ``core_rst_n`` low for at least 32 ns with both clocks running. Keep ``test_mbist_start``, ``test_mode`` and ``test_scan_en`` low, and set ``test_mbist_mode`` high.
2. Release ``core_rst_n``. The core leaves reset two or three core cycles later.
3. Raise ``test_mbist_start`` and hold it high.
4. Wait for ``test_mbist_done``, with a time-out of 40,000 core cycles (35.5 us at 1.125 GHz).
5. Read ``test_mbist_fail``. All bits clear is a pass. A set bit names the failing macro.
6. Lower ``test_mbist_start``. Raising it again runs the test again.
7. To return to functional use, hold ``core_rst_n`` low, lower ``test_mbist_mode`` and release the reset.

The test overwrites every word of every macro, so software reloads the template, header and state memories before it sends traffic again.

How it is verified
~~~~~~~~~~~~~~~~~~

The testbench runs the March test on the RTL with the project's macro models and reports the cycle count (``FIGURE mbist_cycles``). In a second run it forces one stuck bit on each macro's model in turn, and macro ``k`` must raise fail bit ``k`` alone. ``make check-bist`` reads both runs and fails if the count reaches 40,000 or if any macro is not flagged on its own bit.

Scan
----

Operation
~~~~~~~~~

With ``test_mode`` high the registers of both clock domains form 16 chains, chain ``i`` running from ``test_scan_in[i]`` to ``test_scan_out[i]``. The chain lengths lie within 5% of each other, to match the chip's compression channels for each port. The chains are stitched by location after a first global placement, so their order follows the layout. It is delivered with the netlist as the chain description, and the chain table (*Scan chains*) is generated from it with ``make scan-chain-table``.

Both clocks are driven from the tester's one clock with the same edges, at up to 100 MHz, and ``test_scan_en`` high shifts every chain by one flop a cycle. ``test_mbist_mode`` stays low for the whole scan test.

Every scan flop passes its inverted output to the next one, since the kit's scan flops have only an inverting output. A value shifted in is therefore inverted at each flop it passes. The pattern generator takes this from the netlist.

Chain order
~~~~~~~~~~~

Every chain begins and ends on a rising-edge flop, so the scan-in and scan-out budgets of 5.0 ns are met on the rising edge. From its scan input a chain holds:

- a rising-edge ``core_clk`` flop near the scan input
- where the chain holds falling-edge collar registers, a lockup latch and then those registers as one segment
- the rising-edge ``core_clk`` flops
- where the chain holds ``ahb_clk`` flops, a lockup latch and then those flops

No chain begins or ends on the first stage of a synchronizer. ``test_scan_out[i]`` is the last flop's output gated by ``test_mode``, so it stays low in functional use.

The lockup latches (``scan_lockup_CHAIN_N``) are transparent while ``core_clk`` is low. Between a rising-edge flop and a falling-edge one, the latch holds the bit that the rising edge launched until the falling edge has taken the old one, without which both flops would hold the same bit after a cycle. Between the two clocks it covers the difference between the two clock trees. A latch adds no shift cycle, so a chain shifts in as many cycles as it has flops.

Scan enable
~~~~~~~~~~~

``test_scan_en`` goes straight to the scan enable of every rising-edge scan flop and to the test enable of every clock gate, so all gated clocks run while the chains shift. The falling-edge collar registers take their scan enable from a rising-edge flop outside the chains that samples ``test_scan_en`` at each rising edge of ``core_clk``, gated by ``test_mode``. Without it a falling-edge register would sample ``test_scan_en`` at 5.0 ns, the moment the input budget lets it arrive.

A change of ``test_scan_en`` that the tester launches with one rising edge is therefore taken by the rising-edge flops at the next rising edge and by the falling-edge registers at the falling edge that follows it. Every flop of a chain shifts or captures in the same clock cycle.

Capture
~~~~~~~

With ``test_scan_en`` low and ``test_mode`` high, a clock cycle captures. The clock gates then follow their functional enables, except the gates of the macros' read-data registers, which are closed while ``test_mode`` is high and ``test_scan_en`` low. The read-data registers keep the value shifted into them, so no macro output enters a chain. The shift mode's timing covers this slow capture cycle, the scan-enable nets and hold between the two clocks' registers.

The macro inputs are driven by collar registers that are part of the chains, so the macros are read and written with shifted values during a scan test. Their contents are unknown after it.

Procedure
~~~~~~~~~

1. Set ``test_mode`` high and keep ``test_mbist_mode`` and ``test_mbist_start`` low. Drive ``core_clk`` and ``ahb_clk`` from the tester's clock, with the same edges, at up to 100 MHz.
2. For each pattern, raise ``test_scan_en`` and shift for as many cycles as the longest chain has flops, then lower it for the capture cycles. The next pattern is shifted in while the results are shifted out.
3. To return to functional use, lower ``test_mode``, hold both resets low for at least 32 ns with both clocks running, and reload the memories.

How it is verified
~~~~~~~~~~~~~~~~~~

``make scan-check`` reads the stitched netlist and the chain description and holds the chains to the rules above (count, lengths, edge order, lockup latches, ends and the scan enable of the falling-edge registers). ``make scan-sim`` shifts patterns through every chain of the netlist in the simulator, runs a capture cycle and checks that no unknown value reaches a scan output.

Spare flops of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds spare cells for metal-only fixes (*Fragment engine specification*, section *Spare cells (release 1.3)*). Its spare flops (``spare_cNN_sdfhx1_K`` and ``spare_cNN_sdflx1_K``, listed in the spare table of the integration notes) are scan flops outside the 16 chains, with D, SI and SE tied low and QN open. They are the only flops allowed outside the chains, and ``make spares-scan-check`` holds the layout to that. The chains, their lengths and the chain description are those of the grade's rules, stitched again for this layout.

The pattern generator must treat these cells as untestable:

- every spare flop, whose state is neither controllable nor observable
- every input of a spare gate or flop, held by its cluster's tie cell, and every spare gate's output, which drives nothing

A fix that uses a spare flop stitches it into the nearest chain in metal (948 to 949 flops, still within 5% of the shortest) and moves its SE to that chain's scan enable, so the chain description and the patterns of the revised netlist must be generated again.

Spare flops of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 wires up 55 spares in metal alone (*Fragment engine specification*, section *Revision 1.4 (release 1.4)*), five of them flops, and stitches those five into the chains:

====================== ======== ==========================================
Flop                   Clock    Use
====================== ======== ==========================================
``spare_c26_sdfhx1_0`` core_clk Fail OR register
``spare_c01_sdfhx1_1`` ahb_clk  Done synchronizer, first stage
``spare_c01_sdfhx1_0`` ahb_clk  Done synchronizer, second stage
``spare_c00_sdfhx1_0`` ahb_clk  Fail synchronizer, first stage
``spare_c00_sdfhx1_1`` ahb_clk  Fail synchronizer, second stage
====================== ======== ==========================================

Each synchronizer pair sits in one chain link as a pair, between two rising-edge ``ahb_clk`` flops, so its first stage feeds only its second stage, through D and SI. Both flops take that segment's scan enable. The fail OR register has a ``core_clk`` link of its own. A spare buffer follows each stitched group on its way to the next flop. Chain 1 now holds 951 flops and chain 7 949, so the chains hold 947 to 951 flops and stay within 5%. No chain begins or ends on a synchronizer's first stage. The table *Scan chains, release 1.4* and the chain description in ``build/fragment_engine_1g25_metal/scan/chains.txt`` replace release 1.3's, and the patterns must be generated again from release 1.4's netlist.

The other 115 spare flops stay outside the chains. The table *Spare cells, release 1.4* lists every spare by name and marks the 55 that are used, and ``make metal-scan-check`` holds the layout to it.

For the pattern generator:

- The used gates and flops are now part of the function, so their faults are reached like those of the block's own logic.
- The unused spares keep their tied inputs and open outputs, and these faults remain unreachable, as in release 1.3.

Release 1.5
-----------

Release 1.5, the compact derivative (*Fragment engine specification*, section *The compact derivative (release 1.5)*), carries revision 1.5's function (revision 1.4's with a later acknowledge of template and header accesses), so the test ports and the procedures of this note hold for it as they stand. Its BIST access is release 1.4's, and the March test takes 5,130 cycles. On the final layout our BIST check flags a stuck bit alone in each of the 22 macros (run R53). Software can read the BIST result in ``STATUS`` (bit 1 done, bit 2 fail) and ``ID`` reads 0x4645_0105 (interface note, section *AHB slave*), while the test controller keeps using the pins.

The 16 chains are stitched for the derivative's own placement by the rules of *Chain order*, and the table *Scan chains, release 1.5* and the chain description in ``build/fragment_engine_compact/scan/chains.txt`` give them. On the final layout the chains hold 947 to 948 flops each, with 12 lockup latches in all, and the scan simulation passes with 1,904 shift cycles and one capture (run R53). Revision 1.4's five registers are ordinary synthesized registers of this netlist and sit in the chains like any other.

The derivative carries spare cells as release 1.3 does. Its 110 spare flops are listed in the table *Spare cells, release 1.5*, and none of them is in a chain. As for release 1.3, the pattern generator must treat every spare flop, every spare input and every spare gate's output as untestable, and ``make compact-scan-check`` holds the layout to the table. Four clusters on ``ahb_clk``, beside the AHB slave and the bridge, hold eight of these flops, so a later fix in the fabric domain has spare registers again. A fix that uses a spare flop stitches it into a chain in metal, and the chain description and patterns must then be generated again.

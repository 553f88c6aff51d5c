Design review
=============

The plan was reviewed before design work by reviewers who took no part in it and read only the requirements and the plan. Each finding below was shown with a failing case. A second set of cases, found by reading the plan and the requirements, was added later and is listed after them. The test or run named in the last column is the one that covers the finding.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 64-byte frame at byte 32 followed one cycle later by another: with one queue output for both header and template reads, the second frame's header read meets the first frame's last template read and the second frame is one cycle late.
     - serious
     - The descriptor queue has two read pointers, one for the header builder and one for the template reader. An entry is freed when both have taken it.
     - Bench run ``test=latency`` (64 and 65 to 68-byte frames, a frame after a 1,500-byte one, position rule asserted)
   * - R2
     - A 32-bit AHB write to the state of a stream that is requested every cycle would be forwarded as a whole 128-bit word, of which 96 bits are stale.
     - serious
     - An AHB state access takes a request slot, reads like a request, merges its bytes over the forwarded value at E3 and writes back all 128 bits. The write mask is tied to ones.
     - Bench run ``test=same_stream``, which counts same-stream request pairs at distances 1, 2 and 3 from the ports, with and without a state write between them, and fails if any count is zero
   * - R3
     - A reset of one domain clears bridge data that the other domain is sampling, giving a write to a half-cleared address or OKAY with cleared read data.
     - serious
     - Only the request and acknowledge registers and their synchronizers are reset. After either reset the fabric side starts no access until it sees the acknowledge low.
     - Bench reset runs (each reset alone in each cycle of a bridge transfer, both together, random start, minimum length, access in the first cycle after reset)
   * - R4
     - Chains that begin on a falling-edge flop miss the 5.0 ns scan-in budget.
     - serious
     - Each chain begins and ends on a rising-edge flop. The falling-edge collar registers follow as one segment.
     - Shift-mode timing at sign-off, scan shift simulation
   * - R5
     - Clock gates over the collar registers would freeze configuration reads and the March test, which run with no beat in flight.
     - serious
     - Clock gates cover only E9 to E14. Collar registers are outside them.
     - Bench runs ``test=ahb`` (read-back with no traffic) and ``test=mbist``
   * - R6
     - Scan capture loads the macros' unknown outputs into the chains, and capture is timed in no mode.
     - serious
     - The read-data registers have their own clock gate, closed during capture. In shift mode ``test_scan_en`` is timed as an input.
     - Shift-mode timing at sign-off, capture cycle of the scan simulation (no unknown at any scan output)
   * - R7
     - The header collars (about 510 um2 a pair) do not fit 8 to 10 um channels.
     - minor
     - Header channels of about 18 um.
     - Floorplan check in CI (channel widths), placement density
   * - R8
     - The half-cycle path from the BIST controller to the farthest template collar has about 68 ps of slack with ideal clocks.
     - minor
     - Signals from distant units are registered on the rising edge inside the collar channel first.
     - Placed timing at the slow corner
   * - R9
     - The latency was not fixed.
     - minor
     - Fixed at 15 cycles.
     - Bench run ``test=latency`` (``FIGURE latency_cycles``, same latency asserted for every uncontended frame)
   * - R10
     - The serial BIST figure was wrong: 92,160 cycles, not 46,000.
     - minor
     - Figure corrected. All 22 macros are tested in parallel in about 5,200 cycles.
     - Bench run ``test=mbist`` (``FIGURE mbist_cycles``)
   * - R11
     - The queue depth is chosen to reach a cell count.
     - none
     - No change. Every depth from 8 to 32 exceeds the credit round trip of about six entries.
     - Workload run's beat rate at the chosen depth

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An AHB write to the template store during a 1,518-byte frame takes a bank's port for a beat, so ``mac_valid`` falls inside the frame and the MAC, which has no FIFO, underruns.
     - serious
     - A frame that has started leaves without gaps. Template and header accesses are granted only at a frame boundary, holding back the next frame by at most 8 beats.
     - Bench run ``test=config_traffic`` (no gap inside any frame, each frame all old or all new)
   * - S2
     - The tree has no arrival target shared with the MAC. Two trees that each meet 350 ps and 80 ps can still differ by 140 ps at the 512-bit interface, a hold or setup failure that block sign-off does not see.
     - serious
     - A nominal arrival at the east-edge output registers, with a tolerance, is stated for each corner in the integration notes. The tree is built to it and checked at sign-off.
     - Own clock-tree check on the final layout, which writes the east-edge arrival for each corner into the integration notes' arrival table
   * - S3
     - A chain's first rising-edge flop followed directly by a falling-edge flop shifts twice in one cycle, so the first flop's captured value is lost and the two can't be loaded apart.
     - serious
     - A lockup latch, transparent while ``core_clk`` is low, between the first flop and the falling-edge segment.
     - Scan shift simulation with independent bits in every position
   * - S4
     - In shift mode ``test_scan_en`` arrives at 5.0 ns, the instant at which the falling-edge registers sample it, so their scan-enable path has negative slack whatever the layout.
     - serious
     - The falling-edge registers' scan enable comes from a non-scan rising-edge register that samples ``test_scan_en``. Rising-edge registers and clock gates take the port directly.
     - Shift-mode timing at sign-off, scan shift simulation

Revision 1.1 review
-------------------

Revision 1.1 (FRAME_COUNT cleared by a write, ID 0x4645_0101) was reviewed as an ECO on the released layout, against the plan, the released bridge and AHB slave, the interface note and the sign-off command's notes on ECOs and frozen checks. No failing case was found in the function itself: a normal write, a read after it, a clear meeting a frame end, an ERROR write, either reset, BIST and test mode all held. The findings concern the ECO and its tests.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - An incremental route also moves neighbouring nets and the clock trunks, whatever their wire type, while every frozen check passes, since the clock tree check compares cells, places and sinks only. The ``core_clk`` trunks could then change while the integration notes still promise release 1.0's east-edge arrival to the MAC.
     - serious
     - The ECO's nets are routed in a scratch session from the patched DEF in which every other net, the clock nets included, is held as special wiring, and only their wiring is spliced back. Nets rerouted is bounded by the ECO's own nets.
     - The revision's sign-off configuration: rebuilt check of the clock arrival table against the committed one of release 1.0, and the goal on ``nets_rerouted``. The wiring check (``make eco-wiring-check``) compares every clock net, and every net that the ECO neither routed nor removed, with release 1.0's DEF
   * - E2
     - Copying the read return's cone, whose next state does not change, duplicates the template and header read selection and gives every template and header read-data register a second load.
     - serious
     - Only the cones of registers whose next state changes are copied. They are found by an equivalence run of the two synthesized netlists, register by register, not assumed.
     - The changed-register list of that run (``make eco``) and the goal on ``cells_added``
   * - E3
     - The carry flag is high while the lower half is 0xFFFF, so a design that forgets to clear it still reads 0 right after a clear at 0x0000_FFFF. Only the next frame end shows 0x0001_0001, and the top bench cannot reach 0xFFFF within its time.
     - minor
     - The case is a clear at 0x0000_FFFF followed by one frame end, which must read 1. It is tested on the bridge alone with ``frame_sent`` driven directly, together with the clear meeting a frame end.
     - Bridge test (``make eco-bridge-test``), shown failing on a copy that does not clear the carry flag, on one that counts the frame meeting the clear, and on one that applies both the clear and the count in the clear's cycle (``make eco-cases``)

1.25 GHz grade review
---------------------

The 1.25 GHz grade (revision 1.1 at a 0.800 ns core clock in release 1.0's slot) was reviewed against its locked limits, the released constraints, synthesis script and flow settings, the integration notes, the run records and the bench's clocking. The timing arithmetic held. A full-cycle or port path that met by +66.3 ps at 0.888 ns misses by about 22 ps at 0.800 ns, and a falling-edge collar path, which has half a period, loses half as much. The locked limits, the crossing bounds, the reset lengths, the BIST at 1.25 GHz, the bench's period argument with its clock ratio of 2.5 and the port skew bar all held. The findings concern the grade's constraints and what the chip sees of the new layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The 0.800 ns period never reaches synthesis or layout. Synthesis and every layout stage read the released constraints with only the mode set, and their period has to stay 0.888 ns for the released configurations. A fanout limit set unconditionally in those constraints would also change release 1.0's repair.
     - serious
     - The released constraints, flow settings and synthesis script stay as they are. The grade has constraints of its own (0.800 ns, crossing bounds at 800 ps, the fanout limit), read by its synthesis, every layout stage and sign-off, and each grade stage stops on any other core period. Adding the grade's files reruns no released stage.
     - ``make grade-cases``, in which a copy of the grade's constraints at 888 ps stops synthesis and each layout stage (floorplan, power, pins, global, place, report, cts, route, eco, final, view). The final DEF checksums of release 1.0 and revision 1.1 were unchanged after the grade's files were added (run record).
   * - G2
     - New supply pins would make the IR figure optimistic. Sign-off feeds every M9 pin shape as an ideal source, so new straps near the west state macros would lower the reported drop, while the chip's grid, laid for release 1.0's straps, feeds none of them. Eight copies draw about 1.46 W against 1.32 W.
     - serious
     - The M9 straps stay in place and width as the only supply pins, held by the frozen pins item with no exception. The margin is found below M9. The integration notes give the current for each copy.
     - The grade's frozen check against release 1.0's final DEF (pins, with the supply straps), its IR check at 3.34 mW a macro, and the IR study R25
   * - G3
     - The rebuilt clock tree has no arrival target at the MAC, which takes a 512-bit output with no FIFO and an output hold budget of 0 ps.
     - serious
     - Release 1.0's arrival table is the grade's target. The mean arrival at the east-edge registers stays within 5 ps of it at each corner, with no useful skew on port registers. The tree builder is given no useful skew, and the repairs after it leave the tree's buffers and gates as built (same cells in the same places from the clock tree stage to the final layout). Only the root buffer is resized after routing, which moves every sink's arrival alike, to bring the mean to the table.
     - ``make grade-check-east-arrival`` (``scripts/check_east_arrival.py``), shown failing on a table 6 ps off (``tests/cases/grade/east_table_shift.py``, a release fault of the grade's sign-off configuration), and sign-off's clocks check, which holds port registers within 30 ps of the mean
   * - G4
     - The bench was said to be held as released while only the RTL and limits were locked. Nothing kept the grade's bench equal to the released one.
     - minor
     - The testbench, its model, the macro models and the list of runs are locked as at release 1.1, with a locked pending list whose one row lets any open item of the grade be listed. The grade's sources come from the same revision patch, whose RTL part does not change.
     - The lock check of every sign-off run

Spare cells review
------------------

Release 1.3 (the 1.25 GHz grade laid out again with spare cells) was reviewed against the requirements and the plan with its section on the spare cells, the grade's configuration, constraints and stage scripts, the scan stitch and swap scripts, the flow's dont_use list, the kit's cell list, revision 1.1's ECO settings and the sign-off command's notes on spares and metal-only ECOs. Spare gates under dont_touch, spare flops left free for the tree builder, tie loading, the 25 um reach on a staggered grid, power, IR drop, SLVT share and the slot table held. The spares' inputs are tied and their outputs open, so the ``ahb_clk`` spares add no crossing.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Spare outputs lose pin access, so a metal-only fix cannot reach them. A fix is routed in a scratch session with every other net held as special wiring, and a cell under two or more held M2 wires has no legal pin access there. Spares placed before routing at 57% utilization abut logic and get routed over, worst in the header channels.
     - serious
     - Every spare keeps a free site on each side, held by a fixed filler from the moment its cluster is placed. Each island row holds the cells of one tie level with their tie cell, so no tie net crosses a spare that it does not hold. During routing, M2 fences in every free site, over the outer tracks of the gates and over the flops' free tracks keep other nets off the islands' M2, and the final stage removes them before fill. The spare check applies revision 1.1's access rule.
     - ``make spares-check`` on the final layout, shown failing on two held M2 wires over a spare output among its bad inputs (``make spares-cases``), and the route trial (``make spares-trial-route``), which joins one output and one input of every cluster on a scratch copy of the final DEF with every other net held
   * - S2
     - Plain spare flops do not match the block's registers. A fix using one would add the block's only register outside scan, the scan check fails on any plain flop, no spare is a falling-edge flop for the collar channels, and the kit's 7.5-track library has no two-input mux.
     - serious
     - The spare flops are ``SDFHx1``, with an ``SDFLx1`` in each collar-channel cluster, with D, SI and SE tied low, outside the chains and named in the scan check as the only flops allowed outside them. A fix stitches one into the nearest chain in metal. An AOI22 with an inverter replaces the mux.
     - ``make spares-scan-check`` on the final netlist with the spare table, shown failing on a listed spare in a chain and on an unlisted flop outside the chains, and the stitch trial (``make spares-trial-stitch``), which stitches one spare flop into a chain of a scratch copy of the final netlist by rewiring alone and passes the scan shift simulation
   * - S3
     - The east-edge arrival was assumed to hold, and no planned check could see it drift. About a hundred new sinks rebuild the tree, release 1.2 met the 5 ps window only with a root buffer chosen on its own routed layout, and a rebuilt table compared with itself passes a layout several ps late.
     - serious
     - Release 1.3 chooses its own root on its own routed layout, in its own stage script, so that release 1.2 rebuilds unchanged, and every own check of the grade runs on the new layout, the east-edge arrival check against release 1.0's table among them.
     - ``make spares-check-east-arrival`` on release 1.3's table, with its release fault on a table 6 ps late (``signoff/fragment_engine_1g25_spares.toml``)

Metal-only fix review
---------------------

Revision 1.4 (the BIST result in STATUS, made in metal alone on release 1.3) was reviewed against the requirements and the plan with its revision 1.4 section, the AHB slave, the BIST controller and collars, revision 1.1's patch and ECO stage scripts, the pin placement script, the grade's constraints, release 1.3's spare and chain tables and the sign-off command's notes on frozen checks, equivalence, crossings, ECOs and scan. These held: the order of the fail and done bits at the synchronizers, no stale result after a second BIST start, both bits 0 outside BIST mode, ID and STATUS served in BIST mode, the list of changed registers (``hrdata[2:0]`` and five new ones), reset settling, the spare resources, the OR path in one core period on spare gates, the chain lengths, an unchanged clock table, and equivalence across the renamed registers that have only a QN output. The findings concern the method of the fix and its checks. The results of the tests and runs named below are in the run record from R37 on.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Tapping a long net reroutes it whole, above M5. The route removes the wiring of every net whose pins change and holds all others as special wiring. The ``test_mbist_fail`` nets run from the collars to M7 pins at the south edge, so 11 of them would be routed again without reaching their pins on M2 to M5, and any tapped net with wiring on V5 or above would break the frozen layers and the mask set.
     - serious
     - The fix taps only short local nets: each collar's fail register ahead of its mode gate, the done register, chain nets between neighbours and scan-enable leaf nets. STATUS takes the registers, which read 0 outside BIST mode after the core reset that ends it. The read data logic goes around the strobe and D nets that reach V5. The mapping script stops before routing on a changed net with a shape on V5 or above.
     - The mapping script's stop, shown on ``tests/cases/metal/tap_above_m5.py`` (an M6 wire and a V5 via on the done register's output net) by ``make metal-map-cases`` and by the release fault ``metal_tap_above_m5``; sign-off's frozen layers item (V5 to M9 against release 1.3's final DEF); the mask check (``make metal-masks``), shown failing on a GDS with one cell moved
   * - M2
     - The new crossings have no bound. The grade's constraints bound each crossing by register name and the new first stages keep their spare names, so sign-off would time the fail OR register into its first stage as a synchronous path (0.4 ns from the core edge at 1.6 ns to the fabric edge at 2.0 ns, hold included), and its crossings check would find unlisted crossings.
     - serious
     - Revision 1.4's own constraints read the grade's and add, on each new crossing by spare name, a bound of one core period that ignores clock latency and a hold false path, with their reasons. The configuration's crossing entries name the same flops.
     - Sign-off's crossings and timing checks of ``signoff/fragment_engine_1g25_metal.toml``, with the two bounds listed among its exceptions
   * - M3
     - The four-state reset check could not see an unknown new register. It read 0xF004 after each reset phase but judged only other outputs, and it ran with ``test_mbist_mode`` low, where both synchronizer inputs are constant.
     - serious
     - The check judges the ID and STATUS read data for unknown bits after every reset phase and has phases in BIST mode, with a BIST run started after each core reset.
     - The reset check (``make check-reset``, among the own checks of release 1.4), shown failing on ``tests/cases/metal/r_first_stage_undriven.patch``, in which the done synchronizer's first stage reads an undriven net (``make metal-reset-cases``)

Compact derivative review
-------------------------

Release 1.5 (revision 1.4's function laid out again in a 3:2 outline of at most 43,000 um2, with spare cells) was reviewed against the requirements and the plan with its section on the compact derivative, the collar RTL, the specification's floorplan, grade and spare sections, the flow's floorplan settings, the released and grade constraints, the utilization check, the spare clock tree stage and the kit's macro and cell sizes. These held: the 524 east pins on the shorter middle band (about 9 M4 or 6.7 M6 tracks a pin a layer), the 92 north and 59 south pins, the M5 and M7 tracks over the template band for the read data, the farthest macro clock pin at about 207 um from the die centre against about 225 um in release 1.0, the static IR drop on the grade's grid (about 1.4% at 3 mW a macro, at most about 1.6% scaled for the power density, estimates), chains of 947 to 948 flops with revision 1.4's five new registers, and the spares' reach with a cluster in every channel section. The findings concern the outline's rule, the collar channels and the constraints.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A 43,000 um2 die cannot start at 53% utilization. With 18,022 um2 of macros and about 7,900 um2 of cells, a core of about 41,200 um2 starts at about 63%, and running release 1.3's utilization check "with the derivative's figures" would quietly present another number as the requirement.
     - serious
     - The 53% start belongs to release 1.0's outline, which releases 1.0 to 1.4 keep. The derivative states its own rule: a 3:2 die of at most 43,000 um2, derived in its settings (169.290 by 253.800 um), a start of 63% (62.92% at its floorplan) and at most 72% in every layout. Its settings give the utilization check that start, the words that name it and the limit.
     - ``make compact-check-utilization`` and ``make compact-floorplan-final``, which print the derivative's own rule and figures and never 53%. ``make compact-cases``, whose case ``outline_stretched`` (a die 10 um taller) the floorplan check fails. The die area is sign-off's goal (``die_area_um2`` at most 43,000).
   * - C2
     - The template channels cannot hold their collars. A template collar holds 241 registers (96 rising-edge request, 74 falling-edge, 65 read data, 6 check), about 225 um2 a facing pair with their gates, and a channel of at most 8 um would be 93 to 101% full. Release 1.0's 9 um channels were already about 79% full. Bank 1's collars can spill only into bank 0's channel, which is full too.
     - serious
     - Only the falling-edge input registers with their select gates and the read-data registers with their clock gate stay in a channel, in a fence beside their own facing pair, one for each bank. The rising-edge request registers and the comparator go into a region at the channel's mouth under bank 0. Channel widths and region depths are derived from the cell area they hold (density 0.70 in a channel, 0.60 in a region), and the half-cycle path from a request register to bank 1's falling-edge registers (444 ps, up to about 100 um) is judged at placement. The fences guide placement only and are taken away ahead of the clock tree.
     - ``make compact-trial`` (each fence's fill, overflow, congestion map and the half-cycle paths timed at placement). The channel and fill lines of the floorplan check on the placed and final layouts (``make compact-floorplan-check``, ``make compact-floorplan-final``), which read the fences from the floorplan stage's layout. The own clock tree check on the final layout. ``make compact-cases``, whose case ``channel_narrowed`` the floorplan check fails on ``template_channel_0_bank0``.
   * - C3
     - The header channels overflow, and the named fallback does not fit. A header collar holds 811 registers, about 750 um2 a pair with its XOR and select gates, against about 600 um2 in a channel of at most about 16 um. Release 1.0's 18 um channels were already about 101% full. Stacking the header pairs in the south-west corner (94.1 um tall) would leave about 68 um of west edge, where the state macros and the pacer pins take about 77 um.
     - serious
     - The header collars are split as in C2, with the request registers and comparators in regions north of the header band beside the header builder. The bands keep their places, and any later rearrangement of them is checked first against the west edge's 77 um.
     - The same trial and floorplan check lines for ``header_channel_0`` and ``header_channel_1`` and their regions
   * - C4
     - The derivative's constraints had no fanout limit. The released constraints set none, so sign-off would leave fanout unjudged, while release 1.3's spare method relies on the limit. The tree builder sizes its sink clusters from it, and the spare flops' leaf buffers join only nets under 32 loads.
     - serious
     - The derivative's constraints set the grade's limit of 32 on the whole design, and its sign-off configuration names it under ``[timing]`` (``max_fanout = 32``).
     - Sign-off's electrical check of ``signoff/fragment_engine_compact.toml``, which judges fanout on every net, clock nets included

C2's fix changed after the review, because the own clock tree check failed on the first two full layouts. The first had one fence for each template channel through both banks, so a collar's read-data registers spread over the whole channel. The second had one fence for each bank, but kept the fences through the clock tree stage, and the tree builder put no buffer in bank 1's channels. The third took them away inside the tree builder's call, after the port buffers had been legalized away from the north pins. The fix now has one fence for each bank and takes the fences away at the tree stage's first legalization, and the final layout passes the clock tree check and the read-back of its views (*Fragment engine specification*, section *Fences and the clock tree*). The own clock slew check then caught the fourth layout at 60.8 ps on a tree net that had gained two spare leaf buffers, and the tree script ``flow/compact/tree.tcl`` fixed it by making each such net's driver one size larger (54.5 ps at most on the final layout).

The review also raised three minor items.

- The plan's core of 165 by 250 um gives a die of 43,061 um2, over the goal. The outline is now derived from the die goal in the derivative's settings, which stop if the derived die exceeds it. The die is 169.290 by 253.800 um (42,965.8 um2).
- A sixth layout makes a clean ``make signoff`` longer (about 4.3 to 4.5 hours, estimated from the 232 minutes that five layouts took in R42), and two sign-off runs at once took 10 to 25 GB of the machine's 47 GB. ``make signoff`` builds the derivative's layout beside the others, each at the flow's pinned thread count, and runs at most two sign-off runs at once. The clean run is started first in a session; from a clean checkout of the release commit it took 257 minutes for six layouts (run R50). CI gains one short step for the derivative (``make compact-ci``: synthesis, floorplan and first placement timed in every mode, with the floorplan check).
- Sign-off's power activity is the functional workload's, not BIST's. The grid is still sized for BIST, because the locked limits count every macro at its full-rate 3 mW, which BIST draws from all 22 macros at once. The specification states this in its section on the derivative's power grid.

Watch items
-----------

- Clock insertion to the farthest macro clock pin was estimated at 300 to 330 ps against the 350 ps cap. It is measured at the first clock tree.
- The CRC's handling of the last, partial beat is covered by the bench at every end-byte position and in both frame slots.

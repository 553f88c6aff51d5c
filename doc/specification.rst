Fragment engine specification
=============================

The fragment engine is the transmit stage of one 400GbE tester port. It is one flat hardened block in ASAP7 at 1.125 GHz, with about 50,000 cells of logic, 22 SRAM macros, scan and memory BIST. The tester chip places eight copies. What the ports and registers do is defined in the interface note (*Fragment engine interface*). This note gives the units, the pipeline, the clocking, the floorplan and the main sizes.

Units
-----

Each unit is one module in one file under ``rtl/``. Macros, clock gates and synchronizers sit behind wrappers.

==================== =========================================================================
Unit                 Job
==================== =========================================================================
request_input        Pacer handshake, request register, ready from queue credits, request slot for state accesses
stream_state_unit    Reads a stream's state, computes the fragment and the next state with forwarding, writes it back
descriptor_queue     ``DESCRIPTOR_QUEUE_DEPTH`` descriptors, two read pointers, empty-queue bypass
header_builder       Reads the stream's header pair, patches it and recomputes the checksum
template_reader      Schedules the beats, reads two consecutive template lines a cycle
byte_rotator         Realigns payload bytes behind the header
frame_packer         Joins header, payload and padding into beats at byte 0 or 32
crc32_unit           CRC-32 over 512 bits, two frames a beat
fcs_inserter         Places the FCS behind the last byte and owns the MAC output registers
ahb_slave            AHB-Lite protocol, address decode, fabric registers
config_bridge        Request and acknowledge handshake to the core, core-side access sequencing
mbist_controller     March C- on all 22 macros at once
template_ram         Collar of one ``fakeram_256x64``
header_ram           Collar of one ``fakeram7_64x256``
state_ram            Collar of one ``fakeregfile_128x64``
clock_gate           Wrapper of the kit's integrated clock gate
synchronizer         Two-stage synchronizer
reset_synchronizer   Reset synchronizer of one domain
==================== =========================================================================

Pipeline
--------

Edges are counted from the edge that takes the request (E0). Half edges are falling edges.

====== ======================================================================
Edge   Stage
====== ======================================================================
E0     Request register
E0.5   State read address, falling-edge register in the state collar
E1     State macros read
E2     State read-data registers
E3     Fragment and next state computed with forwarding; write-back registered
E3.5   State write registers, falling edge
E4     State macros written; descriptor at the queue outputs (bypass when empty)
E5     Header and template read addresses
E6     The same, registered again in the collar channels
E6.5   Falling-edge collar input registers
E7     Header and template macros read
E8     Read-data registers
E9     Header patch and checksum, first rotation stage
E10    Second rotation stage
E11    Packing at byte 0 or 32, padding
E12    CRC data terms and running value
E13    CRC correction for the last beat's length, first half
E14    The same, second half
E15    FCS insertion into the MAC output registers
====== ======================================================================

The latency is 15 cycles against the limit of 20. The one-cycle loops are the state unit's forwarding, the CRC's running value and the template reader's beat schedule, which keeps the stream position of the frame being read.

The CRC runs over whole beats. A beat holds the data of at most two frames, one in each half, so the data terms are formed for each half apart and the running value restarts at a frame's first beat from a constant for byte 0 or byte 32. The final beat of a frame ends anywhere, and its length is corrected once per frame after the loop, by a product of fixed matrices selected by the bits of the length. This keeps the loop to one 32-bit matrix and an XOR.

Unit interfaces
---------------

Every internal register uses a synchronous reset, ``core_reset`` or ``ahb_reset`` (active high), from the domain's ``reset_synchronizer``. Registers that hold only data have no reset.

**Descriptor.** ``fragment_engine_pkg::descriptor_t`` carries the stream, the template byte address of the first payload byte, the payload length, header length, IPv4 header offset, identification, fragment offset in 8-byte units and the more-fragments flag. The state unit writes one at E3.

**Descriptor queue to the back end.** The queue has two heads, one for the header builder and one for the template reader, each a registered ``valid`` and ``descriptor`` with a ``take`` input. An entry is freed when both heads have taken it. A descriptor written at E3 into an empty queue is at both heads after E4. The queue returns a credit to ``request_input`` when an entry is freed.

**Back-end timing.** A head taken in the cycle after edge ``t`` (the cycle in which it is shown, when the back end is idle) has its first beat launched at edge ``t + 11``. The back end takes a header head only in the cycle that its frame's first beat is formed, and a template head when the reader moves to that frame.

**Collar reads.** A requester registers a read address at edge ``t``. The collar registers it again on the rising edge at ``t + 1``, then on the falling edge, the macro reads at ``t + 2``, and the read data is in the collar's read-data register after ``t + 3``. The read-data register keeps its value until the next read.

**Configuration slot.** The bridge raises ``slot_request`` for an access to the template or header store and holds it. The template reader answers with a one-cycle ``slot_grant`` at a frame boundary and then issues no header or template read for the next 6 cycles. The bridge starts its read in the grant cycle and writes within that window.

Clocks and resets
-----------------

============ ======================== ============================ ========================
Clock        func, bist               shift                        Uncertainty
============ ======================== ============================ ========================
``core_clk`` 0.888 ns                 10 ns                        10 ps hold, 25 ps setup
``ahb_clk``  2.0 ns, asynchronous     10 ns, same edges as core    10 ps hold, 25 ps setup
============ ======================== ============================ ========================

The crossings are the bridge's request and acknowledge, each through a two-stage synchronizer with the data held stable while the request is up, the two reset synchronizers, the core-reset status into the fabric domain and ``test_mbist_start``.

Only the request and acknowledge registers of the bridge and their synchronizers are reset. The held address, data, direction, size and read-return registers have no reset, so a reset on one side never changes a value that the other side is sampling. After either reset the fabric side starts no new access until it sees the acknowledge low.

Clock gates cover the datapath stages E9 to E14 when no beat is in flight. The collar registers are not behind them. The read-data registers have their own gate, which opens in the cycle after a read and during shift, and is closed during capture (``test_mode`` high, ``test_scan_en`` low). The test enable of every gate is ``test_scan_en``.

Sizes
-----

The first full synthesis set the queue depth. With the slow-corner LVT cells and registers kept, it gave these counts of logic cells, without buffers, ties and macros:

===== ===========
Depth Logic cells
===== ===========
8     49,334
16    51,547
32    56,650
===== ===========

We set ``DESCRIPTOR_QUEUE_DEPTH`` to 8, the value nearest 50,000. The credit round trip from the request register to the freeing of an entry is about six entries, so 8 still accepts a request every cycle. The workload run measures the beat rate at this depth. The synthesized netlist then holds 15,159 registers, 2,400 of them on the falling edge in the collars.

Floorplan
---------

The outline follows from the synthesized area. With 7,857 um2 of cells and 18,022 um2 of macros at 53% utilization the core needs 48,800 um2. A 3:2 core with the long edges east and west is then 180.4 um wide and 270.5 um tall, in whole rows and sites, and the die adds 2.16 um on each side (184.7 by 274.9 um). ``flow/floorplan.tcl`` computes these figures at run time from the netlist.

============== ===================================================================================
Region         Contents
============== ===================================================================================
North band     Template store: bank 1 (odd lines) in the top row, bank 0 below, eight ``fakeram_256x64`` each. Facing pairs (MY and R0) put their pins into 9 um collar channels. The rows stand 0.48 um apart.
South band     Header store: four ``fakeram7_64x256`` in two facing pairs across 18 um channels. Each pair's collars hold about 1,600 registers.
West edge      The two ``fakeregfile_128x64`` state macros, pins facing east, with the pacer pins between them.
Middle band    State unit and queue to the west, template reader and rotator under the template band, header builder over the header band, packer, CRC and FCS to the east.
============== ===================================================================================

The pins follow the data flow: ``pacer_`` on the west edge, ``mac_`` on the east edge with ``core_clk`` and ``core_rst_n`` at its middle, ``ahb_`` on the north edge and ``test_`` on the south edge. Macros block M1 to M4, so M5 to M7 route over them. Signals use M1 to M7, and M8 and M9 carry only the supply grid, whose M9 straps are the block's supply pins.

Clock tree
----------

The tree of ``core_clk`` starts from a buffer at the die centre and runs on M5 to M7 with wider and spaced trunk rules. The macro clock pins hang on its leaves, balanced with the registers. The insertion delay is held below 350 ps to every flop and macro clock pin with at most 80 ps of skew, at every corner. The constraints limit the transition on every clock path, in every mode, to 60 ps, and the tree is built to that limit at the slow corner. Sign-off holds the clock pins to 60 ps at the typical corner, where the same tree gives about four fifths of its slow-corner slew (45.5 against 57.7 ps at the worst pin of run R10), so the slow-corner aim leaves about 12 ps of that limit in hand. The fast corner is faster still. No transition limit is set on data paths beyond the cells' own. The mean arrival at the east-edge output registers is given for each corner in the integration notes, so that the MAC's tree can be built to the same arrival.

Scan and BIST
-------------

Scan flops replace the plain ones after the floorplan, and 16 chains are stitched by location after a first global placement. Each chain starts on a rising-edge flop, which a lockup latch, transparent while ``core_clk`` is low, separates from the falling-edge collar segment. The rising-edge rest of the chain follows, and the ``ahb_clk`` registers come last, behind another lockup latch. The falling-edge registers take their scan enable from a rising-edge register that samples ``test_scan_en``, so that it changes half a cycle before they sample it. The test access description gives the chains.

The BIST controller runs March C- on all 22 macros at once, with a solid and then a checkerboard background, one operation a cycle over 256 addresses. Macros with fewer words act only on their own addresses. The run takes 5,130 cycles from the start edge to done.

Revision 1.1
------------

Revision 1.1 lets a write to ``FRAME_COUNT`` clear the count and reports ID 0x4645_0101. The bridge decodes the clear in its DECODE step from the core copy of the held direction and address, the same cycle in which a read of the count is taken, so the clear takes effect before the acknowledge rises and no register is added. The clear and the core reset act alike on the count and its carry flag, and both win over a frame end in the same cycle. The change is applied as an ECO on release 1.0's final database: the cones of the 34 registers whose next state changes (the count, its carry flag and the AHB read data bit 0) are copied from the synthesized 1.1 netlist, and their nets are routed with every other net held. The ECO notes in ``eco/`` give the steps.

The 1.25 GHz grade
------------------

The 1.25 GHz grade (sign-off level ``fragment_engine_1g25``) is revision 1.1 laid out again with a core clock of 0.800 ns, in the same slot of the chip floorplan as release 1.0. The function, the RTL and the bench are revision 1.1's. What the grade changes is the core period, the macro power and fanout limit that follow from it, and the layout below the M9 straps.

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - Item
     - Release 1.0 and revision 1.1
     - 1.25 GHz grade
   * - Level and configuration
     - ``fragment_engine`` and ``fragment_engine_eco``
     - ``fragment_engine_1g25``, with constraints and a sign-off configuration of its own
   * - RTL and bench
     - Release 1.0's, and revision 1.1's with its patch
     - Revision 1.1's, byte for byte. The bench runs with a 0.800 ns core period and the fabric clock at 2.0 ns.
   * - ``core_clk`` in func and bist
     - 0.888 ns (1.125 GHz)
     - 0.800 ns (1.25 GHz)
   * - ``ahb_clk``, shift
     - 2.0 ns, 10 ns in shift
     - Same
   * - Uncertainty and derates
     - 25 ps setup, 10 ps hold, 5% OCV, 10% on macro cells
     - Same
   * - Port budgets
     - Pacer 400 ps, MAC 355 ps, AHB 1.0 ns, test 5.0 ns
     - Same absolute values
   * - Fanout
     - Not limited
     - At most 32 loads a net
   * - Macro power at full rate
     - 3 mW a macro
     - 3.34 mW a macro (3 mW scaled by 1.25/1.125 and rounded up)
   * - Static IR drop
     - At most 2% per rail
     - Same
   * - SLVT
     - At most 28% of cells (none used)
     - At most 28% of cells, taken by setup repair alone
   * - Clock tree
     - Insertion at most 350 ps, skew at most 80 ps, clock-path slew 60 ps
     - Same, and the mean arrival at the east-edge registers within 5 ps of release 1.0's 256.1, 192.0 and 155.5 ps (slow, typical, fast)
   * - Outline and pins
     - 184.734 by 274.860 um
     - Release 1.0's outline with every pin in place, the M9 supply straps included, and the same east pin order
   * - Scan and BIST
     - 16 chains within 5% of each other, March C- in 5,130 cycles
     - Same, with the chains stitched again for the new placement and the BIST run at 1.25 GHz
   * - Latency and throughput
     - 15 cycles, one beat a cycle, 576 Gb/s
     - 15 cycles, one beat a cycle, 640 Gb/s

The grade's synthesis at 0.800 ns gives 50,537 cells, 15,159 of them registers, and 25,568 um2 with the macros. Revision 1.1's synthesis at 0.888 ns gave 49,295 cells and 25,469 um2.

Budgets at 0.800 ns
~~~~~~~~~~~~~~~~~~~

The port budgets are absolute, so every core-clock port path keeps 88 ps less inside the block than at 0.888 ns. Each budget counts from the mean clock arrival at the block's registers, and the uncertainty and derates come out of the time left, as on every path.

=============================== ============== ================ ================
Path                            External delay Left at 0.888 ns Left at 0.800 ns
=============================== ============== ================ ================
``pacer_*`` inputs to registers 400 ps         488 ps           400 ps
Registers to ``pacer_ready``    400 ps         488 ps           400 ps
Registers to ``mac_*``          355 ps         533 ps           445 ps
=============================== ============== ================ ================

The AHB ports keep 1.0 ns of the 2.0 ns ``ahb_clk`` period, and the test ports 5.0 ns of the 10 ns shift period, as before. The crossings, the reset pins and the test ports outside shift are bounded by one core period, 800 ps (``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``).

The first grade layout (run R24) met setup by +36.8 ps (func, slow corner) and hold by +9.0 ps (fast corner).

Fanout
~~~~~~

The grade's constraints set ``set_max_fanout 32`` on the whole design, and its sign-off configuration names the same limit. Sign-off holds clock nets to it too. A trial sign-off of release 1.0's layout with this limit reported 288 clock buffer outputs with 64 sinks, and data nets with up to 66 loads. The grade's tree builder takes the constraints' fanout limit as its sink cluster size, so its clusters hold at most 32 sinks.

The limit follows from the slow-corner Liberty. We take a load as the mean input pin capacitance of a ``NAND2x1`` A pin (0.957 fF), an ``INVx1`` A pin (0.599 fF) and a ``DFFHQNx1`` D pin (0.549 fF), which is 0.70 fF, plus 2 um of wire a pin at 0.2 fF/um (the kit's estimate for signal wires is 0.17 fF/um). This gives 1.10 fF a load. The delay is the worse of ``cell_rise`` and ``cell_fall`` at that load, interpolated in the LVT tables. ``scripts/fanout_budget.py`` computes these figures from the kit's Liberty.

====== ========= =============== =============== =============== ===============
Loads  Load (fF) BUFx2, 20 ps in BUFx2, 40 ps in BUFx4, 20 ps in BUFx4, 40 ps in
====== ========= =============== =============== =============== ===============
16     17.6      65.6 ps         70.2 ps         52.5 ps         58.8 ps
32     35.3      110.5 ps        115.1 ps        74.4 ps         80.0 ps
64     70.5      200.1 ps        204.7 ps        119.6 ps        125.3 ps
====== ========= =============== =============== =============== ===============

With 32 loads a ``BUFx4`` stage takes 74 to 80 ps, about a tenth of the 800 ps period. With 64 it takes 120 to 125 ps, half as much again. A ``BUFx2`` already takes 110 ps at 32 loads, so a net near the limit needs a ``BUFx4`` or a stronger driver. If every load were a ``NAND2x1`` input (1.36 fF with its wire), a ``BUFx4`` would take 85 to 91 ps at 32 loads (``--pin largest``).

SLVT cells
~~~~~~~~~~

LVT stays the base flavour. Flops, latches, clock gates and ties are LVT, and the clock tree is built from LVT buffers. Only the setup repairs after the clock tree, on global routes and after detailed routing may take SLVT logic cells, so SLVT lands on setup-critical paths alone. Design-rule and hold repair keep to LVT, because the hold margin rests on short paths (the scan stitches, +8.6 ps at the fast corner in release 1.0) whose delay SLVT would cut. The flow stops when the SLVT share exceeds 28% of the cells after a setup repair, and our utilization check reports the share in the final layout.

The first grade layout (R24) has 5.6% of its cells in SLVT (flow report) and leaks 2.93 mW at the typical corner, the corner of the power analysis (an estimate). We have not estimated the leakage at a 28% share, since R24 does not split the leakage between the cells and the macros.

Power and supply grid
~~~~~~~~~~~~~~~~~~~~~

With 3.34 mW for each macro, the first grade layout (R24) draws 182.8 mW in the workload at the typical corner, an estimate. At the 0.7 V of sign-off's IR analysis that is about 261 mA a copy, and eight copies draw about 1.46 W against about 1.32 W for release 1.0 (164.7 mW a copy).

On release 1.0's grid the static drop of R24 is 2.14% (15.0 mV) on ``VSS`` at ``g_state[0].u_collar.u_macro`` (6.34, 96.5 um), the west state macro, and 1.68% on ``VDD``. The margin must come from below M9. Sign-off feeds every M9 pin shape as an ideal source, while the chip's grid meets only release 1.0's straps, so a new M9 strap would lower the reported drop without being fed. The M9 straps therefore stay as the block's supply pins, in place and width.

We laid out three grids below M9 and ran sign-off's power and IR checks on each routed layout (run R25). All figures are estimates.

============================================== ==============================
Grid                                           Drop, ``VSS`` and ``VDD``
============================================== ==============================
Release 1.0's (R24)                            2.14% (15.0 mV) and 1.68%
M8 straps 2.0 um wide at the 21.6 um pitch     2.01% (14.0 mV) and 1.61%
M8 straps at 10.8 um                           1.52% (10.6 mV) and 1.28%
M8 straps at 10.8 um and M7 straps at 5.4 um   1.20% and 0.98%
============================================== ==============================

We chose the M8 straps at half the release's pitch, 10.8 um, at the same 1.6 um width. This doubles the vias from M9 to M8 and from M8 to M7 and halves the way along M8 to the M7 straps over the west state macros. The denser M7 straps would take tracks from a signal and clock-trunk layer, so M7 stays as in the release.

The slot
~~~~~~~~

The grade keeps release 1.0's outline, every pin with the M9 supply straps, and the east pin order. Sign-off's frozen check compares these with release 1.0's final DEF, and passed 4 of 4 items on R24 (ports, pins, pin order, outline). The cells, wires, scan chains and clock tree are new. Our clock tree check on the layout of R24 gave a mean east-edge arrival of 252.5, 191.6 and 156.8 ps at the slow, typical and fast corners, against release 1.0's 256.1, 192.0 and 155.5 ps. The final layout's figures are in *Integration notes*, section *1.25 GHz grade*.

Spare cells (release 1.3)
-------------------------

Release 1.3 is the 1.25 GHz grade laid out once more with spare cells spread over the block, so that a later fix can be made in metal alone, with every base layer kept. The function, RTL, bench, constraints, synthesis netlist and every target are the grade's. Releases 1.0, 1.1 and 1.2 are not changed, and release 1.2 stays buildable as the grade without spares. The sign-off level is ``fragment_engine_1g25_spares`` and the layout is built in ``build/fragment_engine_1g25_spares``.

Cluster mix
~~~~~~~~~~~

The only sample of a real fix in this block is revision 1.1's ECO, which added 170 logic cells. By function they were inverters (61, 36%), AND-OR and OR-AND gates (AO32, AO21, AO332, OA21, OA211, OA33, OA332, AOI21 and OAI21, 70 in all, 41%), AND gates (16, 9%), OR and NOR gates (21, 12%) and XOR gates (2, 1%), as ``scripts/eco_cell_mix.py`` counts them from the two final DEFs. No flop was added, because the changed registers already existed. A cluster follows these shares with ten logic gates. Inverters and a buffer make four of them, AOI22 and OAI22 gates three, which also stand in for any AND-OR and OR-AND gate with an inverter, and one NAND2, one NOR2 and one XOR2 cover the AND, OR and XOR functions. The 7.5-track library has no two-input multiplexer, so a mux is built from an AOI22 and an inverter. The x1 sizes are taken because the flow places no xp sizes. Two scan flops and a tie-high and a tie-low cell complete the cluster.

=========== ======= ======= ======
Cell        Cluster Channel Inputs
=========== ======= ======= ======
INVx1       2       2       low
INVx2       1       1       low
BUFx2       1       1       low
NAND2x1     1       1       high
NOR2x1      1       1       low
AOI22x1     2       2       high
OAI22x1     1       1       high
XOR2x1      1       1       low
SDFHx1      2       1       low
SDFLx1      0       1       low
TIEHIx1     1       1       \-
TIELOx1     1       1       \-
=========== ======= ======= ======

"Channel" is a cluster in a collar channel of the template or header band, where one falling-edge flop replaces a rising-edge one, since the collar registers are ``SDFL`` cells. Every spare cell is LVT. The "Inputs" column names the tie cell that holds every input, so each tie cell holds 14 inputs. Every output is left unconnected.

Clusters and reach
~~~~~~~~~~~~~~~~~~

A cluster is an island of three rows, 2.862 um wide and 0.81 um high, narrow enough for the 4.05 um between the taps of the edge strips beside the macro bands. The south row holds the tie-high cell and the gates tied high, the middle row the tie-low cell and the gates tied low, and the north row the two flops, so a tie net runs only over the spares that it holds. The cells of a row stand one site apart, and a fixed filler holds each gap and each end from the moment the cluster is placed. The islands are placed and fixed after global placement, ahead of the first legalization, so no later legalization can put a logic cell against a spare.

Every standard-cell site must lie within 25 um (Manhattan) of a cluster's outline. Clusters are placed in three steps:

- one beside each unit where control fixes are likeliest, at the mean place of its cells: the AHB slave and the bridge (on ``ahb_clk``), the state unit, the request input and the BIST controller (on ``core_clk``)
- a staggered (diamond) grid with a pitch of 23 um, each point moved at most 6 um to find room
- one at a time, a cluster for the first sampled point that is still out of reach, where it reaches most of the points around it

The placement aims at 24.2 um to sample points 1 um apart on every other row and at the ends of every row segment. Every site lies within 0.77 um of a sample point, so every site is within 25 um. The collar channels and the edge strips of both macro bands are reached by clusters of their own. This takes 60 clusters (840 cells) on this floorplan, more than the plan's estimate of about 48, because the narrow edge strips beside both macro bands and the header channels each need clusters of their own.

Spare flops
~~~~~~~~~~~

The block's registers are scan flops, so the spare flops are ``SDFHx1`` and, in collar channels, ``SDFLx1``. D, SI and SE are tied low and QN is open. They are left out of the 16 chains, which are stitched at global placement before the spares exist. A fix that uses one stitches it into the nearest chain in metal (948 to 949 flops, still within 5% of the shortest chain) and moves its SE to that chain's scan enable (``test_scan_en`` for ``SDFH``, the falling-edge enable for ``SDFL``), so that the new register is controllable and observable in test. The two clusters beside the AHB slave and the bridge hang on ``ahb_clk``, all others on ``core_clk``, on ungated branches. The scan checks name the spare flops, listed in the spare table of the integration notes, as the only flops allowed outside the chains.

A fix must not change the clock tree, so the spare flops are on the tree before routing, and they are not dont_touch. They are not sinks of the tree builder, however. As its sinks they made every register later: on the same placement the mean arrival at the east-edge registers after the clock tree stage read +10.1 ps against release 1.0's with the spare flops as sinks, and -3.7 ps without them, and the spare flops of the edge strips alone moved it by 18 ps on an earlier placement. Once the tree stands, each cluster's two flops get a leaf buffer of their own (``clkbuf_spare_cNN``, a ``BUFx6f``), placed beside the nearest leaf buffer of their clock at the depth where most leaf buffers hang and driven from the same net, where that net has fewer than 32 loads and no more than three such buffers. The new buffer drives the wire to its flops, so the net of the tree gains no long branch. The flops then arrive close to the other registers of the tree, every net stays within the fanout limit, and the repairs after the tree see them like any register.

Pin access
~~~~~~~~~~

A fix is routed as revision 1.1's was, in a scratch session with every other net held as special wiring, where a cell under two or more held M2 wires has no legal pin access. The final layout must leave no site of a spare under two or more M2 wires of nets that are not the spare's own, which our spare check holds it to.

Free sites alone did not keep other nets off the islands: on the first routed layout 142 spares failed the rule, and 163 with global routing steered off the islands' M2. The routing stage therefore places M2 obstructions (fences) over the islands ahead of global routing: one in every free site, one over the four outer M2 tracks of every gate without M2 of its own, and over a scan flop one on its free track and one on the tracks east of its input pins. Every input pin of the mix keeps its access on the two middle tracks, which the tie nets use, and a flop's clock pin keeps its own free tracks west of its inputs. The fences stay through the repair after routing, and the final stage removes them ahead of fill, so the final layout has free M2 over every spare output for a fix, and neither the flow's nor sign-off's design rule check sees them. With fences only in the free sites, 2 of 840 spares still failed, each under two short jogs of other nets.

Gates and tie cells are created under dont_touch with their tie nets, so no repair resizes, buffers or removes them.

Clock arrival
~~~~~~~~~~~~~

The core-clock root is sized on this layout's own routed database, in its own stage script (``spares_clock_root_trim`` in ``flow/grade_1g25_spares/eco.tcl``). The mean arrival at the east-edge registers must stay within 5 ps of release 1.0's table (256.1, 192.0 and 155.5 ps at the slow, typical and fast corners). The final layout met it with the tree builder's own ``BUFx24`` root (256.4, 192.6 and 156.1 ps), so the setting is empty. A smaller root would only make the arrival later.

Revision 1.4 (release 1.4)
--------------------------

Revision 1.4 lets the chip's software read the result of the memory BIST, which only the test controller could see at the pins before. It is made in metal alone on release 1.3's final database, the grade's tape-out base. Every cell keeps its name, master and place, fill and fillers included, and M1 and below, and V5 and above, stay as release 1.3's, so only the masks from V1 to M5 are made again. Every target is the grade's. The sign-off level is ``fragment_engine_1g25_metal``, and ``make metal-gds`` builds the layout in ``build/fragment_engine_1g25_metal``. Releases 1.0 to 1.3 are not changed.

The change
~~~~~~~~~~

The RTL and bench change is one patch, ``eco/revision_1_4.patch``, which ``make`` applies on top of revision 1.1's patch to a copy of the sources. In the RTL:

- each collar gets an output ``fail_flag``, its fail register ``fail_q`` ahead of the mode gate, and the BIST controller an output ``done_flag``, its done register ahead of the mode gate
- the top registers ``bist_pass <= ~|bist_fail_flag`` on ``core_clk``, which reads "no collar has failed"
- the AHB slave takes ``bist_done`` and ``bist_pass`` through a two-stage synchronizer each on ``ahb_clk``
- ``STATUS`` reads ``{29'd0, ~pass_second, done_second, core_in_reset}``, so bit 1 is BIST done and bit 2 BIST fail
- ``ID`` reads 0x4645_0104

The interface note gives what software sees (*Fragment engine interface*, section *AHB slave*). The five new registers are these:

================ ========== ======================== ======================
Register         Clock      Next value               Spare flop
================ ========== ======================== ======================
``bist_pass``    core_clk   ``~|bist_fail_flag``     ``spare_c26_sdfhx1_0``
``done_first_n`` ahb_clk    ``~bist_done``           ``spare_c01_sdfhx1_1``
``done_second``  ahb_clk    ``~done_first_n``        ``spare_c01_sdfhx1_0``
``pass_first_n`` ahb_clk    ``~bist_pass``           ``spare_c00_sdfhx1_0``
``pass_second``  ahb_clk    ``~pass_first_n``        ``spare_c00_sdfhx1_1``
================ ========== ======================== ======================

The kit's scan flops have only an inverted output (QN). Each first stage therefore holds the complement of its core register and takes that register's QN directly, so that nothing but the one register drives it. The fail OR is registered in the core domain first for the same reason. The last fail flag settles before done rises, since the controller raises done only after a drain of six cycles, so a fabric edge that sees done also sees the final fail bit. The equivalence run of the grade's and the patched synthesized netlists (register by register, with a placeholder register in the grade's netlist for each new one) lists 8 registers that change or are new: ``bist_pass``, ``u_ahb_slave.done_first_n``, ``done_second``, ``pass_first_n``, ``pass_second`` and ``hrdata[0]`` to ``hrdata[2]``.

Resources and mapping
~~~~~~~~~~~~~~~~~~~~~

``scripts/metal_map.py`` maps the patch onto release 1.3's final DEF in terms of its existing nets and free spares, and writes the rewiring, the nets to route, the spares used and the scan stitches. It uses 55 of the 840 spares:

- 5 ``SDFHx1``, the four ``ahb_clk`` spare flops of clusters 0 and 1 and one ``core_clk`` flop of cluster 26
- 28 gates for the fail OR, a tree over the QN nets of the 22 collars' fail registers in six levels: 18 two-input gates (``NAND2x1`` and ``NOR2x1``, and ``OAI22x1`` and ``AOI22x1`` with each input on both pins of a pair), 4 ``BUFx2`` repeaters and 6 inverters
- 19 gates for the read data
- 3 ``BUFx2`` delays, one on the way out of each stitched group of flops

The fabric domain had four spare flops, and none is left.

The fix taps these nets of release 1.3, besides the chain nets and scan-enable leaf nets of the stitches and the tie nets of the clusters it uses:

======================================= ======================================================
Net                                     Signal
======================================= ======================================================
``_023992_``                            Transfer to a fabric register with no decode error
``_020601_``                            Phase IDLE, fabric domain out of reset
``net3876``                             ``hwrite``
``net3825``                             Inverse of ``haddr[2]``
``_024014_``                            ID read
``_023995_``                            Bridge read strobe
QN of ``read_return`` bits 1 to 7 and 9 Bridge read data of those bits
D of read data bit 0                    Old next value of bit 0
QN of the done register                 BIST done, inverted
QN of the 22 fail registers             Collar fail flags, inverted
======================================= ======================================================

A net whose pins change is removed and routed again from nothing on M2 to M5. A net with wiring on V5 or above therefore cannot be tapped, and the mapping script stops before any layout stage if a changed net has a shape there. The D nets of read data bits 1 and 2 and the bridge's buffered read strobe (``net2246``, which feeds the read data AND gates of bits 1 to 7 and 9) all have wires on M6 or M7 and V5, so the read data logic is built around them:

- The strobe's buffer (``rebuffer2246``) takes the strobe ORed with a fabric (ID or STATUS) read.
- The other input of each AND gate on that buffer masks its bridge bit during a fabric read. Bits 1 and 2 add their STATUS and ID terms at the same input.
- The buffer chain that carries the strobe on to the other bits (``rebuffer5664``) is fed the inverse of the plain strobe, as before.
- Bit 0 loses the ID's 1 at its D input, whose net is short.

Each read data gate sits on the free spare nearest its load, but for the three that read the AHB slave's decode (the fabric register select, the fabric read and the strobe's OAI22), which sit by the decode so that none of its nets grows, and one buffered wire crosses to the read data gates. The OR tree is built one level at a time, so that every flag passes six gates: at each level the two nearest nodes are joined first on the free spare nearest the middle of the two, a node left over passes an inverter, and an input with more than 50 um to go is buffered where it starts. Placed nearest its load, every gate would move towards the root, and each collar would be left with one long wire. The fail OR register is the ``core_clk`` spare flop nearest the tree's root (cluster 26), and the crossing's wire takes the 55 um to the fabric domain's cluster.

Each synchronizer pair is stitched into one chain link between two rising-edge ``ahb_clk`` flops, so the first stage feeds only its second stage (through D and SI), and both take that segment's scan enable, on a net that stays within the fanout limit of 32. A ``BUFx2`` delay follows each stitched group on its way to the next flop, since the spare flops' leaf buffers are not balanced against the chain's flops. The fail OR register gets a ``core_clk`` link of its own. Chain 1 takes the fail OR register and one pair (951 flops) and chain 7 the other pair (949 flops), so the chains hold 947 to 951 flops, within 5%. No chain ends on a synchronizer's first stage. The other 115 spare flops stay outside the chains.

The layout stages of ``make metal-gds`` are these:

1. Rewiring on release 1.3's final DEF. The stage checks that no cell is added, removed, moved or resized.
2. A scratch route of the nets whose pins change on M2 to M5, with every other net held as special wiring. Of the 132 nets, 122 are routed and ten are left with one pin and lose their wiring. One detailed route call ends with 0 markers.
3. The splice of the routed nets into the rewired DEF.
4. Release 1.3's final stage. Its filler step adds nothing, and it reports 0 DRC markers and 0 antenna faults. Fill and fillers are kept.

Reset settling
~~~~~~~~~~~~~~

The five new registers have no reset, since no spare flop has one. Both clocks run while either reset is low. A core reset clears the done and fail registers, and the done register is also held clear while ``test_mbist_mode`` is low. Within three core cycles and three fabric cycles after that, ``bist_pass`` and the four synchronizer stages hold defined values. This is well before the fabric domain leaves reset through the two stages of its reset synchronizer. A fabric reset alone does not touch them, so STATUS keeps showing the core's result through it.

BIST mode changes only under a core reset, so outside BIST mode both bits read 0.

Timing and crossings
~~~~~~~~~~~~~~~~~~~~

The fix adds two crossings into ``ahb_clk``: from the done register to ``spare_c01_sdfhx1_1/D`` and from ``spare_c26_sdfhx1_0`` to ``spare_c00_sdfhx1_0/D``. The grade's constraints bound each crossing by its registers' names, and the first stages keep their spare names, so revision 1.4 has its own constraints, ``constraints/grade_1g25_metal/fragment_engine_1g25_metal.sdc``. They read the grade's file and add, on each new crossing outside shift, a bound of one core period that ignores clock latency and a hold false path. The bound keeps the wire into a first stage within one core cycle, as for the bridge, and hold has no meaning between two asynchronous clocks. In shift both clocks have the same edges and the paths are timed as they are. The sign-off configuration names the same flops in its crossing entries. Synthesis keeps the grade's constraints.

The path from the farthest collar through the OR tree to ``spare_c26_sdfhx1_0`` has one core period, and its wires are driven only by spare gates. The mapping keeps a stitch's driving flop at least 4 um from the spare, and puts a spare buffer after each stitched group, for hold. The constraints name the fail OR register and the two first stages, which the mapping chooses, and the mapping stops if they name any other spare flop. No cell can be added to mend a miss, so a path that fails on the spares is a failed fix. The paths that the fix does not touch change only through the load added where a net is tapped and the coupling of the new wires. Sign-off's timing judges all of them.

The clock tree keeps its cells, wires and sinks. The east-edge arrival table of release 1.4 differs from release 1.3's by at most 0.2 ps in any column, from new wires that couple onto clock wires, so release 1.4 has a table of its own and an own check holds it within 0.5 ps of release 1.3's.

Test
~~~~

- **Bench.** In the stuck runs the bench reads STATUS in every fabric cycle while the BIST runs, with a stuck bit in each macro in turn and with none. The first read that shows done must come two to three fabric cycles after ``test_mbist_done`` rises, and every read that shows done must show the OR of ``test_mbist_fail`` as it was at that rise. The run ``test=status`` reads ID and STATUS in functional mode, after each reset, and in BIST mode after a failing run, where the result must hold through a fabric reset and a core reset must clear it. The release fault ``metal_fail_or_misses_a_macro`` (``tests/cases/metal/f_or_missing_macro.patch``) leaves template macro 13 out of the OR, and the stuck run must catch it.
- **Reset check.** The four-state reset check judges the ID and STATUS read data for unknown bits after every reset phase, and has phases in BIST mode. It is seen to fail on ``tests/cases/metal/r_first_stage_undriven.patch``, in which the done synchronizer's first stage reads an undriven net (``make metal-reset-cases``).
- **Mapping.** ``tests/cases/metal/tap_above_m5.py`` adds an M6 wire and a V5 via to the done register's output net, and the mapping script stops on it (``make metal-map-cases``, and the release fault ``metal_tap_above_m5``).
- **Sign-off.** ``signoff/fragment_engine_1g25_metal.toml`` includes the grade's locked limits. Its frozen table holds ports, pins, pin order, outline, clock tree and base layers to release 1.3's final DEF, with V5 to M9 among the layers. Its goals allow no cell added, removed, moved or resized and at most 122 nets rerouted. It rebuilds the east pin order, the clock arrival, this layout's chains and the spare table with the used spares marked.
- **Masks.** ``scripts/mask_list.py`` (``make metal-masks``) compares release 1.3's and 1.4's GDS layer by layer and fails if any layer outside V1 to M5 differs. It is seen to fail on a GDS with one cell moved.

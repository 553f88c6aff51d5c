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

The tree builder did not size a net's driver for the spare leaf buffers that join the net after it. Once they stand, the driver of every tree net that gained one is therefore one size larger, by the same tree script as release 1.5's (section *Drivers of the spare leaf buffers*): of the 21 such nets (20 on ``core_clk``, one on ``ahb_clk``), 19 drivers are enlarged, and the other two are already ``BUFx24`` and keep their size. With one size less, the far pins of one such net (``clknet_5_14__f_core_clk_tree6359``, a ``BUFx12f`` driving 15 leaf buffers and three spare ones) reached 62.3 ps of slew at the slow corner, over the 60 ps limit. The clock slew is judged on parasitics in which every via has the resistance of the kit's RC file; the vias alone add about 5 ps at such a pin.

Pin access
~~~~~~~~~~

A fix is routed as revision 1.1's was, in a scratch session with every other net held as special wiring, where a cell under two or more held M2 wires has no legal pin access. The final layout must leave no site of a spare under two or more M2 wires of nets that are not the spare's own, which our spare check holds it to.

Free sites alone did not keep other nets off the islands: on the first routed layout 142 spares failed the rule, and 163 with global routing steered off the islands' M2. The routing stage therefore places M2 obstructions (fences) over the islands ahead of global routing: one in every free site, one over the four outer M2 tracks of every gate without M2 of its own, and over a scan flop one on its free track and one on the tracks east of its input pins. Every input pin of the mix keeps its access on the two middle tracks, which the tie nets use, and a flop's clock pin keeps its own free tracks west of its inputs. The fences stay through the repair after routing, and the final stage removes them ahead of fill, so the final layout has free M2 over every spare output for a fix, and neither the flow's nor sign-off's design rule check sees them. With fences only in the free sites, 2 of 840 spares still failed, each under two short jogs of other nets.

Gates and tie cells are created under dont_touch with their tie nets, so no repair resizes, buffers or removes them.

Clock arrival
~~~~~~~~~~~~~

The core-clock root is sized on this layout's own routed database, in its own stage script (``spares_clock_root_trim`` in ``flow/grade_1g25_spares/eco.tcl``). The mean arrival at the east-edge registers must stay within 5 ps of release 1.0's table (256.1, 192.0 and 155.5 ps at the slow, typical and fast corners). The final layout met it with the tree builder's own ``BUFx24`` root (256.0, 192.4 and 155.9 ps), so the setting is empty. A smaller root would only make the arrival later.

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
2. A scratch route of the nets whose pins change on M2 to M5, with every other net held as special wiring. Release 1.3's M2 fences stand over the islands for this session, except over the used spares and the free sites beside them, so that the fix's wires keep off the spares it leaves free. Of the 132 nets, 122 are routed and ten are left with one pin and lose their wiring. One detailed route call ends with 0 markers.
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

Revision 1.5
------------

In revision 1.5 a template or header write that ends with OKAY has always reached the macro, also when a core reset comes at its end. Release 1.5 carries it, and releases 1.0 to 1.4 keep the bridge of their own revision.

The change
~~~~~~~~~~

A template or header access reads the macro word in its slot, merges the write into it and hands the merged word to the collar at the end of READ. The collar's request register (``config_valid_q``) takes it at the next edge, the falling-edge macro input registers half a cycle later, and the macro writes at the rising edge after that. Only the request register has a reset. Revision 1.5 raises the acknowledge in a COMMIT step between READ and DONE, at the edge at which the request register takes the word. From that edge on nothing that a core reset clears stands between the word and the macro, so any acknowledge that the fabric can see reports a finished write. A reset that takes effect at or before that edge clears the acknowledge and the request register together, nothing is written, and the fabric answers ERROR.

Revisions 1.0 to 1.4 raise the acknowledge one edge earlier, with the hand-over. A core reset that takes effect at the next edge then cancels the write after the acknowledge has been high for one core cycle, and the fabric, which sees the acknowledge and the core reset through two synchronizers whose wires are bounded to one core period each but not against each other, can answer OKAY.

================================== ================ ================
Core edge                          Revisions to 1.4 Revision 1.5
================================== ================ ================
Merged word handed to the collar   E (end of READ)  E (end of READ)
Acknowledge rises                  E                E + 1 (COMMIT)
Request register takes the word    E + 1            E + 1
Macro writes                       E + 2            E + 2
================================== ================ ================

State accesses and the ``FRAME_COUNT`` clear are unchanged. The state unit raises ``access_done`` at the edge that presents the write to the state collar, whose falling-edge registers take it half a cycle later with no reset between, and the bridge acknowledges at the next edge. The clear takes effect in DECODE, ahead of the acknowledge. Reads of the template and header store pass COMMIT too, so every such access takes one ``core_clk`` cycle (0.888 ns) longer inside the core and stays at about 10 ``ahb_clk`` cycles. The slot and its cycles do not change, so frames are still held back by at most 8 beats and the request-to-first-beat latency stays at 15 cycles, as the bench's scoreboard checks in every run. ``ID`` reads 0x4645_0105. The change is one patch, ``eco/revision_1_5.patch``, applied after revision 1.1's and 1.4's.

Test
~~~~

The sign-off bench may not reach inside the design, and without wire delays both synchronizers see the two changes at the same fabric edge, where the reset wins. It cannot show the race. The write race bench (``tests/reset/write_race_tb.sv``) replaces the first stage of the fabric's core-reset synchronizer with a register that samples the core reset ``skew_ps`` late, within the crossing's 888 ps bound, and checks that the delay holds at every fabric edge. For a template, a header and a state word it then sweeps the fall of ``core_rst_n`` in 50 ps steps from the end of the write's address phase to 4 ns past its slowest response, reads the word back once the core is out of reset, and requires the new word after OKAY and the whole old or new word after ERROR. Each sweep must see both responses, and a guard word in the same macro word must not change.

With the pacer idle at the rated clocks, an access takes a fixed number of core cycles, and revision 1.4's one-cycle acknowledge always falls between two fabric edges, so no idle run at 0.888 ns can lose a write. Traffic on one stream makes the slot wait vary, and at the 1.25 GHz grade's 0.800 ns the phases differ. ``make compact-write-race`` runs the bench on revision 1.5 at skews of 0 to 850 ps, idle and with traffic, at 0.888 ns and 0.800 ns, and every run must pass. ``make compact-race-case`` runs it on revision 1.4's RTL with traffic at 0.888 ns and idle at 0.800 ns, both at 600 ps, and each run must lose a write after OKAY. It loses 4 and 8.

The compact derivative (release 1.5)
------------------------------------

A derivative of the tester chip must fit its eight ports into less area. Release 1.5 lays the block out a third time for it, as the sign-off level ``fragment_engine_compact``, in a 3:2 outline of at most 43,000 um2 of die, 15% below release 1.0's 50,776 um2. The function is revision 1.5's (``ID`` 0x4645_0105, ``STATUS`` bits 0 to 2, see *Revision 1.5*) at release 1.0's clocks and port budgets, and the layout carries spare cells as release 1.3 does. ``make compact-gds`` builds it in ``build/fragment_engine_compact`` from a synthesis of its own. Releases 1.0 to 1.4 are not changed. The stage scripts that the derivative shares with them take their inputs from variables whose defaults keep the released stages as they are.

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - Item
     - Release 1.0 and revision 1.1
     - Compact derivative (release 1.5)
   * - Level and configuration
     - ``fragment_engine`` and ``fragment_engine_eco``
     - ``fragment_engine_compact``, with constraints, settings and a sign-off configuration of its own
   * - RTL and bench
     - Release 1.0's, and revision 1.1's with its patch
     - The released RTL and bench with revision 1.1's, 1.4's and 1.5's patches, applied in that order to a copy
   * - Clocks and uncertainty
     - ``core_clk`` 0.888 ns, ``ahb_clk`` 2.0 ns, 10 ns in shift, 25 ps setup and 10 ps hold uncertainty, 5% OCV
     - Same
   * - Port budgets
     - Pacer 400 ps, MAC 355 ps, AHB 1.0 ns, test 5.0 ns
     - Same
   * - Fanout
     - Not limited
     - At most 32 loads a net, clock nets included
   * - Outline
     - 184.734 by 274.860 um (50,776 um2)
     - 169.290 by 253.800 um (42,965.8 um2)
   * - Utilization
     - 53% at the start
     - 63% at the start, at most 72% in every layout
   * - Macros
     - Template band north, header band south, state macros on the west edge
     - The same bands, with each collar split between its channel and a region at the channel's mouth
   * - Supply grid
     - M8 and M9 straps at 21.6 um, nine M9 pairs
     - M8 straps at 10.8 um, eight M9 pairs at 22.38 um
   * - Spare cells
     - None
     - Release 1.3's method, with eight spare flops on ``ahb_clk``
   * - Clock tree
     - Insertion at most 350 ps, skew at most 80 ps, clock-path slew 60 ps
     - Same, with an east-edge arrival table of its own
   * - IR drop and SLVT
     - At most 2% per rail, at most 28% of cells in SLVT
     - Same, aiming at 1.8% per rail
   * - Scan and BIST
     - 16 chains within 5% of each other, March C- in 5,130 cycles
     - Same, with the chains stitched for the new placement

Synthesis with the released script against the derivative's constraints gives 50,046 cells, 15,164 of them registers (revision 1.4's five new registers among them), with 7,887.9 um2 of cells beside 18,022.0 um2 of macros.

Outline
~~~~~~~

We derive the outline from the die goal alone, so that no netlist figure enters it. The die is 3:2, height over width, with the long edges east and west. The core keeps the release's 2.16 um to each die edge and is cut to whole sites (0.054 um) and rows (0.270 um). The die height is then the tallest that keeps the ratio at or under 3:2.

==================================================== =======================
Step                                                 Figure
==================================================== =======================
Widest 3:2 die within 43,000 um2, sqrt(43,000 / 1.5) 169.31 um
Core width, in whole sites                           3,055 sites, 164.970 um
Die width                                            169.290 um
Tallest die at 3:2, 1.5 x 169.290 um                 253.935 um
Core height, in whole rows                           924 rows, 249.480 um
Die height                                           253.800 um
==================================================== =======================

The die is 169.290 by 253.800 um, 42,965.8 um2 with a height over width of 1.4992, and the core is 164.970 by 249.480 um, 41,156.7 um2. The die area is 15.4% below release 1.0's. The ratio applies to the die, as the requirements' outline does, so the core is 0.7 um narrower and 1.0 um taller than a 3:2 core under the same goal would be (about 165.7 by 248.5 um). ``flow/compact/config.tcl`` computes these figures and stops if the derived die exceeds the goal.

The macro bands take the core's width. The eight template macros of a row (16.72 um each) leave 31.2 um for its four channels, and the four header macros (33.25 um each) leave 32.0 um for two channels. Release 1.0 had channels of 9 um and 18 um.

Utilization
~~~~~~~~~~~

The requirements' starting utilization of 53% belongs to release 1.0's outline, which releases 1.0 to 1.4 keep. The derivative is another outline for another chip and has a rule of its own, and none of its documents or checks judges it against 53%.

- The die is 3:2 with the long edges east and west, and at most 43,000 um2.
- The start (synthesized cells and macros over the core) is 63%.
- Every layout of the derivative, the final one included, is at most 72% full.

With scan, the spares, the clock tree and the repairs in, the final layout is 68.17% full, about four points below the limit.

============================ =========== =====================================================================================
Layout                       Utilization Counted from
============================ =========== =====================================================================================
Floorplan of release 1.5     62.95%      7,887.9 um2 of synthesized cells and 18,022.0 um2 of macros over 41,156.7 um2 of core
Placed layout of release 1.5 67.10%      55,632 cells in 9,436.1 um2, 157.8 um2 of taps and the macros
Final layout of release 1.5  68.17%      60,696 cells in 9,875.4 um2, 157.8 um2 of taps and the macros
============================ =========== =====================================================================================

The cell counts are logic cells, without fill and taps.

The settings give the utilization check the derivative's start of 63%, the words that name it and the 72% limit. ``make compact-check-utilization`` prints the placed and final figures against them, and ``make compact-floorplan-final`` prints the outline rule, the die and core, and the start measured from the synthesized netlist. The die area itself is sign-off's goal (``die_area_um2`` at most 43,000 in the locked limits).

Collar split
~~~~~~~~~~~~

Counted from the collar RTL, a template collar holds 241 registers and a header collar 811. Release 1.0's channels were already about 79% (template) and 101% (header) full, so whole collars cannot stay in the derivative's narrower channels. Only what must sit at the macro stays in a channel. These are the falling-edge input registers with their select gates, so that every macro input is still driven by a register beside it, and the read-data registers with their clock gate, so that read data still goes straight from the macro into a flop. The rising-edge request registers and the comparator go into a placement region at the channel's mouth. The regions of the template channels lie under bank 0, and those of the header channels north of the header band beside the header builder. The read data passes there on its way to the rotator and the header builder anyway.

========================================================================================= ========= =========
Part of a template collar                                                                 Registers Placed in
========================================================================================= ========= =========
Falling-edge input registers (``macro_*``) and their select gates                         74        Channel
Read-data registers (``read_data_q``), ``read_issued`` and the clock gate ``u_read_gate`` 65        Channel
Rising-edge request registers of the reader, the bridge and the BIST controller           96        Region
Check registers (``expected_*``, ``check_valid``, ``fail_q``) and the comparator          6         Region
========================================================================================= ========= =========

The floorplan sorts each collar's registers by name. ``macro_*``, ``read_data_q``, ``read_issued`` and the clock gate ``u_read_gate`` go to the channel, and every other register of the collar to the region. Gates are taken as logic cones. The select gates are the cells up to 3 levels ahead of the falling-edge registers' D pins, and the comparator is the cells up to 8 levels ahead of the D pin of ``fail_q``. A cell joins a cone only when every load of its output is already taken and it drives no port, so a gate that also feeds other logic is placed freely.

Each region and each channel section is an exclusive fence with its cells as a group. A template channel has one fence for each bank, beside that bank's facing pair (``template_channel_<c>_bank0`` and ``template_channel_<c>_bank1``, 42.000 um tall each), and a header channel has one fence over its pair. The region at the mouth of a template channel holds the request side of both banks' pairs.

Channel widths and regions
~~~~~~~~~~~~~~~~~~~~~~~~~~

A channel is as wide as the macros of its band leave, shared among the band's channels and cut to whole sites. (164.970 - 8 x 16.72) / 4 = 7.802 um gives 7.776 um for a template channel, and (164.970 - 4 x 33.25) / 2 = 15.985 um gives 15.984 um for a header channel. Each channel must be at least as wide as its cells need at a density that routes:

.. code-block:: text

   least width = A / (0.70 x h) + 2 x 1.0 um

Here A is the cell area in the channel's fence, h the fence's height (42.00 um beside one template bank, 46.80 um in the header band), 0.70 the channel density and 1.0 um the halo on each macro edge. The floorplan stops if a channel is narrower than its least width. A region spans its facing pair and stands at least one halo from the band's edge, on the row grid. Its depth is A / (0.60 x span) at a region density of 0.60, at least 2.7 um (ten rows), in whole rows.

The figures below come from the floorplan of release 1.5 (``build/fragment_engine_compact/floorplan/regions.txt``), with the fill of the final layout from the floorplan check on it. A channel's fill at the floorplan is over its rows between the halos. The final fill is the area of the logic cells that stand in the fence's box over the rows inside it, so it also counts the tree and repair buffers and the spares there.

============================ ===== ========== =============== ================ =============== ===========
Fence                        Cells Area (um2) Size (um)       Least width (um) Fill, floorplan Fill, final
============================ ===== ========== =============== ================ =============== ===========
``template_channel_0_bank0`` 586   123.3      7.776 x 42.000  6.194            50.8%           60.5%
``template_channel_0_bank1`` 586   123.3      7.776 x 42.000  6.194            50.8%           61.3%
``template_channel_1_bank0`` 586   123.3      7.776 x 42.000  6.194            50.8%           61.8%
``template_channel_1_bank1`` 586   123.3      7.776 x 42.000  6.194            50.8%           63.8%
``template_channel_2_bank0`` 587   123.4      7.776 x 42.000  6.198            50.9%           62.0%
``template_channel_2_bank1`` 586   123.3      7.776 x 42.000  6.194            50.8%           61.2%
``template_channel_3_bank0`` 586   123.3      7.776 x 42.000  6.194            50.8%           60.4%
``template_channel_3_bank1`` 586   123.3      7.776 x 42.000  6.194            50.8%           60.2%
``header_channel_0``         2,123 453.2      15.984 x 46.800 15.835           69.3%           81.5%
``header_channel_1``         2,127 453.3      15.984 x 46.800 15.837           69.3%           81.7%
``template_mouth_0``         594   169.6      41.216 x 7.020  \-               58.6%           61.8%
``template_mouth_1``         595   169.8      41.216 x 7.020  \-               58.7%           62.1%
``template_mouth_2``         596   169.8      41.216 x 7.020  \-               58.7%           63.3%
``template_mouth_3``         600   170.0      41.216 x 7.020  \-               58.8%           63.8%
``header_mouth_0``           963   249.2      82.484 x 5.130  \-               58.9%           61.1%
``header_mouth_1``           973   249.6      82.484 x 5.130  \-               59.0%           64.0%
============================ ===== ========== =============== ================ =============== ===========

The template channels have about 1.6 um more than they need. The header channels have only 0.15 um more and are the fullest fences, at 81.5% and 81.7% in the final layout against 77.2% and 78.0% on the placed layout. The difference is the cells that the clock tree and the repairs add or enlarge in their boxes.

The fences are gone after placement, so the floorplan check (``scripts/check_compact_floorplan.tcl``) reads their boxes and groups from the floorplan stage's layout (``CHECK_FLOORPLAN_DEF``). It derives each channel's least width again from the collar cells that the floorplan put into the fence, at their floorplan sizes, and takes a fence's fill as above. It fails on a channel narrower than its least width or on a fence more than 85% full.

Fences and the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~

The fences guide placement only. Up to placement, a cell that a stage adds inside a fence (a repair buffer, a spare) joins that fence's group ahead of legalization. The clock tree stage takes every fence away at its first legalization, the one that places the port buffers, and so before it builds the tree (``flow/compact/regions.tcl``). The collar cells stay where placement put them, and the later legalizations move cells only locally.

The first three full layouts showed why.

- With one fence for each template channel through both banks, a collar's 64 read-data registers spread over the 84 um of the channel. The own clock tree check failed at the slow corner with an insertion of 361.5 ps at ``g_template[9].u_collar.read_data_q[59]``, a skew of 83.4 ps and 157 sinks over 350 ps, all of them read-data registers behind the read gates of template collars. One fence for each bank keeps a collar's gated read-data clock short.
- With the fences kept through the clock tree stage, no tree buffer stood in bank 1's channels, because the tree builder places no buffer inside a fence whose group it is not in. Bank 1's read-data registers got their clock over about 80 um of unbuffered wire from below the template band. The tree had 113.6 ps of skew, and the final insertion reached 481.5 ps.
- With the fences taken away only inside the tree builder's call, the port buffers, legalized just before it, could not stand in the template channels beside the north pins. The AHB inputs then drove 18 fF of wire over the template band, and the hand-off read-back found their Liberty views up to 7.8 ps optimistic on hold against the 5 ps allowed. Taken away at the first legalization, the fences leave the port buffers beside their pins, and the views agree with flat timing within 0.34 ps on the fourth layout and within 0.26 ps on revision 1.5's final one.

The fourth layout then failed the own clock slew check on a tree net that had gained two spare leaf buffers. The fifth layout mends this in the tree stage, as *Drivers of the spare leaf buffers* describes, and revision 1.5's final layout is built the same way.

Half-cycle request path
~~~~~~~~~~~~~~~~~~~~~~~

A request register in a region launches on the rising edge, and the falling-edge input register beside the macro captures half a core period later, 444 ps. Through the select gates, the way to bank 1's registers at the top of a template channel is up to about 100 um. We judge these paths at placement, at the slow corner with placement parasitics, in the floorplan trial (``make compact-trial``). It reports the worst path from each region to the falling-edge registers of its channel. The figures below are those of the trial on the placement of revision 1.5's final layout (``build/fragment_engine_compact/trial/figures.txt``, run R53), with trial 8's floorplan.

==================== ================== ===================== ========= ========
Region               Collar             End of the worst path Slack     Distance
==================== ================== ===================== ========= ========
``template_mouth_0`` ``g_template[9]``  ``macro_address[3]``  +123.5 ps 93.7 um
``template_mouth_1`` ``g_template[11]`` ``macro_address[0]``  +118.7 ps 76.9 um
``template_mouth_2`` ``g_template[12]`` ``macro_address[4]``  +113.9 ps 100.7 um
``template_mouth_3`` ``g_template[15]`` ``macro_address[2]``  +118.7 ps 95.1 um
``header_mouth_0``   ``g_header[1]``    ``macro_address[2]``  +177.2 ps 18.9 um
``header_mouth_1``   ``g_header[2]``    ``macro_address[5]``  +193.5 ps 6.7 um
==================== ================== ===================== ========= ========

Every worst path starts at a collar's ``config_valid_q``, the select of its BIST multiplexer, and the template paths all end in bank 1. The worst setup slack of the whole placed design in the same trial is +48.0 ps (func, slow corner). Sign-off times these paths on the final layout with extracted parasitics. In run R52 the worst functional setup path at the slow corner is the header builder's checksum patch sum (+66.3 ps), so each half-cycle path has more, and at the typical and fast corners the worst functional path is a half-cycle path from ``g_template[10].u_collar.config_valid_q`` (+186.9 and +245.9 ps).

Routing room
~~~~~~~~~~~~

The 512-bit read data leaves the template channels south through the regions towards the rotator, and the collars' request buses come north from the template reader, so both cross the south edge of the template regions. The first trial had no room there, and its global route overflowed along that edge, with the tightest place at (80.9, 156.2) um on the south edge of the two centre template regions. A soft placement blockage 4.05 um (15 rows) deep therefore runs across the whole core directly south of the template regions (y 154.98 to 159.03 um). It keeps logic out of that band, so the crossing wires keep their tracks. A second band north of the header regions was tried as well and left out (``header_room_depth`` 0), since it raised the overflow.

===== ================================================================= ===============
Trial Routing room                                                      Overflow, total
===== ================================================================= ===============
1     None                                                              61
4, 5  4.05 and 6.48 um south of the template regions                    33 and 39
6, 7  4.05 um south, and 2.7 and 4.05 um north of the header regions    53 and 59
8     4.05 um south, with one channel fence for each bank               115, and 80 on revision 1.5's placement
===== ================================================================= ===============

Trials 1 to 8 ran on revision 1.4's netlist (run R43). Trial 8's overflow of 115 (M2 3, M3 27, M4 5, M5 27, M6 21, M7 32) lay at the walls of ``header_channel_0`` (x 46 to 49 um) and over header macro 3 near the east edge (x 159 um). On the placement of revision 1.5's final layout the same trial leaves 80 (M2 7, M3 26, M4 5, M5 7, M6 10, M7 25), along the north edge of the header band and the walls of both header channels, in the middle band just north of the header regions, and at one place on the south edge of the template regions. On the final layout the routing stage's own global route, after the clock tree and repair, ended with an overflow of 38, and the repair's incremental route after it with 72 tracks on 71 edges. Detailed routing was started with that overflow left, as it was for releases 1.0 to 1.3, whose routing stages ended global route with an overflow of 34, 16 and 20. The detailed router finished in one call and left no marker.

Pins
~~~~

The pins keep their edges and release 1.0's data flow, and the release's pin script places them on the derivative's edges. The east pins keep release 1.0's order from north to south, so the MAC's connection list is unchanged, while their places follow the shorter edge. The script spreads them evenly over the middle band, between the top of the header band and the bottom of bank 0, so the pitch follows from that span. ``core_clk`` and ``core_rst_n`` stay between the two halves of the data bus, at the middle of the edge. The figures of release 1.5 are those of the final layout.

=============================== ============= ====================================
East edge                       Release 1.0   Release 1.5
=============================== ============= ====================================
Pins, on M4 and M6 in turn      524           524
Span                            138.932 um    117.924 um
Mean pitch                      0.266 um      0.225 um
``core_clk`` and ``core_rst_n`` At the middle 0.11 and 0.31 um south of the middle
=============================== ============= ====================================

``make compact-check-east-order`` compares the east pins of a layout with release 1.0's table, by name and from north to south, and fails on the first position that differs. The floorplan check holds the clock and reset pins within 5 um of the middle of the east pins' span. The derivative's own pin order table gives the places.

Power grid
~~~~~~~~~~

The same power in 85% of the area raises the current in each strap, so the derivative takes the grade's grid. Its M8 straps are 1.6 um wide at 10.8 um, half release 1.0's pitch (23 M8 straps a net on this core), with release 1.0's via stacks down to the rails and into the state macros' supply pins. M7 and the layers below it are as in release 1.0.

The M9 straps are the block's supply pins. They keep release 1.0's width (1.6 um), spacing (1.0 um) and offset (2.0 um). Release 1.0's 21.6 um pitch gives eight pairs over this core's width (164.970 / 21.6 = 7.6, rounded), and the settings spread those eight pairs across the core at 22.38 um, the largest multiple of 0.02 um that fits. Release 1.0 has nine pairs.

Sign-off counts every macro at its full-rate 3 mW, which BIST draws from all 22 macros at once, so the grid is sized for BIST even though sign-off's power activity is the functional workload's. The review estimated the static drop at about 1.4% on the grade's grid, and at most about 1.6% scaled for the power density (estimates). Sign-off's IR check on the final layout (run R52) gives 1.38% on ``VSS`` and 1.16% on ``VDD``, worst at the west state macro ``g_state[1]``. These are estimates too, since they rest on the macros' typical-only power.

Spare cells
~~~~~~~~~~~

The spares follow release 1.3 (section *Spare cells (release 1.3)*). They have the same cluster mix, with an ``SDFLx1`` in each collar-channel cluster, islands of three rows with fixed fillers, the same tie rules, M2 fences during routing and pin access rule. Clusters are placed beside units, on a diamond grid of 23 um and then wherever a site is still out of reach, so that every standard-cell site lies within 25 um of a cluster.

The derivative changes two settings. Four clusters hang on ``ahb_clk``, two beside the AHB slave and two beside the bridge, which gives eight spare flops in the fabric domain, since revision 1.4 used all four of release 1.3's. The clock tree stage may also hang four spare leaf buffers on one net of the tree instead of three. The clusters of the placed layout of release 1.5 are these:

============ ======== ========================================================================================================================
Placed by    Clusters Clock
============ ======== ========================================================================================================================
Unit         7        ``ahb_clk`` (two beside the AHB slave, two beside the bridge), ``core_clk`` (state unit, request input, BIST controller)
Diamond grid 27       ``core_clk``
Reach fill   21       ``core_clk``
All          55       19 of them in collar channels, each with an ``SDFLx1``
============ ======== ========================================================================================================================

The cluster count follows from the reach, not from a share of the cells. The 55 clusters hold 770 cells, 110 of them flops, and 8 of the flops hang on ``ahb_clk`` in the four clusters above. The spares are 1.38% of the 55,632 cells of the placed layout and 1.27% of the final layout's 60,696, since the clock tree and the repairs add cells after placement.

The fabric clock's tree has 13 leaf buffers for its 121 sinks, all driven from one net (``clknet_1_0__f_ahb_clk``, depth 2). Each cluster's two flops get a leaf buffer of their own on that net, as in release 1.3, so the four ``ahb_clk`` clusters put four new buffers on it, and it then drives 17 loads. Release 1.3's tree stage allows three such buffers on a net, and the derivative's settings, read after it, allow four (``spares_per_net``). No other spare setting changes.

Drivers of the spare leaf buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's tree stage hangs each cluster's leaf buffer on a net of the finished tree, a load that the tree builder did not size the net's driver for. On the fourth layout this broke the clock slew limit at the slow corner. The net ``clknet_5_0``, a ``BUFx6f`` driving 13 leaf buffers and two spare leaf buffers, reached 60.8 ps at ``clkbuf_spare_c35/A``, and 19 pins were over the 60 ps limit.

Once the tree stands, the derivative's tree script (``flow/compact/tree.tcl``, which release 1.3's settings read too) therefore makes the driver of every tree net that gained a spare leaf buffer one size larger, along ``BUFx4``, ``BUFx6f``, ``BUFx8``, ``BUFx12f``, ``BUFx16f`` and ``BUFx24``. A driver of any other master keeps its size and is named in the stage's log. On the final layout the drivers of 30 nets are enlarged, and the clock slew, with the kit's via resistance in the extraction, is at most 55.7 ps at the slow corner, 47.6 ps at the typical and 45.2 ps at the fast corner (run R61).

Constraints
~~~~~~~~~~~

The released constraints, settings and synthesis script stay as they are. The derivative's constraints (``constraints/compact/fragment_engine_compact.sdc``) read the released file and add the constraints below. Revision 1.4's own constraints name the synchronizers' first stages by their spare names, which the derivative does not have, so its two crossings are named here by their synthesized registers.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Constraint
     - Objects
     - Reason
   * - ``set_max_fanout 32``
     - The whole design
     - The grade's limit, which the released file lacks. The tree builder sizes its sink clusters from it, and the spare flops' leaf buffers join only nets below it.
   * - ``set_max_delay 888 -ignore_clock_latency`` and ``set_false_path -hold``, outside shift
     - ``u_mbist_controller.done$_SDFF_PP0_`` to ``u_ahb_slave.done_first_n$_DFF_P_/D``
     - BIST done into the fabric's two-stage synchronizer. One core period bounds the wire into the first stage, as for the bridge, and hold has no meaning between the two unrelated clocks.
   * - The same
     - ``bist_pass$_DFF_P_`` to ``u_ahb_slave.pass_first_n$_DFF_P_/D``
     - The register that reads "no collar has failed", into the fabric's two-stage synchronizer, for the same reasons

In shift both clocks come from the tester's one clock with the same edges, and the two crossings are timed for setup and hold as they are. The sign-off configuration names the fanout limit under ``[timing]`` (``max_fanout = 32``) and the same two source registers in its crossing entries.

Synthesis, every layout stage and sign-off read these constraints. Synthesis and each layout stage read the core period back after loading them and stop on any period other than 888 ps (the layout stages in func and bist). ``make compact-period-cases`` shows this on a copy of the constraints at 800 ps, which stops synthesis and each of the ten layout stages (floorplan, power, pins, global, place, cts, route, eco, final and view).

Checks
~~~~~~

Every own check of release 1.3 runs on the derivative with its own figures (``make compact-signoff-own``). These are equivalence, reset, clock tree and clock slew, utilization with the derivative's rule, BIST, the scan chains and the scan simulation, the floorplan, the four hand-off tables, the east pin order, the spares and the worst paths. The floorplan check adds the 3:2 outline, the channels' derived widths and every fence's fill, and the east order is compared with release 1.0's table. ``make compact-cases`` runs the derivative's own checks on damaged copies of the final layout, and each of them must fail:

===================== =========== ==================================================================================================
Case                  Check       Damage
===================== =========== ==================================================================================================
``outline_stretched`` Floorplan   The die 10 um taller, off 3:2
``channel_narrowed``  Floorplan   A macro of bank 0 moved 2.0 um into ``template_channel_0_bank0``, narrower than its derived width
``east_pins_swapped`` East order  ``mac_data[200]`` and ``mac_data[201]`` swapped
``utilization_over``  Utilization 30% of the logic cells placed twice, over the 72% limit
===================== =========== ==================================================================================================

The floorplan check fails ``channel_narrowed`` with ``FAIL  channel/template_channel_0_bank0``.

On the final layout of release 1.5 all 14 own checks pass (run R53), the write race bench (section *Revision 1.5*) among them. The clock tree, clock slew, utilization, BIST, scan chain, east order and spare checks give these figures, beside the utilization above. The clock figures are taken with extracted parasitics, the slew with the kit's via resistance (run R61; without it, as in R53, 52.7, 42.3 and 39.0 ps).

============================== ================================================================= ==========================
Figure                         Final layout of release 1.5                                       Limit
============================== ================================================================= ==========================
SLVT share                     3.44% of the cells                                                28%
Clock insertion and skew, slow 295.5 ps and 67.1 ps                                              350 ps and 80 ps
Clock insertion and skew       221.1 and 48.6 ps typical, 180.3 and 38.4 ps fast                 \-
Clock-path slew, slow          55.7 ps                                                           60 ps
Clock-path slew                47.6 ps typical, 45.2 ps fast                                     \-
BIST                           5,130 cycles, a stuck bit flagged alone in each of the 22 macros  \-
Scan chains                    16 chains of 947 to 948 flops, 12 lockup latches                  Within 5% of each other
East pins                      524 pins in release 1.0's order                                   Release 1.0's order
Spares                         55 clusters, 770 cells, every site within 24.192 um of a cluster  25.0 um
============================== ================================================================= ==========================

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

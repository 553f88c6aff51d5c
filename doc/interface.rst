Fragment engine interface
=========================

The fragment engine cuts oversized IPv4 template frames into fragments for up to 128 streams and sends them to the MAC, one 64-byte beat per core clock. A pacer names a stream, the engine builds the next fragment of that stream, patches the stream's stored header for it and appends the frame check sequence. Software loads the template payloads, the stream headers and the stream state over a 32-bit AHB-Lite slave on the fabric clock.

This note defines what is seen at the ports and in the registers. It is the reference for the testbench and the reference model. Byte order is little-endian everywhere: byte ``i`` of a word is bits ``8i+7`` to ``8i``.

Ports
-----

===================== ===== ===== ===========================================================
Port                  Dir   Width Meaning
===================== ===== ===== ===========================================================
``core_clk``          in    1     Core clock, 1.125 GHz
``core_rst_n``        in    1     Core reset, active low, asynchronous at the pin
``pacer_valid``       in    1     Request valid
``pacer_stream``      in    7     Stream of the request
``pacer_ready``       out   1     The engine takes a request at the next edge; driven by a register
``mac_valid``         out   1     Beat valid; the MAC takes every valid beat
``mac_data``          out   512   Beat data, byte ``i`` on bits ``8i+7`` to ``8i``
``mac_start``         out   2     Bit ``h`` set: a frame starts at byte ``32h``
``mac_end``           out   1     A frame ends in this beat
``mac_end_byte``      out   6     Index of the last byte of that frame (its last FCS byte), zero when ``mac_end`` is low
``ahb_clk``           in    1     Fabric clock, 500 MHz, asynchronous to ``core_clk``
``ahb_rst_n``         in    1     Fabric reset, active low, asynchronous at the pin
``ahb_hsel``          in    1     AHB-Lite slave select
``ahb_haddr``         in    16    Byte address
``ahb_htrans``        in    2     Transfer type
``ahb_hwrite``        in    1     Write
``ahb_hsize``         in    3     Transfer size
``ahb_hwdata``        in    32    Write data
``ahb_hready``        in    1     Previous transfer complete on the bus
``ahb_hreadyout``     out   1     This slave's transfer complete
``ahb_hresp``         out   1     Error response
``ahb_hrdata``        out   32    Read data
``test_mode``         in    1     Scan configuration, static
``test_scan_en``      in    1     Scan shift enable
``test_scan_in``      in    16    Scan chain inputs
``test_scan_out``     out   16    Scan chain outputs
``test_mbist_mode``   in    1     Memory BIST mode, static
``test_mbist_start``  in    1     BIST start, asynchronous
``test_mbist_done``   out   1     BIST finished
``test_mbist_fail``   out   22    One sticky fail flag for each memory macro
===================== ===== ===== ===========================================================

In functional use ``test_mode``, ``test_scan_en``, ``test_mbist_mode`` and ``test_mbist_start`` are low. ``test_scan_out`` is low while ``test_mode`` is low, and ``test_mbist_done`` and ``test_mbist_fail`` are low outside BIST mode.

Clocks and resets
-----------------

``core_clk`` runs the request path, the stream state, the frame datapath, the MAC outputs and the BIST. ``ahb_clk`` runs the AHB slave. The two are asynchronous, and the only link between them is the configuration bridge described under `AHB slave`_.

Each reset pin may fall and rise at any time. It is synchronized into its own domain, so it takes effect two or three cycles of its own clock after the pin falls and ends two or three cycles after the pin rises. Both clocks must run while either reset is low.

**Minimum length.** Each reset must be held low for at least 32 ns, which is 16 cycles of ``ahb_clk`` or about 36 cycles of ``core_clk``. This covers the other domain's two-stage synchronizer (three cycles), the bridge dropping its request (one ``ahb_clk`` cycle) and the core's request synchronizer seeing it low before the core leaves reset.

**Core reset alone** (``core_rst_n`` low):

- The request register, stream state pipeline, descriptor queue, frame datapath, BIST controller and the frame counter are cleared.
- ``pacer_ready`` and ``mac_valid`` go low while the core is in reset, and every other ``mac_`` output is zero. A frame that is leaving at the time is cut off without an end. The MAC discards a frame that has no end.
- The template, header and state memories keep their contents. The state of a stream is the one written back by its requests that were accepted at least six cycles before the reset took effect. Requests accepted later may or may not have written their state back. The frames of requests taken before the reset that had not ended are lost, although their requests have moved their streams' state on. Software rewrites the state of every stream that had such a request before it restarts it.
- The fabric side sees the core in reset through a synchronizer. The fabric sees the core domain's reset as it was at one instant, which can lie anywhere from one ``ahb_clk`` cycle before the edge that ends an access's address phase to one ``core_clk`` cycle after that. An AHB access that needs the core gets ERROR when the domain was in reset at that instant, or is in reset later while the access waits (see `Where requests meet`_ for an access that the core has finished). Such a write either has taken full effect or none. ``STATUS.core_reset`` reads 1.
- ``pacer_ready`` rises within 8 ``core_clk`` cycles after the reset pin rises, unless the engine is in BIST mode.

**Fabric reset alone** (``ahb_rst_n`` low):

- The AHB slave and the fabric half of the bridge are cleared. While the fabric is in reset the slave takes no transfer, ``ahb_hreadyout`` is high and ``ahb_hresp`` is low. A transfer whose address phase is sampled at the third ``ahb_clk`` edge after the pin rises, or later, is taken.
- Requests and frames carry on. An access whose request was raised before the reset took effect (at the second ``ahb_clk`` edge after its address phase, later while the access before it is still finishing) completes there. The first access after the reset that needs the core waits (``ahb_hreadyout`` low) until the core has finished any earlier access, so a write that was cut off by the reset either has taken full effect or none, provided the master kept its write data on the bus until the reset took effect.

Both resets together clear both domains. The memories keep their contents through every reset.

Memories
--------

The engine holds three memories, which software loads over AHB. None is cleared by a reset.

**Template store.** 32 KB of payload bytes, byte addresses 0 to 32,767. A stream's payload is ``payload_length`` bytes from byte ``64 * start_line``. Addresses wrap at 32 KB.

**Stream headers.** 64 bytes for each stream. The first ``header_length`` bytes are sent as the frame's header. They hold an Ethernet header of 14, 18 or 22 bytes (0 to 2 VLAN tags) followed by a 20-byte IPv4 header at byte ``ip_offset``. The rest of the 64 bytes is stored and not sent.

**Stream state.** 128 bits for each stream:

=============== ======= ===========================================================
Field           Bits    Meaning
=============== ======= ===========================================================
next_offset     15:0    Payload offset of the next fragment, bytes
remaining       31:16   Payload bytes not yet sent for the current datagram
identification  47:32   IPv4 identification of the current datagram
fragment_size   63:48   Payload bytes of every fragment but the last; a multiple of 8
start_line      72:64   First template line of the payload
payload_length  95:80   Payload bytes of the whole datagram
header_length   101:96  Bytes of header sent: ``ip_offset + 20``
ip_offset       108:104 Byte position of the IPv4 header in the stored header
=============== ======= ===========================================================

Bits 79:73, 103:102, 111:109 and 127:112 are stored and read back but have no function. The engine's frames are defined for states in which ``fragment_size`` is a non-zero multiple of 8, ``ip_offset`` is 14, 18 or 22, ``header_length`` is ``ip_offset + 20`` and ``remaining`` is at most ``payload_length``. For other states the frames' contents and lengths are not defined, but the engine keeps working and a later valid state gives correct frames again. The state is updated by the rules of `Requests and fragments`_ for every state, each field modulo 65,536. Software starts a datagram with ``next_offset`` 0 and ``remaining`` equal to ``payload_length``.

Requests and fragments
----------------------

A request is taken at a rising edge of ``core_clk`` at which ``pacer_valid`` and ``pacer_ready`` are both high. The engine ignores ``pacer_valid`` and ``pacer_stream`` while ``pacer_ready`` is low. Every request gives exactly one frame, and frames leave in the order of their requests. The engine takes one request a cycle. ``pacer_ready`` falls when the descriptor queue could not hold every request in flight, and for single cycles in which a configuration access to stream state takes the request slot. It is low during core reset and in BIST mode.

For a request on a stream whose state holds the fields above:

- ``length = min(fragment_size, remaining)`` payload bytes are sent, from template byte ``64 * start_line + next_offset``.
- The fragment is the last one of its datagram when ``remaining <= fragment_size``.
- The frame's IPv4 header carries the total length, the stream's ``identification``, the fragment offset and the more-fragments flag, set unless this is the last fragment, as the patch table under `Frames`_ gives them.
- For a fragment that is not the last, the state becomes ``next_offset + length`` and ``remaining - length``.
- After the last fragment the state becomes ``next_offset = 0``, ``remaining = payload_length`` and ``identification + 1`` (modulo 65,536), so the next request starts the payload again as a new datagram.
- Every other field is left as it was.

Back-to-back requests for one stream behave exactly as if each waited for the previous one to finish.

Frames
------

A frame is made of:

1. The first ``header_length`` bytes of the stream's stored header, with these IPv4 fields replaced (offsets from ``ip_offset``, big-endian as on the wire):

   ============== =============== ======================================
   Bytes          Field           Value
   ============== =============== ======================================
   2, 3           total length    ``20 + length``, modulo 65,536
   4, 5           identification  the state's ``identification``
   6 bit 5        more fragments  1 unless the fragment is the last
   6 bits 4:0, 7  fragment offset ``next_offset / 8``, rounded down
   10, 11         header checksum recomputed over the 20 patched bytes
   ============== =============== ======================================

   Bits 7 and 6 of byte 6 (reserved and don't-fragment) are sent as stored. The checksum is the ones' complement of the ones' complement sum of the ten 16-bit big-endian words of the IPv4 header, with the checksum field taken as zero.

2. The ``length`` payload bytes.
3. Zero bytes up to a total of 60 bytes, where header and payload are shorter.
4. The frame check sequence: the IEEE 802.3 CRC-32 of all bytes before it, least significant byte first (the value of zlib's ``crc32`` over those bytes, little-endian).

A frame is therefore ``max(60, header_length + length) + 4`` bytes long, and at least 64.

MAC beats
---------

The engine sends a stream of beats on the ``mac_`` outputs. A beat is valid when ``mac_valid`` is high, and the MAC takes every valid beat. When ``mac_valid`` is low every other ``mac_`` output is zero.

Frames lie end to end in the beat stream. Every valid beat holds at least one byte of a frame. A frame starts at byte 0 or byte 32 of a beat and fills consecutive bytes, across beats, to its last FCS byte. In the beat where a frame starts, ``mac_start`` has the bit of that half set. In the beat that holds its last byte, ``mac_end`` is high and ``mac_end_byte`` gives that byte's index. A beat holds at most one frame start and at most one frame end, since every frame is at least 64 bytes long. Bytes of a valid beat that belong to no frame are zero.

**No gaps.** Every beat from a frame's first to its last is valid, with no idle cycle between them. A frame never waits for another once it has started.

**Position.** Let a frame's request be taken at edge ``a``, and let the previous frame's last byte be at stream position ``E`` (64 times its beat's number plus the byte index). The frame starts at position ``max(32 * ceil((E + 1) / 32), 64 * (a + 15))``, that is, at the first byte 0 or byte 32 after the previous frame that is no earlier than the beat launched at edge ``a + 15``. The only exception is the gap that a configuration access to the template or header store opens between two frames (see `Where requests meet`_), which can hold back later frames by up to 8 beats.

**Latency.** A frame whose request is taken at edge ``a`` and which is not held back by an earlier frame or by a configuration access is launched at edge ``a + 15``: its first beat is on the outputs from that edge to the next. A testbench that samples at rising edges sees the request at edge ``a`` and the first beat at edge ``a + 16``. The latency constant is 15 cycles.

**Rate.** The engine sends one beat a cycle while frames are waiting. With the pacer always valid the output has no idle beat between the first and the last frame, whatever the frame lengths, apart from the gap of each configuration access to the template or header store, up to 8 beats, so that accesses without pause during traffic can take the port below line rate.

AHB slave
---------

The slave follows AHB-Lite. A transfer starts when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY transfers get a zero-wait OKAY response. Sizes of 8, 16 and 32 bits are supported, and each transfer must be aligned to its size. Bursts are taken as single transfers.

The slave extends the data phase with ``ahb_hreadyout`` low until the access is done. Accesses to the fabric registers take no wait state. Accesses that need the core cross the bridge and take about 10 ``ahb_clk`` cycles, more when they wait for a frame boundary or a request slot. Only one access is in progress at a time. A write completes in the core before its response, so a later access or request sees it.

An ERROR response (two cycles, the first with ``ahb_hreadyout`` low) is given for the following:

- an address outside the map below;
- a size over 32 bits, or a transfer that is not aligned to its size;
- an access that needs the core while the core is in reset or in BIST mode (``test_mbist_mode`` high).

For the first two the ERROR starts in the first cycle of the data phase. For the third, the ERROR follows two wait states, or comes while the access waits. A write that gets ERROR changes nothing, unless a core reset cut it while it waited, in which case it has taken full effect or none. A read returns the whole aligned 32-bit word, and the master takes the lanes of its size. ``ahb_hrdata`` is zero outside the last cycle of a read that ends with OKAY. Outside this slave's data phases ``ahb_hreadyout`` is high and ``ahb_hresp`` low.

**Address map**

=============== =============== ============ ==========================================
Address         Size            Domain       Contents
=============== =============== ============ ==========================================
0x0000-0x7FFF   32 KB           core         Template store, byte ``a`` at ``a``
0x8000-0x9FFF   8 KB            core         Stream headers, byte ``b`` of stream ``s`` at ``0x8000 + 64 s + b``
0xA000-0xA7FF   2 KB            core         Stream state, bits ``8j+7:8j`` of stream ``s`` at ``0xA000 + 16 s + j``
0xF000          4 bytes         fabric       ID
0xF004          4 bytes         fabric       STATUS
0xF008          4 bytes         core         FRAME_COUNT
=============== =============== ============ ==========================================

**Registers**

============= ====== ===== ============ ==========================================================
Register      Bits   Reset Access       Meaning
============= ====== ===== ============ ==========================================================
ID            31:0   —     read-only    0x4645_0105 in revision 1.5, 0x4645_0104 in revision 1.4, 0x4645_0101 in revision 1.1 and releases 1.2 and 1.3, 0x4645_0100 in 1.0
STATUS        0      —     read-only    ``core_reset``: the core domain is in reset
STATUS        1      —     read-only    ``bist_done``: the memory BIST has finished (revision 1.4 on, zero before)
STATUS        2      —     read-only    ``bist_fail``: the memory BIST has found a fault (revision 1.4 on, zero before)
STATUS        31:3   0     read-only    Zero
FRAME_COUNT   31:0   0     read, clear  Frames whose last beat has been sent, modulo 2^32; cleared by core reset and by a write
============= ====== ===== ============ ==========================================================

Writes to ID and STATUS are ignored with an OKAY response. A write of any size to FRAME_COUNT (a byte, halfword or word at 0xF008 to 0xF00B) clears all 32 bits, whatever the write data. The write crosses into the core like a read, and its OKAY comes after the clear has taken effect, so a read that follows it sees the cleared count plus the frames that ended since. A write that gets ERROR (unaligned, core in reset, BIST mode) clears nothing.

The upper half steps at the frame end that wraps the lower half, through a flag that is high while the lower half is 0xFFFF. A clear clears the flag too: after a clear at 0x0000_FFFF, one frame end reads 1.

**BIST result.** From revision 1.4 on, ``STATUS`` bits 1 and 2 give the result of the memory BIST (see `Memory BIST`_). In BIST mode bit 1 follows ``test_mbist_done`` and bit 2 the OR of the 22 bits of ``test_mbist_fail``. A read takes ``STATUS`` at the ``ahb_clk`` edge that ends its address phase and returns it in its data phase. At that edge bit 0 shows the core domain's reset as it was at one instant, which can lie anywhere from two ``ahb_clk`` cycles earlier to one ``core_clk`` cycle after that. Bit 1 shows ``test_mbist_done`` as it was two to three ``ahb_clk`` cycles earlier, and bit 2 shows the OR as it was up to one ``core_clk`` cycle earlier still. The last fail bit settles before done rises, so a read that shows done also shows the final fail bit. ``STATUS`` is served in BIST mode like the other fabric registers, so software can poll it while the test runs.

Outside BIST mode both bits read 0. BIST mode changes only while the core is in reset, and a core reset clears both bits with the same delay. A fabric reset leaves them as they are.

Where requests meet
-------------------

=========================================================== =======================================================================
Case                                                        Outcome
=========================================================== =======================================================================
Back-to-back requests for one stream                        Each sees the state as the previous request left it.
AHB write to stream state while the stream is requested     The write is placed between two consecutive requests, somewhere from its address phase to its response. Requests before it see the old state. It replaces the written bytes of the state as the earlier requests left it, and requests after it see the result. Which two requests it falls between is free.
AHB read of stream state while the stream is requested      Returns the state as the requests placed before it left it, with the same freedom.
AHB write to a template line or header that frames read     Each frame carries either every old byte or every new byte of the word written. A frame whose first beat was sent before the write's address phase carries the old bytes. A frame whose request was taken after the write's response carries the new bytes. For frames in between the choice is free.
AHB read of the template or header store during traffic      Returns the stored bytes. Frames are not changed.
Template or header access and the frame stream              The access waits for a frame boundary. The engine then holds back the next frame's start by up to 8 beats. A frame that has started is never interrupted. The gap holds back only frames whose requests were taken before the access's response.
Two AHB accesses                                            Served one at a time in bus order.
Core reset during an AHB access that needs the core         ERROR response, unless the core had finished the access before the reset took effect. Such an OKAY ends within three ``core_clk`` and four ``ahb_clk`` cycles after the pin falls, and a write has then taken full effect. A write that gets ERROR has taken full effect or none.
Fabric reset during an AHB access                           The access ends without response. A write has taken full effect or none. The next access waits for it.
FRAME_COUNT read during traffic                             Counts the frames that ended before some cycle between the address phase and the response.
FRAME_COUNT write during traffic                            The count is cleared in some cycle between the address phase and the response. A read after the response counts the frames that ended after that cycle.
FRAME_COUNT write and a frame end in the same core cycle    The clear wins: that frame is not counted, and the next frame end makes the count 1.
BIST mode and functional traffic                            See `Memory BIST`_. No request is taken and no core access is served in BIST mode.
=========================================================== =======================================================================

Memory BIST
-----------

``test_mbist_mode`` may change only while ``core_rst_n`` is low. While it is high, ``pacer_ready`` stays low, AHB accesses that need the core get ERROR, and the BIST controller owns all 22 macros.

A rising edge on ``test_mbist_start`` (synchronized into ``core_clk``) starts a March C- test of all macros at once, with a solid and then a checkerboard background. ``test_mbist_done`` and every ``test_mbist_fail`` bit fall when the test starts. ``test_mbist_done`` rises when the test has finished, and stays high until the next start. ``test_mbist_fail[k]`` rises when macro ``k`` has read a wrong value, and stays high until the next start. The whole test takes under 40,000 ``core_clk`` cycles from the start edge to done (about 5,200). It overwrites every macro: software reloads the memories afterwards. From revision 1.4 software can also read the result in ``STATUS`` (see `AHB slave`_).

=============== ======================= =================================
Fail bit        Macro                   Instance
=============== ======================= =================================
0 to 15         template store macro k  ``g_template[k].u_collar.u_macro``
16 to 19        header macro k-16       ``g_header[k-16].u_collar.u_macro``
20, 21          state macro k-20        ``g_state[k-20].u_collar.u_macro``
=============== ======================= =================================

Template macro ``k`` holds bytes ``8 (k mod 8)`` to ``8 (k mod 8) + 7`` of the lines whose number is even (``k < 8``) or odd (``k >= 8``). Header macro ``2p + q`` holds bytes ``32q`` to ``32q + 31`` of the headers of streams ``64p`` to ``64p + 63``. State macro 0 holds state bits 63:0 and macro 1 bits 127:64.

Scan
----

With ``test_mode`` high the engine's registers form 16 scan chains from ``test_scan_in[i]`` to ``test_scan_out[i]``, shifted while ``test_scan_en`` is high at up to 100 MHz. Both clocks are then driven with the same edges. The chains' lengths lie within 5% of each other. The read-data registers of the macros do not capture while ``test_mode`` is high and ``test_scan_en`` low, so a capture cycle never loads a macro's output into a chain. An AHB read of the template, header or state store in that state returns the bytes, at the read's own byte offset, of the word that the same macro last read before ``test_mode`` rose. The two state macros are always read together, so with the core idle a read of the state store returns the state of the stream that the last request or state access before ``test_mode`` rose read, as the macros held it at that read. The chains' order and lengths are given with the netlist in the BIST and scan access description.

Revision history
----------------

============ ===============================================================================================
Revision     Change
============ ===============================================================================================
1.0          First release. ID reads 0x4645_0100. A write to FRAME_COUNT is ignored with an OKAY response; only a core reset clears the count.
1.1          ID reads 0x4645_0101. A write of any size to FRAME_COUNT clears the count and its carry flag; the clear wins over a frame end in the same cycle. Applied as an ECO on the released layout; no register is added, renamed or removed.
1.2          Release 1.2 is revision 1.1 with ``core_clk`` at 1.25 GHz (the 1.25 GHz grade). No function or register changes, and ID reads 0x4645_0101.
1.3          Release 1.3 is the 1.25 GHz grade laid out again with spare cells. No function or register changes, and ID reads 0x4645_0101.
1.4          ID reads 0x4645_0104. STATUS bit 1 shows that the memory BIST has finished and bit 2 that it has found a fault. Made in metal alone on release 1.3. No port is added, renamed or removed.
1.5          ID reads 0x4645_0105. A template or header access is acknowledged one ``core_clk`` cycle later, once a core reset can no longer stop its write. In revisions 1.0 to 1.4 a core reset that took effect right after that acknowledge could leave the word unwritten while the response was OKAY. Laid out afresh as release 1.5. No port or register is added, renamed or removed.
============ ===============================================================================================

Revision 1.1 ECO
================

Revision 1.1 changes one function of the released block: a write of any size to ``FRAME_COUNT`` clears the count and its carry flag, and ``ID`` reads 0x4645_0101 (see the interface note, Registers and Revision history). The chip has already integrated release 1.0, so the change is made as an ECO on the release's routed database. The released RTL, bench, constraints and flow stay as they are, and ``make gds`` still rebuilds the 1.0 database exactly.

``revision_1_1.patch`` holds the whole RTL and bench change: the clear in ``config_bridge.sv``, the ID in the package, the bench's frame count run and its model, and the bridge test ``tb/config_bridge_tb.sv``. Make applies it to a copy of ``rtl/``, ``tb/`` and ``design.json`` in ``build/fragment_engine_eco/src``, never to the checkout.

Steps
-----

``make eco`` builds the 1.0 final database first, then:

1. Synthesizes the patched copy with the released synthesis script and settings.
2. Finds the registers whose next state changes, by an equivalence run of the 1.0 and 1.1 synthesized netlists, register by register. It lists ``frame_count[31:0]``, ``low_full`` and the AHB read data bit 0 (34 registers). The read return's next state does not change, so its cone is not copied.
3. Extracts the fan-in cones of those registers from the 1.1 netlist, back to registers and ports (``scripts/eco_cones.py``).
4. Copies the cones into the 1.0 final database (``flow/eco_patch.tcl``). Register names match between the netlists; gate and net names do not, so the copy's names take the prefix ``eco_``. A port is read behind its input buffer. The registers' D pins move to the copy, and the gates of the old cones that then drive nothing are removed, back to the registers and ports. Nets that keep other loads are routed again.
5. Places the new cells with every start cell locked: each starts at the mean of the pins it connects to and is legalized into free sites, one free site on each side, and off sites that two or more M2 wires of other nets cross. Setup and hold are repaired with every start cell and net held, so only the new cells and their own nets may change. The fillers are taken out for this and put back by the final stage, under the same names where their gaps stay.
6. Routes the ECO's nets in a scratch session from the patched DEF (``flow/eco_route.tcl``), in which every other net, the clock nets included, is turned into special wiring that the router only steers around. The router moves neighbouring wires and clock trunks on an incremental route, whatever their wire type, which this avoids.
7. Splices the routed nets' wiring into the patched DEF (``scripts/eco_splice.py``), reads it into a database (``flow/eco_join.tcl``), and runs the release's final stage on it: fill, the router's rule and antenna checks, DEF, netlist, parasitics, constraints by mode and GDS.

Every stage is redone only when the content of its inputs changes, like the release's.

Checks
------

- ``signoff/fragment_engine_eco.toml``: the same locked limits, the patched design and bench, the 1.1 synthesized netlist as ``files.synth``, a frozen table against the 1.0 final DEF (ports, pins, pin order, outline, clock tree, placement; the removed cells listed with their reason by ``make eco-frozen-except``), goals on the cells added and removed and the nets rerouted, and the three integration tables compared with the committed 1.0 ones.
- ``make eco-signoff-own``: the release's own checks on the revision's sources, netlists and layout, and the wiring check. The chains are traced and shifted through the 1.1 final netlist.
- ``make eco-wiring-check`` (``scripts/eco_wiring_check.py``): reads both final DEFs as text. Every clock net of release 1.0, and every net that the ECO neither routed nor removed, must keep its wiring (layers, points, widths and vias, in any order) and its pins. The routed nets are the patch stage's ``nets.txt``. The removed nets are those that the cells of its ``cells_removed.txt`` drove in release 1.0, found through the cells' LEF.
- ``make eco-bridge-test``: the bridge alone, with ``frame_sent`` driven directly, for the carry case and the clear meeting a frame end. The bench reads the core edge of each clear from the bridge's own ``count_clear`` and places a frame end on the edge before it, on it and on the edge after it, which must read 0, 0 and 1.
- ``make eco-cases``: the bridge test or the bench fails on each broken copy in ``tests/cases/eco``, and the wiring check fails on a DEF with one clock wire moved and on one with a net off the ECO's lists rerouted. The wiring cases start from a small DEF pair that ``tests/cases/eco/wiring_fixture.py`` writes, so that CI needs no layout. ``make eco-cases ECO_CASE_LAYOUT=1`` starts them from the two final layouts instead.

Pictures
--------

``make eco-picture`` draws the 1.1 final layout with the ECO's 170 added cells in red and its 255 routed nets in cyan, over the outlines of the release's cells, and copies the two pictures to ``runs/``:

- ``runs/fragment_engine_1_1_eco_area.png``: a 20 um square around the median of the added cells, which holds 134 of them.
- ``runs/fragment_engine_1_1_eco_die.png``: the whole die, with a cross on every added cell and a frame around the zoomed area. Of the other 36 cells, 27 lie to the north, up to the north-west corner, where they connect to the AHB slave's registers.

Later revisions
---------------

``revision_1_4.patch`` and ``revision_1_5.patch`` apply after this patch, in that order. Release 1.4 takes the first, as a metal-only fix on release 1.3, and release 1.5 takes both and is laid out afresh. The specification describes them in its sections *Revision 1.4 (release 1.4)* and *Revision 1.5*.

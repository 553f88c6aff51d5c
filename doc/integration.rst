Integration notes
=================

The fragment engine is the transmit stage of one 400GbE tester port. It is one flat hardened ASAP7 block, clocked at 1.125 GHz, that sends one 64-byte beat a cycle to its MAC on the east edge. The tester chip places eight copies, one for each port. Each copy has its own pacer on the west edge, AHB-Lite fabric port on the north edge and test ports on the south edge, and the copies share no signal. The behaviour at the ports is defined in the interface note (*Fragment engine interface*), and the BIST and scan procedures in *BIST and scan access*.

Views
-----

We write every view from the final layout. Figures in the timing views that involve the macros rest on the macros' typical-only Liberty and are estimates at the slow and fast corners.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - Where
     - Notes
   * - GDS
     - ``build/fragment_engine/final/fragment_engine.gds``
     - Checked by the kit's DRC and LVS at sign-off
   * - Layout (DEF)
     - ``build/fragment_engine/final/fragment_engine.def``
     - Pin shapes and positions, as in the pin order table
   * - Netlist
     - ``build/fragment_engine/final/fragment_engine.v``
     - With the scan chains, lockup latches and clock tree
   * - LEF abstract
     - ``build/fragment_engine/final/``
     - Outline, pins, obstructions and the M9 supply pins
   * - Liberty
     - ``build/fragment_engine/final/``
     - One view for each corner (slow, typical, fast)
   * - Parasitics (SPEF)
     - ``build/fragment_engine/final/fragment_engine_CORNER.spef``
     - One file for each corner (slow, typical, fast)
   * - Constraints
     - ``build/fragment_engine/final/fragment_engine_MODE.sdc``
     - One file for each mode (func, shift, bist), written from ``constraints/fragment_engine.sdc`` with the tree built
   * - Chain description
     - ``build/fragment_engine/scan/chains.txt``
     - Order of every chain, flop by flop

Placing the copies
------------------

The outline is a 3:2 rectangle with its long edges east and west. Signals inside the block use M1 to M7, and M8 and M9 carry its power grid. The block's supply pins are its M9 straps.

The east edge must face the MAC, so a copy may be placed as drawn (R0) or mirrored about its horizontal axis (MX). A mirrored copy has its east-edge pin order reversed, position 1 of the pin order table then being the north-east corner. Every other orientation would turn the MAC pins away from the MAC. Place the copies with the chip's macro placer, so that their pins land on the routing tracks, mirrored copies too.

The 524 pins of the east edge (the 522 ``mac_`` outputs, ``core_clk`` and ``core_rst_n``) are spread over the middle band of the edge on M4 and M6. Their order and positions are in the table *East-edge pin order*, which ``make east-pin-order`` generates from the final layout. The MAC's input registers should follow the same order, so that the 512 data wires run straight and at even lengths.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - Clock
     - func and bist
     - shift
     - Pin
   * - ``core_clk``
     - 0.888 ns (1.125 GHz)
     - 10 ns
     - East edge, middle
   * - ``ahb_clk``
     - 2.0 ns (500 MHz), asynchronous to ``core_clk``
     - 10 ns, with the same edges as ``core_clk``
     - North edge, west half

The clock uncertainty is 25 ps for setup and 10 ps for hold in every mode. The block's tree starts at a buffer in the centre of the die. Its insertion delay is at most 350 ps to every flop and macro clock pin, and its skew at most 80 ps, at every corner and in every mode. We measure both on the final layout with extracted parasitics (``make check-clock-tree``).

Balance with the MAC
~~~~~~~~~~~~~~~~~~~~

The MAC takes the 512-bit output synchronously, with no FIFO, so the chip's tree must clock the MAC's input registers at the same time as the block's east-edge output registers. The table *Core clock arrival at the east edge*, which ``make clock-arrival-table`` generates from the clock tree check of the final layout, gives their mean arrival from the ``core_clk`` pin at each corner. The chip's clock should therefore reach the MAC's registers later than the block's ``core_clk`` pin by that arrival, at each corner.

The port budgets below follow from this. Counted from the mean arrival at the block's registers, each ``mac_`` output is valid 355 ps before the next rising edge and holds for 0 ps after it. The chip's wiring from a ``mac_`` pin to the MAC's register, the MAC's setup time and any lateness of the MAC's clock against that mean must together fit in 355 ps at the slow corner. The MAC's hold time and any earliness of its clock must be covered by the shortest of those wires at the fast corner.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers of the named clock. Each input is driven in the block's timing by a ``BUFx2_ASAP7_75t_L`` and each output is loaded with 3 fF.

=============== ============ ============ ============== ===============
Ports           Edge         Modes        Input delay    Output delay
=============== ============ ============ ============== ===============
``pacer_*``     West         func, bist   400 ps         400 ps
``mac_*``       East         func, bist                  355 ps
``ahb_h*``      North        func, bist   1.0 ns         1.0 ns
``test_*``      South        shift        5.0 ns         5.0 ns
=============== ============ ============ ============== ===============

The pacer and MAC ports are timed against ``core_clk`` and the AHB ports against ``ahb_clk``. In func and bist, ``test_mbist_start`` is asynchronous, ``test_mbist_done`` and ``test_mbist_fail`` are read through the test controller's own synchronizer, and the scan ports are not used.

Resets
------

``core_rst_n`` and ``ahb_rst_n`` are active low and asynchronous at the pins. Each is synchronized inside the block into its own domain, and each must be held low for at least 32 ns, with both clocks running. The chip's reset controller may assert and release them at any time and in any order. The interface note (section *Clocks and resets*) gives what a reset of each domain alone does, and the chip needs no sequence between the two.

``test_mbist_mode`` may change only while ``core_rst_n`` is low.

Memory contents
---------------

The 22 macros have no reset and keep their contents through either reset. Their contents are lost in two cases, after which software reloads the template store, the stream headers and the stream state before the port sends traffic:

- a BIST run, which writes every word of every macro
- a scan test, during which the macros are read and written with shifted values

Power
-----

The block is fed at its M9 straps (``VDD`` and ``VSS``). We hold its own static IR drop within 2% of the supply on each rail at the typical corner, taking 3 mW for each macro at full rate. That macro power is an estimate. The drops of the levels add, so the chip's grid from the bumps to these straps must keep within what the chip's budget leaves after the block's 2%.

BIST runs all 22 macros every cycle, and the functional workload nearly as many, so a copy draws about 66 mW in its macros alone by the same estimate. If the test controller starts BIST on all eight copies at once, the chip's grid carries about 0.53 W of macro power by that estimate.

Test
----

Each copy has 16 scan chains and its own BIST start, done and fail ports, so the copies can be tested one at a time or together. The chain lengths lie within 5% of each other, to match the chip's compression channels for each port. *BIST and scan access* gives the procedures and timing for the test controller.

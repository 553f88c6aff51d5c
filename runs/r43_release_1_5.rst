Release 1.5: the compact derivative
===================================

Release 1.5 is revision 1.4's function laid out afresh at 0.888 ns in a 3:2 outline of at most 43,000 um2, with spare cells, as the sign-off level ``fragment_engine_compact`` (``make compact-gds``). The specification gives the design (*Fragment engine specification*, section *The compact derivative (release 1.5)*). Every run below is at 8 layout threads.

R43: floorplan trials
---------------------

Synthesis of the patched RTL with the released script against the derivative's constraints gave 50,099 cells (15,164 registers), 7,873.8 um2 of cells beside 18,022.0 um2 of macros, and an estimated clock met with 5 ps to spare. The outline derived from the die goal is 169.290 by 253.800 um (42,965.8 um2, height over width 1.4992), with a core of 164.970 by 249.480 um, which starts at 62.92%.

A trial (``make compact-trial``) places the layout, times the half-cycle request paths at placement and routes it globally as the routing stage will, with overflow reported rather than fatal. The map of the last trial (demand over the average capacity of a gcell, overflow gcells crossed) is ``runs/fragment_engine_compact_trial_congestion.png``.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Trial
     - What changed
     - Result
   * - 1
     - first floorplan: one fence for each template channel column through both banks, one for each header channel, mouth regions; channel density 0.60
     - the floorplan stopped: ``header_channel_0`` needs 18.127 um at 0.60 and has 15.984 um. At a channel density of 0.70 (69.2% fill at the floorplan), setup +10.9 ps at placement; global route overflow 61, tightest place 113% at (80.9, 156.2) um, on the south edge of the two centre template regions, where the read data and the request buses cross; half-cycle paths +101.7 to +168.3 ps
   * - 2, 3
     - placement density 0.50 and 0.45 against 0.60, to spread the middle band
     - overflow 40 and 82, setup -40.8 and -41.4 ps at placement; the tightest place stayed at the centre template regions. Dropped
   * - 4, 5
     - a soft blockage 4.05 um and 6.48 um deep across the core south of the template regions
     - overflow 33 and 39, setup +11.9 and +9.0 ps; no overflow left at the template regions. 4.05 um kept
   * - 6, 7
     - a second band, 2.7 and 4.05 um deep, north of the header regions
     - overflow 53 and 59. Dropped
   * - 8
     - one channel fence for each bank (after layout 1, below)
     - setup +43.8 ps at placement; overflow 115, at the walls of ``header_channel_0`` (x 46 to 49 um) and over header macro 3 (x 159 um); half-cycle paths +123.2 to +181.8 ps over 8.9 to 99.8 um. Fill at placement 55 to 58% in the template channels, 76.1% and 77.5% in the header channels, 59 to 60% in the regions

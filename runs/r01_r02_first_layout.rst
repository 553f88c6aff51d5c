R01 and R02: first placement and first routing
==============================================

R01 took the first full synthesis (queue depth 16, 51,547 logic cells) through the floorplan, scan insertion and detailed placement. The core clock met with 28.8 ps to spare, limited by the CRC stage from ``last_value_e12`` to ``middle_e13`` (about 21 levels of XOR and AO logic). Three endpoints failed by 89.4 ps in func and bist. They were scan-in pins of ``ahb_clk`` registers fed from ``core_clk`` lockup latches. Placement first timed func alone, and bist then missed by 75 ps on the BIST pattern register's 256 falling-edge loads, so every later placement times all three modes together.

R02 routed R01's placement. The clock tree had 233 to 305 ps of insertion and 31 ps of skew at the slow corner. The final rule check stopped the stage with 16 markers:

.. code-block:: text

   8 pin-to-macro spacing markers and 8 VDD/VSS spacing markers
   at the line where the two template macro rows abut

The two rows of template macros were placed edge to edge, which puts their edge pins and supply straps within spacing of each other. We set the rows 0.48 um apart (ten M4 pitches, commit ``5163dcc``). A trial with that gap had no markers, and R03 confirmed it.

======================== ======= =======
Figure                   R02     R03
======================== ======= =======
Router rule markers      16      0
core_clk setup slack     +115.2  +105.2
======================== ======= =======

The scan-path failures grew to 242.8 ps after the tree and were left for R03.

# THE GRADE'S SETTINGS
# Release 1.3 is the 1.25 GHz grade laid out again with spare cells: every setting of the
# grade stands, and those below are added.
source flow/grade_1g25/config.tcl

# SPARE CELLS
# One cluster, derived in the specification from revision 1.1's ECO cones: its three
# rows of LVT cells from the south, each in order from the west. Each row holds the
# cells of one tie level with their tie cell, and the flops' row is tied low, so no tie
# net crosses a spare that it does not hold, which would count against the spare's pin
# access. Three rows keep the island narrow enough for the edge strips beside the macro
# bands (4.05 um between taps). Each cell and each end of a row has one free site beside
# it, held by a filler from the start. A cluster in a collar channel of the template or
# header band takes a falling-edge flop for its second rising-edge one.
set spare_flavour _ASAP7_75t_L
set spare_rows {
  {TIEHIx1 NAND2x1 AOI22x1 AOI22x1 OAI22x1}
  {TIELOx1 INVx1 INVx1 INVx2 BUFx2 NOR2x1 XOR2x1}
  {SDFHx1 SDFHx1}
}
set spare_channel_swap {SDFHx1 SDFLx1}
# Every input goes to the cluster's tie-low cell but those of the gates below, which go
# to its tie-high cell, so that each tie cell holds 14 inputs. The flops' D, SI and SE
# are low.
set spare_tie_high {NAND2x1 AOI22x1 OAI22x1}
set spare_ties {high TIEHIx1 low TIELOx1}
set spare_gap_cell FILLERxp5_ASAP7_75t_L
set spare_fence_width 18                    ;# dbu, M2 fence in a free site during routing
set spare_fence_margin 27                   ;# dbu, kept clear of the M2 rails on the row edges
set spare_fence_bands {{36 90} {180 234}}   ;# dbu, the outer M2 tracks of a row (45, 81, 189, 225)
set spare_m2_cell_fence_bands {{36 54} {216 234}} ;# dbu, the tracks at 45 and 225 over XOR2x1
# dbu, west, south, east and north in the cell's frame (W its width): the track at 225
# that SDFHx1 and SDFLx1 leave free, and the tracks from 81 up east of their input pins
set spare_flop_fence_bands {{0 216 W 234} {630 72 W 234}}
set spare_reach 25.0                        ;# um, Manhattan, from every standard-cell site
# Sample points 1 um apart on every other row lie within 0.77 um of every site, so a
# cluster that reaches them within 24.2 um reaches every site within the 25 um.
set spare_reach_aim 24.2                    ;# um, from a sample point to a cluster's outline
set spare_grid_pitch 23.0                   ;# um, the diamond lattice's, leaving room to move
set spare_grid_step 1.0                     ;# um, between the sample points along a row
set spare_grid_rows 2                       ;# rows between sampled rows
set spare_snap 6.0                          ;# um, farthest a grid cluster moves to find room
# Extra clusters beside the units where control fixes are likeliest, and their clocks
set spare_units {
  u_ahb_slave         ahb_clk
  u_config_bridge     ahb_clk
  u_stream_state_unit core_clk
  u_request_input     core_clk
  u_mbist_controller  core_clk
}
set spare_default_clock core_clk



# DRIVERS OF THE SPARE LEAF BUFFERS
# The tree stage hangs each cluster's leaf buffer on a net of the built tree, a load that
# the tree builder did not size that net's driver for, and the far pins of such a net
# then lay over the 60 ps clock-path limit at the slow corner. Once the tree stands, the
# derivative's tree script makes the driver of every tree net that gained a spare leaf
# buffer one size larger, here as there.
source flow/compact/tree.tcl

# THE RELEASE'S SETTINGS
# The compact derivative (release 1.5) keeps every release setting but those below: its
# own constraints and core-period check, an outline derived from the die goal, collar
# channels and regions derived from the cells that they hold, the grade's power grid, and
# release 1.3's spare cells with eight spare flops on ahb_clk.
source flow/config.tcl

# CONSTRAINTS
set sdc_files {constraints/compact/fragment_engine_compact.sdc}
if {[info exists ::env(FLOW_SDC)]} {
  set sdc_files [list $::env(FLOW_SDC)]                 ;# the bad inputs of make compact-cases
}
set compact_core_period 888                 ;# ps, in func and bist

# Each read of the constraints is followed by a look at the core period that the timer
# took, and a stage stops on any other.
if {[info commands compact_read_sdc] eq ""} {
  rename read_sdc compact_read_sdc
  proc read_sdc {args} {
    compact_read_sdc {*}$args
    set mode func
    set index [lsearch -exact $args -mode]
    if {$index >= 0} {
      set mode [lindex $args [expr {$index + 1}]]
      if {![info exists ::compact_first_mode]} {
        set ::compact_first_mode $mode
      }
      set_mode $mode
    }
    if {$mode in {func bist}} {
      set period [get_property [get_clocks core_clk] period]
      if {abs($period - $::compact_core_period) > 0.001} {
        error "core_clk has a period of $period ps in mode $mode, not the derivative's $::compact_core_period ps"
      }
      puts "compact: core_clk period $period ps in mode $mode"
    }
    if {[info exists ::compact_first_mode]} {
      set_mode $::compact_first_mode
    }
  }
}

# OUTLINE
# Derived from the die goal: the widest 3:2 die (height over width) within the goal, its
# core cut down to whole sites and rows inside the release's core spacing, and the die
# height then the tallest that keeps the ratio at or under 3:2. No netlist figure enters.
set die_goal 43000.0                        ;# um2, 15% below release 1.0's 50,776 um2
set die_aspect 1.5
set site_width 0.054                        ;# um, the kit's asap7sc7p5t site
set row_height 0.270
set compact_sites [expr {int(floor((sqrt($die_goal / $die_aspect) - 2 * $core_space) / $site_width + 1e-9))}]
set compact_core_width [expr {$compact_sites * $site_width}]
set compact_die_width [expr {$compact_core_width + 2 * $core_space}]
set compact_rows [expr {int(floor(($die_aspect * $compact_die_width - 2 * $core_space) / $row_height + 1e-9))}]
set compact_core_height [expr {$compact_rows * $row_height}]
set compact_die_height [expr {$compact_core_height + 2 * $core_space}]
set die_area [list 0 0 [format %.3f $compact_die_width] [format %.3f $compact_die_height]]
set core_area [list $core_space $core_space [format %.3f [expr {$core_space + $compact_core_width}]] \
  [format %.3f [expr {$core_space + $compact_core_height}]]]
if {$compact_die_width * $compact_die_height > $die_goal} {
  error "the derived die of $compact_die_width x $compact_die_height um exceeds the goal of $die_goal um2"
}

# UTILIZATION
# The utilization check prints these in place of the release's start figure. The start is
# revision 1.4's synthesized cells and the macros over this core. The limit holds every
# layout, and the final one is the fullest, at about 68% once scan, the clock tree, repair
# and spares are in.
set start_utilization 0.63                  ;# synthesized cells and macros over the core
set start_utilization_wording "the derivative's own start"
set utilization_limit 0.72

# COLLAR CHANNELS AND REGIONS
# The macro bands take the core's width: the four channels of a template row and the two
# of the header band share what the macros leave, in whole sites. Each channel holds its
# collars' falling-edge input registers with their select gates and the read-data
# registers with their clock gate; the rising-edge request registers and the comparators
# go into a region at the channel's mouth, under bank 0 for the template channels and
# north of the header band. The floorplan derives each channel's least width and each
# region's depth from the cell area that it holds at the densities below, and stops if a
# channel is narrower than its derived width.
set template_channel [expr {$site_width * floor(($compact_core_width - 8 * 16.72) / 4 / $site_width + 1e-9)}]
set header_channel [expr {$site_width * floor(($compact_core_width - 4 * 33.25) / 2 / $site_width + 1e-9)}]
set channel_density 0.70                    ;# cell area over the channel's free rows
set region_density 0.60                     ;# cell area over a region's rows
set region_depth_min 2.7                    ;# um, ten rows
set select_depth 3                          ;# gate levels ahead of a falling-edge register taken as its select
set template_room_depth 4.05               ;# um, soft blockage south of the template mouth regions
set header_room_depth 0.0                   ;# um, soft blockage north of the header mouth regions
set comparator_depth 8                      ;# gate levels ahead of the check register taken as the comparator

# POWER GRID
# The grade's: M8 straps at half the release's pitch. The M9 straps, the block's supply
# pins, keep the release's width, spacing and offset at the pitch that spreads the same
# number of pairs as the release's pitch gives over this width.
set strap_m8 {width 1.6 spacing 1.0 pitch 10.8 offset 2.0}
set compact_m9_pairs [expr {int(round($compact_core_width / 21.6))}]
set compact_m9_pitch [expr {0.02 * floor(($compact_core_width - 2 * 2.0 - 2 * 1.6 - 1.0) / ($compact_m9_pairs - 1) / 0.02)}]
set strap_m9 [list width 1.6 spacing 1.0 pitch $compact_m9_pitch offset 2.0]

# SPARE CELLS
# Release 1.3's clusters, mix, pin access and tie rules (see its settings), with four
# clusters of the extra ones on ahb_clk beside the AHB slave and the bridge: eight spare
# flops in the fabric domain, since revision 1.4 used all four of release 1.3's.
set spare_flavour _ASAP7_75t_L
set spare_rows {
  {TIEHIx1 NAND2x1 AOI22x1 AOI22x1 OAI22x1}
  {TIELOx1 INVx1 INVx1 INVx2 BUFx2 NOR2x1 XOR2x1}
  {SDFHx1 SDFHx1}
}
set spare_channel_swap {SDFHx1 SDFLx1}
set spare_tie_high {NAND2x1 AOI22x1 OAI22x1}
set spare_ties {high TIEHIx1 low TIELOx1}
set spare_gap_cell FILLERxp5_ASAP7_75t_L
set spare_fence_width 18                    ;# dbu, M2 fence in a free site during routing
set spare_fence_margin 27                   ;# dbu, kept clear of the M2 rails on the row edges
set spare_fence_bands {{36 90} {180 234}}   ;# dbu, the outer M2 tracks of a row (45, 81, 189, 225)
set spare_m2_cell_fence_bands {{36 54} {216 234}} ;# dbu, the tracks at 45 and 225 over XOR2x1
set spare_flop_fence_bands {{0 216 W 234} {630 72 W 234}}
set spare_reach 25.0                        ;# um, Manhattan, from every standard-cell site
set spare_reach_aim 24.2                    ;# um, from a sample point to a cluster's outline
set spare_grid_pitch 23.0                   ;# um, the diamond lattice's, leaving room to move
set spare_grid_step 1.0                     ;# um, between the sample points along a row
set spare_grid_rows 2                       ;# rows between sampled rows
set spare_snap 6.0                          ;# um, farthest a grid cluster moves to find room
set spare_units {
  u_ahb_slave         ahb_clk
  u_ahb_slave         ahb_clk
  u_config_bridge     ahb_clk
  u_config_bridge     ahb_clk
  u_stream_state_unit core_clk
  u_request_input     core_clk
  u_mbist_controller  core_clk
}
set spare_default_clock core_clk
# The fabric clock's tree has 12 leaf buffers, and those at the usual depth hang from one
# net, so its four clusters need four new leaf buffers on that net. The tree's stage sets
# three, and these settings, read after it, allow four.
set spares_per_net 4

source flow/compact/regions.tcl
source flow/compact/tree.tcl

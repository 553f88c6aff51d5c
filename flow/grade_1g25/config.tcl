# RELEASE SETTINGS
# The grade keeps every release setting but those below.
source flow/config.tcl

# CONSTRAINTS
set sdc_files {constraints/grade_1g25/fragment_engine_1g25.sdc}
if {[info exists ::env(FLOW_SDC)]} {
  set sdc_files [list $::env(FLOW_SDC)]                 ;# the bad inputs of make grade-cases
}
set grade_core_period 800                   ;# ps, in func and bist

# Each read of the constraints is followed by a look at the core period that the timer
# took, and a stage stops on any other, so that no stage of the grade is placed or
# repaired against the release's clock.
if {[info commands grade_read_sdc] eq ""} {
  rename read_sdc grade_read_sdc
  proc read_sdc {args} {
    grade_read_sdc {*}$args
    set mode func
    set index [lsearch -exact $args -mode]
    if {$index >= 0} {
      set mode [lindex $args [expr {$index + 1}]]
      if {![info exists ::grade_first_mode]} {
        set ::grade_first_mode $mode
      }
      set_mode $mode
    }
    if {$mode in {func bist}} {
      set period [get_property [get_clocks core_clk] period]
      if {abs($period - $::grade_core_period) > 0.001} {
        error "core_clk has a period of $period ps in mode $mode, not the grade's $::grade_core_period ps"
      }
      puts "grade: core_clk period $period ps in mode $mode"
    }
    if {[info exists ::grade_first_mode]} {
      set_mode $::grade_first_mode
    }
  }
}

# FLOORPLAN
# Release 1.0's outline, so that the grade takes the same slot and pins
set die_area {0 0 184.734 274.860}
set core_area {2.16 2.16 182.574 272.700}

# POWER GRID
# The M9 straps are the block's supply pins and stay as they are. M8 straps at half the
# release's pitch double the M9 to M8 and M8 to M7 vias and halve the way along M8 to the
# M7 straps over the west state macros, where the release's grid drops most.
set strap_m8 {width 1.6 spacing 1.0 pitch 10.8 offset 2.0}
set macro_power_mw 3.34                     ;# 3 mW at 1.125 GHz, scaled to 1.25 GHz

# The released synthesis script, with a look at the core period after each read of the
# constraints: synthesis of the 1.25 GHz grade stops on any period but its own.
set grade_core_period 800                   ;# ps
rename read_sdc grade_read_sdc
proc read_sdc {args} {
  grade_read_sdc {*}$args
  set period [get_property [get_clocks core_clk] period]
  if {abs($period - $::grade_core_period) > 0.001} {
    error "core_clk has a period of $period ps, not the grade's $::grade_core_period ps"
  }
  puts "grade: core_clk period $period ps"
}
source tools/synth.tcl

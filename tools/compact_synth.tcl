# The released synthesis script, with a look at the core period after each read of the
# constraints: synthesis of the compact derivative stops on any period but 888 ps.
set compact_core_period 888                 ;# ps
rename read_sdc compact_read_sdc
proc read_sdc {args} {
  # The derivative's constraints source the released file by its path from the repository root.
  compact_read_sdc -read_dir [pwd] {*}$args
  set period [get_property [get_clocks core_clk] period]
  if {abs($period - $::compact_core_period) > 0.001} {
    error "core_clk has a period of $period ps, not the derivative's $::compact_core_period ps"
  }
  puts "compact: core_clk period $period ps"
}
source tools/synth.tcl

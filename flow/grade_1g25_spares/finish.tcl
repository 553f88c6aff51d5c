# FINAL STAGE
# The release's stage runs as it is, once the M2 fences of the spare clusters are taken
# away ahead of fill, so that the final layout leaves the M2 over the spares free for a
# fix and the design rule check sees no obstruction.
source flow/grade_1g25_spares/spares.tcl
rename filler_placement spares_filler_placement
proc filler_placement {args} {
  spare_remove_fences
  spares_filler_placement {*}$args
}

# The port budgets count from the register nearest the mean clock arrival, and the
# constraints' helper leaves the macros out by their is_macro property, which the router
# reports as 0 for the SRAM macros. The written constraints of this layout then named a
# template macro's clock pin, 13 to 16 ps from the register that openroad and sign-off
# take, so the property is answered from the database here.
rename get_property spares_get_property
proc get_property {args} {
  if {[llength $args] == 2 && [lindex $args 1] eq "is_macro"} {
    set inst [[ord::get_db_block] findInst [get_full_name [lindex $args 0]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      return 1
    }
  }
  spares_get_property {*}$args
}
# The constraints are read when the stage opens, ahead of extraction, so the register
# that they name as nearest the mean arrival was picked on unannotated wires. With the
# spare flops' leaf buffers that left the written port budgets 18 ps from the source's
# as openroad times them. Each written file therefore names again, for each clock, the
# register nearest the mean with the extracted parasitics that the stage has read by then.
rename write_sdc spares_write_sdc
proc write_sdc {args} {
  spares_write_sdc {*}$args
  set file [lindex $args end]
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach clock {core_clk ahb_clk} {
    set words [at_mean_arrival $clock]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} {
      error "spares: no reference pin for $clock"
    }
    set pin [get_full_name [lindex $words [expr {$index + 1}]]]
    set pattern "(-clock \\\[get_clocks \\{$clock\\}\\\] \[^\n\]*-reference_pin \\\[get_pins \\{)\[^\}\]+(\\})"
    set count [regsub -all $pattern $text "\\1$pin\\2" text]
    puts "spares: $count port budgets of $clock in [file tail $file] count from $pin"
  }
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}
source flow/finish.tcl

# The settings of the layout being checked: the release's unless FLOW_CONFIG names a grade's
if {[info exists ::env(FLOW_CONFIG)]} {
  source $::env(FLOW_CONFIG)
} else {
  source flow/config.tcl
}
set_thread_count 4

foreach name {CHECK_DEF CHECK_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  parasitics: cannot run, $name is not set"
    exit 2
  }
}
if {![file isfile $::env(CHECK_DEF)]} {
  puts "FAIL  parasitics: cannot run, the layout file '$::env(CHECK_DEF)' is missing"
  exit 2
}

read_lef $tech_lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(CHECK_DEF)

# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance, so without this step every via
# is extracted at 0 ohm. With CHECK_VIA_RC set, each cut layer takes the resistance that
# the kit's RC file gives it (set_layer_rc -via, in kohm a cut), as the sign-off command's
# extraction does. The clock slew check reads these parasitics; a line of the file that
# names -via but cannot be read stops the extraction.
if {[info exists ::env(CHECK_VIA_RC)] && $::env(CHECK_VIA_RC) ne ""} {
  set rc_file $::env(CHECK_VIA_RC)
  if {[catch {open $rc_file} handle]} {
    puts "FAIL  parasitics: cannot run, the RC file '$rc_file' cannot be read"
    exit 2
  }
  set vias 0
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*set_layer_rc\s.*-via\s} $line]} {
      continue
    }
    if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> name kohm]} {
      puts "FAIL  parasitics: cannot run, '$line' in $rc_file cannot be read"
      exit 2
    }
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "CUT" || ![string is double -strict $kohm]} {
      puts "FAIL  parasitics: cannot run, '$line' in $rc_file names no cut layer or no number"
      exit 2
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    puts [format "via resistance: %s %.1f ohm a cut" $name [expr {$kohm * 1000.0}]]
    incr vias
  }
  close $handle
  if {$vias == 0} {
    puts "FAIL  parasitics: cannot run, $rc_file sets no via resistance"
    exit 2
  }
}

# EXTRACTION
# The kit has one set of extraction rules, so one file serves every corner.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir [file dirname $::env(CHECK_SPEF)]
write_spef $::env(CHECK_SPEF)
puts "parasitics of $::env(CHECK_DEF) written to $::env(CHECK_SPEF)"

if {[info exists ::env(FLOW_CONFIG)]} {
  source $::env(FLOW_CONFIG)
} else {
  source flow/config.tcl
}
source flow/route_config.tcl

proc cannot_run {reason} {
  puts "FAIL  worst paths: cannot run, $reason"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# INPUTS
# One corner a session: slow for setup, fast for hold
set paths_corner [setting PATHS_CORNER ""]
set corner_tags {slow SS fast FF}
if {![dict exists $corner_tags $paths_corner]} {
  cannot_run "PATHS_CORNER is '$paths_corner', not slow or fast"
}
set paths_dir [setting PATHS_DIR $build_dir/paths]
set def_file $build_dir/final/$design.def
set spef_file [setting PATHS_SPEF ""]
set constraint_files [setting PATHS_SDC $sdc_files]
set inputs [list $def_file {*}$constraint_files]
if {$spef_file eq ""} {
  lappend inputs $extraction_rules $rc_script
} else {
  lappend inputs $spef_file
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    cannot_run "'$file' is missing or empty"
  }
}
set_thread_count [setting PATHS_THREADS 4]
file mkdir $paths_dir

# LIBRARIES
# The cells' Liberty comes first, since the first file read sets the units (ps, fF).
# The macros have one typical view, which serves both corners.
read_lef $tech_lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
set liberty [corner_library_files [dict get $corner_tags $paths_corner]]
foreach master $macro_masters {
  lappend liberty $platform_dir/lib/NLDM/$master.lib
}
foreach file $liberty {
  read_liberty $file
}

# LAYOUT AND PARASITICS
# Without PATHS_SPEF the final DEF is extracted here as sign-off extracts it, by this
# session's extractor with the kit's rules and the kit's via resistances. The final
# stage's files come from the router's own extractor, which timed release 1.3's worst
# fast-corner hold path 4.3 ps better than sign-off.
read_def $def_file
if {$spef_file eq ""} {
  source $rc_script
  set via_ohms {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
      lappend via_ohms [$layer getName] [format %.1f [$layer getResistance]]
    }
  }
  if {![dict exists $via_ohms V1]} {
    cannot_run "the kit's via resistances were not set by $rc_script"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules
  set spef_file $paths_dir/parasitics_$paths_corner.spef
  write_spef $spef_file
  set extraction "final DEF, rules [file tail $extraction_rules], via ohms $via_ohms"
} else {
  set extraction "none, PATHS_SPEF given"
}
read_spef $spef_file
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  cannot_run "the parasitic annotation could not be read back"
}

# CONSTRAINTS
# Mode func with the tree built, so the port budgets are taken from this corner's mean
# clock arrival as sign-off takes them. A written SDC (PATHS_SDC) keeps the reference
# pins of the session that wrote it instead.
set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
foreach file $constraint_files {
  read_sdc $file
}
set core_registers [all_registers -clock core_clk]
if {[llength $core_registers] == 0} {
  cannot_run "no register is clocked by core_clk"
}

# SESSION RECORD
set record [open $paths_dir/session_$paths_corner.txt w]
puts $record "corner $paths_corner"
puts $record "layout $def_file"
puts $record "parasitics $spef_file"
puts $record "extraction $extraction"
puts $record "constraints [join $constraint_files] (mode func)"
puts $record "liberty [join [lmap file $liberty {file tail $file}]]"
puts $record "time_unit [sta::unit_scale time]"
puts $record "unannotated_drivers $unannotated"
close $record

# REPORTS
set fields {input_pin slew cap fanout}
if {$paths_corner eq "slow"} {
  report_checks -path_delay max -path_group core_clk -from $core_registers -to $core_registers \
    -group_path_count 10 -endpoint_path_count 1 -fields $fields -digits 1 -format full_clock_expanded \
    > $paths_dir/setup_reg_to_reg.rpt

  # Only the clock groups, since those ports carry the input and output delays. The
  # resets and test ports are bounded by set_max_delay alone.
  set registers [all_registers]
  file delete $paths_dir/setup_ports.rpt
  foreach group {core_clk ahb_clk} {
    report_checks -path_delay max -path_group $group -from [all_inputs] -to $registers -fields $fields \
      -digits 1 -format full_clock_expanded >> $paths_dir/setup_ports.rpt
    report_checks -path_delay max -path_group $group -from $registers -to [all_outputs] -fields $fields \
      -digits 1 -format full_clock_expanded >> $paths_dir/setup_ports.rpt
  }
} else {
  report_checks -path_delay min -fields $fields -digits 1 -format full_clock_expanded > $paths_dir/hold.rpt
}
puts "worst paths: $paths_corner corner reported into $paths_dir"

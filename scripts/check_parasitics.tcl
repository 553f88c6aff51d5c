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

# EXTRACTION
# The kit has one set of extraction rules, so one file serves every corner.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir [file dirname $::env(CHECK_SPEF)]
write_spef $::env(CHECK_SPEF)
puts "parasitics of $::env(CHECK_DEF) written to $::env(CHECK_SPEF)"

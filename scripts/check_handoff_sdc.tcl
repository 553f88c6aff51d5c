# The settings of the layout being checked: the release's unless FLOW_CONFIG names a grade's
if {[info exists ::env(FLOW_CONFIG)]} {
  source $::env(FLOW_CONFIG)
} else {
  source flow/config.tcl
}
source flow/route_config.tcl

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    cannot_run "$name is not set"
  }
  return $default
}

proc cannot_run {reason} {
  puts "FAIL  $::check_name: cannot run, $reason"
  exit 2
}

# INPUTS
# One file of constraints in one mode. Source constraints take the mode from
# SIGNOFF_MODE, as at sign-off. The faults are the timer's warnings of a constraint that
# names nothing or is dropped. A reference is the summary that the source constraints of
# the mode gave, to which written constraints are held.
set check_name "constraints"
set mode [setting HANDOFF_MODE]
set constraints [setting HANDOFF_SDC]
set check_name "constraints ($mode, [file tail $constraints])"
set netlist [setting HANDOFF_NETLIST]
set parasitics [setting HANDOFF_SPEF]
set faults [setting HANDOFF_SDC_FAULTS]
set summary_file [setting HANDOFF_SUMMARY]
set reference_file [setting HANDOFF_REFERENCE none]
set_thread_count [setting HANDOFF_THREADS 1]
foreach file [list $constraints $netlist $parasitics] {
  if {![file isfile $file]} {
    cannot_run "'$file' is missing"
  }
}
if {$reference_file ne "none" && ![file isfile $reference_file]} {
  cannot_run "the reference summary '$reference_file' is missing"
}

# Between source and written constraints, slacks between registers must agree to the
# report's rounding. Slacks at ports may differ more, because the port budgets count from
# the register nearest the mean clock arrival. The written constraints name the one that
# the router's timer found at the final stage, and that timer puts the mean up to 5 ps
# from this one at the slow corner. Each picks a register within a few ps of its own mean.
set register_tolerance 0.2
set port_tolerance 10.0

# FINAL NETLIST AT THE SLOW CORNER
read_lef $tech_lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
foreach file [corner_library_files [dict get $timing_corners slow]] {
  read_liberty $file
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
read_verilog $netlist
link_design $design
read_spef $parasitics

# TRANSITION LIMITS
# The timer keeps no clock-path transition limit that a report would show, so each
# set_max_transition is noted as it runs, with the kind of path that it limits, and passed
# on unchanged.
set transition_limits {}
rename set_max_transition handoff_set_max_transition
proc set_max_transition {args} {
  set kind all
  foreach flag {-clock_path -data_path} {
    if {$flag in $args} {
      set kind [string range $flag 1 end]
    }
  }
  set value [lindex [lsearch -all -inline -regexp $args {^[0-9.]+$}] 0]
  lappend ::transition_limits "$kind [expr {$value eq {} ? {?} : [format %g $value]}]"
  uplevel 1 [list handoff_set_max_transition {*}$args]
}

# Pins that the constraints declare don't-care are held constant by the design in that
# mode, so they are noted and need no required time.
set dont_care_pins {}
rename set_logic_dc handoff_set_logic_dc
proc set_logic_dc {args} {
  foreach object [lindex $args end] {
    lappend ::dont_care_pins [get_full_name $object]
  }
  uplevel 1 [list handoff_set_logic_dc {*}$args]
}

# CONSTRAINTS
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
# The capture runs its command in a scope of its own and keeps any error to itself, so
# the error is caught inside it and looked at here.
set read_failed [with_output_to_variable messages [list catch [list read_sdc $constraints] ::read_error]]
if {$read_failed} {
  puts "FAIL  $check_name: reading stopped with: $::read_error"
  exit 1
}
set unmatched {}
foreach line [split $messages "\n"] {
  if {[regexp "($faults)" $line]} {
    lappend unmatched [string trim $line]
  }
}
puts "read $constraints in mode $mode on $netlist with $parasitics"
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]

# UNCONSTRAINED ENDPOINTS AND UNCLOCKED REGISTERS
# As in the flow's reports, an endpoint that only a set_max_delay bounds (an asynchronous
# input) is listed by the timer but has a slack, so an endpoint is open only where it has
# none. A don't-care pin is not open either.
set findings {}
if {[llength $clocks] == 0} {
  lappend findings "no clock"
}
with_output_to_variable setup_text {check_setup -verbose -no_clock}
foreach line [split $setup_text "\n"] {
  if {[regexp {There (?:is|are) (\d+) (.*)\.$} $line -> count what]} {
    lappend findings "$count $what"
  }
}
with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints}
set open_ends {}
set bounded 0
set dont_care 0
foreach line [split $setup_text "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$name in $dont_care_pins} {
      incr dont_care
    } elseif {$pin eq "" || [get_property $pin slack_max] eq "INF"} {
      lappend open_ends $name
    } else {
      incr bounded
    }
  }
}
if {[llength $open_ends] > 0} {
  lappend findings "[llength $open_ends] unconstrained endpoints"
}

# SUMMARY
# Clocks, transition limits and the worst slack of each path group, one line each as
# 'key: value'
set summary {}
foreach clock $clocks {
  set found [get_clocks $clock]
  dict set summary "clock $clock" [format "period %.1f edges %s sources %s" [get_property $found period] \
    [lmap edge [$found waveform] {format %.1f [sta::time_sta_ui $edge]}] \
    [lsort [lmap source [get_property $found sources] {get_full_name $source}]]]
}
dict set summary "transition limits" [join [lsort -unique $transition_limits] {, }]
set path_kinds [list registers [list -from [all_registers -clock_pins] -to [all_registers -data_pins]] \
  inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]]
foreach delay {max min} {
  foreach {paths filter} $path_kinds {
    with_output_to_variable ends [list report_checks {*}$filter -path_delay $delay -format end -group_path_count 1 -digits 1]
    set group ""
    foreach line [split $ends "\n"] {
      if {[regexp {^(?:max_delay/setup|min_delay/hold) group (.+)$} $line -> group]} {
        continue
      }
      if {$group ne "" && [regexp {\s(-?[\d.]+) \((?:VIOLATED|MET)\)$} $line -> slack]} {
        dict set summary "slack $delay $group $paths" $slack
        set group ""
      }
    }
  }
}
file mkdir [file dirname $summary_file]
set handle [open $summary_file w]
dict for {key value} $summary {
  puts $handle "$key: $value"
  puts "$key: $value"
}
close $handle

# AGAINST THE SOURCE CONSTRAINTS
set differences {}
if {$reference_file ne "none"} {
  set reference {}
  set handle [open $reference_file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^([^:]+): (.*)$} $line -> key value]} {
      dict set reference $key $value
    }
  }
  close $handle
  foreach key [lsort -unique [concat [dict keys $reference] [dict keys $summary]]] {
    if {![dict exists $summary $key] || ![dict exists $reference $key]} {
      lappend differences "$key only in [expr {[dict exists $summary $key] ? {the written} : {the source}}] constraints"
      continue
    }
    set written [dict get $summary $key]
    set source [dict get $reference $key]
    if {[string match "slack *" $key]} {
      set tolerance [expr {[string match "* registers" $key] ? $register_tolerance : $port_tolerance}]
      if {abs($written - $source) > $tolerance} {
        lappend differences "$key $written against $source"
      }
    } elseif {$written ne $source} {
      lappend differences "$key '$written' against '$source'"
    }
  }
}

# VERDICT
foreach line $unmatched {
  puts "unmatched: $line"
}
foreach finding $findings {
  puts "unconstrained: $finding"
}
foreach name [lrange $open_ends 0 19] {
  puts "  $name"
}
foreach difference $differences {
  puts "differs from the source: $difference"
}
set faults_found [concat $findings]
if {[llength $unmatched] > 0} {
  lappend faults_found "[llength $unmatched] warnings of a constraint that names nothing or was dropped"
}
if {[llength $differences] > 0} {
  lappend faults_found "[llength $differences] differences from the source constraints"
}
if {[llength $faults_found] > 0} {
  puts "FAIL  $check_name: [join $faults_found {, }]"
  exit 1
}
set against [expr {$reference_file eq "none" ? "" : ", and the source constraints' clocks, limits and slacks"}]
puts "PASS  $check_name: every constraint matched, no unconstrained endpoint or unclocked register\
 ($bounded bounded by a maximum delay alone, $dont_care held don't-care)$against"

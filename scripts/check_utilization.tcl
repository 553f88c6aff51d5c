# The settings of the layout being checked: the release's unless FLOW_CONFIG names a grade's
if {[info exists ::env(FLOW_CONFIG)]} {
  source $::env(FLOW_CONFIG)
} else {
  source flow/config.tcl
}

proc cannot_run {reason} {
  puts "FAIL  utilization: cannot run, $reason"
  exit 2
}

# TARGETS
# The release's start figure, unless the settings give a layout's own start with the words
# that name it, and a limit for its layouts
if {![info exists start_utilization]} {
  set start_utilization 0.53                ;# cells and macros over the core at the first synthesis
}
set start_words "the start figure"
set start_label "start"
if {[info exists start_utilization_wording]} {
  set start_words $start_utilization_wording
  set start_label $start_utilization_wording
}
set slvt_share_limit 0.28                   ;# of the cells, by count

# LAYOUT
set def_file ""
if {[info exists ::env(CHECK_DEF)]} {
  set def_file $::env(CHECK_DEF)
}
if {![file isfile $def_file]} {
  cannot_run "the layout file '$def_file' is missing"
}
read_lef $tech_lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $def_file
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# AREAS AND FLAVOURS
# Fill and decap cells are left out. Taps count as cells for the area, as the
# layout's own utilization does, but not among the cells whose flavour counts.
set cells 0
set slvt 0
set unplaced 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set slvt_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
      set slvt_area [expr {$slvt_area + $area}]
    }
  }
}
if {$cells == 0 || $macro_area == 0.0} {
  cannot_run "the layout holds [llength [$block getInsts]] instances, $cells cells and no macro area"
}
if {$unplaced > 0} {
  cannot_run "$unplaced instances are not placed"
}

# VERDICT
set utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
set share [expr {double($slvt) / $cells}]
puts "layout $def_file"
puts [format "core %.1f um2, cells %d in %.1f um2, taps %.1f um2, macros %.1f um2" $core_area $cells $cell_area \
  $tap_area $macro_area]
set limit_words ""
if {[info exists utilization_limit]} {
  set limit_words [format ", limit %.0f%%" [expr {100 * $utilization_limit}]]
}
puts [format "utilization %.2f%% against %s of %.0f%% (%+.2f points)%s" [expr {100 * $utilization}] $start_words \
  [expr {100 * $start_utilization}] [expr {100 * ($utilization - $start_utilization)}] $limit_words]
puts [format "SLVT %d cells (%.2f%%), %.1f um2 (%.2f%% of the cell area)" $slvt [expr {100 * $share}] $slvt_area \
  [expr {100 * $slvt_area / $cell_area}]]
set figures [format "SLVT %.2f%% of %d cells (limit %.0f%%), utilization %.2f%% (%s %.0f%%%s)" [expr {100 * $share}] \
  $cells [expr {100 * $slvt_share_limit}] [expr {100 * $utilization}] $start_label [expr {100 * $start_utilization}] \
  $limit_words]
if {[info exists utilization_limit] && $utilization > $utilization_limit} {
  puts "FAIL  utilization: over the limit, $figures"
  exit 1
}
if {$share > $slvt_share_limit} {
  puts "FAIL  utilization: $figures"
  exit 1
}
puts "PASS  utilization: $figures"

source flow/setup.tcl
source flow/route_config.tcl
set reports $build_dir/rewire/reports
file mkdir $reports

# START
# Release 1.3's final layout, from its DEF, as revision 1.1's and the spare trials' scratch
# sessions read it.
read_def $metal_start_def
set block [ord::get_db_block]

proc metal_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
  }
  if {$inst eq "NULL"} {
    error "rewire: no instance $name"
  }
  return $inst
}

proc metal_iterm {name pin} {
  set iterm [[metal_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "rewire: $name has no pin $pin"
  }
  return $iterm
}

proc metal_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
  }
  if {$net eq "NULL"} {
    error "rewire: no net $name"
  }
  return $net
}

# A DEF carries no dont_touch flag, but a database would, so it is cleared where the fix cuts.
proc metal_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "rewire: net $name exists already"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
}

proc metal_disconnect {inst pin} {
  set iterm [metal_iterm $inst $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    lappend ::changed_nets [$net getName]
  }
  [$iterm getInst] setDoNotTouch 0
  $iterm disconnect
}

proc metal_connect {inst pin name} {
  set iterm [metal_iterm $inst $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "rewire: $inst/$pin is still on [[$iterm getNet] getName]"
  }
  set net [metal_find_net $name]
  $net setDoNotTouch 0
  $iterm connect $net
  lappend ::changed_nets [$net getName]
}

# Cells before, by name, master and place
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend places [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $places]
}
set before [cell_places]

# REWIRING
set changed_nets {}
source $build_dir/map/rewire.tcl
set changed_nets [lsort -unique $changed_nets]

# Every cell keeps its name, master and place.
if {[cell_places] ne $before} {
  error "rewire: a cell was added, removed, moved or resized"
}

# Nets whose pins changed lose their wiring; the scratch session routes them again.
set wired 0
foreach name $changed_nets {
  set net [metal_find_net $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wired
  }
}
puts "rewire: [llength $changed_nets] nets changed pins, $wired of them lost their wiring, [llength $before] cells unchanged"

# A net left with one pin keeps no wiring and is not routed again.
set handle [open $build_dir/rewire/nets.txt w]
set single [open $build_dir/rewire/single_pin_nets.txt w]
foreach name $changed_nets {
  set net [metal_find_net $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts $handle $name
  } else {
    puts $single $name
  }
}
close $handle
close $single
write_def [stage_path rewire def]

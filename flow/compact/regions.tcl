# COLLAR CHANNELS AND REGIONS
# Sourced by the derivative's settings. The floorplan splits each SRAM collar: the part
# that must sit at the macro (falling-edge input registers with their select gates,
# read-data registers with their clock gate) goes into a fence in the macros' channel, and
# the rising-edge request registers and the comparator into a fence at the channel's
# mouth. Every later legalization first adds each new cell that stands inside a fence (a
# clock or repair buffer, a spare) to that fence's group, since the fences keep all other
# cells out.

# An instance's name without the escapes of the netlist
proc region_plain {name} {
  return [string map {\\ {}} $name]
}

# The collar part of a register, by its name after the collar's prefix: "channel" for the
# macro's input and read-data side, "mouth" for the request and check side
proc region_part {local} {
  if {[regexp {^(macro_|read_data_q|read_issued|u_read_gate)} $local]} {
    return channel
  }
  return mouth
}

proc region_is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential]
    && ![string match TAPCELL* [$master getName]]}]
}

# Combinational cells that drive only the given set, from the given input pins back, up to
# a number of gate levels: a cell joins once every load of its output is already taken.
proc region_cone {pins taken depth} {
  set cone {}
  set front $pins
  for {set level 0} {$level < $depth && [llength $front] > 0} {incr level} {
    set next {}
    foreach iterm $front {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set inst [$driver getInst]
        if {[dict exists $taken [$inst getName]] || ![region_is_logic $inst]} {
          continue
        }
        set inside 1
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          if {[llength [[$output getNet] getBTerms]] > 0} {
            set inside 0
          }
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $taken [[$load getInst] getName]]} {
              set inside 0
            }
          }
        }
        if {!$inside} {
          continue
        }
        dict set taken [$inst getName] 1
        lappend cone $inst
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && ![$input isClocked]} {
            lappend next $input
          }
        }
      }
    }
    set front $next
  }
  return $cone
}

# The members of one collar as {channel insts mouth insts}
proc region_collar {block prefix} {
  set channel {}
  set mouth {}
  set falling_d {}
  set check_d {}
  foreach inst [$block getInsts] {
    set name [region_plain [$inst getName]]
    if {[string first $prefix $name] != 0 || [[$inst getMaster] isBlock]} {
      continue
    }
    set local [string range $name [string length $prefix] end]
    set master [$inst getMaster]
    if {![$master isSequential] && ![string match ICG* [$master getName]]} {
      continue
    }
    if {[region_part $local] eq "channel"} {
      lappend channel $inst
      if {[string match macro_* $local]} {
        lappend falling_d [$inst findITerm D]
      }
    } else {
      lappend mouth $inst
      if {[string match fail_q* $local]} {
        lappend check_d [$inst findITerm D]
      }
    }
  }
  if {[llength $channel] == 0 || [llength $mouth] == 0} {
    error "regions: no registers of the collar $prefix"
  }
  set taken {}
  foreach inst [concat $channel $mouth] {
    dict set taken [$inst getName] 1
  }
  set channel [concat $channel [region_cone $falling_d $taken $::select_depth]]
  foreach inst $channel {
    dict set taken [$inst getName] 1
  }
  set mouth [concat $mouth [region_cone $check_d $taken $::comparator_depth]]
  return [list channel $channel mouth $mouth]
}

proc region_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# A fence of one box holding the given cells. Box in dbu.
proc region_fence {block name box insts} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  return $region
}

# The fences of the floorplan with their boxes, as {name {x0 y0 x1 y1}} in dbu
proc region_boxes {block} {
  set found {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend found [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $found
}

# New cells inside a fence join its group, ahead of every legalization
proc region_adopt {} {
  set block [ord::get_db_block]
  set boxes [region_boxes $block]
  if {[llength $boxes] == 0} {
    return
  }
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]
        || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set cx [expr {$x + [$master getWidth] / 2}]
    set cy [expr {$y + [$master getHeight] / 2}]
    foreach entry $boxes {
      lassign $entry region x0 y0 x1 y1
      if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
        set group [lindex [$region getGroups] 0]
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  puts "regions: $adopted new cells joined the fence they stand in"
}

# From the clock tree stage on, which times the layout with the repair settings, the
# fences are taken away at the first legalization instead (see below).
if {[info commands region_detailed_placement] eq ""} {
  rename detailed_placement region_detailed_placement
  proc detailed_placement {args} {
    if {[info commands open_timed_stage] ne ""} {
      region_dissolve
    } else {
      region_adopt
    }
    region_detailed_placement {*}$args
  }
}

# FENCES AWAY AHEAD OF THE TREE
# The fences guide placement only. The tree builder places no buffer inside a fence whose
# group it is not in, so with the fences in place the read-data registers of bank 1 got
# their clock over 80 um of unbuffered wire from below the template band (skew 114 ps at
# the tree). The port buffers, legalized just before the tree, could not stand in the
# template channels beside the north pins either, which left the AHB inputs 18 fF of wire
# over the template band and their timing views up to 8 ps optimistic. The fences are
# therefore taken away at the tree stage's first legalization, and at the latest before
# the tree is built: the collar cells stay where placement put them, and later
# legalizations move cells only locally.
proc region_dissolve {} {
  set block [ord::get_db_block]
  set count 0
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr count
  }
  if {$count > 0} {
    puts "regions: $count fences taken away"
  }
}

if {[info commands region_clock_tree_synthesis] eq ""} {
  rename clock_tree_synthesis region_clock_tree_synthesis
  proc clock_tree_synthesis {args} {
    region_dissolve
    region_clock_tree_synthesis {*}$args
  }
}

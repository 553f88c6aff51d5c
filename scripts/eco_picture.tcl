set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach master {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The GUI waits for input after an error, so every error ends the session.
proc stop {message} {
  puts "eco picture: $message"
  exit 1
}

proc read_names {path} {
  if {[catch {open $path} handle]} {
    stop "cannot read $path"
  }
  set names {}
  foreach line [split [read $handle] \n] {
    if {[llength $line] > 0} {
      lappend names [lindex $line 0]
    }
  }
  close $handle
  return $names
}

# THE ECO'S CELLS AND NETS
set cells {}
foreach name [read_names $::env(PICTURE_CELLS)] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    stop "added cell $name is not in the layout"
  }
  lappend cells $inst
}
set nets {}
foreach name [read_names $::env(PICTURE_NETS)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    stop "routed net $name is not in the layout"
  }
  lappend nets $net
}
if {[llength $cells] == 0} {
  stop "no added cells listed"
}

# ZOOMED AREA
# A square of PICTURE_SPAN um around the median of the new cells, where most of them lie
set xs {}
set ys {}
foreach inst $cells {
  set box [$inst getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set middle [expr {[llength $cells] / 2}]
set center_x [lindex [lsort -integer $xs] $middle]
set center_y [lindex [lsort -integer $ys] $middle]
set half [expr {round($::env(PICTURE_SPAN) * $dbu / 2.0)}]
set area [lmap value [list [expr {$center_x - $half}] [expr {$center_y - $half}] [expr {$center_x + $half}] \
  [expr {$center_y + $half}]] {expr {$value / double($dbu)}}]
set inside 0
foreach x $xs y $ys {
  if {abs($x - $center_x) <= $half && abs($y - $center_y) <= $half} {
    incr inside
  }
}
puts "eco picture: $inside of [llength $cells] added cells in the zoomed area\
  ([format {%.1f %.1f %.1f %.1f} {*}$area] um), [llength $nets] routed nets highlighted"

# HIGHLIGHTS
# Added cells in red, routed nets in cyan, over the cell outlines of the layout. Fill, taps,
# the supply grid and the other nets' wires would hide them.
foreach inst $cells {
  gui::highlight_inst [$inst getName] 4
}
foreach net $nets {
  gui::highlight_net [$net getName] 2
}
set plain {-display_option {Instances/Physical/* false} -display_option {Nets/* false}
  -display_option {Misc/Instances/Pins false} -display_option {Misc/Instances/Blockages false}}
save_image -area $area -width $::env(PICTURE_AREA_WIDTH) {*}$plain $::env(PICTURE_AREA_PNG)

# WHOLE DIE
# A cell is a pixel or two here, so each added cell also gets a cross, and the zoomed area a frame.
foreach inst $cells {
  set box [$inst getBBox]
  gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    "+" center red 16
}
lassign $area x0 y0 x1 y1
foreach {from_x from_y to_x to_y} [list $x0 $y0 $x1 $y0 $x1 $y0 $x1 $y1 $x1 $y1 $x0 $y1 $x0 $y1 $x0 $y0] {
  gui::add_ruler $from_x $from_y $to_x $to_y " "
}
set die [$block getDieArea]
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}] \
  -width $::env(PICTURE_DIE_WIDTH) {*}$plain $::env(PICTURE_DIE_PNG)
exit

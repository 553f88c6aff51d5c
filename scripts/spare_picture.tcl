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
  puts "spare picture: $message"
  exit 1
}

# CLUSTERS
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_c(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster kind] && $kind ne "gap"} {
    dict lappend clusters $cluster $inst
  }
}
if {[dict size $clusters] == 0} {
  stop "no spare cells in $::env(PICTURE_DEF)"
}

# HIGHLIGHTS
# Spare cells in red over the cell outlines, and each cluster marked by its number, since
# a cluster is a few pixels across on the whole die. A cluster whose flops hang on
# ahb_clk has an A after its number.
set cells 0
dict for {cluster insts} $clusters {
  set x 0
  set y 0
  set ahb 0
  foreach inst $insts {
    gui::highlight_inst [$inst getName] 4
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr cells
  }
  set buffer [$block findInst clkbuf_spare_c$cluster]
  if {$buffer ne "NULL" && [string match *ahb_clk* [[[$buffer findITerm A] getNet] getName]]} {
    set ahb 1
  }
  set label [expr {$ahb ? "[scan $cluster %d]A" : [scan $cluster %d]}]
  gui::add_label [expr {$x / [llength $insts] / double($dbu)}] [expr {$y / [llength $insts] / double($dbu)}] \
    $label center red 14
}
puts "spare picture: [dict size $clusters] clusters, $cells cells"
set plain {-display_option {Instances/Physical/* false} -display_option {Nets/* false}
  -display_option {Misc/Instances/Pins false} -display_option {Misc/Instances/Blockages false}}
set die [$block getDieArea]
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}] \
  -width $::env(PICTURE_WIDTH) {*}$plain $::env(PICTURE_PNG)
exit

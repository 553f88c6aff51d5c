# DRIVERS OF THE SPARE LEAF BUFFERS
# Sourced by the derivative's settings. Release 1.3's tree stage hangs each cluster's leaf
# buffer on a net of the built tree, a load that the tree builder did not size that net's
# driver for. On the fourth layout of release 1.5 the net clknet_5_0 (a BUFx6f driving 13
# leaf buffers and two spare ones) reached 60.8 ps of slew at the slow corner, over the
# 60 ps limit at 19 pins. Once the tree stands, the driver of every net that gained a spare
# leaf buffer is therefore one size larger.
set tree_upsize {
  BUFx4_ASAP7_75t_L   BUFx6f_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L  BUFx8_ASAP7_75t_L
  BUFx8_ASAP7_75t_L   BUFx12f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}

proc tree_upsize_spare_drivers {} {
  set block [ord::get_db_block]
  set done {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_spare_c* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [dict exists $done [$net getName]]} {
      continue
    }
    dict set done [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {![dict exists $::tree_upsize $master]} {
        puts "tree: [$driver getName] ($master) drives [$net getName] and keeps its size"
        continue
      }
      set dont_touch [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      $driver swapMaster [[ord::get_db] findMaster [dict get $::tree_upsize $master]]
      $driver setDoNotTouch $dont_touch
    }
  }
  puts "tree: drivers of [dict size $done] nets with spare leaf buffers one size larger"
}

if {[info commands tree_clock_tree_synthesis] eq ""} {
  rename clock_tree_synthesis tree_clock_tree_synthesis
  proc clock_tree_synthesis {args} {
    tree_clock_tree_synthesis {*}$args
    tree_upsize_spare_drivers
  }
}

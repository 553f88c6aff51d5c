# CLOCK TREE, WITH THE SPARE FLOPS JOINED RIGHT AFTER IT
# The grade's stage runs as it is, but the spare flops are taken off their clock while
# the tree builder runs. As sinks of the builder they made every register later: the
# east-edge mean arrival of this layout's placement read +10.1 ps against release 1.0's
# at this stage with them, and -3.7 ps without (trials at 8 threads). Those in the edge
# strips stretched the top of the tree by 18 ps on an earlier placement. Once the tree
# stands, each cluster's flops get a leaf buffer of their own, placed beside the nearest
# leaf buffer of their clock at the usual depth and driven from the same net where the
# fanout limit leaves room. It is a BUFx6f, whatever the size of its neighbour, and one
# net drives at most three of them, since larger inputs and up to eight new loads on one
# trunk net raised the slew at that net's pins over 60 ps. They are on the tree before routing, so a fix that uses one
# changes no clock net, and they stay free for the repairs like any register.
set spares_leaf_fanout 32                   ;# loads of the net that drives a new leaf buffer
set spares_leaf_buffer BUFx6f_ASAP7_75t_L   ;# the builder's usual leaf size, with a light input
set spares_per_net 3                        ;# new leaf buffers that one net of the tree may drive
rename clock_tree_synthesis spares_clock_tree_synthesis

# Buffers between a net and its port, or -1 when a cell other than a buffer lies on the
# way (a clock gate)
proc spares_depth {net} {
  set depth 0
  while {[llength [$net getBTerms]] == 0} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      return -1
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return -1
    }
    incr depth
  }
  return $depth
}

proc clock_tree_synthesis {args} {
  set block [ord::get_db_block]

  # SPARE FLOPS OFF THEIR CLOCK
  set groups {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_c\d+)_} [$inst getName] -> cluster] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set clock [$inst findITerm CLK]
    dict lappend groups $cluster [list $inst [[$clock getNet] getName]]
    $clock disconnect
  }
  puts "spares: the flops of [dict size $groups] clusters wait for the tree"

  spares_clock_tree_synthesis {*}$args

  # LEAF BUFFERS
  # On ungated branches, each with the net that drives it and that net's depth
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver {}
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        incr registers
      }
    }
    if {$driver eq {} || $registers == 0 || [[$driver getMaster] getName] ni $::clock_buffers} {
      continue
    }
    set parent [[$driver findITerm A] getNet]
    if {$parent eq "NULL"} {
      continue
    }
    set depth [spares_depth $parent]
    if {$depth >= 0} {
      lappend leaves [list $driver $parent $depth]
    }
  }

  # ONE LEAF BUFFER A CLUSTER
  set taken {}
  # Most leaf buffers of a clock hang at one depth. A copy of one that hangs higher would
  # give its flops a clock far earlier than the leaves' sinks.
  dict for {cluster members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [[lindex $member 0] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set source [lindex $members 0 1]
    set mine {}
    set count {}
    foreach leaf $leaves {
      lassign $leaf driver parent depth
      if {[$parent getName] eq $source || [string first $source [$parent getName]] >= 0} {
        lappend mine $leaf
        dict incr count $depth
      }
    }
    if {[llength $mine] == 0} {
      error "spares: no leaf buffer of $source for $cluster"
    }
    set usual [lindex [lsort -integer -decreasing -stride 2 -index 1 $count] 0]
    set best {}
    set best_distance 1e12
    foreach leaf $mine {
      lassign $leaf driver parent depth
      if {$depth != $usual} {
        continue
      }
      set loads 0
      foreach iterm [$parent getITerms] {
        incr loads [$iterm isInputSignal]
      }
      set name [$parent getName]
      if {$loads >= $::spares_leaf_fanout
          || ([dict exists $taken $name] && [dict get $taken $name] >= $::spares_per_net)} {
        continue
      }
      lassign [$driver getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq {}} {
      error "spares: no leaf buffer of $source at depth $usual has room for $cluster"
    }
    lassign $best driver parent depth
    dict incr taken [$parent getName]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::spares_leaf_buffer] clkbuf_$cluster]
    set net [odb::dbNet_create $block clknet_$cluster]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach member $members {
      [[lindex $member 0] findITerm CLK] connect $net
    }
    # The new buffer stands beside the leaf buffer, so that the driving net gains no long
    # branch, and it drives the wire to its flops itself.
    lassign [$driver getLocation] dx dy
    $buffer setLocation $dx $dy
    $buffer setPlacementStatus PLACED
    puts [format "spares: %d flops of %s on %s beside %s, %.1f um away, from %s at depth %d" \
      [llength $members] $cluster [$buffer getName] [$driver getName] [um $best_distance] [$parent getName] $depth]
  }
  global_connect
}

source flow/grade_1g25/cts.tcl

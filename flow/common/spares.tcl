# spare cluster
# Low Vt like the flip-flops and most of the mapped logic, at the smallest
# drives that the flow uses.
set spare_prefix spare_
set spare_cluster {
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2 NOR2x1_ASAP7_75t_L 2
  inv INVx2_ASAP7_75t_L 2
  buf BUFx2_ASAP7_75t_L 1
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  aoi22 AOI22x1_ASAP7_75t_L 1
  xor2 XOR2x1_ASAP7_75t_L 1
  sdff SDFHx1_ASAP7_75t_L 1
}
# One tie cell a cluster holds every input low: 26 inputs, at most 27 fF with
# the wire, against its 46 fF limit. The flip-flop's clock pin is on the
# clock net and is the only input not tied.
set spare_tie TIELOx1_ASAP7_75t_L

# Names: spare_cNN_TYPE_K for a cell, spare_cNN_tie for the tie cell and
# spare_cNN_lo for the tie net.
proc spare_names {cluster} {
  global spare_prefix spare_cluster
  set names {}
  foreach {type master count} $spare_cluster {
    for {set k 0} {$k < $count} {incr k} {
      lappend names [format "%sc%02d_%s_%d" $spare_prefix $cluster $type $k] $master
    }
  }
  return $names
}

# The cluster's cells in row order, with the tie cell in the middle.
proc spare_row_order {cluster} {
  global spare_prefix spare_tie
  set cells [spare_names $cluster]
  set half [expr {[llength $cells] / 4 * 2}]
  return [concat [lrange $cells 0 [expr {$half - 1}]] \
    [list [format "%sc%02d_tie" $spare_prefix $cluster] $spare_tie] [lrange $cells $half end]]
}

proc spare_width {} {
  set width 0
  foreach {name master} [spare_row_order 0] {
    incr width [[[ord::get_db] findMaster $master] getWidth]
  }
  return $width
}

# Rows with the spans that fixed cells and blockages take from them. Cells
# that are only PLACED are ignored: the legalizer moves them off the spares.
proc spare_rows {block} {
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
  set blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set spans {}
    if {[dict exists $taken $y0]} {
      foreach span [dict get $taken $y0] {
        lappend spans [lrange $span 0 1]
      }
    }
    # fixed cells taller than a row, from rows below
    dict for {y list} $taken {
      if {$y < $y0} {
        foreach span $list {
          if {[lindex $span 2] > $y0} {
            lappend spans [lrange $span 0 1]
          }
        }
      }
    }
    foreach blockage $blockages {
      lassign $blockage x0 x1 b0 b1
      if {$b0 < $y1 && $b1 > $y0} {
        lappend spans [list $x0 $x1]
      }
    }
    lappend rows [list $y0 $y1 [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient] $spans]
  }
  return $rows
}

proc spare_free {spans x0 x1} {
  foreach span $spans {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# The nearest free place in a row for a cluster centred on (x, y), in dbu:
# {row index, x, cost} with the cost as the Manhattan distance moved.
proc spare_find {rows x y width} {
  set order {}
  set index 0
  foreach row $rows {
    lassign $row y0 y1
    lappend order [list $index [expr {abs(($y0 + $y1) / 2.0 - $y)}]]
    incr index
  }
  set best {}
  set best_cost inf
  foreach item [lsort -real -index 1 $order] {
    lassign $item index dy
    if {$dy >= $best_cost} {
      break
    }
    lassign [lindex $rows $index] y0 y1 left right pitch orient spans
    if {$right - $left < $width} {
      continue
    }
    set start [expr {$left + round(($x - $width / 2.0 - $left) / double($pitch)) * $pitch}]
    set start [expr {min(max($start, $left), $left + ($right - $left - $width) / $pitch * $pitch)}]
    set limit [expr {$right - $left}]
    for {set step 0} {$step * $pitch <= $limit} {incr step} {
      set found 0
      foreach sign {1 -1} {
        set x0 [expr {$start + $sign * $step * $pitch}]
        if {$x0 < $left || $x0 + $width > $right} {
          continue
        }
        set cost [expr {$dy + abs($x0 + $width / 2.0 - $x)}]
        if {$cost >= $best_cost} {
          continue
        }
        if {[spare_free $spans $x0 [expr {$x0 + $width}]]} {
          set best [list $index $x0 $cost]
          set best_cost $cost
          set found 1
        }
      }
      if {$found || $dy + $step * $pitch >= $best_cost} {
        break
      }
    }
  }
  return $best
}

# Places one cluster a point, points in um as {name x y}. A point whose
# nearest free place lies within merge um of a cluster already placed adds
# none. Points go in the order of how far they must move, so that a point
# that falls on a macro yields to one in the open rows. Returns the clusters
# placed as {number name x y moved}.
proc spare_place {block points clock_net merge} {
  global spare_prefix spare_tie
  set dbu [$block getDbUnitsPerMicron]
  set rows [spare_rows $block]
  set width [spare_width]

  set trial {}
  foreach point $points {
    lassign $point name x y
    set found [spare_find $rows [expr {$x * $dbu}] [expr {$y * $dbu}] $width]
    if {$found eq ""} {
      error "spares: no free row for point $name"
    }
    lappend trial [list $name $x $y [lindex $found 2]]
  }

  set placed {}
  set held {}
  set held_nets {}
  set number 0
  foreach point [lsort -real -index 3 $trial] {
    lassign $point name x y
    set found [spare_find $rows [expr {$x * $dbu}] [expr {$y * $dbu}] $width]
    if {$found eq ""} {
      error "spares: no free row for point $name"
    }
    lassign $found index x0 cost
    lassign [lindex $rows $index] y0 y1 left right pitch orient spans
    set cx [expr {($x0 + $width / 2.0) / $dbu}]
    set cy [expr {($y0 + $y1) / 2.0 / $dbu}]
    set near 0
    foreach cluster $placed {
      if {abs([lindex $cluster 2] - $cx) + abs([lindex $cluster 3] - $cy) < $merge} {
        set near 1
      }
    }
    if {$near} {
      puts [format "spares: point %s at (%.1f, %.1f) falls within %.1f um of a cluster, none added" $name $x $y $merge]
      continue
    }

    # cells, left to right
    set tie_net [odb::dbNet_create $block [format "%sc%02d_lo" $spare_prefix $number]]
    set cells {}
    set cursor $x0
    foreach {cell master_name} [spare_row_order $number] {
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master $cell]
      if {$inst eq "NULL"} {
        error "spares: cannot create $cell"
      }
      $inst setOrient $orient
      $inst setLocation $cursor $y0
      $inst setPlacementStatus LOCKED
      incr cursor [$master getWidth]
      lappend cells $inst
    }
    foreach inst $cells {
      set master_name [[$inst getMaster] getName]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set type [$iterm getSigType]
        if {$type in {POWER GROUND}} {
          continue
        }
        if {$master_name eq $spare_tie} {
          $iterm connect $tie_net
        } elseif {[$iterm isInputSignal]} {
          if {$pin eq "CLK"} {
            $iterm connect $clock_net
          } else {
            $iterm connect $tie_net
          }
        }
      }
    }
    lappend held {*}$cells
    lappend held_nets $tie_net
    lappend spans [list $x0 [expr {$x0 + $width}]]
    lset rows $index 6 $spans
    lappend placed [list $number $name $cx $cy [expr {$cost / $dbu}]]
    puts [format "spares: cluster c%02d for point %s (%.2f, %.2f) at (%.2f, %.2f), moved %.2f um" \
      $number $name $x $y $cx $cy [expr {$cost / $dbu}]]
    incr number
  }
  # Supplies first: global_connect skips a cell that may not be touched. The
  # tree builder stops on a flip-flop that may not be touched (ODB-0370), so
  # the flip-flops are held once the tree is built.
  global_connect
  foreach inst $held {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $held_nets {
    $net setDoNotTouch 1
  }
  return $placed
}

# Holds the spare flip-flops once the tree is built, so that no later repair
# resizes or removes them.
proc spare_hold_flops {block} {
  global spare_prefix
  set count 0
  foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr count
    }
  }
  puts "spares: $count spare flip-flops held after the tree"
}

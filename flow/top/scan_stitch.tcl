source flow/top/settings.tcl

read_db $build/3_3_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# inside corner of the notch, from the die outline
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  if {[$point x] > [$die xMin] && [$point x] < [$die xMax] && [$point y] > [$die yMin] && [$point y] < [$die yMax]} {
    set notch_x [$point x]
  }
}

# scan flip-flops by place
# Each top segment ends its chain, between the chain's second slice and its
# scan_out pin, so that every slice input keeps the driver that the RTL gives
# it and the netlist stays equivalent with scan_en low. The egress in the
# right arm follows slice 3 on chains 8 to 15, and every other top flip-flop
# follows slice 1 on chains 0 to 7, on its way to the pins at the inside
# corner.
set left {}
set right {}
set first_stage ""
set second_stage ""
foreach inst [$block getInsts] {
  if {![regexp {^SDFHx} [[$inst getMaster] getName]]} {
    continue
  }
  # spare flip-flops stay out of the chains
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[string match u_reset_sync/first_stage* [$inst getName]]} {
    set first_stage $inst
  } elseif {[string match u_reset_sync/sync_rst_n* [$inst getName]]} {
    set second_stage $inst
    continue
  }
  set box [$inst getBBox]
  set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[lindex $flop 1] > $notch_x} {
    lappend right $flop
  } else {
    lappend left $flop
  }
}
if {$first_stage eq "" || $second_stage eq ""} {
  error "scan: reset synchronizer stages not found"
}

# Bands of equal count, lowest first. Each band is walked in strips 5 um
# wide, one way along the first strip and back along the next.
proc bands {flops count} {
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]
  set result {}
  for {set band 0} {$band < $count} {incr band} {
    lappend result [lrange $flops [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]
  }
  return $result
}

proc walk {flops strips_along} {
  set strip [expr {round(5.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set steps {}
  foreach flop $flops {
    lassign $flop inst x y
    if {$strips_along eq "x"} {
      lassign [list $x $y] across along
    } else {
      lassign [list $y $x] across along
    }
    set index [expr {$across / $strip}]
    lappend steps [list $inst $index [expr {$index % 2 ? -$along : $along}]]
  }
  return [lmap step [lsort -integer -index 1 [lsort -integer -index 2 $steps]] {lindex $step 0}]
}

# From a scan_out pin back through the port buffers to the slice pin that
# drives it.
proc slice_output {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan: $port_name is driven by no slice"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc chain_through {net flops} {
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }
  return $net
}

# Chains 0 to 7 cross T1 in bands by height, each from the side of slice 1
# toward the notch. Chains 8 to 15 climb the right arm in bands.
set segments [concat [bands $left 8] [bands $right 8]]

for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain < 8} {
    set flops [walk [lindex $segments $chain] x]
  } else {
    set flops [walk [lindex $segments $chain] y]
  }

  # The synchronizer's second stage follows its first, so that no chain ends
  # on the first stage and the first stage feeds no other flip-flop.
  set index [lsearch -exact $flops $first_stage]
  if {$index >= 0} {
    set flops [linsert $flops [expr {$index + 1}] $second_stage]
  }

  # The slice's scan output moves to the segment's first SI, and the loads
  # that it drove to the segment's last output.
  set driver [slice_output "scan_out\[$chain\]"]
  set net [$driver getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend loads $iterm
      $iterm disconnect
    }
  }
  set ports [$net getBTerms]
  foreach bterm $ports {
    $bterm disconnect
  }
  set net [chain_through $net $flops]
  foreach iterm $loads {
    $iterm connect $net
  }
  foreach bterm $ports {
    $bterm connect $net
  }
  puts "scan: chain $chain, [llength $flops] flip-flops after [[$driver getInst] getName]"
}

write_db $build/3_4_stitched.odb

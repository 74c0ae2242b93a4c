source $::env(ECO_SETTINGS)
set start $::env(ECO_START)
set edits $::env(ECO_EDITS)
set out $::env(ECO_OUT)
file mkdir $out

read_db $start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# cells before the edits
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# Held spares and tie nets refuse new connections (ODB-0368, ODB-0372), so
# their hold is lifted for the edit and set again after it.
set lifted {}
proc eco_lift {object name} {
  global lifted
  if {![$object isDoNotTouch]} {
    return
  }
  if {![string match spare_* $name]} {
    error "eco: $name is held and is no spare"
  }
  $object setDoNotTouch 0
  lappend lifted $object
}

proc eco_iterm {name pin} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    error "eco: $name/$pin is a supply pin"
  }
  return $iterm
}

# edits
# Every line is one of:
#   spare INST           a spare cell taken into use
#   net NAME             a new net
#   disconnect INST PIN  the pin leaves its net
#   connect INST PIN NET the pin, unconnected, joins the net
# Nothing else may change: the stage adds, removes, moves and resizes no cell.
set touched {}
set used {}
set file [open $edits]
set number 0
while {[gets $file line] >= 0} {
  incr number
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0]:[llength $words] {
    spare:2 {
      set inst [eco_inst [lindex $words 1]]
      if {![string match spare_* [$inst getName]] || ![$inst isDoNotTouch]} {
        error "eco: line $number, [$inst getName] is not a held spare cell"
      }
      lappend used [$inst getName]
    }
    net:2 {
      if {[$block findNet [lindex $words 1]] ne "NULL"} {
        error "eco: line $number, net [lindex $words 1] exists"
      }
      odb::dbNet_create $block [lindex $words 1]
    }
    disconnect:3 {
      set iterm [eco_iterm {*}[lrange $words 1 2]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "eco: line $number, [join [lrange $words 1 2] /] is not connected"
      }
      eco_lift [$iterm getInst] [lindex $words 1]
      eco_lift $net [$net getName]
      lappend touched [$net getName]
      $iterm disconnect
    }
    connect:4 {
      set iterm [eco_iterm {*}[lrange $words 1 2]]
      if {[$iterm getNet] ne "NULL"} {
        error "eco: line $number, [join [lrange $words 1 2] /] is connected to [[$iterm getNet] getName]"
      }
      set net [$block findNet [lindex $words 3]]
      if {$net eq "NULL"} {
        error "eco: line $number, no net [lindex $words 3]"
      }
      eco_lift [$iterm getInst] [lindex $words 1]
      eco_lift $net [$net getName]
      $iterm connect $net
      lappend touched [$net getName]
    }
    default {
      error "eco: line $number of $edits not understood: $line"
    }
  }
}
close $file
foreach object $lifted {
  $object setDoNotTouch 1
}
set touched [lsort -unique $touched]
foreach name $used {
  set inst [eco_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [string match spare_c*_lo [$net getName]]} {
      puts "eco: note, spare $name keeps [[$iterm getMTerm] getName] on its tie net"
    }
  }
}
puts "eco: [llength $used] spare cells taken into use, [llength $touched] nets touched: [join $touched { }]"

# routing of the touched nets
# The router, run again on the routed slice, finds about 1,100 spacing
# violations among wires that it did not touch, and cannot clear them. So
# every other net is held: it is made special, which the routers skip, and
# its wires near the touched nets' pins become obstructions. The touched nets
# lose their wires and are routed alone. The held nets' guides, which the
# variant does not need, go too.
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set margin [expr {round(10 * $dbu)}]
set xs {}
set ys {}
foreach name $touched {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set window [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
lassign $window left bottom right top

set held {}
set obstructions {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $touched [$net getName]] >= 0} {
    continue
  }
  $net setSpecial
  $net clearGuides
  lappend held $net
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape xMax] < $left || [$shape xMin] > $right || [$shape yMax] < $bottom || [$shape yMin] > $top} {
        continue
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set dx [expr {[$shape xMin] - [[$via getBBox] xMin]}]
        set dy [expr {[$shape yMin] - [[$via getBBox] yMin]}]
        foreach box [$via getBoxes] {
          lappend obstructions [odb::dbObstruction_create $block [$box getTechLayer] [expr {[$box xMin] + $dx}] \
            [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
        }
      } else {
        lappend obstructions [odb::dbObstruction_create $block [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax]]
      }
    }
  }
}
puts [format "eco: %d nets held, %d shapes within (%.1f, %.1f) to (%.1f, %.1f) um taken as obstructions" \
  [llength $held] [llength $obstructions] [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
  [expr {$right / double($dbu)}] [expr {$top / double($dbu)}]]

# The router rewrites the wiring of every net that it reads, and would drop
# the held nets' wires, so they leave their nets while it runs.
set detached {}
foreach net $held {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire detach
    lappend detached $net $wire
  }
}

global_route -verbose
detailed_route -no_pin_access -droute_end_iter 64 -verbose 1 -output_drc $out/route_drc.rpt -output_maze $out/maze.log

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach net $held {
  $net clearSpecial
}
foreach {net wire} $detached {
  if {[$net getWire] ne "NULL"} {
    error "eco: the router wired held net [$net getName]"
  }
  $wire attach $net
}
if {[check_antennas -report_file $out/antennas.rpt] > 0} {
  error "eco: antenna violations after routing, see $out/antennas.rpt"
}

# cells after the edits
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $cells $name]} {
    puts "eco: added $name"
    incr changed
  } elseif {[dict get $cells $name] ne $now} {
    puts "eco: changed $name, [dict get $cells $name] to $now"
    incr changed
  }
  dict unset cells $name
}
foreach name [dict keys $cells] {
  puts "eco: removed $name"
  incr changed
}
if {$changed > 0} {
  error "eco: $changed cells added, removed, moved or resized"
}
puts "eco: no cell added, removed, moved or resized"

# database, layout and netlist of the variant
write_db $out/6_final.odb
write_def $out/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/6_final.v

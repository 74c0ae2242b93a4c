source flow/top/settings.tcl

read_db $build/3_4_stitched.odb
source flow/common/libraries.tcl
foreach scene $corners {
  read_liberty -corner $scene $slice_views/qps_slice_$scene.lib
}
source flow/common/parasitics.tcl
set sdc_file $::env(TOP_SDC)
source flow/common/constraints.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# queue macro clocks
# The tree builder would put the five register files on the slices' macro
# tree, clocked well before the flip-flops that they talk to. Their clock
# pins leave the net for the build and join the register tree afterwards.
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] && [$master getName] ne "qps_slice"} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}
puts "cts: [llength $macro_pins] register file clock pins set aside"

# spare flip-flops
# Built with the spares in the channels, the tree reached them by long
# buffered wires and moved the registers' mean arrival at SS from 461 to
# 707 ps, with port registers up to 222 ps off it. Their clock pins leave the
# net for the build. Afterwards a spare within spare_reach of a leaf buffer
# joins that leaf, and the others have their clock tied low with their other
# inputs: a leaf 133 um away gave its spare a 552 ps clock edge.
set spare_reach 30.0
set spare_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[string match spare_* [[$iterm getInst] getName]]} {
    lappend spare_clocks $iterm
  }
}
foreach iterm $spare_clocks {
  $iterm disconnect
}
puts "cts: [llength $spare_clocks] spare flip-flop clock pins set aside"

# tree
# The slices stay on the net. The builder reads each one's insertion delay
# from its Liberty view and clocks its pin that much ahead of the top's
# flip-flops.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L

# leaf nets of the register tree
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {[lsearch -exact $leaves $net] < 0} {
      lappend leaves $net
    }
  }
}

# Each register file gets a buffer of its own beside its clock pins, fed
# from the parent of the nearest leaf buffer, so that it is clocked with the
# flip-flops around it. Its two pins would load a leaf buffer beyond the
# clock slew limit.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macros {}
foreach iterm $macro_pins {
  dict lappend macros [$iterm getInst] $iterm
}
set count 0
set regfile_buffers {}
dict for {macro pins} $macros {
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net $leaves {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [$driver getInst]
          set best_distance $distance
        }
      }
    }
  }
  set parent [[$best findITerm A] getNet]
  set name clkbuf_regfile_$count
  incr count
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  set box [$macro getBBox]
  if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {round($pin_x) + 2 * $dbu}]
  } else {
    set x [expr {round($pin_x) - [$buffer_master getWidth] - 2 * $dbu}]
  }
  $buffer setLocation $x [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  dict set regfile_buffers $name $pins
  puts "cts: [$macro getName] on $name, fed from [$parent getName] beside [$best getName]"
}
global_connect

foreach iterm $spare_clocks {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance 0
  foreach net $leaves {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [[$driver getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  set name [[$iterm getInst] getName]
  if {$best_distance <= $spare_reach * $dbu} {
    $iterm connect $best
    puts [format "cts: %s on %s, %.1f um from its buffer" $name [$best getName] [expr {$best_distance / double($dbu)}]]
  } else {
    set tie [$block findNet [regsub {_sdff_0$} $name _lo]]
    $tie setDoNotTouch 0
    $iterm connect $tie
    $tie setDoNotTouch 1
    puts [format "cts: %s clock tied low, %.1f um from the nearest leaf" $name [expr {$best_distance / double($dbu)}]]
  }
}

# skew trim
# The builder's tree leaves the far end of the L early: the egress in the
# right arm came out 30 ps before the mean of the registers and parts of the
# ingress 46 ps after it, and port registers are held to 30 ps of the mean.
# Each leaf buffer whose registers are early gets a buffer ahead of it, and
# each slice whose flip-flops are early one ahead of its clk pin, until every
# leaf and slice lies within twice trim_limit of the latest at the slow
# corner. A slice's flip-flops are clocked its view's insertion delay after
# its pin.
proc insertion_delay {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set delays {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      error "cts: no $type in $file"
    }
    lappend delays $value
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2}]
}

proc slow_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ ss } [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}

set_propagated_clock [all_clocks]
set insertion [insertion_delay $slice_views/qps_slice_ss.lib]
set trims 0
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  sta::find_requireds
  set sum 0.0
  set count 0
  set leaves {}
  set trim_points {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
      continue
    }
    set time [slow_arrival $pin]
    if {$time eq ""} {
      error "cts: no clock arrives at [get_full_name $pin]"
    }
    set sum [expr {$sum + $time}]
    incr count
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    dict lappend leaves [[$driver getInst] getName] $time

    # A flip-flop that the builder hangs on a trunk net is trimmed at its own
    # clock pin. Trimmed ahead of the trunk buffer, it delayed the whole
    # subtree, the latest leaves among them, so the trim never converged and
    # the mean at SS rose from 470 to 636 ps with port registers 79 ps late.
    set trunk 0
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && [regexp {^(BUF|INV|ICG)} [[[$sink getInst] getMaster] getName]]} {
        set trunk 1
      }
    }
    if {$trunk} {
      dict lappend trim_points $pin $time
    } else {
      dict lappend trim_points [get_pins [[$driver getInst] getName]/A] $time
    }
  }
  set mean [expr {$sum / $count}]

  set offsets {}
  dict for {pin times} $trim_points {
    dict set offsets $pin [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "qps_slice"} {
      set pin [get_pins [$inst getName]/clk]
      dict set offsets $pin [expr {[slow_arrival $pin] + $insertion - $mean}]
      puts [format "cts: round %d, %s %+.1f ps" $round [$inst getName] [dict get $offsets $pin]]
    }
  }
  set latest [tcl::mathfunc::max {*}[dict values $offsets]]
  set early {}
  dict for {pin offset} $offsets {
    if {$offset < $latest - 2 * $trim_limit} {
      lappend early $pin
    }
  }
  puts [format "cts: round %d, mean %.1f ps, latest %+.1f ps, %d leaves and slices early" $round $mean $latest [llength $early]]
  if {![llength $early]} {
    break
  }
  foreach pin $early {
    set name clkskew_$trims
    incr trims
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -buffer_name $name -net_name ${name}_clk
    [sta::sta_to_db_net [get_nets -of_objects $pin]] setSigType CLOCK
  }
}
global_connect

# register file clocks
# A register file's buffer sits beside its pins, fed from the parent of the
# nearest leaf buffer, and that parent can lie far off: one queue register
# file was clocked 35 ps after the registers' mean at FF, which its inputs'
# 50 ps hold time turned into hold buffers. A buffer whose pins arrive more
# than trim_limit after the mean at the slow corner is fed one level nearer
# the root, at most twice.
dict for {name pins} $regfile_buffers {
  set buffer [$block findInst $name]
  for {set move 0} {$move <= 2} {incr move} {
    estimate_parasitics -placement
    sta::find_requireds
    set late [tcl::mathfunc::max {*}[lmap iterm $pins {
      expr {[slow_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]] - $mean}
    }]]
    puts [format "cts: %s %+.1f ps from the mean" $name $late]
    if {$late <= $trim_limit || $move == 2} {
      break
    }
    set feed [[[$buffer findITerm A] getNet] getFirstOutput]
    if {$feed eq "NULL" || ![regexp {^BUF} [[[$feed getInst] getMaster] getName]]} {
      break
    }
    set upper [[[$feed getInst] findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $upper
  }
}

# scan order along the tree
# The top segments were stitched by place before the tree existed, so
# neighbours on a segment often sit on different leaves, and a hop to a later
# leaf needs hold buffers for the skew. Each segment keeps its flip-flops and
# its ends, and takes them leaf by leaf from the latest leaf at the slow
# corner to the earliest, the flip-flops of one leaf in their old order. The
# synchronizer's second stage stays right after its first.
set leaf_arrivals {}
dict for {leaf times} $leaves {
  dict set leaf_arrivals $leaf [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc through_buffers {net} {
  global hop_buffers
  set driver [net_driver $net]
  while {$driver ne "" && [regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} {
    lappend hop_buffers [$driver getInst]
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  return $driver
}

set hop_buffers {}
for {set chain 0} {$chain < 16} {incr chain} {
  # from the scan_out pin back to the segment's last flip-flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set end_load $port
  set driver [net_driver [$port getNet]]
  while {$driver ne "" && [regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} {
    set end_load [[$driver getInst] findITerm A]
    set driver [net_driver [$end_load getNet]]
  }

  # and back along the scan inputs to the slice
  set flops {}
  while {$driver ne "" && [regexp {^SDFH} [[[$driver getInst] getMaster] getName]]} {
    set flops [linsert $flops 0 [$driver getInst]]
    set driver [through_buffers [[[$driver getInst] findITerm SI] getNet]]
  }
  if {$driver eq "" || ![[[$driver getInst] getMaster] isBlock] || ![llength $flops]} {
    error "scan: chain $chain does not run from a slice through a top segment to scan_out\[$chain\]"
  }
  set start [[[lindex $flops 0] findITerm SI] getNet]

  set places {}
  set second_stage ""
  set index 0
  foreach flop $flops {
    if {[string match u_reset_sync/sync_rst_n* [$flop getName]]} {
      set second_stage $flop
    } else {
      set leaf [[[[$flop findITerm CLK] getNet] getFirstOutput] getInst]
      dict lappend places [$leaf getName] $index
    }
    incr index
  }
  set chain_leaves {}
  dict for {leaf indices} $places {
    if {![dict exists $leaf_arrivals $leaf]} {
      error "scan: no clock arrival for leaf $leaf"
    }
    lappend chain_leaves [list $leaf [dict get $leaf_arrivals $leaf]]
  }
  set order {}
  foreach leaf [lsort -real -decreasing -index 1 $chain_leaves] {
    foreach index [dict get $places [lindex $leaf 0]] {
      set flop [lindex $flops $index]
      lappend order $flop
      if {$second_stage ne "" && [string match u_reset_sync/first_stage* [$flop getName]]} {
        lappend order $second_stage
      }
    }
  }
  if {[llength $order] != [llength $flops]} {
    error "scan: chain $chain lost flip-flops in the new order"
  }

  set net $start
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
  }
  $end_load disconnect
  $end_load connect $net
  puts "scan: chain $chain, [llength $order] top flip-flops on [llength $chain_leaves] clock leaves"
}

# buffers of the old hops that no longer drive anything
set removed 0
set hop_buffers [lsort -unique $hop_buffers]
while {1} {
  set kept {}
  foreach inst $hop_buffers {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    } else {
      lappend kept $inst
    }
  }
  if {[llength $kept] == [llength $hop_buffers]} {
    break
  }
  set hop_buffers $kept
}
puts "scan: $removed buffers of the old order removed"

# legal placement of the tree buffers
detailed_placement -max_displacement $legal_reach
check_placement -verbose

# spare flip-flops, on their leaves now, are held from here on
source flow/common/spares.tcl
spare_hold_flops [ord::get_db_block]

write_db $build/4_1_cts.odb

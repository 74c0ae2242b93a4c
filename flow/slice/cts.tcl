source flow/slice/settings.tcl
set build $::env(SLICE_BUILD)

read_db $build/3_3_place.odb
source flow/common/libraries.tcl
source flow/common/parasitics.tcl
set sdc_file $::env(SLICE_SDC)
source flow/common/constraints.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# register file clocks
# The tree builder would give the five macros a tree of their own, clocked
# well before the flip-flops. Their clock pins leave the net for the build and
# join the register tree afterwards.
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}
puts "cts: [llength $macro_pins] macro clock pins set aside"

# tree
# Low Vt buffers, as for the flip-flops, with the wires estimated on M5
# (flow/common/parasitics.tcl). Dummy loads are left out because the builder
# picks CKINVDCx6p67, which has no layout (CTS-0118).
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L

# ungated part of the tree, from the port through buffers only
set ungated [list $clock_net]
set leaves {}
for {set index 0} {$index < [llength $ungated]} {incr index} {
  set net [lindex $ungated $index]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^BUFx} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [lsearch -exact $ungated $output] < 0} {
        lappend ungated $output
      }
    } elseif {[regexp {^SDFH} [[$inst getMaster] getName]] && [lsearch -exact $leaves $net] < 0} {
      lappend leaves $net
    }
  }
}

# Each macro gets a buffer of its own beside its clock pins, fed from the
# parent of the nearest ungated leaf, so that it is clocked with the
# flip-flops around it. Its two pins load a leaf buffer too heavily for the
# clock slew limit. A gated leaf would change what the macro stores.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macros {}
foreach iterm $macro_pins {
  dict lappend macros [$iterm getInst] $iterm
}
set count 0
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
  set name clkbuf_macro_$count
  incr count
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation [expr {round($pin_x) - [$buffer_master getWidth] - 2 * $dbu}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts "cts: [$macro getName] on $name, fed from [$parent getName] beside [$best getName]"
}
global_connect

# scan order along the tree
# Chains were stitched by place before the tree existed, so neighbours on a
# chain often sit on different branches, and each such hop needs hold
# buffers. Each chain keeps its flip-flops and its ends, and takes them leaf
# by leaf: the leaves in the order of their flip-flops' mean place on the old
# chain, the flip-flops of one leaf in their old order.
proc scan_load {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^BUFx} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[set flop [scan_load $net]] ne ""} {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  set start [[[lindex $flops 0] findITerm SI] getNet]
  set end_buffer ""
  foreach iterm [[[[lindex $flops end] findITerm QN] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [lsearch -exact [lmap bterm [[[[$iterm getInst] findITerm Y] getNet] getBTerms] {$bterm getName}] "scan_out\[$chain\]"] >= 0} {
      set end_buffer $iterm
    }
  }
  if {$end_buffer eq ""} {
    error "scan: chain $chain does not end at the buffer of scan_out\[$chain\]"
  }

  set places {}
  set index 0
  foreach flop $flops {
    dict lappend places [[[$flop findITerm CLK] getNet] getName] $index
    incr index
  }
  set leaves {}
  dict for {leaf indices} $places {
    lappend leaves [list $leaf [expr {double([tcl::mathop::+ {*}$indices]) / [llength $indices]}]]
  }
  set order {}
  foreach leaf [lsort -real -index 1 $leaves] {
    foreach index [dict get $places [lindex $leaf 0]] {
      lappend order [lindex $flops $index]
    }
  }

  set net $start
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
  }
  $end_buffer disconnect
  $end_buffer connect $net
  puts "scan: chain $chain, [llength $order] flip-flops on [llength $leaves] clock leaves"
}

# buffers that no longer drive anything
foreach inst [$block getInsts] {
  if {![regexp {^BUFx} [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# legal placement of the tree buffers
detailed_placement
check_placement -verbose

# spare flip-flops, on their leaves now, are held from here on
source flow/common/spares.tcl
spare_hold_flops [ord::get_db_block]

write_db $build/4_1_cts.odb

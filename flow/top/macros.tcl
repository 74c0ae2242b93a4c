source flow/top/settings.tcl

read_db $build/2_1_floorplan.odb
source flow/common/libraries.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# inside corner of the notch, from the die outline
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  if {[$point x] > [$die xMin] && [$point x] < [$die xMax] && [$point y] > [$die yMin] && [$point y] < [$die yMax]} {
    set notch_x [expr {[$point x] / double($dbu)}]
    set notch_y [expr {[$point y] / double($dbu)}]
  }
}
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]

# slices
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qps_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != 4} {
  error "macros: expected four qps_slice instances, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set channel_x [expr {($width - 3 * $slice_width) / 4}]
set channel_y [expr {($height - 2 * $slice_height) / 3}]

# A slice's place in the chain is the value tied on its module_id strap.
proc strap_value {inst} {
  set value 0
  set bits 0
  foreach iterm [$inst getITerms] {
    if {![regexp {^module_id\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
      continue
    }
    set tie ""
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          set tie [[[$driver getInst] getMaster] getName]
        }
      }
    }
    if {[string match TIEHI* $tie]} {
      set value [expr {$value | (1 << $bit)}]
    } elseif {![string match TIELO* $tie]} {
      error "macros: [$inst getName] module_id\[$bit\] is not tied (driver '$tie')"
    }
    incr bits
  }
  if {$bits != 2} {
    error "macros: [$inst getName] has $bits module_id pins"
  }
  return $value
}

# Slice 1 takes the bottom-left corner and slice 0 sits above it, mirrored so
# that its up side faces T1. Slices 2 and 3 follow along the bottom arm, slice
# 3 under the notch. place_macro puts each on the tracks of its pins.
set lower_y $channel_y
set upper_y [expr {2 * $channel_y + $slice_height}]
foreach inst $slices {
  set module_id [strap_value $inst]
  set column [expr {$module_id == 0 ? 0 : $module_id - 1}]
  set x [expr {$channel_x + $column * ($slice_width + $channel_x)}]
  if {$module_id == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $upper_y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $lower_y] -orientation R0
  }
  if {[info exists placed($module_id)]} {
    error "macros: two slices carry module_id $module_id"
  }
  set placed($module_id) [$inst getName]
}

# ingress queue store
set queue_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [string match u_ingress_queue/* [$inst getName]]} {
    lappend queue_macros [$inst getName]
  }
}
if {[llength $queue_macros] != 5} {
  error "macros: expected five ingress queue macros, found [llength $queue_macros]"
}

# The five macros stand in one row across T1, the four data banks first
# from its left side and the metadata macro nearest the ingress pins, spread
# evenly over its width. Their 27 mW is the densest load on the top, so the
# row is centred on the bump row nearest the middle of T1, within half a bump
# pitch of a VDD and a VSS bump each; along the top edge, 40 um from the
# nearest bumps, it dropped 2.9%. They are mirrored so that their pins face
# the ingress, each with a routing channel at its pin edge.
source flow/top/bumps.tcl
set edge_channel 6.0
set site_width 0.054
set row_height 0.270
set macro_master [[$block findInst [lindex $queue_macros 0]] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set t1_middle [expr {($notch_y + $core_top) / 2}]
set row_y [lindex [bump_rows $height] 0]
foreach y [bump_rows $height] {
  if {abs($y - $t1_middle) < abs($row_y - $t1_middle)} {
    set row_y $y
  }
}
set macro_y [expr {round(($row_y - $macro_height / 2) / $row_height) * $row_height}]
if {$macro_y < $notch_y || $macro_y + $macro_height > $core_top} {
  error "macros: the queue row at $macro_y um leaves T1"
}
set t1_left [expr {2 * $channel_x + $slice_width}]
set gap [expr {($notch_x - $edge_channel - $t1_left - 5 * $macro_width) / 4}]
if {$gap < $edge_channel} {
  error "macros: T1 leaves $gap um between queue macros"
}
set x $t1_left
foreach name [lsort -dictionary $queue_macros] {
  set x [expr {round($x / $site_width) * $site_width}]
  place_macro -macro_name $name -location [list $x $macro_y] -orientation MY
  set x [expr {$x + $macro_width + $gap}]
}

# rows and taps
# Rows are cut 2 um around each macro. The taps stay within 25 um of each
# other along a row.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.0 -halo_width_y 2.0

# one tie cell for each tied pin, beside it
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

write_db $build/2_2_macros.odb

# usage: openroad -no_init -exit scripts/check_spares.tcl, from the project's root
# SPARES_LEVEL picks one level. Without it the levels in SPARES_LEVELS (both
# by default) are checked in sessions of their own. A level compares its
# final database (SPARES_ODB, by default build/LEVEL/6_final.odb) with its
# spare stage (SPARES_START), which the run of several levels takes from
# SPARES_ODB_LEVEL and SPARES_START_LEVEL. SPARES_OUT names the folder for the
# logs and the table, SPARES_TIMEOUT bounds each session (seconds).
set levels {qps_slice qps_top}
set planned_clusters {qps_slice 48 qps_top 19}
set spare_stages {qps_slice 3_2_spares qps_top 3_1_spares}
set slice_reach_limit 20.0
set top_reach_limit 45.0
set out build/checks/spares
set limit 600
foreach {name variable} {SPARES_LEVELS levels SPARES_OUT out SPARES_TIMEOUT limit} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}

# one session for each level
if {![info exists ::env(SPARES_LEVEL)]} {
  file mkdir $out
  set passed 0
  set failed 0
  set rows {}
  set offenders {}
  foreach level $levels {
    set ::env(SPARES_LEVEL) $level
    foreach name {SPARES_ODB SPARES_START} {
      unset -nocomplain ::env($name)
      if {[info exists ::env(${name}_$level)]} {
        set ::env($name) $::env(${name}_$level)
      }
    }
    catch {exec timeout $limit openroad -no_init -exit [info script] > $out/$level.log 2>@1}
    set log [open $out/$level.log]
    set closed 0
    while {[gets $log line] >= 0} {
      if {[regexp {^row (.*)$} $line -> row]} {
        lappend rows $row
      } elseif {[regexp {^  \S} $line]} {
        lappend offenders "$level$line"
      } elseif {[regexp {^(\d+) passed, (\d+) failed$} $line -> level_passed level_failed]} {
        incr passed $level_passed
        incr failed $level_failed
        set closed 1
      }
    }
    close $log
    if {!$closed} {
      lappend rows [list $level session "" "ended early, see $out/$level.log" FAIL]
      incr failed
    }
  }

  set table [open $out/spares.txt w]
  foreach channel [list stdout $table] {
    puts $channel [format "%-10s %-30s %-28s %-56s %s" Level Check Limit Measured Result]
    foreach row $rows {
      puts $channel [format "%-10s %-30s %-28s %-56s %s" {*}$row]
    }
  }
  close $table
  foreach line $offenders {
    puts $line
  }
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

set level $::env(SPARES_LEVEL)
if {![dict exists $planned_clusters $level]} {
  error "unknown level '$level'"
}
set passed 0
set failed 0

# A row counts unless its result is info. The first offenders follow it in
# the log.
proc row {check limit measured ok {offenders {}}} {
  global level passed failed
  set result [expr {$ok eq "info" ? "info" : ($ok ? "ok" : "FAIL")}]
  puts "row [list $level $check $limit $measured $result]"
  foreach offender [lrange $offenders 0 9] {
    puts "  $check: $offender"
  }
  if {$ok ne "info"} {
    incr passed [expr {$ok != 0}]
    incr failed [expr {$ok == 0}]
  }
}
proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
proc first {list} {
  return [expr {[llength $list] ? ", [lindex [lindex $list 0] 0]" : ""}]
}

source flow/common/spares.tcl

# databases
set database build/$level/6_final.odb
if {[info exists ::env(SPARES_ODB)]} {
  set database $::env(SPARES_ODB)
}
set start build/$level/[dict get $spare_stages $level].odb
if {[info exists ::env(SPARES_START)]} {
  set start $::env(SPARES_START)
}
if {![file exists $database]} {
  row database "final or placed" "no database '$database'" 0
  finish
}
puts "database $database"
puts "spare stage $start"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set spares [dict create]
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    dict set spares [$inst getName] $inst
  }
}

# planned cells
set clusters [dict get $planned_clusters $level]
set planned [dict create]
for {set cluster 0} {$cluster < $clusters} {incr cluster} {
  foreach {name master} [spare_row_order $cluster] {
    dict set planned $name $master
  }
}

# counts by type
set numbers {}
dict for {name inst} $spares {
  if {[regexp "^${spare_prefix}c(\\d+)_" $name -> number]} {
    dict set numbers [scan $number %d] 1
  }
}
set numbers [lsort -integer [dict keys $numbers]]
set span [expr {[llength $numbers] ? "c[format %02d [lindex $numbers 0]] to c[format %02d [lindex $numbers end]]" : "none"}]
row "clusters" "exactly $clusters" "[llength $numbers] ($span)" \
  [expr {[llength $numbers] == $clusters && [lindex $numbers end] == $clusters - 1}]

set expected [dict create]
dict for {name master} $planned {
  dict incr expected $master
}
set counts [dict create]
dict for {name inst} $spares {
  dict incr counts [[$inst getMaster] getName]
}
foreach master [lsort -unique [concat [dict keys $expected] [dict keys $counts]]] {
  set want [expr {[dict exists $expected $master] ? [dict get $expected $master] : 0}]
  set have [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
  row "spare [regsub {_ASAP7_75t_} $master { }]" "exactly $want" $have [expr {$have == $want}]
}

set missing {}
set unplanned {}
dict for {name master} $planned {
  if {![dict exists $spares $name]} {
    lappend missing $name
  } elseif {[[[dict get $spares $name] getMaster] getName] ne $master} {
    lappend missing "$name is [[[dict get $spares $name] getMaster] getName]"
  }
}
dict for {name inst} $spares {
  if {![dict exists $planned $name]} {
    lappend unplanned $name
  }
}
row "cells by name and master" "[dict size $planned] as planned" \
  "[expr {[dict size $planned] - [llength $missing]}] as planned[first $missing]" [expr {![llength $missing]}] $missing
row "unplanned spare instances" "none" "[llength $unplanned][first $unplanned]" [expr {![llength $unplanned]}] $unplanned

# one row a cluster, cells abutted
set members [dict create]
dict for {name inst} $spares {
  if {[regexp "^${spare_prefix}c(\\d+)_" $name -> number]} {
    set box [$inst getBBox]
    dict lappend members $number [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $name]
  }
}
set gaps {}
dict for {number cells} $members {
  set cells [lsort -integer -index 0 $cells]
  lassign [lindex $cells 0] -> right bottom
  foreach cell [lrange $cells 1 end] {
    lassign $cell left next_right next_bottom -> name
    if {$left != $right || $next_bottom != $bottom} {
      lappend gaps "$name not abutted in the row of [lindex $cells 0 4]"
      break
    }
    set right $next_right
  }
}
row "one row a cluster" "abutted" "[expr {[dict size $members] - [llength $gaps]}] of [dict size $members][first $gaps]" \
  [expr {[dict size $members] > 0 && ![llength $gaps]}] $gaps

# cluster centres, from the cells found
set centres {}
dict for {number cells} $members {
  set x0 [tcl::mathfunc::min {*}[lmap cell $cells {lindex $cell 0}]]
  set x1 [tcl::mathfunc::max {*}[lmap cell $cells {lindex $cell 1}]]
  set y0 [tcl::mathfunc::min {*}[lmap cell $cells {lindex $cell 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap cell $cells {lindex $cell 3}]]
  lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}
set centres [lsort -real -index 0 $centres]

# reach from the row sites
# Every site is covered. Along a row the distance to the nearest centre is
# piecewise linear in x, so its largest value over the span of the site
# centres is found exactly among the span's ends and the crossings between
# centres next to each other in x. The span is continuous, so the figure can
# exceed the worst site by half a site width (27 nm) at most.
proc row_reach {centres y low high} {
  set count [llength $centres]
  set big 1e30
  set suffix [lrepeat [expr {$count + 1}] $big]
  for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
    lassign [lindex $centres $i] cx cy
    lset suffix $i [expr {min([lindex $suffix [expr {$i + 1}]], abs($y - $cy) + $cx)}]
  }
  set prefix $big
  set best -1.0
  set best_x $low
  for {set k 0} {$k <= $count} {incr k} {
    set u [expr {$k == 0 ? $low : max($low, [lindex $centres $k-1 0])}]
    set v [expr {$k == $count ? $high : min($high, [lindex $centres $k 0])}]
    if {$u <= $v} {
      set s [lindex $suffix $k]
      set x [expr {min(max(($s - $prefix) / 2.0, $u), $v)}]
      set distance [expr {min($x + $prefix, $s - $x)}]
      if {$distance > $best} {
        set best $distance
        set best_x $x
      }
    }
    if {$k < $count} {
      lassign [lindex $centres $k] cx cy
      set prefix [expr {min($prefix, abs($y - $cy) - $cx)}]
    }
  }
  return [list $best $best_x]
}

set site_reach -1.0
set site_at {}
if {[llength $centres]} {
  foreach site_row [$block getRows] {
    lassign [$site_row getOrigin] x y
    set site [$site_row getSite]
    set low [expr {$x + [$site getWidth] / 2.0}]
    set high [expr {$low + ([$site_row getSiteCount] - 1) * [$site_row getSpacing]}]
    set mid [expr {$y + [$site getHeight] / 2.0}]
    lassign [row_reach $centres $mid $low $high] distance at
    if {$distance > $site_reach} {
      set site_reach $distance
      set site_at [list $at $mid]
    }
  }
}
proc reach_text {distance at} {
  if {$distance < 0} {
    return "no clusters or rows"
  }
  return [format "%.2f um at (%.1f, %.1f)" [um $distance] [um [lindex $at 0]] [um [lindex $at 1]]]
}

# reach from the logic cells
# Tie cells hold constants such as the slices' module_id straps, which no
# fix would change, and the buffers that the physical flow adds (clock tree,
# skew trims, port, repair and hold buffers) carry no logic of their own, so
# they are left out.
set cell_reach -1.0
set cell_at {}
set cell_distances {}
if {[llength $centres]} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)} [$master getName]] ||
        [string match ${spare_prefix}* [$inst getName]] || ![$inst isPlaced] ||
        [regexp {^(clkbuf|clkskew|clkload|delaybuf|wire|max_length|load_slew|split|rebuffer|hold|input|output)\d*_?} \
          [lindex [split [$inst getName] /] end]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest 1e30
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
    }
    lappend cell_distances [list [um $nearest] [$inst getName]]
    if {$nearest > $cell_reach} {
      set cell_reach $nearest
      set cell_at [list $x $y]
    }
  }
}
if {$level eq "qps_slice"} {
  row "reach from row sites" "<= $slice_reach_limit um" [reach_text $site_reach $site_at] \
    [expr {$site_reach >= 0 && [um $site_reach] <= $slice_reach_limit}]
  row "reach from logic cells" "" [reach_text $cell_reach $cell_at] info
} else {
  set beyond {}
  foreach item [lsort -real -decreasing -index 0 $cell_distances] {
    lassign $item distance name
    if {$distance <= $top_reach_limit} {
      break
    }
    lappend beyond [format "%s at %.2f um" $name $distance]
  }
  set text [reach_text $cell_reach $cell_at]
  if {[llength $beyond]} {
    append text ", [llength $beyond] cells over"
  }
  row "reach from logic cells" "<= $top_reach_limit um" $text \
    [expr {$cell_reach >= 0 && [um $cell_reach] <= $top_reach_limit}] $beyond
  row "reach from row sites" "" [reach_text $site_reach $site_at] info
}

# clock tree
# Before the tree is built the spare flip-flops sit on the clock port's net
# with every other flip-flop, and are not yet held. The tree is taken as
# built once no other flip-flop's clock pin is left on that net.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "no clock port clk"
}
set clock_net [$clock_port getNet]
set tree 1
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] &&
      ![string match ${spare_prefix}* [$inst getName]]} {
    set tree 0
    break
  }
}
puts "clock tree [expr {$tree ? "built" : "not built"}]"

proc cluster_of {name} {
  global spare_prefix
  set number ""
  regexp "^${spare_prefix}c(\\d+)_" $name -> number
  return $number
}
proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# inputs tied
set inputs 0
set tied 0
set untied {}
set clocks 0
set clocked 0
set clocks_tied 0
set unclocked {}
dict for {name inst} $spares {
  if {[[$inst getMaster] getName] eq $spare_tie} {
    continue
  }
  set tie_name [format "%sc%s_lo" $spare_prefix [cluster_of $name]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    if {$pin eq "CLK" && [is_flop $inst]} {
      incr clocks
      set driver ""
      set drivers 0
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [[$other getInst] getMaster]
            incr drivers
          }
        }
        incr drivers [llength [$net getBTerms]]
      }
      if {$tree && $level eq "qps_top" && $net_name eq $tie_name} {
        set ok 1
        incr clocks_tied
      } elseif {$tree} {
        set ok [expr {$drivers == 1 && $driver ne "" && [regexp {^BUFx} [$driver getName]]}]
      } else {
        set ok [expr {$net eq $clock_net}]
      }
      if {$ok} {
        incr clocked
      } else {
        lappend unclocked "$name/$pin on $net_name"
      }
      continue
    }
    incr inputs
    if {$net_name eq $tie_name} {
      incr tied
    } else {
      lappend untied "$name/$pin on $net_name"
    }
  }
}
row "inputs on own tie net" "all" "$tied of $inputs[first $untied]" [expr {$inputs > 0 && $tied == $inputs}] $untied
set rule [expr {$tree ? ($level eq "qps_top" ? "on a BUFx leaf or own tie" : "on a BUFx leaf") : "on port clk (no tree)"}]
set measured "$clocked of $clocks"
if {$clocks_tied > 0} {
  append measured " ($clocks_tied tied low)"
}
row "flip-flop clocks" $rule "$measured[first $unclocked]" [expr {$clocks > 0 && $clocked == $clocks}] $unclocked

# tie nets
set ties 0
set clean 0
set faults {}
foreach number $numbers {
  set cluster [format %02d $number]
  set tie_name [format "%sc%s_lo" $spare_prefix $cluster]
  set tie_cell [format "%sc%s_tie" $spare_prefix $cluster]
  incr ties
  set net [$block findNet $tie_name]
  if {$net eq "NULL"} {
    lappend faults "$tie_name missing"
    continue
  }
  set drivers {}
  set others {}
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    set pin "$inst_name/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      lappend drivers $pin
    } elseif {![$iterm isInputSignal] || ![string match [format "%sc%s_*" $spare_prefix $cluster] $inst_name]} {
      lappend others $pin
    }
  }
  foreach bterm [$net getBTerms] {
    lappend others "port [$bterm getName]"
  }
  if {$drivers ne [list $tie_cell/L]} {
    lappend faults "$tie_name driven by [expr {[llength $drivers] ? [join $drivers { and }] : "nothing"}]"
  } elseif {[llength $others]} {
    lappend faults "$tie_name also loads [join $others { and }]"
  } else {
    incr clean
  }
}
row "tie nets" "own tie cell, spares only" "$clean of $ties clean[first $faults]" [expr {$ties > 0 && $clean == $ties}] $faults

# outputs unloaded
set outputs 0
set loaded {}
dict for {name inst} $spares {
  if {[[$inst getMaster] getName] eq $spare_tie} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      lappend loaded "$name/[[$iterm getMTerm] getName] on [$net getName]"
    }
  }
}
row "outputs unloaded" "all" "[expr {$outputs - [llength $loaded]}] of $outputs[first $loaded]" \
  [expr {$outputs > 0 && ![llength $loaded]}] $loaded

# against the spare stage
# The spare stage is read into a second database of its own, so both are
# open at once.
if {![file exists $start]} {
  row "spare stage" "database" "no database '$start'" 0
  finish
}
set stage_db [odb::dbDatabase_create]
odb::read_db $stage_db $start
set stage_block [[$stage_db getChip] getBlock]
set kept 0
set removed {}
set moved {}
set unlocked {}
set loose {}
set stage_names {}
foreach before [$stage_block getInsts] {
  set name [$before getName]
  if {![string match ${spare_prefix}* $name]} {
    continue
  }
  dict set stage_names $name 1
  if {![dict exists $spares $name]} {
    lappend removed $name
    continue
  }
  incr kept
  set after [dict get $spares $name]
  set was [list [[$before getMaster] getName] {*}[$before getLocation] [$before getOrient]]
  set now [list [[$after getMaster] getName] {*}[$after getLocation] [$after getOrient]]
  if {$was ne $now} {
    lappend moved [format "%s was %s at (%.3f, %.3f) %s, now %s at (%.3f, %.3f) %s" $name \
      [lindex $was 0] [um [lindex $was 1]] [um [lindex $was 2]] [lindex $was 3] \
      [lindex $now 0] [um [lindex $now 1]] [um [lindex $now 2]] [lindex $now 3]]
  }
  if {[$after getPlacementStatus] ne "LOCKED"} {
    lappend unlocked "$name is [$after getPlacementStatus]"
  }
  if {![$after isDoNotTouch] && ($tree || ![is_flop $after])} {
    lappend loose $name
  }
}
set added {}
foreach name [dict keys $spares] {
  if {![dict exists $stage_names $name]} {
    lappend added $name
  }
}
set count [dict size $stage_names]
row "spares kept" "all $count, none added" \
  "[llength $removed] removed, [llength $added] added[first [concat $removed $added]]" \
  [expr {$count > 0 && ![llength $removed] && ![llength $added]}] [concat $removed $added]
row "master, place, orientation" "as at the spare stage" "[expr {$kept - [llength $moved]}] of $kept[first $moved]" \
  [expr {$kept > 0 && ![llength $moved]}] $moved
row "placement status" "LOCKED" "[expr {$kept - [llength $unlocked]}] of $kept[first $unlocked]" \
  [expr {$kept > 0 && ![llength $unlocked]}] $unlocked

foreach number $numbers {
  set tie_name [format "%sc%02d_lo" $spare_prefix $number]
  set net [$block findNet $tie_name]
  if {$net ne "NULL" && ![$net isDoNotTouch]} {
    lappend loose "$tie_name (net)"
  }
}
set held [expr {$tree ? "spares and tie nets" : "all but flip-flops (no tree)"}]
row "dont_touch" $held "[llength $loose] not held[first $loose]" [expr {$kept > 0 && ![llength $loose]}] $loose
finish

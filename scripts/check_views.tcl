set level $::env(VIEWS_LEVEL)
set views $::env(VIEWS_DIR)
set kit $::env(FLOW_HOME)/platforms/asap7

# layout abstract in openroad
if {$::env(VIEWS_TOOL) eq "openroad"} {
  read_lef $::env(VIEWS_TECH_LEF)
  read_lef $views/$level.lef
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    error "$level.lef: no macro $level"
  }
  set layers {}
  foreach box [$master getObstructions] {
    dict incr layers [[$box getTechLayer] getName]
  }
  puts [format "lef: %s %s, %.3f by %.3f um, %d pins, obstructions on %s" $level [$master getType] \
    [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] \
    [llength [$master getMTerms]] [join [dict keys $layers]]]
  exit
}

# timing views with the netlist, parasitics and one mode's constraints in sta
# the kit's own Liberty warnings, with sta's spelling of openroad's command
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}
source $kit/liberty_suppressions.tcl
suppress_message STA 1111
# The register file has one typical view, which is read at every corner.
suppress_msg 1140
set corners {ss tt ff}
define_corners {*}$corners
foreach corner $corners {
  set kit_corner [string toupper $corner]
  foreach flavor {RVT LVT SLVT} {
    read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_AO_${flavor}_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}_${kit_corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_OA_${flavor}_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${flavor}_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${kit_corner}_nldm_220123.lib
  }
  read_liberty -corner $corner $kit/lib/NLDM/fakeregfile_128x64.lib
  foreach block $::env(VIEWS_BLOCK_LIBS) {
    read_liberty -corner $corner [string map [list CORNER $corner] $block]
  }
  read_liberty -corner $corner $views/${level}_$corner.lib
  if {[llength [get_lib_cells -quiet ${level}_$corner/$level]] != 1} {
    error "${level}_$corner.lib: no cell $level"
  }
}

read_verilog $views/$level.v
link_design $level
foreach corner $corners {
  read_spef -corner $corner $views/${level}_$corner.spef
}
set ::clock_tree_built 1
read_sdc $views/${level}_$::env(VIEWS_MODE).sdc

# every corner times
foreach corner $corners {
  foreach side {max min} {
    puts [format "sta: %s %s %s worst slack %.1f ps" $::env(VIEWS_MODE) $corner $side \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]]
  }
}

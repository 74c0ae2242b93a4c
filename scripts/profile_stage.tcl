# usage: PROFILE_STAGE=flow/LEVEL/STAGE.tcl openroad -no_init -threads N -exit scripts/profile_stage.tcl
# with the stage's own environment; prints each command's wall time as it ends
set ::profile_start [clock milliseconds]
foreach command {read_db read_liberty read_spef estimate_parasitics repair_design repair_timing detailed_placement optimize_mirroring check_placement write_db pin_access global_route check_antennas set_dont_use} {
  if {[info commands ::$command] eq ""} { continue }
  rename ::$command ::profiled_$command
  proc ::$command {args} [string map [list @C@ $command] {
    set start [clock milliseconds]
    set result [uplevel 1 [list ::profiled_@C@ {*}$args]]
    set stop [clock milliseconds]
    puts [format "profile: %-20s %8.1f s  at %8.1f s  %s" @C@ [expr {($stop - $start) / 1000.0}] [expr {($stop - $::profile_start) / 1000.0}] [string range [join $args] 0 80]]
    return $result
  }]
}
source $::env(PROFILE_STAGE)

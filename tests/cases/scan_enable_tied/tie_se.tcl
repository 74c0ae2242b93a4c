# A bad input for scripts/scan_enable_delay.tcl, made from the slice's final
# netlist: the SE pin of its first scan flip-flop that is not a spare is tied
# low, as a spare's is. The check must fail on the flip-flops' SE pins alone
# and name that pin as unreached.
# usage: tclsh tie_se.tcl NETLIST COPY NAME_FILE
lassign $argv netlist copy name_file

set channel [open $netlist]
set lines [split [read $channel] \n]
close $channel

set instance ""
set tied ""
set edited {}
foreach line $lines {
  if {[regexp {^\s*(\S+)\s+(\S+)\s+\(} $line -> cell name]} {
    set instance [expr {[string match SDF* $cell] && ![string match spare_* $name] ? $name : ""}]
  }
  if {$tied eq "" && $instance ne "" && [regsub {\.SE\([^)]*\)} $line {.SE(1'b0)} line]} {
    set tied $instance
  }
  lappend edited $line
}
if {$tied eq ""} {
  puts stderr "no scan flip-flop with an SE pin found in $netlist"
  exit 1
}

set channel [open $copy w]
puts -nonewline $channel [join $edited \n]
close $channel
set channel [open $name_file w]
puts $channel [string trimleft $tied \\]
close $channel
puts "SE of $tied tied low"

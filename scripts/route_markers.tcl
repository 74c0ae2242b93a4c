# usage: openroad -no_init -exit scripts/route_markers.tcl, from the project's root
# Routes ROUTE_ODB (a globally routed slice) through iteration ROUTE_LAST
# (0 is the first) of the detailed router at ROUTE_THREADS threads and writes
# the violations left to ROUTE_OUT/drc.rpt for scripts/route_markers.py.
source flow/slice/settings.tcl
set out $::env(ROUTE_OUT)
set last [expr {[info exists ::env(ROUTE_LAST)] ? $::env(ROUTE_LAST) : 0}]
set_thread_count $::env(ROUTE_THREADS)
file mkdir $out

read_db $::env(ROUTE_ODB)
if {![grt::have_routes]} {
  error "route markers: $::env(ROUTE_ODB) has no global routes"
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -droute_end_iter $last -verbose 1 -output_drc $out/drc.rpt

puts "route markers: wrote $out/drc.rpt"

# A bad input for scripts/scan_shift, made from the stitched slice: the scan
# input of one flip-flop is tied to the scan input net of another, so the part
# of a chain ahead of it is left out. scan_shift must fail on that chain's
# length or content and on the count of flip-flops on chains.
read_db $::env(SLICE_ODB)
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend flops $inst
  }
}
set first [lindex $flops 100]
set second [lindex $flops end-100]
set net [[$second findITerm SI] getNet]
[$first findITerm SI] disconnect
[$first findITerm SI] connect $net
puts "[$first getName] now shifts from [$net getName], the scan input of [$second getName]"

write_db $::env(CASE_ODB)

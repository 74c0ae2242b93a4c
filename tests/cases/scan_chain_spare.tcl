# A bad input for scripts/scan_shift, made from the placed slice: the first
# cluster's spare flip-flop is put on a chain ahead of a stitched flip-flop.
# scan_shift must fail on the spare found on a chain and on the count of
# flip-flops on chains.
read_db $::env(SLICE_ODB)
set block [ord::get_db_block]

set spare [$block findInst spare_c00_sdff_0]
if {$spare eq "NULL"} {
  error "no spare_c00_sdff_0 in $::env(SLICE_ODB)"
}
set target {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend target $inst
  }
}
set target [lindex $target 100]

# the spare's tie net and the spare itself are held against edits
[[$spare findITerm SI] getNet] setDoNotTouch 0
$spare setDoNotTouch 0

set scan_net [[$target findITerm SI] getNet]
set enable_net [[$target findITerm SE] getNet]
set output_net [odb::dbNet_create $block case_spare_qn]
foreach {pin net} [list SI $scan_net SE $enable_net QN $output_net] {
  [$spare findITerm $pin] disconnect
  [$spare findITerm $pin] connect $net
}
[$target findITerm SI] disconnect
[$target findITerm SI] connect $output_net
puts "[$spare getName] now shifts from [$scan_net getName] into [$target getName]"

write_db $::env(CASE_ODB)

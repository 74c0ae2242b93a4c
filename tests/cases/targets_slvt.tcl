# A bad input for scripts/targets.tcl, made from the slice database: every
# cell that has an SLVT twin is swapped to it, so the slice is all SLVT but
# its held spare cells. targets.tcl must fail on the slice's and the whole
# design's SLVT share.
read_db $::env(SLICE_ODB)
set db [ord::get_db]

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    continue
  }
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
}
puts "$swapped cells swapped to SLVT"

write_db $::env(CASE_ODB)

# A bad input for scripts/check_spares.tcl, made from the slice database: one
# spare gate is resized, one is moved and left unlocked, one input is left
# floating and one output drives another spare's input. check_spares must fail
# on the masters and places, the placement status, the tied inputs and the
# unloaded outputs.
read_db $::env(SLICE_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# The database refuses to resize or reconnect a cell or tie net that is held,
# so each edited cell and tie net has its hold cleared first, as a careless
# ECO would.
proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no spare $name"
  }
  $inst setDoNotTouch 0
  return $inst
}

# resized
set inst [spare spare_c01_nand2_0]
if {![$inst swapMaster [$db findMaster NAND2x2_ASAP7_75t_L]]} {
  error "cannot resize [$inst getName]"
}
puts "[$inst getName] resized to NAND2x2"

# moved one site pitch right
set inst [spare spare_c02_xor2_0]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 54}] $y
puts "[$inst getName] moved from $x to [expr {$x + 54}]"

# input floating
[$block findNet spare_c03_lo] setDoNotTouch 0
set iterm [[spare spare_c03_nor2_1] findITerm B]
$iterm disconnect
puts "spare_c03_nor2_1/B disconnected"

# output loaded
[$block findNet spare_c04_lo] setDoNotTouch 0
set net [odb::dbNet_create $block spare_c04_eco]
[[spare spare_c04_inv_0] findITerm Y] connect $net
set iterm [[spare spare_c04_buf_0] findITerm A]
$iterm disconnect
$iterm connect $net
puts "spare_c04_inv_0/Y now drives spare_c04_buf_0/A"

write_db $::env(CASE_ODB)

source flow/slice/settings.tcl
set build $::env(SLICE_BUILD)

read_db $build/2_3_pins.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# M1 and M2 rails on every row, M5 and M6 straps. The M6 straps are the
# slice's supply pins, which the top level's M7 straps cross.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at half the M6 pitch, so that every channel between two register files
# holds a pair of straps for the cells that drive them
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macro grid
# The register files' supply pins are M4 bars across their full width. M5
# straps over each macro join every bar to the core's M6 straps.
define_pdn_grid -name stall_store -macro -cells fakeregfile_128x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid stall_store -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid stall_store -layers {M4 M5}
add_pdn_connect -grid stall_store -layers {M5 M6}

pdngen

write_db $build/2_4_grid.odb

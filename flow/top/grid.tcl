source flow/top/settings.tcl

read_db $build/2_3_pins.odb

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
global_connect

# top grid
# M1 and M2 rails, M5 and M6 straps for the top's own cells, M7 straps across
# the slices' M6 supply pins, and the M8 and M9 mesh under the bumps. M7 takes
# the slices' own 5.4 um pitch, so that no point of a slice pin lies more than
# one pitch from a crossing. M8 and M9 straps are 1.8 um wide, under the
# decks' 2 um maximum, and 1.2 um apart, over the 1 um that wide metal needs,
# so that every 16 um bump landing covers two or three straps of its own net.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 5.4
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's V6 and V8 arrays break the deck's cut spacing at the default
# pitch. Each M8 and M9 crossing takes at most 4 x 4 cuts, which keeps the
# layout's via count down and adds under 0.4 ohm a crossing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114 -max_rows 4 -max_columns 4

# slices: their M6 supply pins meet the M7 straps
define_pdn_grid -name slice -macro -cells qps_slice -voltage_domains CORE
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}

# queue macros: M5 straps over their M4 supply pins, and M7 straps of their
# own at 4.32 um, two of each net over every macro
define_pdn_grid -name regfile -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid regfile -layer M7 -width 0.544 -spacing 0.544 -pitch 4.32 -offset 0.5
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
add_pdn_connect -grid regfile -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid regfile -layers {M7 M8}

pdngen

write_db $build/2_4_grid.odb

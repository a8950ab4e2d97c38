# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BLOCK GRID
# Rails on M1 and M2, straps on M5 and M6 over cells and macros, narrow M7 straps, and an M8 and M9
# mesh whose M9 straps are the block's supply pins. Most of the static drop is in the rails, so the
# M5 straps stand at half the platform's pitch.
define_pdn_grid -name block -voltage_domains CORE -pins M9
add_pdn_stripe -grid block -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps of one wire width stand on the block's own tracks only: VDD on k mod 3 = 1 and VSS on
# k mod 3 = 2, one pair every 14 reserved-track periods. The offset places the first strap's centre
# line on track k = 1.
set m7 [[ord::get_db_tech] findLayer M7]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set m7_tracks [[[ord::get_db_block] findTrackGrid $m7] getGridX]
set m7_width [expr {double([$m7 getWidth]) / $dbu}]
set m7_pitch [expr {double([lindex $m7_tracks 1] - [lindex $m7_tracks 0]) / $dbu}]
set m7_offset [expr {double([lindex $m7_tracks 1] - [[[ord::get_db_block] getCoreArea] xMin]) / $dbu}]
add_pdn_stripe -grid block -layer M7 -width $m7_width -spacing [expr {$m7_pitch - $m7_width}] \
  -pitch [expr {14 * 3 * $m7_pitch}] -offset $m7_offset -starts_with POWER
add_pdn_stripe -grid block -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid block -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0 -extend_to_boundary

# Every via between M6 and M8 has one cut, since the M7 straps are one cut wide.
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
add_pdn_connect -grid block -layers {M6 M7} -max_rows 1 -max_columns 1
add_pdn_connect -grid block -layers {M7 M8} -max_rows 1 -max_columns 1
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The SRAM supply rails are M4; the block's M5 straps cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

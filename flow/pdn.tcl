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
# Strap offsets count from the core's corner. They are given here from the die's corner, so that
# the straps keep their places on the die's tracks whatever the core's inset.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
define_pdn_grid -name block -voltage_domains CORE -pins M9
add_pdn_stripe -grid block -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset [expr {0.3 - $core_x}]
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset [expr {0.513 - $core_y}]

# M7 straps of one wire width stand on the block's own tracks only: VDD on k mod 3 = 1 and VSS on
# k mod 3 = 2, one pair every 14 reserved-track periods (k = 1 + 42 n). The offset places the first
# strap's centre line on the first such track whose strap lies inside the core.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_tracks [[[ord::get_db_block] findTrackGrid $m7] getGridX]
set m7_width [expr {double([$m7 getWidth]) / $dbu}]
set m7_pitch [expr {double([lindex $m7_tracks 1] - [lindex $m7_tracks 0]) / $dbu}]
set first_track 1
while {double([lindex $m7_tracks $first_track]) / $dbu - $m7_width / 2 < $core_x} {
  incr first_track 42
}
set m7_offset [expr {double([lindex $m7_tracks $first_track]) / $dbu - $core_x}]
add_pdn_stripe -grid block -layer M7 -width $m7_width -spacing [expr {$m7_pitch - $m7_width}] \
  -pitch [expr {14 * 3 * $m7_pitch}] -offset $m7_offset -starts_with POWER
# The M8 offset keeps the last strap 1.0 um inside the north edge, the kit's spacing to a wire 1.6 um wide.
add_pdn_stripe -grid block -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset [expr {1.98 - $core_y}]
add_pdn_stripe -grid block -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset [expr {2.0 - $core_x}] \
  -extend_to_boundary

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

# Power grid: M1/M2 rails, M5 straps, M8/M9 mesh with the block pins on M9

source flow/load.tcl
source $platform/rules.tcl
read_design $build/3_tapcell.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr { double([$core xMin]) / $dbu }]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M5 straps sit on the middle free M7 track between two reserved tracks, at
# a pitch of 20 reserved-track pitches (5.12 um), so each M5-to-M8 stack can
# land on that track as a single column of cuts. VSS is offset from VDD by
# half the pitch, which is again a whole number of reserved-track pitches.
set m5_width 0.12
set m5_pitch [expr { 20 * $m7_reserved_pitch }]
set middle_track [expr { $m7_reserved_offset + 2 * $m7_track_pitch }]
set first [expr { ceil(($core_x + 1.0 - $middle_track) / $m7_reserved_pitch) }]
set m5_center [expr { $middle_track + $first * $m7_reserved_pitch }]
set m5_offset [expr { $m5_center - $core_x }]

set mesh_width 1.6
set mesh_pitch 10.24

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr { $m5_pitch / 2 - $m5_width }] \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr { $mesh_pitch / 2 - $mesh_width }] \
  -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr { $mesh_pitch / 2 - $mesh_width }] \
  -pitch $mesh_pitch -offset 2.0

# Vias
# The M5-to-M8 stack is one column of cuts at 0.08 um, which keeps V6 and V7
# 45 nm apart as the deck requires. Its M6 landing runs across M6, and the
# deck allows M6 no more than 0.64 um that way, so a stack holds 8 cuts and
# not the 20 that the M8 strap would take. M8 to M9 takes 0.114.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -max_columns 1 -max_rows 8 -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid
# The core's M5 straps cross the macros' M4 supply rails. The halo is a
# little narrower than the 1.08 um that the rows are cut by. At 1.08 the first
# rail beyond a macro lay on the halo's edge and got no M2-to-M5 vias, so it
# was fed only from beyond the macro row, 40 um away, and dropped 15.9 mV.
define_pdn_grid -name bank -macro -cells fakeram7_128x64 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid bank -layers {M4 M5}

pdngen

check_supplies

write_db $build/4_pdn.odb

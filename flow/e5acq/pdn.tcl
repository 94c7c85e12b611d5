add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps stand in the middle of the free part of each reservation period
set db_block [ord::get_db_block]
set m7_tracks [[$db_block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]
set m7_pitch [microns [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]]
set m7_period [expr {$block(m7_period) * $m7_pitch}]
set m7_reserved [expr {int(ceil($block(m7_period) * $tech(m7_reserved_share))) * $m7_pitch}]
set m7_width 0.544
set m7_spacing 0.5
set free_start [expr {[microns [lindex $m7_tracks 0]] - $m7_pitch / 2 + $m7_reserved}]
set free_width [expr {$m7_period - $m7_reserved}]
set pair_start [expr {$free_start + ($free_width - 2 * $m7_width - $m7_spacing) / 2}]
set core_left [microns [[$db_block getCoreArea] xMin]]
set m7_offset [expr {fmod($pair_start - $core_left + $m7_period, $m7_period)}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_period -offset $m7_offset

add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch [expr {2 * $m7_period}] -offset 3.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cuts between M6 and M7 and between M8 and M9 are spread out, because the
# default via arrays break the kit's cut spacing rules above M6.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro supply stripes on M4, strapped from M5
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $block(macro) \
    -halo [list $block(halo_x) $block(halo_y) $block(halo_x) $block(halo_y)]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Vicenza-DOA power grid: M1, M2, M5 and M6 under the cells, M8 and M9 up to the bumps

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 1.0 -pitch 5.4 -offset 0.513

# M8 straps lie on every M6 pair, and the M9 pairs repeat every 25 um, so that
# each 50 um bump cell has one VDD and one VSS strap under it. M9 is 2.0 um wide,
# the deck's largest width, with the strap centres where the bump sites are.
add_pdn_stripe -grid core -layer M8 -width 0.288 -spacing 1.0 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 10.5 -pitch 25.0 -offset 5.25

# M6 to M8 via stacks
# M7 takes no supply strap of its own: it carries signals, and a third of its
# tracks is reserved. pdngen first builds a VDD and a VSS strap in every free
# group of M7 tracks, five tracks either side of its middle, and each strap
# is then cut back to short pieces under the M8 straps (flow/pdn_stacks.tcl), so that what stays on
# M7 is a V6-M7-V7 stack wherever an M8 strap crosses such a column.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m7 [$tech findLayer M7]
set track_x [lsort -integer [[$block findTrackGrid $m7] getGridX]]
set pitch [expr {[lindex $track_x 1] - [lindex $track_x 0]}]
set core_x [[$block getCoreArea] xMin]
set first_free [expr {([lindex $track_x 40] + [lindex $track_x 59]) / 2}]
set stack_width 0.16
set track_pitch [ord::dbu_to_microns $pitch]
set stack_offset [expr {[ord::dbu_to_microns [expr {$first_free - $core_x}]] - 5 * $track_pitch - $stack_width / 2}]
set group_width [ord::dbu_to_microns [expr {30 * $pitch}]]
add_pdn_stripe -grid core -layer M7 -width $stack_width -spacing [expr {10 * $track_pitch - $stack_width}] \
  -pitch $group_width -offset $stack_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro grid
# The SRAMs' supply pins run along M4. The core's M5 straps alone, one a rail
# every 5.4 um, left a root memory 15 mV below its neighbours, so the macros get
# M5 straps of their own every 2.16 um, joined to the M6 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram7_64x256 fakeram7_128x64 fakeram_32x46} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.864 -pitch 2.16 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Strap sizes for 3% static drop (36 mV at 1.2 V). The chip is taken at
# 100 mW, 83 mA, of which the seven macros draw about 45 mW. The core ring,
# 10 um wide on TopMetal1 and TopMetal2, gives the mesh about 14 uA per um
# of its length; over the longest run between two supply pads, 1,850 um,
# that drops 12 mV even without the pad ring's rails, which join it in
# every pad cell. Straps of 2.2 um at a pitch of 75.6 um per net act as
# sheets of 0.50 (TopMetal2) and 0.72 ohm/sq (TopMetal1); fed round its
# edge, such a mesh drops 0.074 * 83 mA * 0.6 ohm, or 4 mV, at its centre.
# Metal1 rails between straps drop under 0.1 mV. About 17 mV in all. Ring
# and straps keep 5 um from any TopMetal2 line wider than 5 um (TM2.bR).
set ring_width 10.0
set ring_spacing 5.0
set ring_offset 5.0
set strap_width 2.2
set strap_pitch 75.6
set strap_spacing [expr { $strap_pitch / 2.0 - $strap_width }]

# Build the core grid. The ring is joined to the pad ring's rails in every
# pad cell, and the rails carry the supply round from the four VDD and VSS
# pads. The supply pads' own core-side pins lie behind the other rail, so
# the grid builder finds no straight path into them.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} -widths $ring_width \
  -spacings $ring_spacing -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -spacing $strap_spacing -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
  -spacing $strap_spacing -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Reach the macros' Metal4 pins with Metal5. With a VDD strap every 40 um,
# 9.2 um from the macro's edge, each of their supply regions is crossed in
# either orientation, the 19 um VDDARRAY! band of the 64x64 memories
# included; the sparse pitch leaves Metal5 over the macros to the signals
# that cross the column. A strap carries under 1 mA of a macro's 7 mA,
# against the 3.2 mA that Metal5's 2 mA/um allows it.
define_pdn_grid -name macro_grid -macro -cells [list $::env(HIST_MACRO) $::env(TABLE_MACRO)] \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid macro_grid -layer Metal5 -width 1.6 -pitch 40.0 -spacing 18.4 -offset 9.2 \
  -starts_with POWER
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

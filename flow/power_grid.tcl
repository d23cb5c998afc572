# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 to M7, and a mesh on M8 and M9. M7 straps are 5.4 um apart so that every
# macro, the 8.36 um parent array too, has a strap of each net over it.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
# M8 and M9 carry no signals, so they take straps of the widest allowed 2 um, four of each net per bump pitch:
# M9's sheet resistance set the drop with one 1.6 um strap of each net every 25 um.
set bump_pitch $::env(BUMP_PITCH)
set strap_pitch [expr {$bump_pitch / 4.0}]
set mesh_width 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$strap_pitch / 2 - $mesh_width}] \
    -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$strap_pitch / 2 - $mesh_width}] \
    -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between M6 and M7 straps need the wider cut pitch, or V6 spacing fails in the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# Vias between M8 and M9 need the wider cut pitch, or the GDS check of the wires fails.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# M5 and M6 straps over each macro reach its M4 supply pins and meet the core grid's M7 straps. They stand at
# twice the core grid's density, because the 8.36 um parent array otherwise gets only two M5 straps of each net
# over its thin M4 pins, and its own drop dominated the rail's.
lassign $::env(MACRO_HALO) halo_x halo_y
define_pdn_grid -name macros -macro -cells $::env(MACRO_NAMES) -voltage_domains CORE \
    -halo [list $halo_x $halo_y $halo_x $halo_y] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# rfu_top power grid: rails and M5/M6 straps for the top's cells, M7 straps over everything, an M8/M9 mesh

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M9 straps are the unit's pins, where the bumps above it feed the mesh.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The slices' supply pins stand only where these straps cross the slices' M6 straps, so their
# offset and pitch must match the tap offsets in flow/rfu_slice/pdn.tcl.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 6.16
# Wires of 1 um and more on M8 and M9 need 1 um to a long neighbour, so the pair of straps stands that far apart.
# M8 and M9 carry no signals, so the pairs repeat every 5.4 um: the mesh then spreads each slice's
# 180 mA a net at about 1.4 ohm a square. The slices' M6 straps stand in pairs every 5.4 um with
# VSS 0.38 um below VDD; the M8 pair straddles each of them, and the M9 pair stands 1.3 um either
# side of the slices' middle line.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 5.258
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.58

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Default V6 arrays stand closer than the deck's via spacing, so the cuts are spread.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# Default V8 arrays break the GDS rules for wide M8 and M9, so the cuts are spread.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices
# The M7 straps of the core grid cross every slice, and each one taps every M6 strap of the slice below it.
set slices [lmap index {0 1 2 3} { get_full_name [get_cells u_slice$index] }]
define_pdn_grid -name slices -macro -instances $slices -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# L2 macros
# Their supply pins are M4 bars across the macro, reached from the M5 straps that run over them.
define_pdn_grid -name l2 -macro -cells {fakeram_256x128 fakeram7_256x34} -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid l2 -layers {M4 M5}

pdngen

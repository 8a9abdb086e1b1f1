# rfu_top pins: requests west beside their slice, results east below the notch, fabric port south

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set notch_x [expr {$die_width / 2}]
set notch_y [expr {$die_height / 2}]

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}

# Requests and slice chains
# Each request port lines up with its slice, so that a request crosses only the register column.
for {set index 0} {$index < 4} {incr index} {
  set box [[$block findInst u_slice$index] getBBox]
  set low [expr {double([$box yMin]) / $dbu + 2}]
  set high [expr {double([$box yMax]) / $dbu - 2}]
  set chains {}
  for {set chain [expr {12 * $index}]} {$chain < 12 * ($index + 1)} {incr chain} {
    lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set_io_pin_constraint -region left:$low-$high \
    -pin_names [concat [port_names "req${index}_*"] [port_names $chains]]
}

# Results
# rsp0 is placed at the south and rsp3, from the farthest slice, nearest the notch. The last 16 um under
# the notch are left free of pins, for the wires that turn east along its edge.
set band [expr {($notch_y - 18) / 4}]
for {set index 0} {$index < 4} {incr index} {
  set low [expr {2 + $index * $band}]
  set high [expr {2 + ($index + 1) * $band - 1}]
  set_io_pin_constraint -region right:$low-$high -pin_names [port_names "rsp${index}_*"]
}

# Core clock, reset and scan enable
# They enter on the west edge in the channel between u_slice1 and u_slice2, the middle of the slice column,
# which shortens the way to the slices' clock pins and so the whole core tree, which waits for the slices'
# own insertion delay, and the reset's way to the per-pipe synchronizers.
set lower [[$block findInst u_slice1] getBBox]
set upper [[$block findInst u_slice2] getBBox]
set_io_pin_constraint -region left:[expr {double([$lower yMax]) / $dbu + 1}]-[expr {double([$upper yMin]) / $dbu - 1}] \
  -pin_names [port_names {clk_core rst_core_n scan_en}]

# Fabric port, fabric clock and reset, and the top's own chains
set top_chains {}
for {set chain 48} {$chain < 54} {incr chain} {
  lappend top_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -region bottom:[expr {$notch_x - 24}]-[expr {$notch_x - 2}] \
  -pin_names [port_names $top_chains]
set_io_pin_constraint -region bottom:[expr {$notch_x + 2}]-[expr {$die_width - 4}] \
  -pin_names [concat [port_names {clk_fabric rst_fabric_n}] [port_names {axi_*}]]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2

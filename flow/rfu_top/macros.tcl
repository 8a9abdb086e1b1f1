# rfu_top macros: four slices in a column on the west, the L2 in the southeast, the northeast quarter blocked

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# Macro and slice origins lie on a 2.16 um grid, the least common multiple of the row height and the M4
# track pitch, so that their M4 pins lie on the router's tracks.
set macro_grid 2.16

proc to_dbu {value} {
  global dbu
  expr {round($value * $dbu)}
}

set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_margin [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set notch_x [expr {$die_width / 2}]
set notch_y [expr {$die_height / 2}]

# West arm
# The request registers stand in a column between the west pins and the slices, and the slices' east
# pins open onto a corridor that carries the results, line requests and fills to the southeast quarter.
set slice_master [[ord::get_db] findMaster rfu_slice]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
set register_column 16.2
set corridor_min 15.0
set slice_channel 10.8
set slice_x [expr {$core_margin + $register_column}]
set corridor [expr {$notch_x - $slice_x - $slice_width}]
set slice_margin [expr {($die_height - 4 * $slice_height - 3 * $slice_channel) / 2}]
if {$corridor < $corridor_min || $slice_margin < 2 * $core_margin} {
  error [format "macros: a %.3f x %.3f um slice leaves a %.2f um corridor and %.2f um at the ends; resize the die" \
    $slice_width $slice_height $corridor $slice_margin]
}
puts [format "macros: slice %.3f x %.3f um, corridor %.2f um, channels %.2f um" $slice_width $slice_height $corridor $slice_channel]

# Northeast quarter
# The die must be a rectangle, so the texture filter block's quarter is taken out of the L by hand:
# its rows are shortened to the west arm, and it gets a placement blockage and an obstruction on every
# layer. On M1 and M2 the obstruction starts one row inside the quarter, to leave the rails of the last
# full row whole. Above them it starts at the corner itself, since a sliver of free tracks there drew the
# corridor's wires into the notch and overflowed.
set notch_lx [to_dbu $notch_x]
set notch_ly [to_dbu [snap_up $notch_y $row_height]]
set notch_ux [to_dbu $die_width]
set notch_uy [to_dbu $die_height]
set inset [to_dbu $row_height]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $notch_ly} continue
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {($notch_lx - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$site getWidth]
}
odb::dbBlockage_create $block $notch_lx $notch_ly $notch_ux $notch_uy
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set margin [expr {[$layer getName] in {M1 M2} ? $inset : 0}]
  odb::dbObstruction_create $block $layer [expr {$notch_lx + $margin}] [expr {$notch_ly + $margin}] $notch_ux $notch_uy
}

# Slices
# u_slice0 sits at the south and each next slice one channel above; all are R0, so the request pins face west.
for {set index 0} {$index < 4} {incr index} {
  set inst [$block findInst u_slice$index]
  set y [expr {$slice_margin + $index * ($slice_height + $slice_channel)}]
  $inst setOrient R0
  $inst setLocation [to_dbu $slice_x] [to_dbu [snap_up $y $macro_grid]]
  $inst setPlacementStatus FIRM
}

# L2 macros
# Every L2 macro is R0 with its pins on the west edge, facing the L2 logic. The four tag arrays stand in one
# column and the data arrays in two columns east of it, each with a channel in front of its pins. The band
# south of them is left to the fabric engine, and the strip east of them to the result registers.
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

set tags [macros_of fakeram7_256x34]
set datas [macros_of fakeram_256x128]
set l2_south [expr {$core_margin + 75.6}]
set tag_x [expr {$notch_x + 40.0}]
set tag_pitch 48.6
set data_channel 16.2
set data_pitch 97.2
set data_x [list \
  [expr {$tag_x + 8.93 + $data_channel}] \
  [expr {$tag_x + 8.93 + 2 * $data_channel + 16.72}]]

foreach inst $tags index {0 1 2 3} {
  $inst setOrient R0
  $inst setLocation [to_dbu [snap_up $tag_x $site_width]] [to_dbu [snap_up [expr {$l2_south + $index * $tag_pitch}] $macro_grid]]
  $inst setPlacementStatus FIRM
}
foreach inst $datas index {0 1 2 3} {
  set column [expr {$index / 2}]
  set x [lindex $data_x $column]
  set y [expr {$l2_south + ($index % 2) * $data_pitch}]
  $inst setOrient R0
  $inst setLocation [to_dbu [snap_up $x $site_width]] [to_dbu [snap_up $y $macro_grid]]
  $inst setPlacementStatus FIRM
}

# Keep-outs
# Soft blockages over the channels in front of each data macro hold the placer back from packing logic
# into the pin mouths, where global routing would otherwise overflow.
foreach inst $datas {
  set box [$inst getBBox]
  set keepout [odb::dbBlockage_create $block [expr {[$box xMin] - [to_dbu 6.48]}] [$box yMin] [$box xMin] [$box yMax]]
  $keepout setSoft
}

# The gaps between the tag arrays carry the data macros' address and data wires east, so they hold no
# cells either.
set tag_boxes [lsort -integer -index 1 [lmap inst $tags { set box [$inst getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]]
foreach lower [lrange $tag_boxes 0 end-1] upper [lrange $tag_boxes 1 end] {
  set gap [odb::dbBlockage_create $block [lindex $lower 0] [lindex $lower 3] \
    [to_dbu [lindex $data_x 0]] [lindex $upper 1]]
  $gap setSoft
}

# The results, line requests and fills of the two northern slices run down the corridor and turn east
# under the notch, so its mouth and the strip along the notch's south edge are kept free of placed
# logic as well.
set slice_right [expr {$slice_x + $slice_width}]
set mouth_reach 32.4
set mouth [odb::dbBlockage_create $block [to_dbu $slice_right] [expr {$notch_ly - [to_dbu $mouth_reach]}] \
  $notch_lx [expr {$notch_ly + [to_dbu $mouth_reach]}]]
$mouth setSoft
set under_notch [odb::dbBlockage_create $block $notch_lx [expr {$notch_ly - [to_dbu 5.4]}] \
  [to_dbu [expr {$notch_x + 2 * $mouth_reach}]] $notch_ly]
$under_notch setSoft

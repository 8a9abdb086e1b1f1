# A hand-off LEF read in the router after the kit's technology LEF
# env: TECH_LEF, HANDOFF_LEF, MASTER

read_lef $::env(TECH_LEF)
read_lef $::env(HANDOFF_LEF)

set master [[ord::get_db] findMaster $::env(MASTER)]
if {$master eq "NULL"} {
    puts "read_lef: no macro $::env(MASTER) in $::env(HANDOFF_LEF)"
    exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Obstructions by layer
set layers {}
foreach obstruction [$master getObstructions] {
    dict incr layers [[$obstruction getTechLayer] getName]
}
set signal 0
set supply 0
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} { incr supply } else { incr signal }
}
puts [format "read_lef: %s %.3f x %.3f um, %d signal and %d supply pins, obstructions %s" \
    [$master getName] [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
    $signal $supply $layers]

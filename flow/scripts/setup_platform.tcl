# Run-time copy of the ASAP7 platform, without the withdrawn 256x64 macro
# usage: tclsh setup_platform.tcl FLOW_PLATFORM_DIR OUTPUT_DIR MODEL_DIR

lassign $argv source target models
if {$source eq "" || $target eq "" || $models eq ""} {
    puts stderr "usage: setup_platform.tcl FLOW_PLATFORM_DIR OUTPUT_DIR MODEL_DIR"
    exit 2
}
if {![file isdirectory $source]} {
    puts stderr "setup_platform: no platform at $source"
    exit 1
}

set withdrawn fakeram_256x64

# Fresh copy
file delete -force $target
file mkdir [file dirname $target]
file copy $source $target

# Withdrawn views
set dropped 0
foreach folder {lef lib/NLDM lib/CCS verilog gds} {
    foreach view [glob -nocomplain -directory $target/$folder ${withdrawn}.*] {
        file delete $view
        incr dropped
    }
}
puts "setup_platform: dropped $dropped views of $withdrawn"

# Own macro models replace the kit's, whose fakeram models OR the written
# data and whose register-file model has the wrong ports.
foreach model [glob -directory $models *.v] {
    set name [file rootname [file tail $model]]
    foreach old [glob -nocomplain -directory $target/verilog $name.v $name.sv] {
        file delete $old
    }
    file copy $model $target/verilog/$name.v
}

# M8 and M9 have no resistance in the platform, which stops the power-grid
# analysis of a grid that reaches them. Values from the extraction rules.
set rc [open $target/setRC.tcl a]
puts $rc "set_layer_rc -layer M8 -resistance 8.4E-03"
puts $rc "set_layer_rc -layer M9 -resistance 8.9E-03"
close $rc

# Nothing of the withdrawn shape may remain
set left [exec find $target -name "*${withdrawn}*"]
if {$left ne ""} {
    puts stderr "setup_platform: still present: $left"
    exit 1
}
puts "setup_platform: $target ready"

# Fill, netlist, parasitics and final timing

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]

# Every port that switches reaches its logic through a buffer.
set unbuffered [unbuffered_ports [ord::get_db_block]]
if {[llength $unbuffered]} {
    error "final: [llength $unbuffered] ports with no buffer: $unbuffered"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database and DEF go out before extraction, which drops the router's patches.
source [file join [file dirname [info script]] save.tcl]
write_verilog -remove_cells $::env(FILL_CELLS) $results/6_final.v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $results/6_final_pg.v

# Parasitics, read back for each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner $corners {
    read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $results/6_final.spef
}

source [file join [file dirname [info script]] report.tcl]
report_clock_skew
report_clock_skew -hold

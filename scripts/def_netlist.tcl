# Verilog netlist of a layout DEF for the checks, without taps and fill
# env: LEFS, DEF, NETLIST

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)

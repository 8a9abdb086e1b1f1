# Netlist of a layout database for the equivalence check
# env: STAGE_INPUT (database), EQUIV_NETLIST, EQUIV_COMPARED, SCAN_OUT_PORT

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# Taps, fill and decaps have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)

# The RTL ties the scan outputs, so the compared copy drops them
foreach term [$block getBTerms] {
    if {[string match "$::env(SCAN_OUT_PORT)*" [$term getName]]} {
        # Port nets are do-not-touch in the layout; this copy is never written back.
        [$term getNet] setDoNotTouch 0
        odb::dbBTerm_destroy $term
    }
}
write_verilog -remove_cells $physical $::env(EQUIV_COMPARED)

# Reopen the previous stage's database with timing
# env: STAGE_INPUT (database), SDC_FILE

source [file join [file dirname [info script]] load.tcl]
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

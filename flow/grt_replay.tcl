# libraries and the clock-tree database as the flow's global route reads them
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_db $::env(RESULTS)/4_cts.odb
read_sdc $::env(RESULTS)/4_cts.sdc
source $platform/setRC.tcl

# The SRAM diodes come from the hook of the release that built the database, because the
# diodes and the cells they move decide the route.
source $::env(ANTENNA_TCL)
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source [file dirname [info script]]/fastroute.tcl

pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)

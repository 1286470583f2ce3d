# mode
# shift.sdc sets sdc_mode to shift and reads this file, so that both modes share one set of constraints
if {![info exists sdc_mode]} {
  set sdc_mode func
}
set shift [expr {$sdc_mode eq "shift"}]

# clocks
# the tester runs both clocks at 50 ns in shift mode
create_clock -name core_clk -period [expr {$shift ? 50.0 : 8.3166}] [get_ports core_clk]
create_clock -name fabric_clk -period [expr {$shift ? 50.0 : 25.0}] [get_ports fabric_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test controls
# Both are held low in functional operation. In shift mode they are held high, so that the resets
# come straight from their pins and every scan register takes its scan input.
set_case_analysis $shift [get_ports test_mode]
set_case_analysis $shift [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets
# Each budget counts from the mean clock arrival at the registers. Minimum delays are 0, and in shift
# mode every port has 10 ns.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

proc port_budget {direction clock budget ports} {
  if {$::shift} {
    set budget 10.0
  }
  set_${direction}_delay {*}$clock -max $budget $ports
  set_${direction}_delay {*}$clock -min 0.0 $ports
}

# hit bus and level-1 accept
port_budget input $core 3.0 [get_ports {hit_data[*] hit_valid hit_first}]
port_budget input $core 4.0 [get_ports l1a]

# candidates
port_budget output $core 3.5 [get_ports {cand_valid cand_first[*] cand_second[*]}]

# readout stream
port_budget input $core 4.2 [get_ports ro_ready]
port_budget output $core 4.2 [get_ports {ro_valid ro_data[*] ro_last}]

# ahb-lite
port_budget input $fabric 11.0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
port_budget output $fabric 10.0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# scan chains
# chains 0 to 7 run on core_clk and chain 8 on fabric_clk
set core_chains {0 1 2 3 4 5 6 7}
port_budget input $core 3.0 [get_ports [lmap chain $core_chains {string cat scan_in\[ $chain \]}]]
port_budget output $core 3.5 [get_ports [lmap chain $core_chains {string cat scan_out\[ $chain \]}]]
port_budget input $fabric 3.0 [get_ports {scan_in[8]}]
port_budget output $fabric 3.5 [get_ports {scan_out[8]}]

# crossing bound
# Every path between the clocks and from the reset pins is held to one core_clk period less its setup
# uncertainty. Hold is not checked there, because each receiving register is a synchronizer or waits for one.
set crossing_bound 8.0

# resets
# Both resets are asynchronous, and their release is timed at the synchronizers behind the pins.
# In shift mode the pins reach every register's reset through the bypass muxes. The tester holds
# them deasserted while the chains shift and moves them only between shifts, on an edge of its own
# 50 ns cycle. The bound of one core period is kept in that mode as well, which is tighter than the
# tester needs but leaves the reset trees a single target in both modes.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]

# core reset into the fabric domain
# the core reset status enters a two-register synchronizer on fabric_clk that no reset clears
set core_reset [get_cells {u_core_reset.released*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $core_reset -to [get_clocks fabric_clk]
set_false_path -hold -from $core_reset -to [get_clocks fabric_clk]

# ahb-lite handshake
# request and acknowledge each enter a two-register synchronizer of the other clock
set request_sync [get_cells {u_registers.u_request_sync.stage*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fabric_clk] -to $request_sync
set_false_path -hold -from [get_clocks fabric_clk] -to $request_sync
set acknowledge_sync [get_cells {u_slave.u_acknowledge_sync.stage*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks core_clk] -to $acknowledge_sync

# held transfer
# Address, direction and write data are loaded no later than the request rises and hold until the
# acknowledge falls. The core uses them only once the request has passed its synchronizer.
set held_transfer [get_cells {u_slave.held_address* u_slave.held_write*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $held_transfer -to [get_clocks core_clk]
set_false_path -hold -from $held_transfer -to [get_clocks core_clk]

# read data and error flag
# Both are captured in the core before the acknowledge rises, and the slave loads them only once the
# acknowledge has passed its synchronizer.
set read_result [get_cells {u_registers.read_data* u_registers.read_error*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $read_result -to [get_clocks fabric_clk]
set_false_path -hold -from $read_result -to [get_clocks fabric_clk]

# Falcon-RPL constraints

# Mode, which func.sdc and shift.sdc set before they source this file
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# Clocks
set core_period 1111
set apb_period 10000
if {$sdc_mode eq "shift"} {
  set core_period $shift_period
  set apb_period $shift_period
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Ports by interface
set ingress_inputs [get_ports {in_valid in_data[*] in_last in_bytes[*] cl_valid cl_port[*] cl_slice[*] cl_profile[*] cl_last}]
set ingress_outputs [get_ports {in_ready cl_ready}]
set egress_inputs [get_ports out_ready]
set egress_outputs [get_ports {out_valid out_data[*] out_bytes[*] out_last out_port[*]}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
# Port pair 16 carries the apb_clk scan chain, the others core_clk chains
set test_inputs [get_ports {scan_en test_mode}]
set test_outputs {}
for {set index 0} {$index < 34} {incr index} {
  if {$index != 16} {
    lappend test_inputs {*}[get_ports "scan_in\[$index\]"]
    lappend test_outputs {*}[get_ports "scan_out\[$index\]"]
  }
}
set apb_test_inputs [get_ports {scan_in[16]}]
set apb_test_outputs [get_ports {scan_out[16]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk apb_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]
set_load 8 $egress_outputs
set_load 8 $egress_inputs

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM macros by 10%, because their Liberty has a typical view only. The delay
# derate covers clock to read data, and the check derate the setup and hold times at their
# inputs, whose early factor sets the hold requirement.
set macro_masters [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macro_masters
set_timing_derate -late -cell_delay 1.10 $macro_masters
set_timing_derate -early -cell_check 1.10 $macro_masters
set_timing_derate -late -cell_check 1.10 $macro_masters

# Port budgets
set west_budget 445
set east_budget 720
set apb_budget 5000
set test_budget 555
set reset_budget 0
if {$sdc_mode eq "shift"} {
  set west_budget 5000
  set east_budget 5000
  set test_budget 5000
  set reset_budget 5000
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# Ingress and copy list, west edge
set_input_delay -max $west_budget {*}$core_outside $ingress_inputs
set_input_delay -min 0 {*}$core_outside $ingress_inputs
set_output_delay -max $west_budget {*}$core_outside $ingress_outputs
set_output_delay -min 0 {*}$core_outside $ingress_outputs

# Egress, east edge
set_input_delay -max $east_budget {*}$core_outside $egress_inputs
set_input_delay -min 0 {*}$core_outside $egress_inputs
set_output_delay -max $east_budget {*}$core_outside $egress_outputs
set_output_delay -min 0 {*}$core_outside $egress_outputs

# APB, north edge
set_input_delay -max $apb_budget {*}$apb_outside $apb_inputs
set_input_delay -min 0 {*}$apb_outside $apb_inputs
set_output_delay -max $apb_budget {*}$apb_outside $apb_outputs
set_output_delay -min 0 {*}$apb_outside $apb_outputs

# Test ports, north edge
set_input_delay -max $test_budget {*}$core_outside $test_inputs
set_input_delay -min 0 {*}$core_outside $test_inputs
set_output_delay -max $test_budget {*}$core_outside $test_outputs
set_output_delay -min 0 {*}$core_outside $test_outputs
set_input_delay -max $test_budget {*}$apb_outside $apb_test_inputs
set_input_delay -min 0 {*}$apb_outside $apb_test_inputs
set_output_delay -max $test_budget {*}$apb_outside $apb_test_outputs
set_output_delay -min 0 {*}$apb_outside $apb_test_outputs

# Resets, north edge
set_input_delay -max $reset_budget {*}$core_outside [get_ports core_rst_n]
set_input_delay -min 0 {*}$core_outside [get_ports core_rst_n]
set_input_delay -max $reset_budget {*}$apb_outside [get_ports apb_rst_n]
set_input_delay -min 0 {*}$apb_outside [get_ports apb_rst_n]

# Bound each reset port to one period of its own clock past its budget, and drop its hold
# check. Both resets assert asynchronously, also through the ready gates to the ports, and
# are released through rpl_reset_sync, so no capture edge applies.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] [expr {$reset_budget + $core_period}]
set_max_delay -ignore_clock_latency -from [get_ports apb_rst_n] [expr {$reset_budget + $apb_period}]
# Drop the hold check of the reset ports for the same reason
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# Clock domain crossings
# Bound core_clk to apb_clk paths to one core_clk period and drop their hold check. Each
# crossing goes through rpl_sync, and its data is held while the request is high.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] $core_period
# Drop the hold check of the core_clk to apb_clk crossings for the same reason
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Bound apb_clk to core_clk paths in the same way
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk] $core_period
# Drop the hold check of the apb_clk to core_clk crossings for the same reason
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Test ports in the flow
if {$sdc_mode eq "flow"} {
  # Hold test_mode low as the func mode does. Left free, it opens a path from test_mode
  # through the reset bypass to in_ready and cl_ready that exists in no mode, and that
  # path takes the timing repair.
  set_case_analysis 0 [get_ports test_mode]
  # Bound the paths of scan_en itself by the 10 ns shift period. The flow leaves it free,
  # so that shift paths get hold repair, but it changes only between test cycles.
  set_max_delay -ignore_clock_latency -from [get_ports scan_en] 10000
}

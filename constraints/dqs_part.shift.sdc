# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# TEST MODE
# Scan shift holds the enable high for the whole pattern load.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, so they take a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# PORT ELECTRICALS
if { ![info exists part_driver] } {
  set part_driver BUFx2_ASAP7_75t_R
}
if { ![info exists part_load] } {
  set part_load 5
}
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set data_inputs [get_ports {rst_n evt_* port_ok[*] pause[*] cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set data_outputs [get_ports {cmd_* cfg_ack cfg_rdata[*] port_picked[*] ready}]
if { $part_driver ne "" } {
  set_driving_cell -lib_cell $part_driver -pin Y [get_ports {clk scan_en}]
  set_driving_cell -lib_cell $part_driver -pin Y $scan_inputs
  set_driving_cell -lib_cell $part_driver -pin Y $data_inputs
}
set_load $part_load $scan_outputs
set_load $part_load $data_outputs

# PORT BUDGETS
# The chains of a partition run from the top's scan pins over buffered wires of up to
# 500 um. Half of the 10 ns shift cycle covers that wire on each side of the partition.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 5000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 5000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Functional ports keep their functional budgets, which the slow shift clock covers easily.
set_input_delay {*}$outside -max 600 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 600 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

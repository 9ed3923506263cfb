# CLOCK
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# TEST MODE
if { [info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE] } {
  # Sign-off holds scan_en low in this mode. The flow leaves it free, so that the shift
  # paths through the scan inputs get hold repair along with the functional ones.
  set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, so they take a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# PORT ELECTRICALS
# An abstract is written with part_driver set to an empty string, so that no driving cell
# enters its arcs.
if { ![info exists part_driver] } {
  set part_driver BUFx2_ASAP7_75t_R
}
if { ![info exists part_load] } {
  set part_load 5
}
set data_inputs [get_ports {rst_n scan_en scan_in[*] evt_* port_ok[*] pause[*] cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set data_outputs [get_ports {scan_out[*] cmd_* cfg_ack cfg_rdata[*] port_picked[*] ready}]
if { $part_driver ne "" } {
  set_driving_cell -lib_cell $part_driver -pin Y $data_inputs
  set_driving_cell -lib_cell $part_driver -pin Y [get_ports clk]
}
set_load $part_load $data_outputs

# PORT BUDGETS
# Every data port meets a relay register of the top in the north strip. Its clock to output
# and the wire of up to about 60 um to the partition's pins take 600 ps of the 1176 ps cycle,
# and the same on the way back, which leaves 576 ps to the partition on each side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 600 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 600 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

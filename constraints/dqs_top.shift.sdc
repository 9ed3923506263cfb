# CLOCKS
# Both clock ports run the scan shift at 100 MHz with their rising edges aligned.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name aclk -period 10000 -waveform {0 5000} [get_ports aclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The FIFO macros have a typical view only, so they are taken 10% either way at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PARTITION PIN SLEW
# The partitions' timing views carry no transition limit on their pins, and each partition is
# signed off with a BUFx2 at its inputs. The cells' own 320 ps limit is set on the whole design,
# so that the wires from the north strip to the partitions' pins are held to it too.
set_max_transition 320 [current_design]

# QM AND EGRESS PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set qm_inputs [get_ports -filter {direction == input} {qs_* dq_*}]
set qm_outputs [get_ports -filter {direction == output} {qs_* dq_*}]
set_input_delay {*}$core -max 590 $qm_inputs
set_input_delay {*}$core -min 0 $qm_inputs
set_output_delay {*}$core -max 590 $qm_outputs
set_output_delay {*}$core -min 0 $qm_outputs

set egress_inputs [get_ports -filter {direction == input} eg_*]
set egress_outputs [get_ports -filter {direction == output} eg_*]
set_input_delay {*}$core -max 470 $egress_inputs
set_input_delay {*}$core -min 0 $egress_inputs
set_output_delay {*}$core -max 470 $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs

# AXI PORTS
set axi [at_mean_arrival aclk]
set axi_inputs [get_ports -filter {direction == input} axi_*]
set axi_outputs [get_ports -filter {direction == output} axi_*]
set_input_delay {*}$axi -max 1060 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1060 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# SCAN PORTS
# The tester drives and samples the chains at 100 MHz and keeps 3 ns of each 10 ns cycle on its
# side, which leaves more than the first and last stage of any chain need. Chain 3 runs on aclk,
# whose edges fall on clk's, so every chain is timed against clk. scan_en is not held here, so its
# distribution to every scan flop and clock gate is timed at the same budget; the tester switches
# it between shift and capture.
set_input_delay {*}$core -max 3000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core -max 3000 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 3000 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# RESETS
# The input delays only give the reset pins a clock for check_setup. The bounds below replace them.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock aclk [get_ports arst_n]
# rst_n is asserted and released asynchronously and is taken by a two-stage synchronizer on clk. The
# bound is the functional one, since the pin's wire does not change with the mode, and hold does not
# apply to it.
set_max_delay -ignore_clock_latency 1176 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# arst_n is asynchronous in the same way and is taken by a two-stage synchronizer on aclk, so its
# wire keeps the functional bound of one aclk cycle and has no hold check.
set_max_delay -ignore_clock_latency 2352 -from [get_ports arst_n]
set_false_path -hold -from [get_ports arst_n]

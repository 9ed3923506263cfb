# CLOCKS
# aclk is divided from clk outside the block with rising edges aligned, so both start at zero and
# clk to aclk paths are timed as one synchronous system.
create_clock -name clk -period 1176 -waveform {0 588} [get_ports clk]
create_clock -name aclk -period 2352 -waveform {0 1176} [get_ports aclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Sign-off holds scan_en low, as in functional operation.
if { [info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE] } {
  set_case_analysis 0 [get_ports scan_en]
}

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
# Sign-off holds scan_en low above. The flow leaves it free and timed as a clk input, so that hold
# is repaired on the shift paths along with the functional ones. Its distribution is timed in
# shift mode.
set_input_delay {*}$core -max 100 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# The tester drives and samples the chains at the QM ports' budget. Chain 3 runs on aclk, whose
# rising edges fall on clk's, so every chain is timed against clk.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core -max 590 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 590 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# RESETS
# The input delays only give the reset pins a clock for check_setup. The bounds below replace them.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock aclk [get_ports arst_n]
# rst_n is asserted and released asynchronously and is taken by a two-stage synchronizer on clk. The
# bound keeps the pin's wire to both stages within one clk cycle, and hold does not apply to it.
set_max_delay -ignore_clock_latency 1176 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# arst_n is asynchronous in the same way and is taken by a two-stage synchronizer on aclk, so its
# wire is bound to one aclk cycle and has no hold check.
set_max_delay -ignore_clock_latency 2352 -from [get_ports arst_n]
set_false_path -hold -from [get_ports arst_n]

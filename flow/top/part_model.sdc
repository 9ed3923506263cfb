# CLOCK
# No driving cell or load is set, since write_timing_model would count them into every arc. The
# top sets its own.
create_clock -name clk -period 1176 [get_ports clk]

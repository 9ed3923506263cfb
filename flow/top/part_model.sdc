# Partition clock for its timing views, without drivers or loads; the top applies its own.
create_clock -name clk -period 1176 [get_ports clk]

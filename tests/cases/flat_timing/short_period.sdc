set channel [open constraints/dqs_top.func.sdc]
set constraints [read $channel]
close $channel

# clk shortened to 300 ps
if {![regsub {create_clock -name clk -period 1176 -waveform \{0 588\}} $constraints \
    {create_clock -name clk -period 300 -waveform {0 150}} constraints]} {
  error "no clk definition to shorten in constraints/dqs_top.func.sdc"
}
eval $constraints

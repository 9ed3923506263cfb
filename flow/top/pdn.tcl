# SUPPLY NETS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# CORE GRID
# Rails exist only in the strips, where the rows are. M7 straps cross the partitions' M6 pins and
# the FIFO macros, and the M8 and M9 mesh carries the supply from the feed points on M9.
define_pdn_grid -name {top} -voltage_domains {CORE}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M7} -width {0.544} -spacing {2.156} -pitch {5.4} -offset {1.2}
# M8 and M9 carry no signals, so their straps are as wide as the rules allow without extra cut
# rules (under 1.805 um) and 1.0 um apart. Each partition draws about 89 mA from this mesh, and
# with 1.6 um straps 21.6 and 25 um apart an IR estimate on top-place-4 put 77 mV on the
# partitions' pins, against 31 mV with these.
add_pdn_stripe -grid {top} -layer {M8} -width {1.8} -spacing {1.0} -pitch {5.6} -offset {2.0}
add_pdn_stripe -grid {top} -layer {M9} -width {1.8} -spacing {1.0} -pitch {5.6} -offset {2.0}
add_pdn_connect -grid {top} -layers {M1 M2}
# The stack from the rails to the M7 straps gets V6 arrays 34 nm apart by default, where the rules
# want 45 (V6.S.1-2-3), so its cuts are spread. Each stack is also cut to two columns. A stack as
# wide as the strap put a 0.5 um pad on M3 to M6 at every rail under every strap, which closed
# about a fifth of the strip's vertical tracks, and the last violations of top-route-6 were M3
# shorts against those pads.
add_pdn_connect -grid {top} -layers {M2 M7} -cut_pitch {0.08 0.08} -max_columns 2
add_pdn_connect -grid {top} -layers {M7 M8}
# Default via arrays break the spacing of V8 (gds/wires at sign-off), so the cuts are spread.
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114}

# PARTITIONS
# The partitions' supply pins are on M6 and join the M7 straps. pdngen's V6 arrays stand 34 nm
# apart where the rules want 45 (V6.S.1-2-3), so the cut pitch is given.
# The halo is half of the rows' 1.08 um, since pdngen draws no rail stack inside it, and the
# rail along the partitions' north edge lies 1.08 um from them (top-signoff-2: 49 mV on it).
define_pdn_grid -name {partition} -voltage_domains {CORE} -macro -cells {dqs_part} \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid {partition} -layers {M6 M7} -cut_pitch {0.34 0.08}

# COMMAND FIFOS
# The macros' supply pins are M4 bars across their width, reached from the M7 straps by stacked vias.
define_pdn_grid -name {fifo} -voltage_domains {CORE} -macro -cells {fakeregfile_64x64} \
  -halo {0.432 0.432 0.432 0.432}
add_pdn_connect -grid {fifo} -layers {M4 M7} -cut_pitch {0.34 0.08}

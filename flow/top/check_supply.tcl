# SUPPLY PINS
set block [ord::get_db_block]
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ne "POWER" && $type ne "GROUND" } {
      continue
    }
    if { [$iterm getNet] eq "NULL" } {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $loose] > 0 } {
  error "[llength $loose] supply pins are on no net: [lrange $loose 0 9]"
}

# RAIL STACKS
source $::env(TOP_FLOW_DIR)/thin_stacks.tcl

# GRID
# The top has no supply pins, since it is fed at points on M9, so no terminals are required.
foreach net {VDD VSS} {
  set errors $::env(REPORTS_DIR)/grid_$net.rpt
  file delete $errors
  if { ![check_power_grid -net $net -floorplanning -dont_require_terminals -error_file $errors] } {
    error "$net fails check_power_grid, see $errors"
  }
  if { [file exists $errors] && [file size $errors] > 0 } {
    error "$net has unconnected grid parts, see $errors"
  }
}

# FEED POINTS
source $::env(TOP_FLOW_DIR)/feed_points.tcl

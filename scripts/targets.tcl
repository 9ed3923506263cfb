set limits {
  utilization 52
  utilization_tolerance 2
  channel_max 12
  slvt_max 35
}
set failures 0

proc report { name passed value limit source } {
  global failures
  set verdict [expr { $passed ? "PASS" : "FAIL" }]
  if { !$passed } {
    incr failures
  }
  puts [format "%-4s %-12s %-26s limit %-16s %s" $verdict $name $value $limit $source]
}

# A check that stops with an error counts as failed.
proc check { name limit body } {
  if { [catch { uplevel #0 $body } message] } {
    report $name 0 "not measured" $limit $message
  }
}

# LIMITS
# A limits file holds lines of a name and a value and replaces the limits above.
if { [info exists ::env(TARGETS_LIMITS)] && $::env(TARGETS_LIMITS) ne "" } {
  set channel [open $::env(TARGETS_LIMITS)]
  foreach line [split [read $channel] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if { $line eq "" } {
      continue
    }
    if { [llength $line] != 2 || ![dict exists $limits [lindex $line 0]] ||
         ![string is double -strict [lindex $line 1]] } {
      puts "FAIL limits       cannot read \"$line\" in $::env(TARGETS_LIMITS)"
      exit 1
    }
    dict set limits {*}$line
  }
  close $channel
  puts "Limits from $::env(TARGETS_LIMITS)"
}

# DATABASES
proc database_path { variable } {
  if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
    error "$variable is not set"
  }
  set path $::env($variable)
  if { ![file exists $path] } {
    error "no database at $path"
  }
  return $path
}

proc read_block { path } {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# Taps, fillers and decaps carry no logic and are left out of every count.
proc logic_cell { master } {
  set type [$master getType]
  return [expr { [string match CORE* $type] &&
                 $type ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} }]
}

# STARTING UTILIZATION
# The target is held on the synthesized netlist, on which the core was sized. The floorplan's
# timing repair has already grown the cells, and its figure is shown beside it.
proc logic_area { block } {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [logic_cell $master] } {
      set area [expr { $area + [$master getWidth] * double([$master getHeight]) }]
    }
  }
  return $area
}

check utilization "[dict get $limits utilization]% +/- [dict get $limits utilization_tolerance]" {
  set synth_path [database_path TARGETS_PART_SYNTH_ODB]
  set floorplan_path [database_path TARGETS_PART_FLOORPLAN_ODB]
  set block [read_block $floorplan_path]
  set core [$block getCoreArea]
  set core_area [expr { ([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin]) }]
  set actual [expr { 100.0 * [logic_area [read_block $synth_path]] / $core_area }]
  set floorplan [expr { 100.0 * [logic_area $block] / $core_area }]
  set target [dict get $limits utilization]
  set tolerance [dict get $limits utilization_tolerance]
  report utilization [expr { abs($actual - $target) <= $tolerance }] \
    [format "%.1f%% (%.1f%% floorplan)" $actual $floorplan] "$target% +/- $tolerance" \
    "$synth_path on $floorplan_path"
}

# CHANNELS BETWEEN PARTITIONS
check channels "[dict get $limits channel_max] um" {
  set path [database_path TARGETS_TOP_ODB]
  set block [read_block $path]
  set dbu [$block getDbUnitsPerMicron]
  set gaps {}
  for { set index 0 } { $index < 3 } { incr index } {
    set west [$block findInst u_part$index]
    set east [$block findInst u_part[expr { $index + 1 }]]
    if { $west eq "NULL" || $east eq "NULL" } {
      error "u_part$index or u_part[expr { $index + 1 }] is missing"
    }
    lappend gaps [expr { ([[$east getBBox] xMin] - [[$west getBBox] xMax]) / double($dbu) }]
  }
  set widest [tcl::mathfunc::max {*}$gaps]
  set narrowest [tcl::mathfunc::min {*}$gaps]
  set limit [dict get $limits channel_max]
  report channels [expr { $widest <= $limit && $narrowest > 0 }] \
    [join [lmap gap $gaps { format %.3f $gap }] " "] "$limit um" \
    $path
}

# SLVT SHARE
foreach {level variable} {part TARGETS_PART_ODB top TARGETS_TOP_ODB} {
  check slvt_$level "[dict get $limits slvt_max]%" {
    set path [database_path $variable]
    set block [read_block $path]
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if { [logic_cell $master] } {
        incr cells
        if { [string match *_SL [$master getName]] } {
          incr slvt
        }
      }
    }
    if { $cells == 0 } {
      error "no standard cells in $path"
    }
    set share [expr { 100.0 * $slvt / $cells }]
    set limit [dict get $limits slvt_max]
    report slvt_$level [expr { $share <= $limit }] [format "%.1f%% (%d of %d)" $share $slvt $cells] \
      "$limit%" $path
  }
}

exit [expr { $failures ? 1 : 0 }]

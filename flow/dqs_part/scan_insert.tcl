# SCAN FLOPS
# Yosys maps every register to DFFHQN, whose scan twin SDFH has the same drive and only QN, so
# the chains invert at each flop. The swap keeps the instance name and its three nets. Until
# the chains are stitched after global placement, each SI takes its own flop's QN, which keeps
# the pin timed and puts no pull on placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_([RLS]L?)$} $master_name -> drive flavor] } {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if { $net ne "NULL" } {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if { [dict get $nets QN] eq "NULL" } {
      dict set nets QN [odb::dbNet_create $block "${name}_QN"]
      [$scan_inst findITerm QN] connect [dict get $nets QN]
    }
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
  } elseif { [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] &&
             ![string match ICG* $master_name] } {
    lappend left "[$inst getName] ($master_name)"
  }
}
puts "Scan: $swapped flops swapped to SDFH"
foreach entry $left {
  utl::warn FLW 902 "Register without scan twin: $entry"
}

# CLOCK GATE TEST ENABLE
set gates 0
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set test_pin [$inst findITerm SE]
    if { [$test_pin getNet] ne $scan_enable } {
      $test_pin disconnect
      $test_pin connect $scan_enable
    }
    incr gates
  }
}
puts "Scan: $gates clock gates take scan_en as test enable"

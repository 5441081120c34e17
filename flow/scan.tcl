# Scan flop swap

source flow/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(FLOW_INPUT)

# Find the scan enable
set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $enable_net
}

# Swap every plain flop for the scan flop of the same drive and Vt
# The scan flop has two pins more, so it replaces the flop under the same name: D, CLK and QN keep
# their nets, SE joins the scan enable, and SI stays open until the chains are stitched by
# location after placement. Flops with an asynchronous reset have no scan twin and stay off the
# chains.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![string match ${scan_plain_prefix}* $master_name]} {
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_name [string map [list $scan_plain_prefix $scan_flop_prefix] $master_name]
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "no scan flop $scan_name for [$inst getName]"
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "Swapped $swapped flops for scan flops"
puts "Registers left off the chains: [llength $kept]"
foreach name $kept {
  puts "  $name"
}
set report [open $::env(FLOW_REPORTS)/scan_unscanned.txt w]
puts $report [join $kept \n]
close $report

write_db $::env(FLOW_OUTPUT)

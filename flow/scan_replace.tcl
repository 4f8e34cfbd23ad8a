# Plain flops to scan flops

# OpenROAD's scan_replace fails on ASAP7, so the swap is done here. Every
# DFFHQNxN becomes SDFHxN of the same threshold, with SE on scan_en. SI is
# stitched after global placement. The reset synchronizers keep their flops
# with the asynchronous clear, which have no scan twin.

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
  error "scan_replace: port scan_en drives no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive threshold]} {
    continue
  }
  if {[regexp {^u_(core|ring)_reset\.} [$inst getName]]} continue

  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$threshold"]
  if {$scan_master eq "NULL"} {
    error "scan_replace: no SDFHx${drive}_ASAP7_75t_$threshold for [$inst getName]"
  }

  # The scan twin has two more pins, so it is a new instance that takes
  # over the name, place and nets of the old one.
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

# Clock gates from synthesis
# flow/synth.tcl ties their SE low. In shift every gate must pass the
# clock, as the RTL gates do.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_pin [$inst findITerm SE]
  set test_net [$test_pin getNet]
  if {$test_net eq $scan_enable_net} continue
  $test_pin disconnect
  $test_pin connect $scan_enable_net
  if {$test_net ne "NULL" && [llength [$test_net getITerms]] == 1} {
    set tie [[lindex [$test_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $test_net
  }
  incr gates
}
puts "scan_replace: $gates clock gates from synthesis put on scan_en"

puts "scan_replace: $swapped flops swapped to scan flops"
if {$swapped == 0} {
  error "scan_replace: no flop to swap"
}

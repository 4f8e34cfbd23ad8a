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

puts "scan_replace: $swapped flops swapped to scan flops"
if {$swapped == 0} {
  error "scan_replace: no flop to swap"
}

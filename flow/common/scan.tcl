# Scan flop swap

# Replace every DFFHQN with the SDFH of the same drive and threshold voltage.
# OpenROAD's scan_replace crashes on this kit, and dbInst swapMaster refuses a
# master with more pins, so each flop is created anew under its old name. SE
# goes to the scan enable net. Until the chains are stitched, SI takes the
# flop's own QN, which loads each output as the next flop of a chain will and
# keeps the SI checks off the D paths.
proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach flop [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$flop getMaster] getName] -> drive flavour]} continue
    set name [$flop getName]
    set data [[$flop findITerm D] getNet]
    set clock [[$flop findITerm CLK] getNet]
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "${name}.qn"]
    }
    $flop rename "${name}.plain"

    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    [$scan_flop findITerm D] connect $data
    [$scan_flop findITerm SI] connect $output
    [$scan_flop findITerm SE] connect $enable_net
    [$scan_flop findITerm CLK] connect $clock
    [$scan_flop findITerm QN] connect $output
    odb::dbInst_destroy $flop
    incr swapped
  }
  global_connect
  return $swapped
}

# Count flops by kind: scan, plain, and any other sequential cell but clock gates
proc count_flops {} {
  set counts [dict create scan 0 plain 0 other 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
      dict incr counts scan
    } elseif {[string match DFF* $name]} {
      dict incr counts plain
    } elseif {[regexp {^(SDF|DHL|DLL|DFF)} $name]} {
      dict incr counts other
    }
  }
  return $counts
}

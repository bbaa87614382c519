# Chains that stitching must refuse

# Hand the chain report two bad chains of a placed top: one that mixes a clk flop with a
# ring_clk flop, and one that ends on a synchronizer's first stage. Stitching must stop with
# FLW-0061 and name both.
#
#   FAULT_ODB=build/wce_top/5_place.odb FAULT_OUT=/tmp/scan_fault \
#     openroad -no_init -no_splash -exit tests/faults/scan_stitch_bad_chains.tcl

source flow/common/stitch.tcl
file mkdir $::env(FAULT_OUT)
read_db $::env(FAULT_ODB)
set block [ord::get_db_block]

# Find one flop of each domain and a synchronizer first stage in the clk domain
set flops [scan_flops]
set core_flop ""
set ring_flop ""
set sync_flop ""
foreach flop $flops {
  set name [$flop getName]
  if {[string match $scan_sync_first_stage $name]} {
    if {$scan_flop_clock($name) eq "clk"} {
      set sync_flop $flop
    }
  } elseif {$scan_flop_clock($name) eq "clk"} {
    set core_flop $flop
  } elseif {$scan_flop_clock($name) eq "ring_clk"} {
    set ring_flop $flop
  }
}
if {$core_flop eq "" || $ring_flop eq "" || $sync_flop eq ""} {
  utl::error FLW 68 "the database lacks a clk flop, a ring_clk flop or a synchronizer"
}

# Report the bad chains
set origin [list 0 0]
scan_report [list \
  [list 0 - - [list $core_flop $ring_flop] $origin $origin] \
  [list 1 - - [list $core_flop $sync_flop] $origin $origin]] $::env(FAULT_OUT)/bad_chains.rpt

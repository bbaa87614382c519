# Scan chain with one SI cut

# Read a stitched database, tie one flop's SI back to its own QN as the scan swap left it, and
# write the faulty database and its netlist. The floorplan check must then fail the chain items
# and the scan shift simulation the chain through that flop.
#
#   FAULT_ODB=build/wce_tile/5_place.odb FAULT_OUT=/tmp/scan_fault \
#     openroad -no_init -no_splash -exit tests/faults/scan_chain_cut_si.tcl
#   TILE=build/wce_tile PLACED_ODB=/tmp/scan_fault/cut_si.odb \
#     openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
#   SCAN_LEVELS=tile SCAN_TILE_NETLIST=/tmp/scan_fault/cut_si.v bash scripts/scan_shift.sh

set out $::env(FAULT_OUT)
file mkdir $out
read_db $::env(FAULT_ODB)
set block [ord::get_db_block]

# Pick the first flop by name whose SI comes from another flop
set names [lsort [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
set victim ""
foreach name $names {
  set flop [$block findInst $name]
  set si [$flop findITerm SI]
  set own [[$flop findITerm QN] getNet]
  if {[$si getNet] ne "NULL" && [$si getNet] ne $own} {
    set victim $flop
    break
  }
}
if {$victim eq ""} {
  utl::error FLW 69 "no stitched flop found"
}

# Cut it
set si [$victim findITerm SI]
puts "cutting SI of [$victim getName], was on [[$si getNet] getName]"
$si disconnect
$si connect [[$victim findITerm QN] getNet]

write_db $out/cut_si.odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/cut_si.v

# Net names apart from cell names
#
# The clock trunk names each net as the cell that drives it (flow/top/clock.tcl). OpenSTA reads
# a SPEF node "name:index" as a pin of the cell of that name, so the extracted networks of such
# nets lose their inner nodes, and Yosys does not read a netlist in which a wire and a cell share
# a name. Each net that shares a cell's name takes the suffix _net.
proc rename_instance_named_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new ${name}_net
    if {[$block findNet $new] ne "NULL"} {
      utl::error FLW 31 "cannot rename net $name: $new exists"
    }
    $net rename $new
    incr renamed
  }
  return $renamed
}

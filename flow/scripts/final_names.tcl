# The resizer names a driver's new net after the driving instance, and a net
# with an instance's name cannot be written as Verilog. Such nets are renamed
# before the final database is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] == "NULL" } {
    continue
  }
  set new_name "${name}_net"
  while { [$block findNet $new_name] != "NULL" } {
    append new_name "_"
  }
  $net rename $new_name
  incr renamed
}
puts "Final names: $renamed nets renamed"

# Verilog cannot declare a net and an instance of one name, and the tree's own buffers gave
# their output nets the buffer's name up to run 017. Such a net is renamed before the final
# netlist is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] == "NULL" } {
    continue
  }
  set new_name ${name}_net
  while { [$block findNet $new_name] != "NULL" } {
    append new_name _
  }
  $net rename $new_name
  incr renamed
}
utl::info FLW 970 "$renamed nets renamed apart from the instance of the same name"

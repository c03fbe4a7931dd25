# the platform gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021), so
# they take the values of the extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# net names
# The cfg_clk chain gave each link's output net the link's own name. A net that shares its name
# with an instance cannot be written as Verilog that Yosys reads back, and the SPEF's pin names
# become ambiguous, so such nets take a suffix before the final database is written.
set renamed 0
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_y"
    incr renamed
  }
}
utl::info FLW 970 "renamed $renamed nets that shared an instance's name"

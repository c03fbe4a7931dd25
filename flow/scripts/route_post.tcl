set block [ord::get_db_block]

# net names
# Each chain link's output net carries the link's own name, which the trim's SPEF would make
# ambiguous, so such nets take a suffix first.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_y"
    incr renamed
  }
}
utl::info FLW 983 "renamed $renamed nets that shared an instance's name"

# cfg_clk chain trim and threshold swaps
# The chain behind cfg_clk is sized on placement estimates, which misjudge core_clk's long tree
# by tens of picoseconds, so once routed it is trimmed on extracted parasitics, and the paths
# that still miss setup or hold take other threshold flavours. Extraction drops the router's
# patch wires from the database it runs on, so cfg_trim.tcl measures a written copy in a
# session of its own, and only its threshold swaps come back. The flavours share one layout,
# so no wire changes.
write_db $::env(RESULTS_DIR)/5_2_route_untrimmed.odb
file delete $::env(RESULTS_DIR)/5_2_route_trim.swaps
exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $::env(PSE_FLOW)/cfg_trim.tcl \
  >@ stdout 2>@ stderr
set swapped 0
set swaps [open $::env(RESULTS_DIR)/5_2_route_trim.swaps]
foreach line [split [string trim [read $swaps]] \n] {
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 986 "$name is not in the routed database"
  }
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr swapped
  }
}
close $swaps
utl::info FLW 987 "$swapped cells changed threshold flavour on extracted parasitics"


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
proc measure {pass} {
  set ::env(PSE_TRIM_PASS) $pass
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $::env(PSE_FLOW)/cfg_trim.tcl \
    >@ stdout 2>@ stderr
  unset ::env(PSE_TRIM_PASS)
}
proc apply_swaps {file_name} {
  set block [ord::get_db_block]
  set swapped 0
  set swaps [open $file_name]
  foreach line [split [string trim [read $swaps]] \n] {
    # split at white space, not read as a Tcl list, which would drop the backslashes that flat
    # names carry before brackets
    lassign [regexp -all -inline {\S+} $line] name master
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
}
file delete $::env(RESULTS_DIR)/5_2_route_trim.swaps $::env(RESULTS_DIR)/5_2_route_trim.slew
measure trim
apply_swaps $::env(RESULTS_DIR)/5_2_route_trim.swaps

# slew
# The trim session lists the nets whose extracted slew comes within 10% of the library's limit.
# Each is split in two here (slew_split.tcl) and only the changed nets are routed again; a second
# session then mends setup and hold on the split layout and lists what is still near the limit.
source $::env(PSE_FLOW)/slew_split.tcl
if {[slew_split::apply $::env(RESULTS_DIR)/5_2_route_trim.slew $::env(REPORTS_DIR)/5_2_slew_split_drc.rpt] > 0} {
  write_db $::env(RESULTS_DIR)/5_2_route_split.odb
  file delete $::env(RESULTS_DIR)/5_2_route_split.swaps $::env(RESULTS_DIR)/5_2_route_split.slew
  measure split
  apply_swaps $::env(RESULTS_DIR)/5_2_route_split.swaps
  set file [open $::env(RESULTS_DIR)/5_2_route_split.slew]
  set left [string trim [read $file]]
  close $file
  if {$left ne ""} {
    utl::warn FLW 1045 "nets still over $::env(PSE_SLEW_SPLIT_PS) ps after the split: [join [split $left \n] {, }]"
  }
}

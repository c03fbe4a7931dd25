source $::env(SCRIPTS_DIR)/load.tcl

# inputs
set input_odb $::env(ECO_INPUT_ODB)
set patch $::env(ECO_PATCH)
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $input_odb
log_cmd read_sdc $::env(ECO_INPUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $patch

# Slack is estimated from placement alone, before and after, because the new nets have no
# wires until the detailed route.
proc report_slack {when} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    utl::info FLW 1004 [format "%s, %s corner on placement estimates: setup WNS %.1f ps, hold WNS %.1f ps" \
      $when $corner [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
}
report_slack "before the ECO"

# Flat names read from Verilog keep their brackets escaped in the database, and new cells and
# nets are named the same way.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 990 "instance $name is not in the database"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc signal_net {net} {
  return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# an input port's logic hangs on its port buffer
proc port_source {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 991 "port $name is not in the database"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

set new_nets [dict create]
proc eco_net {name} {
  global new_nets
  if {![dict exists $new_nets $name]} {
    dict set new_nets $name [odb::dbNet_create [ord::get_db_block] [db_name $name]]
  }
  return [dict get $new_nets $name]
}

proc source_net {ref} {
  lassign $ref kind name pin
  switch -- $kind {
    pin {
      set iterm [[find_inst $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[[$iterm getInst] getName]_$pin"]
        $iterm connect $net
      }
      return $net
    }
    port {
      return [port_source $name]
    }
    net {
      return [eco_net $name]
    }
  }
  utl::error FLW 992 "unknown source $ref"
}

# state before the ECO
set fill_masters $::env(FILL_CELLS)
set places [dict create]
set fill {}
set fill_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_masters} {
    lappend fill [list [plain_name [$inst getName]] $master {*}[$inst getLocation] [$inst getOrient]]
    lappend fill_cells $inst
    continue
  }
  dict set places [$inst getName] [list $master [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[signal_net $net]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Fill comes back after routing by name, except where a new cell stands, so that only the
# fill around new cells differs from the start. Decap goes now and filler cells stay, locked,
# until the new cells are legalised, so that new cells take only sites freed from decap.
set file [open $::env(RESULTS_DIR)/6_0_eco_fill.txt w]
puts $file [join $fill \n]
close $file
set decap_cells 0
set filler_cells {}
foreach inst $fill_cells {
  if {[string match DECAP* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr decap_cells
  } else {
    lappend filler_cells $inst
  }
}
utl::info FLW 993 "[llength $fill] fill cells recorded, $decap_cells decap cells removed"

log_cmd global_route -start_incremental

proc new_cell {master name} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 1003 "no master $master for $name"
  }
  return [odb::dbInst_create [ord::get_db_block] $cell [db_name $name]]
}

# new logic
set added {}
foreach cell $eco_cells {
  lassign $cell name master inputs outputs
  set inst [new_cell $master $name]
  lappend added $inst
  foreach {pin net} $outputs {
    [$inst findITerm $pin] connect [eco_net $net]
  }
}
foreach cell $eco_cells {
  lassign $cell name master inputs outputs
  set inst [find_inst $name]
  foreach {pin ref} $inputs {
    [$inst findITerm $pin] connect [source_net $ref]
  }
}

# new registers as scan flops; clock, scan enable and scan input follow placement
set registers {}
foreach cell $eco_registers {
  lassign $cell name master inputs outputs
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    set master SDFHx${drive}_ASAP7_75t_$flavour
  } elseif {![string match ICG* $master]} {
    utl::error FLW 994 "new register $name is a $master, which has no scan twin"
  }
  set inst [new_cell $master $name]
  lappend added $inst
  lappend registers [list $inst $inputs]
  foreach {pin net} $outputs {
    [$inst findITerm $pin] connect [eco_net $net]
  }
}
foreach entry $registers {
  lassign $entry inst inputs
  foreach {pin ref} $inputs {
    if {$pin ni {CLK SE}} {
      [$inst findITerm $pin] connect [source_net $ref]
    }
  }
}

# changed endpoints
set released {}
foreach connection $eco_reconnections {
  lassign $connection name pin ref
  set net [source_net $ref]
  if {$name eq ""} {
    set bterm [$block findBTerm $pin]
    set old [$bterm getNet]
    set driver [driver_of $old]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      set iterm [[$driver getInst] findITerm A]
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
    } else {
      $bterm disconnect
      $bterm connect $net
    }
  } else {
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  if {$old ne "NULL"} {
    lappend released [$old getName]
  }
}

# Removed registers leave their chain: the next stage takes the removed flop's scan input.
set chain_edits {}
foreach name $eco_removed_registers {
  set inst [find_inst $name]
  set scan_input [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  foreach load [$output getITerms] {
    if {[$load getInst] eq $inst} {
      continue
    }
    if {[[$load getMTerm] getName] ne "SI" && ![is_buffer [$load getInst]]} {
      utl::error FLW 995 "removed register $name still drives [[$load getInst] getName]"
    }
    $load disconnect
    $load connect $scan_input
  }
  foreach iterm [$inst getITerms] {
    if {[signal_net [$iterm getNet]]} {
      lappend released [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
  lappend chain_edits "remove [plain_name $name]"
}

# dead logic
# The work list holds names, because a net can be destroyed while it is still listed.
set removed 0
while {[llength $released] > 0} {
  set net [$block findNet [lindex $released end]]
  set released [lrange $released 0 end-1]
  if {![signal_net $net] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set used 1
      }
    }
    foreach iterm [$inst getITerms] {
      if {[signal_net [$iterm getNet]] && [llength [[$iterm getNet] getBTerms]] > 0} {
        set used 1
      }
    }
    if {$used} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [signal_net [$iterm getNet]]} {
        lappend released [[$iterm getNet] getName]
      }
    }
    if {[dict exists $places [$inst getName]]} {
      incr removed
    }
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 996 "[llength $added] cells added, $removed cells of the start swept as dead logic, [llength $eco_removed_registers] registers removed"

# Each new cell starts at the mean of the cells that it connects to, new cells taking the
# estimate of the round before, and the legaliser then takes it to the nearest free sites.
set estimates [dict create]
foreach inst $added {
  dict set estimates $inst {}
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![signal_net $net] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ([$iterm isInputSignal] && ![$other isOutputSignal])} {
          continue
        }
        if {[dict exists $estimates $neighbour]} {
          if {[dict get $estimates $neighbour] ne ""} {
            lappend points [dict get $estimates $neighbour]
          }
        } else {
          lappend points [centre $neighbour]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend points [list [$box xMin] [$box yMin]]
      }
    }
    if {[llength $points] > 0} {
      set x 0
      set y 0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      dict set estimates $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
}
set core [$block getCoreArea]
foreach inst $added {
  set point [dict get $estimates $inst]
  if {$point eq ""} {
    utl::error FLW 997 "new cell [$inst getName] connects to nothing placed"
  }
  set master [$inst getMaster]
  set x [expr {min(max([lindex $point 0] - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([lindex $point 1] - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# legalisation of the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $estimates $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
log_cmd check_placement -verbose
set displacement 0
set worst 0
set box {}
foreach inst $added {
  lassign [centre $inst] x y
  set moved [distance [list $x $y] [dict get $estimates $inst]]
  set displacement [expr {$displacement + $moved}]
  set worst [expr {max($worst, $moved)}]
  if {$box eq ""} {
    set box [list $x $y $x $y]
  }
  set box [list [expr {min([lindex $box 0], $x)}] [expr {min([lindex $box 1], $y)}] \
    [expr {max([lindex $box 2], $x)}] [expr {max([lindex $box 3], $y)}]]
}
if {[llength $added] > 0} {
  utl::info FLW 998 [format "new cells %.2f um from their estimates on average, %.2f um at most, within (%s) um" \
    [expr {$displacement / double([llength $added]) / $dbu}] [expr {$worst / double($dbu)}] \
    [join [lmap value $box {format %.1f [expr {$value / double($dbu)}]}] " "]]
}

# Each input of a new cell that reads a net of the start takes the nearest tap of that net's
# buffer tree, so that the tree's root carries no long new wire. A far load on the root of the
# reset tree slows every clock gate enable behind it.
proc buffer_tree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst] && [[$iterm getMTerm] getName] eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {[signal_net $output] && [llength [$output getBTerms]] == 0 && $output ni $nets} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

set own_nets [dict create]
foreach net [dict values $new_nets] {
  dict set own_nets $net 1
}
set retapped 0
foreach inst $added {
  set here [centre $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || ![signal_net $net] || [dict exists $own_nets $net]
        || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set best $net
    set best_distance ""
    foreach tap [buffer_tree $net] {
      set driver [driver_of $tap]
      if {$driver eq "NULL"} {
        continue
      }
      set gap [distance $here [centre [$driver getInst]]]
      if {$best_distance eq "" || $gap < $best_distance} {
        set best $tap
        set best_distance $gap
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr retapped
    }
  }
}
utl::info FLW 1005 "$retapped inputs of new cells moved to a nearer tap of their net's buffer tree"

# port of the clock or scan enable behind a net, through the tree's buffers and clock gates
proc source_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# leaf nets of a clock source: nets under it through tree buffers alone that reach a sink
proc clock_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst] && [[$iterm getMTerm] getName] eq "A"} {
        if {[[$inst findITerm Y] getNet] ne "NULL"} {
          lappend queue [[$inst findITerm Y] getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $current
    }
  }
  return $leaves
}

# registers clocked by a leaf net, clock gates aside
proc leaf_registers {net} {
  set count 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential] && ![$master isBlock]
        && ![string match ICG* [$master getName]]} {
      incr count
    }
  }
  return $count
}

# the eco_room target's radius, x plus y from the new flop to the leaf's buffer
set leaf_radius 20.0

# nearest sink of the same kind as a new register on a set of nets
proc nearest_sink {inst nets pin} {
  set best ""
  set best_distance ""
  set here [centre $inst]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other eq $inst || [[$iterm getMTerm] getName] ne $pin || [$iterm isOutputSignal]} {
        continue
      }
      set gap [distance $here [centre $other]]
      if {$best eq "" || $gap < $best_distance} {
        set best $iterm
        set best_distance $gap
      }
    }
  }
  return [list $best $best_distance]
}

# clock leaves, scan enables and chains of the new registers
set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $estimates $inst]} {
    dict lappend flops [source_port [[$inst findITerm CLK] getNet]] $inst
  }
}
foreach entry $registers {
  lassign $entry inst inputs
  set source [source_net [dict get $inputs CLK]]
  set leaves [clock_leaves $source]
  if {[llength $leaves] == 0} {
    set leaves [list $source]
  }
  lassign [nearest_sink $inst $leaves CLK] sink gap
  set leaf [expr {$sink eq "" ? $source : [$sink getNet]}]

  # The leaf with the fewest registers within the leaf radius takes the new flop, so that no
  # leaf goes over the cluster size. Without one in reach the nearest sink's leaf takes it. With
  # ECO_LEAF_CHOICE at register, leaves that clock only clock-gate clones are left out, as
  # eco_room leaves them out, and the nearest register leaf is taken when none is in reach.
  set register_only [expr {[env_var_exists_and_non_empty ECO_LEAF_CHOICE] && $::env(ECO_LEAF_CHOICE) eq "register"}]
  set best_count ""
  set nearest_leaf ""
  foreach candidate $leaves {
    set driver [driver_of $candidate]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      continue
    }
    set count [leaf_registers $candidate]
    if {$register_only && $count == 0} {
      continue
    }
    set reach [distance [centre $inst] [centre [$driver getInst]]]
    if {$nearest_leaf eq "" || $reach < $nearest_reach} {
      set nearest_leaf $candidate
      set nearest_reach $reach
    }
    if {$reach > $leaf_radius * $dbu} {
      continue
    }
    if {$best_count eq "" || $count < $best_count || ($count == $best_count && $reach < $best_reach)} {
      set leaf $candidate
      set best_count $count
      set best_reach $reach
    }
  }
  if {$best_count eq "" && $register_only && $nearest_leaf ne ""} {
    set leaf $nearest_leaf
    utl::warn FLW 998 [format "%s: no register leaf within %.0f um, the nearest, %.1f um away, taken" \
      [$inst getName] $leaf_radius [expr {$nearest_reach / double($dbu)}]]
  } elseif {$best_count eq ""} {
    utl::warn FLW 998 "[$inst getName]: no ungated leaf within $leaf_radius um, nearest sink's leaf taken"
  }
  set fanout [llength [$leaf getITerms]]
  [$inst findITerm CLK] connect $leaf
  utl::info FLW 999 [format "%s: clock from leaf %s (%d pins, %d registers before), nearest sink %.1f um away" \
    [$inst getName] [$leaf getName] $fanout [expr {[leaf_registers $leaf] - 1}] \
    [expr {$gap eq "" ? -1 : $gap / double($dbu)}]]

  if {[string match ICG* [[$inst getMaster] getName]]} {
    [$inst findITerm SE] connect [source_net [dict get $inputs SE]]
    continue
  }
  set port [source_port $leaf]
  if {![dict exists $flops $port]} {
    utl::error FLW 1000 "no scan flop on the clock of port $port"
  }
  set nearest ""
  set nearest_distance ""
  foreach flop [dict get $flops $port] {
    set gap [distance [centre $inst] [centre $flop]]
    if {$nearest eq "" || $gap < $nearest_distance} {
      set nearest $flop
      set nearest_distance $gap
    }
  }
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]

  # The new flop goes in ahead of its nearest flop of the same clock: it takes that flop's
  # scan input, and its own output becomes that flop's scan input.
  set scan_input [$nearest findITerm SI]
  set previous [$scan_input getNet]
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "[$inst getName]_QN"]
  }
  $scan_input disconnect
  [$inst findITerm SI] connect $previous
  $scan_input connect [[$inst findITerm QN] getNet]
  lappend chain_edits "insert [plain_name [$inst getName]] before [plain_name [$nearest getName]]"
  utl::info FLW 1001 [format "%s: scan chain of %s, ahead of %s %.1f um away" [$inst getName] $port \
    [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
}
set file [open $::env(RESULTS_DIR)/6_0_eco_chains.txt w]
puts $file [join $chain_edits \n]
close $file

# Repair of the ECO's own logic
# Every cell and net of the start is marked dont_touch while repair_design runs, so that it
# sizes and buffers the new logic alone and the clock tree is never touched. repair_timing is
# not run, because it works from the design's worst endpoints, which are the start's own on
# placement estimates, and it only spins on those once they cannot be touched.
set ours [dict create]
foreach inst $added {
  dict set ours [$inst getName] 1
}
dict for {name net} $new_nets {
  dict set own_nets $net 1
}

proc eco_slack {when} {
  set setup ""
  set hold ""
  foreach pin [eco_endpoints] {
    set max [get_property $pin slack_max]
    set min [get_property $pin slack_min]
    if {[string is double -strict $max] && ($setup eq "" || $max < $setup)} {
      set setup $max
    }
    if {[string is double -strict $min] && ($hold eq "" || $min < $hold)} {
      set hold $min
    }
  }
  utl::info FLW 1020 [format "%s, endpoints of the ECO's nets: setup WNS %s ps, hold WNS %s ps" $when \
    [expr {$setup eq "" ? "-" : [format %.1f $setup]}] [expr {$hold eq "" ? "-" : [format %.1f $hold]}]]
}

# register and macro data pins on the ECO's nets, and the scan inputs of the new registers
proc eco_endpoints {} {
  global eco_prefix registers
  set pins {}
  foreach net [get_nets -quiet ${eco_prefix}_*] {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [catch {$iterm getInst} inst]} {
        continue
      }
      set master [$inst getMaster]
      if {([$master isSequential] || [$master isBlock]) && [[$iterm getMTerm] getName] ni {CLK SE}} {
        lappend pins $pin
      }
    }
  }
  foreach entry $registers {
    set inst [lindex $entry 0]
    foreach cell [get_cells -quiet [string map {\\ {} [ ? ] ?} [$inst getName]]] {
      if {[sta::sta_to_db_inst $cell] ne $inst} {
        continue
      }
      foreach pin [get_pins -of_objects $cell] {
        if {[[[sta::sta_to_db_pin $pin] getMTerm] getName] eq "SI"} {
          lappend pins $pin
        }
      }
    }
  }
  return [lsort -unique $pins]
}

proc place_at {inst point} {
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
}

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
estimate_parasitics -placement
eco_slack "before repair"

# A net of the start with new loads far from all of its own pins gets an isolation buffer
# beside its driver for them, so that the start's paths on that net keep their load.
set isolation_distance [expr {20 * $dbu}]
set isolated 0
foreach net [$block getNets] {
  if {![signal_net $net] || [dict exists $own_nets $net]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || [dict exists $ours [[$driver getInst] getName]]} {
    continue
  }
  set loads {}
  set places_of_start {}
  foreach iterm [$net getITerms] {
    if {![dict exists $ours [[$iterm getInst] getName]]} {
      lappend places_of_start [centre [$iterm getInst]]
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      lappend loads $iterm
    }
  }
  set far {}
  set farthest 0
  foreach iterm $loads {
    set here [centre [$iterm getInst]]
    set gap [tcl::mathfunc::min {*}[lmap point $places_of_start {distance $here $point}]]
    if {$gap > $isolation_distance} {
      lappend far $iterm
      set farthest [expr {max($farthest, $gap)}]
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  incr isolated
  set buffer [new_cell BUFx2_ASAP7_75t_R ${eco_prefix}_isolation_$isolated]
  set output [odb::dbNet_create $block ${eco_prefix}_isolation_${isolated}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $output
  }
  place_at $buffer [[$driver getInst] getLocation]
  lappend added $buffer
  dict set ours [$buffer getName] 1
  dict set own_nets $output 1
  utl::info FLW 1021 [format "%s: isolation buffer for %d new loads, the farthest %.1f um from the net's own pins" \
    [$net getName] [llength $far] [expr {$farthest / double($dbu)}]]
}
utl::info FLW 1022 "$isolated nets of the start isolated from their new loads"

set frozen_insts {}
set frozen_nets {}
foreach inst [$block getInsts] {
  if {![dict exists $ours [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend frozen_insts $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $own_nets $net] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend frozen_nets $net
  }
}
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design_helper
foreach inst $frozen_insts {
  $inst setDoNotTouch 0
}
foreach net $frozen_nets {
  $net setDoNotTouch 0
}

# Cells and nets that the repair made are named after the ECO.
set repaired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] || [dict exists $ours $name] || [[$inst getMaster] isFiller]} {
    continue
  }
  incr repaired
  $inst rename ${eco_prefix}_repair_$repaired
  lappend added $inst
  dict set ours [$inst getName] 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[signal_net $net] && ![dict exists $pins_before [$net getName]] && ![dict exists $own_nets $net]} {
      $net rename ${eco_prefix}_repair_${repaired}_[[$iterm getMTerm] getName]
      dict set own_nets $net 1
    }
  }
}
estimate_parasitics -placement
eco_slack "after repair_design, which added $repaired cells"

# hold repair
# A delay cell goes in front of each endpoint of the ECO that is short of the hold margin, as
# long as the pin keeps setup room for it, one cell a pin in each round.
set delay_cell BUFx2_ASAP7_75t_R
set delay_room [expr {$setup_margin + 40}]
set delayed 0
set no_room [dict create]
for {set round 0} {$round < 16} {incr round} {
  set short {}
  foreach pin [eco_endpoints] {
    set min [get_property $pin slack_min]
    if {[string is double -strict $min] && $min < $hold_margin} {
      lappend short $pin
    }
  }
  set inserted 0
  foreach pin $short {
    if {[dict exists $no_room $pin]} {
      continue
    }
    set max [get_property $pin slack_max]
    if {[string is double -strict $max] && $max < $delay_room} {
      dict set no_room $pin 1
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    incr delayed
    incr inserted
    set cell [new_cell $delay_cell ${eco_prefix}_hold_$delayed]
    set output [odb::dbNet_create $block ${eco_prefix}_hold_${delayed}_net]
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
    place_at $cell [[$iterm getInst] getLocation]
    lappend added $cell
    dict set ours [$cell getName] 1
    dict set own_nets $output 1
  }
  if {$inserted == 0} {
    break
  }
  estimate_parasitics -placement
}
utl::info FLW 1023 "$delayed delay cells for hold on the ECO's endpoints, [dict size $no_room] pins without setup room"

# legalisation of every cell of the ECO again, on sites freed from decap
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $ours [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
log_cmd check_placement -verbose
estimate_parasitics -placement
eco_slack "after repair"

# decap under the cells of the ECO, which is not restored
set spans [dict create]
foreach inst $added {
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set removed_decap [dict create]
set decap_sites 0
set under_filler 0
foreach record $fill {
  lassign $record name master x y orient
  if {![dict exists $spans $y]} {
    continue
  }
  set right [expr {$x + [[[ord::get_db] findMaster $master] getWidth]}]
  foreach span [dict get $spans $y] {
    if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
      if {[string match DECAP* $master]} {
        dict incr removed_decap $master
        incr decap_sites [expr {($right - $x) / $site_width}]
      } else {
        incr under_filler
      }
      break
    }
  }
}
set decap_removed [expr [join [concat 0 [dict values $removed_decap]] +]]
utl::info FLW 1024 "decap removed under the ECO's cells: $decap_removed cells, $decap_sites sites ([join [lmap {master cells} $removed_decap {format "%d %s" $cells $master}] ", "]), $under_filler filler cells"
if {$under_filler > 0} {
  utl::warn FLW 1025 "$under_filler filler cells lie under cells of the ECO"
}

# Filler goes as well now, so that routing sees the same rows as in the start.
foreach inst $filler_cells {
  odb::dbInst_destroy $inst
}

# nets whose pins changed
set touched [dict create]
foreach net [$block getNets] {
  if {![signal_net $net]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# result against the start
set moved 0
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name]} {
    incr count
    if {[dict get $places $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      incr moved
    }
  }
}
set file [open $::env(RESULTS_DIR)/6_0_eco_added.txt w]
puts $file [join [lmap inst $added {$inst getName}] \n]
close $file
set report [open $::env(REPORTS_DIR)/6_0_eco_patch.rpt w]
foreach inst $added {
  puts $report "added [plain_name [$inst getName]] [[$inst getMaster] getName] [$inst getLocation]"
}
foreach name [lsort [dict keys $touched]] {
  puts $report "rerouted [plain_name $name]"
}
dict for {master cells} $removed_decap {
  puts $report "decap removed $cells $master"
}
puts $report "decap removed $decap_removed cells, $decap_sites sites"
close $report
utl::info FLW 1002 [format "%d cells added, %d removed, %d of the %d kept cells moved or changed, %d nets rerouted" \
  [llength $added] [expr {[dict size $places] - $count}] $moved $count [dict size $touched]]

orfs_write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb

report_slack "after the ECO"
report_checks -path_delay max -format full_clock_expanded
set new_logic [get_cells -quiet ${eco_prefix}_*]
if {[llength $new_logic] > 0} {
  report_checks -path_delay max -through $new_logic -format full_clock_expanded -fields {slew cap fanout}
  report_checks -path_delay min -through $new_logic -format full_clock_expanded
}

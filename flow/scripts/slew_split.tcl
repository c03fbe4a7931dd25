# Slew repair on the extracted layout
# Repair before routing judges slew on estimates with a 20% margin, and a long net with many
# loads can still come out over the library's limit once extracted (run r10: one 105-pin net,
# 0.342 ns against 0.32 at the fast corner). The wire, not the driver, makes that slew, so a
# stronger flavour of the driver does not mend it. slew_split::over lists, in a session with
# extracted parasitics, the nets whose pins come within the margin of the limit at any loaded
# corner; slew_split::apply then splits each of them in the routed database: the loads are cut
# in two halves along the longer side of their box, and the far half takes a twin of the driver
# (same cell and inputs, so no stage is added) or, behind a register or macro, a buffer. Only the
# new cell is placed, with every other cell held, and only the nets whose pins changed are
# routed again.

namespace eval slew_split {}

# Pins over the given slew limit (ps) at any loaded corner, as {pin slew} at the pin's worst
# corner, read from the timer's own slew check with that limit set on the design.
proc slew_split::over {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set count [sta::max_slew_violation_count]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin limit slew]} {
      lappend found [list $pin $slew]
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 1030 "slew report read [llength $found] pins, the timer counts $count over $limit ps"
  }
  return $found
}

# database nets of the pins that over returned, each with its worst slew
proc slew_split::nets {pins} {
  set nets [dict create]
  foreach entry $pins {
    lassign $entry name slew
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::error FLW 1031 "slew report names $name, which the timer does not find"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      # a top-level port: its outside load is the integrator's
      utl::warn FLW 1032 "$name is a port, not split"
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set key [$net getName]
    if {![dict exists $nets $key] || [dict get $nets $key] < $slew} {
      dict set nets $key $slew
    }
  }
  return $nets
}

proc slew_split::centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits one net. Returns the new cell, or "" where the net is left (with the reason logged).
proc slew_split::split_net {net index} {
  set block [ord::get_db_block]
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    utl::warn FLW 1033 "$name is a [$net getSigType] net, not split"
    return ""
  }
  if {[llength [$net getBTerms]] > 0} {
    utl::warn FLW 1034 "$name reaches a port, not split"
    return ""
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] < 2} {
    utl::warn FLW 1035 "$name has [llength $loads] loads and no single driver to share them, not split"
    return ""
  }
  set source [$driver getInst]
  set master [$source getMaster]

  # halves along the longer side of the loads' box; the half on the driver's side stays
  set xs {}
  set ys {}
  set points [dict create]
  foreach load $loads {
    set point [slew_split::centre $load]
    dict set points $load $point
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ordered [lsort -integer -index 1 [lmap load $loads {
    list $load [lindex [dict get $points $load] $axis]
  }]]
  set half [expr {[llength $ordered] / 2}]
  set low [lmap entry [lrange $ordered 0 [expr {$half - 1}]] {lindex $entry 0}]
  set high [lmap entry [lrange $ordered $half end] {lindex $entry 0}]
  set split_at [lindex [lindex $ordered $half] 1]
  set here [lindex [slew_split::centre $driver] $axis]
  set far [expr {$here < $split_at ? $high : $low}]

  set cell_name "slew_split_${index}"
  set net_name "slew_split_${index}_net"
  set new_net [odb::dbNet_create $block $net_name]
  if {[$master isBlock] || [$master isSequential] || [llength [lsearch -all -inline -exact \
        [lmap iterm [$source getITerms] {$iterm isOutputSignal}] 1]] != 1} {
    # a register, macro or multi-output cell keeps its output; a buffer takes the far half
    set cell [[ord::get_db] findMaster $::env(PSE_SLEW_BUFFER)]
    if {$cell eq "NULL"} {
      utl::error FLW 1036 "$::env(PSE_SLEW_BUFFER) is not in the libraries"
    }
    set inst [odb::dbInst_create $block $cell $cell_name]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $new_net
    set kind "buffer $::env(PSE_SLEW_BUFFER)"
  } else {
    set inst [odb::dbInst_create $block $master $cell_name]
    foreach iterm [$source getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set twin [$inst findITerm [$mterm getName]]
      if {[$iterm isOutputSignal]} {
        $twin connect $new_net
      } else {
        $twin connect [$iterm getNet]
      }
    }
    set kind "twin of [$source getName] ([$master getName])"
  }
  set sx 0
  set sy 0
  foreach load $far {
    lassign [dict get $points $load] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    $load disconnect
    $load connect $new_net
  }
  set core [$block getCoreArea]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {round($sx / [llength $far]) - $width / 2}]
  set y [expr {round($sy / [llength $far]) - $height / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  utl::info FLW 1037 "$name: [llength $far] of [llength $loads] loads to $cell_name, a $kind"
  return $inst
}

# The router's own arguments, as the flow's routing stage gives them, with its own report.
proc slew_split::route {report} {
  set block [ord::get_db_block]
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  lappend route_args -output_drc $report -verbose 1
  # Routing can stop with DRT-1231 on a pin next to a new cell although that pin's net was
  # never touched. The nets of every instance that the log names are then unrouted too, and
  # the router runs again.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set blocked [dict create]
    foreach line [split $log \n] {
      if {![string match *DRT-1231* $line]} {
        continue
      }
      foreach word [regexp -all -inline {[^\s()]+} $line] {
        set inst [$block findInst [file dirname $word]]
        if {$inst ne "NULL"} {
          dict set blocked [$inst getName] $inst
        }
      }
    }
    if {$attempt == 3 || [dict size $blocked] == 0} {
      error $message
    }
    dict for {name inst} $blocked {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    utl::warn FLW 1038 "DRT-1231 at [dict size $blocked] instances, rerouting their nets too"
  }
}

# Splits the nets listed in a file (one database net name and its slew a line) in the routed
# database of this session and routes the changed nets again. Returns the number split.
proc slew_split::apply {list_file report} {
  set block [ord::get_db_block]
  set file [open $list_file]
  set lines [split [string trim [read $file]] \n]
  close $file
  set lines [lsearch -all -inline -not -exact $lines ""]
  if {[llength $lines] == 0} {
    utl::info FLW 1039 "no net within the slew margin on the extracted layout"
    return 0
  }

  log_cmd global_route -start_incremental
  set added {}
  set touched [dict create]
  set index 0
  foreach line $lines {
    # split at white space, not read as a Tcl list, which would drop the backslashes that flat
    # names carry before brackets
    set name [lindex [regexp -inline {^\S+} $line] 0]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 1040 "$name is not in the routed database"
    }
    incr index
    set inst [slew_split::split_net $net $index]
    if {$inst eq ""} {
      continue
    }
    lappend added $inst
    # the split net keeps its wire to the loads that left it, so it is routed again too
    dict set touched [$net getName] $net
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net ne "NULL" && [$pin_net getSigType] ni {POWER GROUND}} {
        dict set touched [$pin_net getName] $pin_net
      }
    }
  }
  if {[llength $added] == 0} {
    log_cmd global_route -end_incremental
    return 0
  }
  log_cmd global_connect

  # legalisation of the new cells alone
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # the routing stage no longer carries the placement's padding variable, whose default is 0
  set pad [expr {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT] ?
                 $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) : 0}]
  set_placement_padding -global -left $pad -right $pad
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  log_cmd check_placement

  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  log_cmd global_route -end_incremental
  slew_split::route $report
  if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    set rounds 1
    if {[repair_antennas]} {
      slew_split::route $report
    }
    while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
      repair_antennas
      slew_split::route $report
      incr rounds
    }
  }
  set file [open $report]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
  utl::info FLW 1041 "[llength $added] nets split for slew, [dict size $touched] nets routed again, $violations violations in the router's report"
  if {$violations > 0} {
    utl::error FLW 1042 "the router left $violations violations after the slew split"
  }
  return [llength $added]
}

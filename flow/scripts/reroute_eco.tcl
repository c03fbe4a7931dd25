source $::env(SCRIPTS_DIR)/load.tcl

proc setting {name default} {
  if {[env_var_exists_and_non_empty $name]} {
    return $::env($name)
  }
  return $default
}

# Lists are split at white space and not read as Tcl lists, which would drop the
# backslashes that flat names carry before brackets.
proc setting_words {name} {
  return [regexp -all -inline {\S+} [setting $name ""]]
}

# inputs
set base_results [file join [file dirname $::env(RESULTS_DIR)] base]
set input_odb [setting ECO_INPUT_ODB $base_results/6_final.odb]
set input_sdc [setting ECO_INPUT_SDC $base_results/6_final.sdc]
set reroute_names [setting_words ECO_REROUTE_NETS]
set via_moves [setting_words ECO_VIA_MOVES]
if {[llength $via_moves] % 4 != 0} {
  utl::error FLW 984 "ECO_VIA_MOVES takes a net, x, y and the new x for each move"
}

log_cmd read_db $input_odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc find_net {name} {
  global block input_odb
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ "" \[ \\\[ \] \\\]} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 980 "net $name is not in $input_odb"
  }
  return $net
}

proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set signature {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend signature [$wire getOpcode $i] [$wire getData $i]
  }
  return $signature
}

# markers of the router's checker in a box, in all and on the given nets
proc router_markers {box report names} {
  drt::check_drc -box $box -output_file $report
  set file [open $report]
  set text [read $file]
  close $file
  set all 0
  set own 0
  foreach marker [lrange [split [string map {"violation type" \x01} $text] \x01] 1 end] {
    incr all
    foreach name $names {
      if {[string first "net:$name\n" "$marker\n"] >= 0 || [string first "net:$name " $marker] >= 0} {
        incr own
        break
      }
    }
  }
  return [list $all $own]
}

# Rebuilds the wire of a net with the points of one via stack moved in x. The
# decoder gives no patch rectangles in Tcl, so those are read from the raw wire,
# where each patch is opcode 14 followed by its four offsets.
proc move_via_stack {net x_old y x_new} {
  global tech
  set wire [$net getWire]
  set patches {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {[$wire getOpcode $i] == 14} {
      lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$i + $offset}]}]
    }
  }
  set window [[$tech findLayer M4] getPitch]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  set moved 0
  while {[set opcode [$decoder next]] != 12} {
    switch -- $opcode {
      0 {
        lappend steps [list path [$decoder getLayer] [$decoder getWireType]]
      }
      4 - 5 {
        set point [expr {$opcode == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}]
        if {[lindex $point 0] == $x_old && abs([lindex $point 1] - $y) <= $window} {
          lset point 0 $x_new
          incr moved
        }
        lappend steps [list point {*}$point]
      }
      7 {
        lappend steps [list via [$decoder getTechVia]]
      }
      8 {
        lappend steps [list patch {*}[lindex $patches 0]]
        set patches [lrange $patches 1 end]
      }
      default {
        utl::error FLW 985 "[$net getName] has wire opcode $opcode, which the move does not handle"
      }
    }
  }
  if {$moved == 0} {
    utl::error FLW 986 "[$net getName] has no via at ($x_old, $y)"
  }
  odb::dbWire_destroy $wire
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach step $steps {
    set values [lrange $step 1 end]
    switch -- [lindex $step 0] {
      path {
        $encoder newPath {*}$values
      }
      point {
        $encoder addPoint {*}$values
      }
      via {
        $encoder addTechVia {*}$values
      }
      patch {
        $encoder addRect {*}$values
      }
    }
  }
  $encoder end
  return $moved
}

# placement and wiring before the ECO
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
set wires_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set wires_before [$net getName] [wire_signature $net]
  }
}

# via moves
# A pin on a macro's edge next to another macro's corner can be reachable only
# from an off-track via. The router never places one there, because it drops vias
# onto a macro pin only from inside the macro, so the via of its route is moved
# by hand and the router's checker judges the result after routing.
set edited [dict create]
set margin [ord::microns_to_dbu 2]
set boxes {}
foreach {name x y x_new} $via_moves {
  set net [find_net $name]
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  set x_new [ord::microns_to_dbu $x_new]
  set points [move_via_stack $net $x $y $x_new]
  dict set edited [$net getName] $net
  lappend boxes [list [expr {min($x, $x_new) - $margin}] [expr {$y - $margin}] \
    [expr {max($x, $x_new) + $margin}] [expr {$y + $margin}]]
  utl::info FLW 987 "[$net getName]: $points wire points moved from x [ord::dbu_to_microns $x] to [ord::dbu_to_microns $x_new] um"
}

# nets to reroute
set touched [dict create]
foreach name $reroute_names {
  set net [find_net $name]
  dict set touched [$net getName] $net
}

# detailed routing
# detailed_route works over every net of the block however few are open. On this
# block it held 24 GB at six threads, and more than 11 GB at two, early in its
# first iteration.
# Routing can stop with DRT-1231 on a pin whose net was never touched. The nets of
# every instance that the log names are then unrouted too, and the router runs again.
set violations 0
if {[dict size $touched] > 0} {
  log_cmd global_route -start_incremental
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_reroute_eco.rpt

  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  set drc_report $::env(REPORTS_DIR)/6_0_reroute_eco_drc.rpt
  lappend route_args -output_drc $drc_report -verbose 1
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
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
          dict set touched [$net getName] $net
        }
      }
    }
    utl::warn FLW 977 "DRT-1231 at [dict size $blocked] instances, rerouting their nets too"
  }
  set file [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
  utl::info FLW 989 "$violations violations in the router's report"
}

# router's checker around the moved vias
# The checker keeps the design that it read first, so it runs only after every
# edit. It also marks false errors near the edges of its box, so the markers that
# name a moved net are counted apart.
set index 0
foreach box $boxes {
  incr index
  lassign [router_markers $box $::env(REPORTS_DIR)/6_0_via_move_$index.rpt [dict keys $edited]] all own
  utl::info FLW 988 "router's checker in \{$box\}: $all markers, $own on moved nets"
}

# result against the input
set moved 0
set count 0
foreach inst [$block getInsts] {
  incr count
  set name [$inst getName]
  if {![dict exists $places $name] || [dict get $places $name] ne [list [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
    incr moved
  }
}
set report [open $::env(REPORTS_DIR)/6_0_reroute_eco.rpt w]
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [wire_signature $net]} {
    incr changed
    if {[dict exists $touched $name]} {
      puts $report "rerouted $name"
    } elseif {[dict exists $edited $name]} {
      puts $report "edited $name"
    } else {
      puts $report "changed $name"
    }
  }
}
close $report
utl::info FLW 981 [format "%d nets rerouted, %d edited, %d nets with changed wiring" \
  [dict size $touched] [dict size $edited] $changed]
utl::info FLW 982 [format "%d instances (%d before), %d added, moved or changed" \
  $count [dict size $places] $moved]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $input_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $input_sdc $::env(RESULTS_DIR)/6_final.sdc

source $::env(SCRIPTS_DIR)/load.tcl

proc setting {name default} {
  if {[env_var_exists_and_non_empty $name]} {
    return $::env($name)
  }
  return $default
}

# inputs
set base_results [file join [file dirname $::env(RESULTS_DIR)] base]
set input_odb [setting ECO_INPUT_ODB $base_results/6_final.odb]
set input_sdc [setting ECO_INPUT_SDC $base_results/6_final.sdc]
set spef_dir [setting ECO_SPEF_DIR ""]
set setup_margin [setting ECO_SETUP_MARGIN 5]
set hold_margin [setting ECO_HOLD_MARGIN 5]
set delay_cell [setting ECO_DELAY_CELL HB2xp67_ASAP7_75t_R]

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $input_odb
log_cmd read_sdc $input_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}

# parasitics
# The flow's final report extracts with the same rules as sign-off, one process corner for
# both, and writes one SPEF (ECO_SPEF). Sign-off writes one a corner and turns the divider into |
# where flat names hold a slash, so the reader takes the divider from each file. Nets that the
# repair changes are estimated from placement, because the routes that global_route rebuilds
# from the guides of a database read from disk do not always reach every pin (RSZ-0074 in
# repair_design). Extraction in this session would drop the router's patch wires from the
# database that the ECO writes, so a routed database needs its parasitics from outside.
set spef_file [setting ECO_SPEF ""]
if {$spef_file ne ""} {
  set spefs [list slow $spef_file fast $spef_file]
} elseif {$spef_dir ne ""} {
  set spefs [list slow [file join $spef_dir SS.spef] fast [file join $spef_dir FF.spef]]
} else {
  set spefs {}
}
if {[llength $spefs]} {
  foreach {corner spef} $spefs {
    if {[file mtime $spef] < [file mtime $input_odb]} {
      utl::error FLW 979 "$spef is older than $input_odb"
    }
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    log_cmd read_spef -corner $corner $spef
    sta::set_path_divider /
  }
  est::set_parasitics_src placement
} elseif {$routed > 0} {
  utl::error FLW 970 "$input_odb is routed and no parasitics were given (ECO_SPEF or ECO_SPEF_DIR)"
} else {
  utl::warn FLW 971 "$input_odb has no detailed routing, estimating parasitics from global routes"
  log_cmd estimate_parasitics -global_routing
  est::set_parasitics_src placement
}

proc report_figures {when} {
  foreach corner {slow fast} {
    utl::info FLW 972 [format "%s, %s corner: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
      $when $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  utl::info FLW 973 [format "%s: %d slew and %d capacitance violations" $when \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

report_figures "before the ECO"

# cells and connections before the repair
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

log_cmd remove_fillers
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# repair
log_cmd global_route -start_incremental
repair_design_helper
log_cmd repair_timing -setup -setup_margin $setup_margin -verbose
log_cmd repair_timing -hold -hold_margin $hold_margin -verbose

# hold endpoints left by the repair
# repair_timing -hold can give up on a few endpoints (RSZ-0064). Each of them gets a delay cell
# in front of its pin where the pin has setup room for one. The default HB2 cell takes 40 to 55 ps
# at the slow corner into a single pin, so 60 ps above the setup margin are asked for.
set delay_room [expr {$setup_margin + 60}]
set mended 0
set no_room [dict create]
for {set round 0} {$round < 3} {incr round} {
  # the paths are read before any change, which would free them
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -slack_max $hold_margin] {
    if {![[$path pin] is_top_level_port]} {
      lappend pins [get_full_name [$path pin]]
    }
  }
  set inserted 0
  foreach pin_name $pins {
    if {[dict exists $no_room $pin_name]} {
      continue
    }
    set pin [get_pins $pin_name]
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $delay_room} {
      dict set no_room $pin_name 1
      continue
    }
    incr mended
    incr inserted
    insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
      -buffer_name eco_hold_${mended}_ -net_name eco_hold_${mended}_net_
  }
  if {$inserted == 0} {
    break
  }
}
utl::info FLW 974 "$mended delay cells on hold endpoints that the repair left, [dict size $no_room] endpoints without setup room for one"

report_figures "after repair"

# changed cells
set added {}
set resized {}
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
    dict set changed $name 1
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
    dict set changed $name 1
  }
}
set removed 0
dict for {name master} $masters {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# legalisation of the changed cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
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
set moved {}
foreach inst $resized {
  if {[$inst getLocation] ne [dict get $places [$inst getName]]} {
    lappend moved $inst
  }
}
log_cmd check_placement -verbose

# nets whose pins changed or moved
set touched [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
# A threshold swap keeps the cell's layout and place, so its wires stay.
set swapped 0
foreach inst [concat $added $resized] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [$inst getLocation] eq [dict get $places $name]
      && [regsub {_ASAP7_75t_[A-Z]+$} [dict get $masters $name] {}] eq
         [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]} {
    incr swapped
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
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

report_figures "after the ECO, changed nets estimated from placement"
set report [open $::env(REPORTS_DIR)/6_0_timing_eco.rpt w]
foreach inst $added {
  puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $resized {
  puts $report "resized [$inst getName] [dict get $masters [$inst getName]] [[$inst getMaster] getName]"
}
foreach name [lsort [dict keys $touched]] {
  puts $report "rerouted $name"
}
close $report
utl::info FLW 976 [format "%d cells added, %d resized (%d threshold swaps), %d removed, %d resized cells moved, %d nets rerouted" \
  [llength $added] [llength $resized] $swapped $removed [llength $moved] [dict size $touched]]

# detailed routing
# Routing can stop with DRT-1231 on a pin next to a new cell although that pin's net was never
# touched. The nets of every instance that the log names are then unrouted too, and the router
# runs again.
if {[dict size $touched] == 0} {
  utl::info FLW 978 "no net changed, so no detailed routing"
} elseif {![env_var_equals SKIP_DETAILED_ROUTE 1]} {
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  lappend route_args -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
  set_thread_count $::env(PSE_ROUTE_THREADS)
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
}

# fill and supplies
log_cmd filler_placement $::env(FILL_CELLS)
log_cmd global_connect
log_cmd check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $input_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $input_sdc $::env(RESULTS_DIR)/6_final.sdc

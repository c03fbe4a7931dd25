source $::env(SCRIPTS_DIR)/load.tcl

# inputs
set input_sdc $::env(ECO_INPUT_SDC)
log_cmd read_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
set block [ord::get_db_block]
set db [ord::get_db]
if {![grt::have_routes]} {
  utl::error FLW 1010 "6_0_eco_grt.odb holds no global routes"
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

proc route {} {
  global block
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
    utl::warn FLW 1011 "DRT-1231 at [dict size $blocked] instances, rerouting their nets too"
  }
}

# detailed routing, then antenna repair as the flow does it
# The router sweeps every net of the block however few are open, so it takes the base's
# routing threads rather than the ECO stage's four.
set_thread_count $::env(PSE_ROUTE_THREADS)
route
set_thread_count $::env(NUM_CORES)
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set rounds 1
  if {[repair_antennas]} {
    route
  }
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    route
    incr rounds
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 1012 "the design has unrouted nets after the ECO's routing"
}

# fill
# The start's fill comes back under its own names wherever no cell of the ECO or the
# antenna repair stands, and the gaps left around those cells get new fill.
set file [open $::env(RESULTS_DIR)/6_0_eco_added.txt]
set placed [split [string trim [read $file]] \n]
close $file
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend placed [$inst getName]
  }
}
set rows [dict create]
foreach name $placed {
  if {$name eq ""} {
    continue
  }
  set box [[$block findInst $name] getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped 0
set dropped_decap 0
set file [open $::env(RESULTS_DIR)/6_0_eco_fill.txt]
foreach record [split [string trim [read $file]] \n] {
  lassign $record name master x y orient
  set cell [$db findMaster $master]
  if {[dict exists $rows $y]} {
    set right [expr {$x + [$cell getWidth]}]
    set clear 1
    foreach span [dict get $rows $y] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
        set clear 0
        break
      }
    }
    if {!$clear} {
      incr dropped
      if {[string match DECAP* $master]} {
        incr dropped_decap
      }
      continue
    }
  }
  set inst [odb::dbInst_create $block $cell [string map {[ \\[ ] \\]} $name]]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $file
log_cmd filler_placement -prefix $::env(ECO_PREFIX)_FILLER_ $::env(FILL_CELLS)
set new_fill 0
foreach inst [$block getInsts] {
  if {[string match $::env(ECO_PREFIX)_FILLER_* [$inst getName]]} {
    incr new_fill
  }
}
utl::info FLW 1013 "$restored fill cells of the start restored, $dropped under new cells ($dropped_decap of them decap), $new_fill new, around [llength $placed] cells of the ECO"
log_cmd global_connect
log_cmd check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $input_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $input_sdc $::env(RESULTS_DIR)/6_final.sdc

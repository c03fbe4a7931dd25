source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# The first pass (PSE_TRIM_PASS trim) trims the chain, mends setup and hold and lists the nets
# near the slew limit; the second (split), on the database with those nets split, mends setup
# and hold again and lists what is still near the limit. Each writes its own files.
set pass [expr {[info exists ::env(PSE_TRIM_PASS)] ? $::env(PSE_TRIM_PASS) : "trim"}]
if {$pass ni {trim split}} {
  utl::error FLW 1043 "PSE_TRIM_PASS is $pass, not trim or split"
}
set stem [dict get {trim 5_2_route_trim split 5_2_route_split} $pass]
log_cmd read_db $::env(RESULTS_DIR)/[dict get {trim 5_2_route_untrimmed.odb split 5_2_route_split.odb} $pass]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Only the project's constraints are read, with the tree built. The stage's written SDC holds
# resolved port delays with reference pins, and OpenSTA crashes once the project's file moves
# such a delay to another clock.
set ::clock_tree_built 1
read_sdc $::env(PSE_SDC)
set_propagated_clock [all_clocks]

# register means on extracted parasitics
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/$stem.spef
write_spef $spef
foreach corner {slow fast} {
  log_cmd read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

proc clock_means {clock} {
  set totals [dict create]
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    incr count
    dict for {corner time} $corners {
      dict set totals $corner [expr {([dict exists $totals $corner] ? [dict get $totals $corner] : 0) + $time}]
    }
  }
  return [dict map {corner total} $totals {expr {$total / $count * 1e12}}]
}

set core_means [clock_means core_clk]
set corners [dict keys $core_means]
set cfg_pins [dict keys [dict get [::clock_arrival::latencies [::clock_arrival::macros]] cfg_clk]]
proc cfg_offsets {} {
  sta::worst_slack_cmd max
  set totals [dict create]
  foreach pin $::cfg_pins {
    dict for {corner time} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] cfg_clk] {
      dict set totals $corner [expr {([dict exists $totals $corner] ? [dict get $totals $corner] : 0) + $time}]
    }
  }
  return [lmap corner $::corners {
    expr {[dict get $totals $corner] / [llength $::cfg_pins] * 1e12 - [dict get $::core_means $corner]}
  }]
}
proc worst_of {offsets} {
  tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]
}

set links [lsort -dictionary [lmap inst [$block getInsts] {
  if {![string match cfg_clk_delay_* [$inst getName]]} {
    continue
  }
  set inst
}]]
if {[llength $links] == 0} {
  utl::error FLW 980 "no cfg_clk chain link found"
}

# flavours of each link with the same footprint and pins
proc flavours {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem]} {
    return {}
  }
  set found {}
  foreach vt {R L SL} {
    set other [[ord::get_db] findMaster $stem$vt]
    if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
      continue
    }
    set same 1
    foreach mterm [$master getMTerms] {
      set twin [$other findMTerm [$mterm getName]]
      if {$twin eq "NULL" || [[$twin getBBox] xMin] != [[$mterm getBBox] xMin] || [[$twin getBBox] yMin] != [[$mterm getBBox] yMin]} {
        set same 0
      }
    }
    if {$same} {
      lappend found $other
    }
  }
  return $found
}

set start [cfg_offsets]
set before [lmap link $links {[$link getMaster] getName}]
set offsets $start

# Single swaps are measured and the best kept, until none improves the worst corner by 0.5 ps.
# The second pass leaves the chain as the first trimmed it.
for {set step 0} {$pass eq "trim" && $step < 3 * [llength $links]} {incr step} {
  set current [worst_of $offsets]
  set best_move ""
  set best_offsets $offsets
  foreach link $links {
    set master [$link getMaster]
    foreach other [flavours $master] {
      if {$other eq $master} {
        continue
      }
      $link swapMaster $other
      set trial [cfg_offsets]
      $link swapMaster $master
      if {[worst_of $trial] < [worst_of $best_offsets] - 0.5} {
        set best_move [list $link $other]
        set best_offsets $trial
      }
    }
  }
  if {$best_move eq ""} {
    break
  }
  [lindex $best_move 0] swapMaster [lindex $best_move 1]
  set offsets [cfg_offsets]
}

set report [open $::env(REPORTS_DIR)/[dict get {trim cfg_clk_trim.txt split cfg_clk_split.txt} $pass] w]
foreach corner $corners first $start last $offsets {
  set core [dict get $core_means $corner]
  puts $report [format "%s core_clk mean %.1f ps, cfg_clk mean %.1f ps before and %.1f ps after the trim" \
    $corner $core [expr {$core + $first}] [expr {$core + $last}]]
}
foreach link $links master $before {
  puts $report "[$link getName] $master -> [[$link getMaster] getName]"
}
close $report
utl::info FLW 981 [format "cfg_clk chain trimmed on extracted parasitics, offset from core_clk %s" \
  [join [lmap corner $corners a $start b $offsets {format "%.1f to %.1f ps %s" $a $b $corner}] ", "]]
if {[worst_of $offsets] > 10.0} {
  utl::warn FLW 982 [format "cfg_clk register mean stays %.1f ps from core_clk's" [worst_of $offsets]]
}

# threshold swaps on the paths that still miss
# Repair on estimates leaves a few picoseconds of hold at the fast corner and of setup at the
# slow corner to the extracted layout. A cell on such a path takes the next slower flavour for
# hold or the next faster for setup, tried one at a time and kept where the endpoint gains and
# every pin of the cell keeps the other check's goal. Clock cells and chain links stay.
set goal 3.0
# A port's budget counts from the register nearest its clock's mean, which this session, with
# both corners loaded, picks for both at once and sign-off for each corner alone. On run r08 the
# two picks moved port hold by up to 12 ps, so port paths are mended to 15 ps.
set port_goal 15.0
set changed [dict create]
foreach link $links {
  dict set changed [$link getName] [[$link getMaster] getName]
}

proc flavour_step {master direction} {
  set order {R L SL}
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    return ""
  }
  set index [expr {[lsearch $order $vt] + $direction}]
  if {$index < 0 || $index > 2} {
    return ""
  }
  foreach other [flavours $master] {
    if {[string match *_[lindex $order $index] [$other getName]]} {
      return $other
    }
  }
  return ""
}

proc cell_slack {insts side {skip ""}} {
  set worst 1e9
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL" || [get_full_name $pin] eq $skip} {
        continue
      }
      set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]] || [string match cfg_clk_delay_* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc endpoint_slack {pin side} {
  get_property [get_pins $pin] [expr {$side eq "max" ? "slack_max" : "slack_min"}]
}

proc mend {side corner direction} {
  set other [expr {$side eq "max" ? "min" : "max"}]
  set mended 0
  set left 0
  set ends {}
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 2000 \
                  -endpoint_path_count 1 -slack_max $::port_goal] {
    if {[[$path pin] is_top_level_port]} {
      continue
    }
    set goal [expr {[[get_property $path startpoint] is_top_level_port] ? $::port_goal : $::goal}]
    if {[get_property $path slack] >= $goal} {
      continue
    }
    lappend ends [list [get_full_name [$path pin]] $goal [lmap point [get_property $path points] {
      get_full_name [get_property $point pin]
    }]]
  }
  foreach end $ends {
    lassign $end endpoint goal points
    set candidates {}
    foreach point $points {
      set inst [[ord::get_db_block] findInst [file dirname $point]]
      if {$inst ne "NULL" && [swappable $inst]} {
        lappend candidates [list $inst $direction $inst]
      }
    }
    # The capturing register may gain from either flavour. An endpoint that misses hold can also
    # take its clock earlier, for setup later, through the cells that feed its clock pin (the
    # macro buffer and tap of an SRAM, the leaf buffer or clock gate of a register), as long as every register
    # or macro on that clock keeps the goal of the other check and loses none of this one.
    set target [[ord::get_db_block] findInst [file dirname $endpoint]]
    if {$target ne "NULL" && [swappable $target]} {
      lappend candidates [list $target [expr {-$direction}] $target]
    }
    if {$target ne "NULL"} {
      foreach iterm [$target getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk wclk rclk CLK}} {
          continue
        }
        if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
          continue
        }
        set buffer [net_driver [$iterm getNet]]
        if {$buffer eq "" || ![regexp {^(BUF|ICG)} [[$buffer getMaster] getName]]
            || [string match cfg_clk_delay_* [$buffer getName]]} {
          continue
        }
        set sinks [lmap sink [[$iterm getNet] getITerms] {
          if {![$sink isInputSignal]} continue
          $sink getInst
        }]
        lappend candidates [list $buffer [expr {-$direction}] $sinks]
        if {[[$target getMaster] isBlock]} {
          set tap [net_driver [[$buffer findITerm A] getNet]]
          if {$tap ne "" && [string match BUF* [[$tap getMaster] getName]]} {
            lappend candidates [list $tap [expr {-$direction}] $sinks]
          }
        }
      }
    }
    set candidates [lsort -unique $candidates]
    while {[set slack [endpoint_slack $endpoint $side]] < $goal} {
      set best ""
      set best_slack $slack
      foreach candidate $candidates {
        lassign $candidate inst step guarded
        set master [$inst getMaster]
        set next [flavour_step $master $step]
        if {$next eq ""} {
          continue
        }
        set guard [expr {min($::goal, [cell_slack $guarded $other])}]
        set same_guard [expr {min($::goal, [cell_slack $guarded $side $endpoint])}]
        $inst swapMaster $next
        set trial [endpoint_slack $endpoint $side]
        set kept [cell_slack $guarded $other]
        set same_kept [cell_slack $guarded $side $endpoint]
        $inst swapMaster $master
        if {$trial > $best_slack + 0.2 && $kept >= $guard && $same_kept >= $same_guard} {
          set best [list $inst $next]
          set best_slack $trial
        }
      }
      if {$best eq ""} {
        incr left
        lappend ::left_ends [format "%s %s %.1f ps" $side $endpoint $slack]
        break
      }
      lassign $best inst next
      $inst swapMaster $next
      dict set ::changed [$inst getName] [$next getName]
      incr mended
    }
  }
  return [list $mended $left [llength $ends]]
}

proc figures {} {
  format "setup %.1f ps at the slow corner, hold %.1f ps at the fast corner" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]
}
set ::left_ends {}
set before_swaps [figures]
lassign [mend min fast -1] hold_swaps hold_left hold_ends
lassign [mend max slow 1] setup_swaps setup_left setup_ends
utl::info FLW 988 "threshold swaps: $hold_swaps for hold on $hold_ends endpoints ($hold_left left), $setup_swaps for setup on $setup_ends endpoints ($setup_left left); $before_swaps before, [figures] after"

set report [open $::env(REPORTS_DIR)/[dict get {trim 5_2_route_swaps.txt split 5_2_route_split_swaps.txt} $pass] w]
puts $report "before: $before_swaps"
puts $report "after: [figures]"
foreach line $::left_ends {
  puts $report "left $line"
}
dict for {name master} $changed {
  puts $report "swap $name $master"
}
close $report

set swaps [open $::env(RESULTS_DIR)/$stem.swaps w]
dict for {name master} $changed {
  puts $swaps "$name $master"
}
close $swaps

# nets near the slew limit
# With the swaps in place, every pin whose slew exceeds PSE_SLEW_SPLIT_PS at either corner is
# listed by net; the routing stage splits those nets after the first pass and reports any left
# after the second.
source $::env(PSE_FLOW)/slew_split.tcl
set near [slew_split::nets [slew_split::over $::env(PSE_SLEW_SPLIT_PS)]]
set file [open $::env(RESULTS_DIR)/$stem.slew w]
dict for {name slew} $near {
  puts $file "$name $slew"
}
close $file
utl::info FLW 1044 [format "%d nets with pins over %s ps on extracted parasitics%s" [dict size $near] \
  $::env(PSE_SLEW_SPLIT_PS) [expr {[dict size $near] ? ", worst [tcl::mathfunc::max {*}[dict values $near]] ps" : ""}]]

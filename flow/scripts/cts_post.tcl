set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# clock port behind a net, through buffers and, if allowed, clock gates
proc tree_root {net gates} {
  if {$net eq "NULL"} {
    return ""
  }
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {$gates && [string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# rising arrival of a clock at a pin {corner seconds}
proc rise_arrival {iterm clock} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq "NULL"} {
    return ""
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict exists $times $clock] ? [dict get $times $clock] : ""}]
}

set ::clock_tree_built 1
read_sdc $::env(PSE_SDC)
estimate_parasitics -placement
sta::worst_slack_cmd max

# mean register arrival of each clock at each corner
proc measure_clocks {} {
  set ::clock_means [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set totals [dict create]
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict set totals $corner [expr {([dict exists $totals $corner] ? [dict get $totals $corner] : 0) + $time}]
      }
    }
    dict for {corner total} $totals {
      dict set ::clock_means $clock $corner [expr {$total / [dict size $pins] * 1e12}]
    }
    dict set ::clock_pins $clock [dict keys $pins]
  }
}

measure_clocks

# port registers
# scan_en is held low in the functional mode, where the skew at port registers is judged.
set inputs [lmap port [all_inputs -no_clocks] {
  if {[get_full_name $port] eq "scan_en"} {
    continue
  }
  set port
}]
set port_registers [dict create]
foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] [get_fanin -to [all_outputs] -flat -startpoints_only]] {
  set inst [$pin instance]
  if {$inst ne "NULL" && $inst ne ""} {
    dict set port_registers [get_full_name $inst] 1
  }
}

proc offset_error {entries} {
  sta::worst_slack_cmd max
  set worst 0
  foreach entry $entries {
    lassign $entry pin clock
    dict for {corner time} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock] {
      set worst [expr {max($worst, abs($time * 1e12 - [dict get $::clock_means $clock $corner]))}]
    }
  }
  return $worst
}

proc driver_choices {master} {
  if {[string match ICGx*_ASAP7_75t_* $master]} {
    # no RVT gate, whose enable setup is 20 to 25 ps longer at the slow corner (cts_pre.tcl)
    return {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
      ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
  }
  if {[regexp {^BUFx(\d+f?)_ASAP7_75t_} $master -> size]} {
    set sizes {8 10 12 16f 24}
    set index [lsearch $sizes $size]
    set choices {}
    foreach near [lrange $sizes [expr {max(0, $index - 1)}] [expr {$index + 1}]] {
      foreach vt {R L SL} {
        lappend choices BUFx${near}_ASAP7_75t_$vt
      }
    }
    return $choices
  }
  return {}
}

# port register skew
# Sign-off holds every register on a port path to 30 ps of its clock's mean arrival. The clock
# driver of each port register further than 20 ps from the mean at either corner is swapped for
# the size or threshold flavour that brings its port registers closest to the mean, with the
# arrivals timed again after each trial.
set groups [dict create]
set off_mean [dict create]
dict for {clock pins} $::clock_pins {
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![dict exists $port_registers [get_full_name [$pin instance]]]} {
      continue
    }
    set driver [driver_of [[$inst findITerm [lindex [split [get_full_name $pin] /] end]] getNet]]
    if {$driver eq ""} {
      continue
    }
    dict lappend groups [$driver getName] [list $pin $clock]
    if {[offset_error [list [list $pin $clock]]] > 20} {
      dict set off_mean [$driver getName] 1
    }
  }
}
set trimmed 0
set before 0
set after 0
foreach name [dict keys $off_mean] {
  set driver [$block findInst $name]
  set entries [dict get $groups $name]
  set original [$driver getMaster]
  set best $original
  set best_error [offset_error $entries]
  set before [expr {max($before, $best_error)}]
  foreach choice [driver_choices [$original getName]] {
    set master [[ord::get_db] findMaster $choice]
    if {$master eq "NULL" || $master eq $original} {
      continue
    }
    $driver swapMaster $master
    set error [offset_error $entries]
    if {$error < $best_error - 1} {
      set best $master
      set best_error $error
    }
  }
  $driver swapMaster $best
  if {$best ne $original} {
    incr trimmed
  }
  set after [expr {max($after, $best_error)}]
}
utl::info FLW 966 [format "resized %d of %d clock drivers of port registers beyond 20 ps, worst offset %.1f to %.1f ps" \
  $trimmed [dict size $off_mean] $before $after]
detailed_placement

# ungated tree nets that an SRAM may hang on, with their rising arrival at each corner and place
estimate_parasitics -placement
measure_clocks
set candidates {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set root [tree_root $net 0]
  if {$root eq "" || ![dict exists $::clock_means $root]} {
    continue
  }
  set arrival [rise_arrival [$driver findITerm Y] $root]
  if {$arrival eq ""} {
    continue
  }
  set box [$driver getBBox]
  lappend candidates [list $net $root $arrival \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Each SRAM gets a buffer at its clock pins, fed from the tree net whose rising arrival, plus an
# Elmore estimate of the M5 wire (19 ohm and 0.17 fF per um) and the buffers, comes nearest to
# 25 ps before the register mean at both corners. The estimate is for the slow corner and is scaled
# to the fast one by the ratio of the register means. It misses the slow slew of long wires, so
# the choice is made again with half the measured error for three more rounds, and the best net
# measured is kept.
# A second buffer stands at the tree net's driver and drives the wire to the macro. Hung on the
# tree net directly, that wire raised core_clk's register mean by 35 ps and put the registers
# below the loaded nets up to 50 ps after the new mean and those elsewhere 46 ps before it.
set ::sram_early 25.0
set buffer_delay 15.0
set wire 0.0033
set drive 0.05
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set tap_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set places [dict create]
foreach candidate $candidates {
  lassign $candidate net net_root arrival net_x net_y
  dict set places $net [list [expr {int($net_x * $dbu)}] [expr {int($net_y * $dbu)}]]
}
set taps [dict create]
set macros [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry name pin root
  dict lappend macros [list $name $root] $pin
}

# offsets of each SRAM's clock pins from the register mean {corner ps}, the pin furthest from
# 25 ps early at each corner, and that worst distance
proc sram_offsets {name root pins} {
  set inst [[ord::get_db_block] findInst $name]
  set offsets [dict create]
  set worst 0
  foreach pin $pins {
    dict for {corner time} [rise_arrival [$inst findITerm $pin] $root] {
      set offset [expr {$time * 1e12 - [dict get $::clock_means $root $corner]}]
      set error [expr {abs($offset + $::sram_early)}]
      if {![dict exists $offsets $corner] || $error > abs([dict get $offsets $corner] + $::sram_early)} {
        dict set offsets $corner $offset
      }
      set worst [expr {max($worst, $error)}]
    }
  }
  return [list $offsets $worst]
}

set bias [dict create]
set buffers [dict create]
set kept [dict create]
for {set round 0} {$round < 5} {incr round} {
  dict for {key pins} $macros {
    lassign $key name root
    set inst [$block findInst $name]
    set box [[$inst findITerm [lindex $pins 0]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set means [dict get $::clock_means $root]
    set best ""
    set best_error ""
    foreach candidate $candidates {
      lassign $candidate net net_root arrival net_x net_y
      if {$net_root ne $root} {
        continue
      }
      set length [expr {abs($net_x - $x) + abs($net_y - $y)}]
      set path_delay [expr {$wire * $length * $length / 2 + $drive * $length + 2 * $buffer_delay}]
      set error 0
      dict for {corner time} $arrival {
        set scale [expr {[dict get $means $corner] / [dict get $means slow]}]
        set offset [expr {$time * 1e12 + $scale * $path_delay - [dict get $means $corner] + $::sram_early}]
        if {[dict exists $bias $name $corner]} {
          set offset [expr {$offset + [dict get $bias $name $corner]}]
        }
        set error [expr {max($error, abs($offset))}]
      }
      if {$best_error eq "" || $error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best eq ""} {
      utl::error FLW 962 "no tree net of $root found for $name"
    }
    if {$round == 4} {
      set best [lindex [dict get $kept $name] 0]
    }
    if {![dict exists $buffers $name]} {
      set buffer [odb::dbInst_create $block $buffer_master "${name}_clock_buffer"]
      set net [odb::dbNet_create $block "${name}_clock"]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      foreach pin $pins {
        [$inst findITerm $pin] connect $net
      }
      $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
      $buffer setPlacementStatus PLACED
      dict set buffers $name $buffer
      set tap [odb::dbInst_create $block $tap_master "${name}_clock_tap"]
      set feed [odb::dbNet_create $block "${name}_clock_feed"]
      $feed setSigType CLOCK
      [$tap findITerm Y] connect $feed
      [$buffer findITerm A] connect $feed
      dict set taps $name $tap
    }
    set tap [dict get $taps $name]
    [$tap findITerm A] connect $best
    $tap setLocation {*}[dict get $places $best]
    $tap setPlacementStatus PLACED
  }
  detailed_placement
  estimate_parasitics -placement
  measure_clocks

  dict for {key pins} $macros {
    lassign $key name root
    lassign [sram_offsets $name $root $pins] offsets error
    set net [[[dict get $taps $name] findITerm A] getNet]
    if {![dict exists $kept $name] || $error < [lindex [dict get $kept $name] 1]} {
      dict set kept $name [list $net $error]
    }
    dict for {corner offset} $offsets {
      dict set bias $name $corner [expr {([dict exists $bias $name $corner] ? [dict get $bias $name $corner] : 0) + ($offset + $::sram_early) / 2}]
    }
  }
}

# The nets lie about a buffer delay apart, so the size and threshold flavour of each SRAM's two
# buffers finish the offset, and their mix sets it apart at the two corners. Every SRAM beyond
# 3 ps of the aim tries each flavour at once, timed together, and keeps its best.
set trimmed [dict create]
dict for {key pins} $macros {
  lassign $key name root
  if {[lindex [sram_offsets $name $root $pins] 1] > 3} {
    dict set trimmed $name [list $root $pins]
  }
}
foreach {role sizes} {tap {4 6f 8 10 12} buffer {3 4 5 6f}} {
  set cells [dict create]
  set best [dict create]
  dict for {name entry} $trimmed {
    lassign $entry root pins
    set cell [expr {$role eq "tap" ? [dict get $taps $name] : [dict get $buffers $name]}]
    dict set cells $name $cell
    dict set best $name [list [$cell getMaster] [lindex [sram_offsets $name $root $pins] 1]]
  }
  foreach size $sizes {
    foreach vt {L SL R} {
      set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$vt]
      if {$master eq "NULL"} {
        continue
      }
      dict for {name cell} $cells {
        $cell swapMaster $master
      }
      sta::worst_slack_cmd max
      dict for {name entry} $trimmed {
        lassign $entry root pins
        set error [lindex [sram_offsets $name $root $pins] 1]
        if {$error < [lindex [dict get $best $name] 1] - 0.5} {
          dict set best $name [list $master $error]
        }
      }
    }
  }
  dict for {name cell} $cells {
    $cell swapMaster [lindex [dict get $best $name] 0]
  }
}
detailed_placement
estimate_parasitics -placement
measure_clocks

set report [open $::env(REPORTS_DIR)/4_sram_clocks.rpt w]
set inside 0
dict for {key pins} $macros {
  lassign $key name root
  foreach pin $pins {
    lassign [sram_offsets $name $root [list $pin]] offsets error
    if {$error <= 5} {
      incr inside
    }
    puts $report [format "%s %s %s %s ps from the register mean, buffers %s and %s" $name $pin $root \
      [join [lmap corner [dict keys $offsets] {format "%s %.1f" $corner [dict get $offsets $corner]}] ", "] \
      [[[dict get $buffers $name] getMaster] getName] [[[dict get $taps $name] getMaster] getName]]
  }
}
close $report
utl::info FLW 963 "hung [llength $::sram_clock_pins] SRAM clock pins on the register tree, $inside of them 20 to 30 ps early at every corner, [dict size $trimmed] SRAMs trimmed"

# cfg_clk delay chain
# cfg_clk has a short tree of its own, so a chain of buffers after its pin brings its registers
# to the mean arrival of core_clk, and crossings see no more skew than paths within one clock.
# The core tree's insertion grows less from the fast to the slow corner than a chain of LVT
# buffers does, so the chain mixes LVT, SLVT and RVT buffers to meet it at both corners. The
# chain is built last and measured after every change, because each earlier step moves the means.
proc cfg_offsets {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set totals [dict create]
  foreach pin [dict get $::clock_pins cfg_clk] {
    dict for {corner time} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] cfg_clk] {
      dict set totals $corner [expr {([dict exists $totals $corner] ? [dict get $totals $corner] : 0) + $time}]
    }
  }
  return [lmap corner $::corners {
    expr {[dict get $totals $corner] / [llength [dict get $::clock_pins cfg_clk]] * 1e12 - [dict get $::clock_means core_clk $corner]
      - [dict get $::cfg_target $corner]}
  }]
}

# Links are made in the database, not by insert_buffer, which stopped with EST-0104 (inconsistent
# parasitics state) once the port register drivers had been resized.
proc add_link {master} {
  set block [ord::get_db_block]
  set port_net [$::cfg_port getNet]
  set name cfg_clk_delay_[incr ::cfg_links]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $::cfg_x $::cfg_y
  $buffer setPlacementStatus PLACED
  set ::cfg_chain [linsert $::cfg_chain 0 $buffer]
}

proc drop_link {} {
  set port_net [$::cfg_port getNet]
  set buffer [lindex $::cfg_chain 0]
  set output [[$buffer findITerm Y] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $port_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  set ::cfg_chain [lrange $::cfg_chain 1 end]
}

proc swap_link {from to} {
  foreach buffer $::cfg_chain {
    if {[[$buffer getMaster] getName] eq $from} {
      $buffer swapMaster [[ord::get_db] findMaster $to]
      return
    }
  }
}

proc count_links {master} {
  llength [lsearch -all [lmap buffer $::cfg_chain {[$buffer getMaster] getName}] $master]
}

proc worst_of {offsets} {
  tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]
}

measure_clocks
set ::corners [dict keys [dict get $::clock_means core_clk]]
# The placement estimate puts core_clk's registers later against cfg_clk's than extraction does
# (run r06: by 43 ps at the slow corner and 27 ps at the fast one), so the chain aims that far
# early and the trim after routing takes what is left.
set ::cfg_target $::env(PSE_CFG_CHAIN_TARGET)
set ::cfg_port [$block findBTerm cfg_clk]
set box [[lindex [$::cfg_port getBPins] 0] getBBox]
set ::cfg_x [expr {([$box xMin] + [$box xMax]) / 2}]
set ::cfg_y [expr {[$box yMin] - 2 * $dbu}]
set ::cfg_links 0
set ::cfg_chain {}
set links {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_R}

# The first link also takes over the pin's wire, so link delays are read from the later ones.
set start [cfg_offsets]
add_link [lindex $links 0]
set offsets [cfg_offsets]
foreach master $links {
  add_link $master
  set step [cfg_offsets]
  set delay($master) [lmap a $step b $offsets {expr {$a - $b}}]
  set offsets $step
}

# link counts that bring both corners closest, checked by measurement and scaled by the
# measured delay until they stop changing
proc best_counts {offsets delays floors} {
  set best {0 0 0}
  set best_error [worst_of $offsets]
  lassign $delays first second third
  lassign $floors low_first low_second low_third
  for {set i $low_first} {$i <= 30} {incr i} {
    for {set j $low_second} {$j <= 30} {incr j} {
      for {set k $low_third} {$k <= 10} {incr k} {
        set error [worst_of [lmap offset $offsets a $first b $second c $third {expr {$offset + $i * $a + $j * $b + $k * $c}}]]
        if {$error < $best_error - 0.5} {
          set best [list $i $j $k]
          set best_error $error
        }
      }
    }
  }
  return $best
}

for {set round 0} {$round < 3} {incr round} {
  set counts [best_counts $offsets [lmap master $links {set delay($master)}] \
    [lmap master $links {expr {1 - [count_links $master]}}]]
  if {[tcl::mathop::+ {*}[lmap count $counts {expr {abs($count)}}]] == 0} {
    break
  }
  set planned [lmap corner $::corners {expr 0}]
  foreach count $counts master $links {
    set planned [lmap p $planned d $delay($master) {expr {$p + $count * $d}}]
    for {set i 0} {$i < $count} {incr i} {
      add_link $master
    }
    for {set i 0} {$i < -$count} {incr i} {
      set head [[[lindex $::cfg_chain 0] getMaster] getName]
      drop_link
      if {$head ne $master} {
        swap_link $master $head
      }
    }
  }
  set measured [cfg_offsets]
  set real [lmap a $measured b $offsets {expr {$a - $b}}]
  foreach master $links {
    set delay($master) [lmap value $delay($master) p $planned r $real {expr {abs($p) > 1 ? $value * $r / $p : $value}}]
  }
  set offsets $measured
}
# The link delays do not add exactly, so single swaps and links finish the chain, each kept only
# if the measured offsets improve.
for {set step 0} {$step < 4} {incr step} {
  set current [worst_of $offsets]
  set move ""
  set best $current
  foreach from $links {
    foreach to $links {
      if {$from eq $to || [count_links $from] == 0} {
        continue
      }
      set error [worst_of [lmap offset $offsets a $delay($from) b $delay($to) {expr {$offset - $a + $b}}]]
      if {$error < $best - 0.5} {
        set move [list $from $to]
        set best $error
      }
    }
    set error [worst_of [lmap offset $offsets a $delay($from) {expr {$offset + $a}}]]
    if {$error < $best - 0.5} {
      set move [list "" $from]
      set best $error
    }
  }
  if {$move eq ""} {
    break
  }
  lassign $move from to
  if {$from eq ""} {
    add_link $to
  } else {
    swap_link $from $to
  }
  set measured [cfg_offsets]
  if {[worst_of $measured] >= $current} {
    if {$from eq ""} {
      drop_link
    } else {
      swap_link $to $from
    }
    set offsets [cfg_offsets]
    break
  }
  set offsets $measured
}
utl::info FLW 965 [format "cfg_clk chain of %s, offset from core_clk %s" \
  [join [lmap master $links {format "%d %s" [count_links $master] $master}] ", "] \
  [join [lmap corner $::corners a $start b $offsets {
    set target [dict get $::cfg_target $corner]
    format "%.1f to %.1f ps %s (aim %.1f)" [expr {$a + $target}] [expr {$b + $target}] $corner $target
  }] ", "]]

# scan chains along the tree
source $::env(PSE_FLOW)/scan_restitch.tcl

# enables of cloned clock gates reach several gates across their register
estimate_parasitics -placement
repair_design_helper

repair_timing_helper
detailed_placement
estimate_parasitics -placement

# supply pins of the new buffers
global_connect

set block [ord::get_db_block]

# clock wires are routed on M5 and above, not at the platform's average layer
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own, clocked far from their
# flops, so their clock pins leave the clock net here and join the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] != 1} {
      utl::error FLW 960 "clock pin [$inst getName]/[[$iterm getMTerm] getName] is not on a clock port"
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[lindex [$net getBTerms] 0] getName]]
    $iterm disconnect
  }
}
utl::info FLW 961 "took [llength $::sram_clock_pins] SRAM clock pins off the clock nets"

# Each clock gate drives a whole pipeline register, and the tree builder would build a full tree
# below it, so its clock pin would need that tree's insertion ahead of the ungated registers and
# the enable path would lose as much. The gate is cloned instead, one per group of nearby
# registers, and drives its group directly.
# A group is also split while its registers span more than 30 um (width plus height). Bisecting
# by count alone left the stragglers of a register in one group spread over up to 120 um, whose
# clock pins then saw 111 ps of slew at the typical corner and arrived 40 ps after the mean.
proc sink_groups {sinks size span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $size && $width + $height <= $span)} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] [sink_groups [lrange $sorted $half end] $size $span]]
}

# The gates are of the lowest threshold: at the slow corner the enable of ICGx4 needs 62 to 70 ps of
# setup in RVT and 37 to 45 ps in SLVT, and a gate's enable, often from a port or late logic, has
# less time than a register's data since the gate takes its clock ahead of its registers.
set gate_group_size 20
set gate_group_span [expr {30 * [$block getDbUnitsPerMicron]}]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set ::gate_nets {}
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set output [$gate findITerm GCLK]
  set gated_net [$output getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  $gate swapMaster $gate_master
  set index 0
  foreach group [sink_groups $sinks $gate_group_size $gate_group_span] {
    if {$index == 0} {
      set clone $gate
      set net $gated_net
    } else {
      set clone [odb::dbInst_create $block $gate_master "[$gate getName]_$index"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_$index"]
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
      }
      incr clones
    }
    $net setSigType CLOCK
    lappend ::gate_nets $net
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    $clone setLocation [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}] [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
    $clone setPlacementStatus PLACED
    incr index
  }
}
utl::info FLW 964 "added $clones clock gate clones, [llength $::gate_nets] gated nets"

# gated nets are driven by their gates alone
foreach net $::gate_nets {
  cts::set_skip_clock_nets $net
}

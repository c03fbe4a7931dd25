source $::env(PSE_FLOW)/scan_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set ::scan_band_height 2.16

# scan flops under each clock net, and the tree above them
set ::scan_leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend ::scan_leaves [[$inst findITerm CLK] getNet] \
    [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set parents [dict create]
set ::scan_children [dict create]
set roots [dict create]
set domains [dict create]
dict for {net flops} $::scan_leaves {
  set node $net
  while {![dict exists $parents $node] && [llength [$node getBTerms]] == 0} {
    set parent [clock_parent $node]
    dict set parents $node $parent
    dict lappend ::scan_children $parent $node
    set node $parent
  }
  while {[dict exists $parents $node]} {
    set node [dict get $parents $node]
  }
  set clock [[lindex [$node getBTerms] 0] getName]
  dict set roots $clock $node
  dict lappend domains $clock {*}$flops
}

proc leaf_box {net} {
  set xs [lmap flop [dict get $::scan_leaves $net] {lindex $flop 1}]
  set ys [lmap flop [dict get $::scan_leaves $net] {lindex $flop 2}]
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# box around the flops below each tree net
proc subtree_box {node} {
  if {[dict exists $::scan_boxes $node]} {
    return [dict get $::scan_boxes $node]
  }
  set boxes {}
  if {[dict exists $::scan_leaves $node]} {
    lappend boxes [leaf_box $node]
  }
  if {[dict exists $::scan_children $node]} {
    foreach child [dict get $::scan_children $node] {
      lappend boxes [subtree_box $child]
    }
  }
  set box [list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
  dict set ::scan_boxes $node $box
  return $box
}

proc box_distance {point box} {
  lassign $point x y
  lassign $box x_min y_min x_max y_max
  expr {max($x_min - $x, 0, $x - $x_max) + max($y_min - $y, 0, $y - $y_max)}
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc path_length {order} {
  set length [distance $::scan_here [lrange [lindex $order 0] 1 2]]
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    set length [expr {$length + [distance [lrange $from 1 2] [lrange $to 1 2]]}]
  }
  return $length
}

# segment reversals that shorten a path of flops from the last flop placed, to no gain left
proc untangle {order} {
  set count [llength $order]
  set xs [list [lindex $::scan_here 0] {*}[lmap flop $order {lindex $flop 1}]]
  set ys [list [lindex $::scan_here 1] {*}[lmap flop $order {lindex $flop 2}]]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < $count} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
        set before [expr {abs([lindex $xs $i-1] - [lindex $xs $i]) + abs([lindex $ys $i-1] - [lindex $ys $i])}]
        set after [expr {abs([lindex $xs $i-1] - [lindex $xs $j]) + abs([lindex $ys $i-1] - [lindex $ys $j])}]
        if {$j < $count} {
          set before [expr {$before + abs([lindex $xs $j] - [lindex $xs $j+1]) + abs([lindex $ys $j] - [lindex $ys $j+1])}]
          set after [expr {$after + abs([lindex $xs $i] - [lindex $xs $j+1]) + abs([lindex $ys $i] - [lindex $ys $j+1])}]
        }
        if {$after < $before - 1e-6} {
          set xs [lreplace $xs $i $j {*}[lreverse [lrange $xs $i $j]]]
          set ys [lreplace $ys $i $j {*}[lreverse [lrange $ys $i $j]]]
          set order [lreplace $order $i-1 $j-1 {*}[lreverse [lrange $order $i-1 $j-1]]]
          set improved 1
        }
      }
    }
  }
  return $order
}

# The flops of one clock net follow each other in bands, in whichever of the eight band
# directions and starts gives the least wire from the last flop placed, or in nearest-neighbour
# order if that is shorter, and reversals then shorten the path.
proc take_flops {flops} {
  set best ""
  set best_length 0
  foreach across {0 1} {
    set turned [lmap flop $flops {
      lassign $flop inst x y
      expr {$across ? [list $inst $y $x] : $flop}
    }]
    foreach downward {0 1} {
      foreach eastward {0 1} {
        set order [lmap flop [serpentine $turned $::scan_band_height $downward $eastward] {
          lassign $flop inst x y
          expr {$across ? [list $inst $y $x] : $flop}
        }]
        set length [path_length $order]
        if {$best eq "" || $length < $best_length} {
          set best $order
          set best_length $length
        }
      }
    }
  }
  set left $flops
  set here $::scan_here
  set order {}
  while {[llength $left]} {
    set nearest 0
    set nearest_distance ""
    set index 0
    foreach flop $left {
      set length [distance $here [lrange $flop 1 2]]
      if {$nearest_distance eq "" || $length < $nearest_distance} {
        set nearest $index
        set nearest_distance $length
      }
      incr index
    }
    set flop [lindex $left $nearest]
    set left [lreplace $left $nearest $nearest]
    lappend order $flop
    set here [lrange $flop 1 2]
  }
  set chosen ""
  set chosen_length 0
  foreach order [list [untangle $best] [untangle $order]] {
    set length [path_length $order]
    if {$chosen eq "" || $length < $chosen_length} {
      set chosen $order
      set chosen_length $length
    }
  }
  foreach flop $chosen {
    lappend ::scan_order [lindex $flop 0]
  }
  set ::scan_here [lrange [lindex $chosen end] 1 2]
}

# Depth first through the tree, so that the flops of one clock net stay together and the next
# net shares as much of the tree as the tree allows. Of the branches left at a net, the one whose
# flops lie nearest to the last flop comes next.
proc take_subtree {node} {
  set items {}
  if {[dict exists $::scan_leaves $node]} {
    lappend items [list flops $node]
  }
  if {[dict exists $::scan_children $node]} {
    foreach child [dict get $::scan_children $node] {
      lappend items [list branch $child]
    }
  }
  while {[llength $items]} {
    set nearest 0
    set nearest_distance ""
    set index 0
    foreach item $items {
      lassign $item kind net
      set length [box_distance $::scan_here [expr {$kind eq "flops" ? [leaf_box $net] : [subtree_box $net]}]]
      if {$nearest_distance eq "" || $length < $nearest_distance} {
        set nearest $index
        set nearest_distance $length
      }
      incr index
    }
    lassign [lindex $items $nearest] kind net
    set items [lreplace $items $nearest $nearest]
    if {$kind eq "flops"} {
      take_flops [dict get $::scan_leaves $net]
    } else {
      take_subtree $net
    }
  }
}

set ::scan_boxes [dict create]
set plan [scan_plan $domains $chain_count]
set flop_at [dict create]
dict for {net flops} $::scan_leaves {
  foreach flop $flops {
    dict set flop_at [lindex $flop 0] [lrange $flop 1 2]
  }
}

# one walk a domain, cut into chains of equal count, each walk starting at its first scan input
set chains {}
set first 0
foreach {clock count} $plan {
  set buffer [$block findInst "scan_in_${first}_buffer"]
  if {$buffer eq "NULL"} {
    utl::error FLW 954 "scan_in_${first}_buffer is missing, the chains were not stitched at placement"
  }
  set box [$buffer getBBox]
  set ::scan_here [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  set ::scan_order {}
  take_subtree [dict get $roots $clock]
  # The cuts of one walk fall anywhere in the die, while the scan ports sit together. The flop
  # that drives a scan output is timed against the port's output delay at the functional period,
  # so each chain ends on the flop of its domain nearest its scan output buffer, and the long hop
  # moves inside the chain, between two flops, where the whole period is left for it.
  set tails {}
  for {set part 0} {$part < $count} {incr part} {
    set output [$block findInst "scan_out_[expr {$first + $part}]_buffer"]
    if {$output eq "NULL"} {
      utl::error FLW 954 "scan_out_[expr {$first + $part}]_buffer is missing, the chains were not stitched at placement"
    }
    set box [$output getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set nearest 0
    set nearest_distance ""
    set index 0
    foreach inst $::scan_order {
      set length [distance $point [dict get $flop_at $inst]]
      if {$nearest_distance eq "" || $length < $nearest_distance} {
        set nearest $index
        set nearest_distance $length
      }
      incr index
    }
    lappend tails [lindex $::scan_order $nearest]
    set ::scan_order [lreplace $::scan_order $nearest $nearest]
  }
  set size [llength $::scan_order]
  for {set part 0} {$part < $count} {incr part} {
    lappend chains [list $clock [concat [lrange $::scan_order [expr {$part * $size / $count}] [expr {($part + 1) * $size / $count - 1}]] \
      [list [lindex $tails $part]]]]
  }
  incr first $count
}

# every scan input leaves its net, and the scan input and output buffers stay
set stale {}
dict for {net flops} $::scan_leaves {
  foreach flop $flops {
    set iterm [[lindex $flop 0] findITerm SI]
    if {[$iterm getNet] ne "NULL"} {
      lappend stale [[$iterm getNet] getName]
    }
    $iterm disconnect
  }
}
set index 0
foreach chain $chains {
  lassign $chain clock order
  set buffer [$block findInst "scan_in_${index}_buffer"]
  set output [$block findInst "scan_out_${index}_buffer"]
  if {$buffer eq "NULL" || $output eq "NULL"} {
    utl::error FLW 954 "scan buffers of chain $index are missing, the chains were not stitched at placement"
  }
  set previous [[$buffer findITerm Y] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  set iterm [$output findITerm A]
  lappend stale [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $previous
  incr index
}

# Repair at placement may have buffered a scan link. A buffer left without loads goes, with any
# buffer before it that then drives nothing.
set removed 0
foreach name [lsort -unique $stale] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} {
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      break
    }
    if {![string match BUF* [[$driver getMaster] getName]] || [string match scan_*_buffer [$driver getName]]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}

# links by the clock nets of their two flops
set same_net 0
set crossing 0
set gated [dict create]
dict for {net flops} $::scan_leaves {
  set master [[[net_driver $net] getMaster] getName]
  foreach flop $flops {
    dict set gated [lindex $flop 0] [list $net [string match ICG* $master]]
  }
}
set index 0
foreach chain $chains {
  lassign $chain clock order
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    lassign [dict get $gated $from] from_net from_gated
    lassign [dict get $gated $to] to_net to_gated
    incr same_net [expr {$from_net eq $to_net}]
    incr crossing [expr {$from_gated != $to_gated}]
  }
  utl::info FLW 955 "chain $index on $clock: [llength $order] flops"
  incr index
}
utl::info FLW 956 "restitched [dict size $gated] scan flops along the clock tree: $same_net links within one clock net, $crossing between gated and ungated flops, $removed scan buffers removed"

# the placement's list stays beside the new one for checks of the placed databases
set chain_file $::env(RESULTS_DIR)/scan_chains.json
if {[file exists $chain_file]} {
  file copy -force $chain_file $::env(RESULTS_DIR)/scan_chains_placed.json
}
write_chain_file $chain_file $chains

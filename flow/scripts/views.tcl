set kind $::env(VIEWS_KIND)
set out_dir $::env(VIEWS_DIR)

# a speed grade names its own functional constraints in VIEWS_SDC_FUNC
proc constraints_of {mode} {
  set variable VIEWS_SDC_[string toupper $mode]
  if {[info exists ::env($variable)]} {
    return [file normalize $::env($variable)]
  }
  return [file normalize [file join [file dirname [info script]] ../../constraints/pse_$mode.sdc]]
}
set database [expr {[info exists ::env(VIEWS_DATABASE)] ? $::env(VIEWS_DATABASE) : "$::env(RESULTS_DIR)/6_final.odb"}]
if {![file exists $database]} {
  utl::error FLW 980 "no database at $database"
}
file mkdir $out_dir

if {$kind eq "abstract"} {
  read_db $database
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M7]
  set die [$block getDieArea]

  # The router's obstructions on every third M7 track mark the tracks that the top keeps for its
  # buses. The abstract leaves each of them open, widened by the M7 spacing on both sides so that
  # a wire on it clears the cover beside it.
  set spacing [$layer getSpacing]
  set open {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} {
      continue
    }
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
      utl::error FLW 981 "M7 obstruction at x [$box xMin] does not span the die"
    }
    lappend open [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
  }
  if {![llength $open]} {
    utl::error FLW 982 "no M7 track reservation in $database"
  }
  set open [lsort -integer -index 0 $open]

  # power straps must lie between the open tracks
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
          continue
        }
        foreach strip $open {
          if {[$wire xMax] > [lindex $strip 0] && [$wire xMin] < [lindex $strip 1]} {
            utl::error FLW 983 "[$net getName] strap at x [$wire xMin] lies on a reserved M7 track"
          }
        }
      }
    }
  }

  # M7 cover between the open tracks
  set dbu [$block getDbUnitsPerMicron]
  set y_min [expr {[$die yMin] / double($dbu)}]
  set y_max [expr {[$die yMax] / double($dbu)}]
  set rects {}
  set x [$die xMin]
  foreach strip [concat $open [list [list [$die xMax] [$die xMax]]]] {
    if {[lindex $strip 0] > $x} {
      lappend rects [format "     RECT  %g %g %g %g ;" [expr {$x / double($dbu)}] $y_min \
        [expr {[lindex $strip 0] / double($dbu)}] $y_max]
    }
    set x [lindex $strip 1]
  }

  # Every other occupied layer keeps the cover over the whole die, pins included, which the
  # router accepts for pins on the die edge.
  set full_lef $out_dir/pse_full.lef
  write_abstract_lef -bloat_occupied_layers $full_lef
  set input [open $full_lef]
  set text [read $input]
  close $input
  file delete $full_lef

  set obs [string first "\n  OBS\n" $text]
  set pins [string range $text 0 $obs]
  set obstructions [string range $text [expr {$obs + 1}] end]
  if {$obs < 0 || [regexp -all {\n    LAYER M7 ;\n} $obstructions] != 1} {
    utl::error FLW 984 "the abstract has no single M7 cover to replace"
  }
  regsub {(\n    LAYER M7 ;\n)(     RECT[^\n]*\n)+} $obstructions "\\1[join $rects \n]\n" obstructions
  set output [open $out_dir/pse.lef w]
  puts -nonewline $output $pins$obstructions
  close $output
  utl::info FLW 985 "pse.lef: M7 open on [llength $open] reserved tracks, covered in [llength $rects] strips"

} elseif {$kind eq "netlist"} {
  read_db $database

  # fill, decap and taps stay out of the netlist
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out_dir/pse.v

} elseif {$kind eq "parasitics"} {
  # The platform's extraction rules hold a single process corner, so every corner's file is the
  # same extraction and the corners differ only in their cell libraries.
  set spef [file rootname $database].spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
    read_db $database
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getWire] ne "NULL"} {
        set routed 1
        break
      }
    }
    if {!$routed} {
      utl::error FLW 986 "$database has no detailed routing to extract"
    }
    define_process_corner -ext_model_index 0 typical
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(LOG_DIR)/pse_extracted.spef
    write_spef $spef
  }
  foreach corner $::env(VIEWS_CORNERS) {
    file copy -force $spef $out_dir/pse_$corner.spef
  }

} elseif {$kind eq "timing"} {
  set corner $::env(VIEWS_CORNER)
  set spef $out_dir/pse_$corner.spef
  if {![file exists $spef]} {
    utl::error FLW 988 "no parasitics at $spef"
  }
  suppress_message STA 1212
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
  }
  read_db $database
  read_spef $spef

  # The functional mode is what the top times, while the flow's own constraints leave scan_en
  # free for hold repair. The driving cells come out because write_timing_model adds the clock
  # port's driver to every arc.
  set source_sdc [constraints_of func]
  set input [open $source_sdc]
  set text [read $input]
  close $input
  set kept [list "# views are made on the built tree" "set ::clock_tree_built 1" ""]
  foreach line [split $text \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      lappend kept $line
    }
  }
  set model_sdc $::env(LOG_DIR)/timing_$corner.sdc
  set output [open $model_sdc w]
  puts -nonewline $output [join $kept \n]
  close $output
  read_sdc $model_sdc

  write_timing_model -library_name pse_$corner -cell_name pse $out_dir/pse_$corner.lib

} elseif {$kind eq "constraints"} {
  set mode $::env(VIEWS_MODE)
  define_corners {*}$::env(VIEWS_CORNERS)
  suppress_message STA 1212
  foreach corner $::env(VIEWS_CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $library
    }
  }
  read_db $database
  read_spef $out_dir/pse_[lindex $::env(VIEWS_CORNERS) 0].spef

  # The port budgets take the register nearest the mean clock arrival at every corner as their
  # reference pin, so the written file needs neither the sign-off procedures nor a built-tree flag.
  set ::clock_tree_built 1
  read_sdc [constraints_of $mode]
  write_sdc -no_timestamp $out_dir/pse_$mode.sdc

} else {
  utl::error FLW 987 "VIEWS_KIND is $kind, not abstract, netlist, parasitics, timing or constraints"
}

# ORFS reads a copy of this file from its results folder, so the functional file is then found beside SDC_FILE.
set functional_sdc [file join [file dirname [info script]] pse_8800_func.sdc]
if {![file exists $functional_sdc]} {
  set functional_sdc [file join [file dirname $::env(SDC_FILE)] pse_8800_func.sdc]
}
source $functional_sdc

# The flow times scan_en as an ordinary core_clk input, so that repair also sees the scan enable tree and hold
# repair covers the shift paths. Sign-off holds it at 0 in the functional mode and times it in the shift mode.
unset_case_analysis [get_ports scan_en]

# scan_en changes only in shift mode, whose 10 ns cycle its tree meets with room to spare. Its setup at the
# functional period would only make repair build a fast scan enable tree, so the flow drops that check here.
# Hold stays, and sign-off times scan_en's setup and hold in the shift mode.
set_false_path -setup -from [get_ports scan_en]

# SRAM inputs: the tree stage sets each SRAM's clock about 25 ps before the register mean on placement estimates, and
# extraction moved it by up to 17 ps (run r17: from 15.9 to 7.1 ps early at FF on one heap bank, whose inputs then
# missed hold by 7.2 ps, 18.8 ps below their slack at global route). The flow therefore repairs hold at the SRAMs' inputs 20 ps
# past sign-off's 8 ps, by a hold uncertainty on their clock pins; their setup has over 350 ps of room (run r17).
# Sign-off's constraints are the functional file's alone.
# The names are the grade's own: the flow reads this file at the top level, beside its hook scripts' variables.
set pse_8800_sram_clocks {}
foreach pse_8800_sram [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pse_8800_sram_pin {clk wclk rclk} {
    set pse_8800_found [get_pins -quiet [get_full_name $pse_8800_sram]/$pse_8800_sram_pin]
    if {[llength $pse_8800_found] > 0} {
      lappend pse_8800_sram_clocks $pse_8800_found
    }
  }
}
if {[llength $pse_8800_sram_clocks] != 24} {
  error "the SRAM hold margin found [llength $pse_8800_sram_clocks] SRAM clock pins, not 24"
}
set_clock_uncertainty -hold 28 $pse_8800_sram_clocks

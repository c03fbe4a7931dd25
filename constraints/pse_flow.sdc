# ORFS reads a copy of this file from its results folder, so the functional file is then found beside SDC_FILE.
set functional_sdc [file join [file dirname [info script]] pse_func.sdc]
if {![file exists $functional_sdc]} {
  set functional_sdc [file join [file dirname $::env(SDC_FILE)] pse_func.sdc]
}
source $functional_sdc

# The flow times scan_en as an ordinary core_clk input, so that repair also sees the scan enable tree and hold
# repair covers the shift paths. Sign-off holds it at 0 in the functional mode and times it in the shift mode.
unset_case_analysis [get_ports scan_en]

# scan_en changes only in shift mode, whose 10 ns cycle its tree meets with room to spare. Its setup at the
# functional period would only make repair build a fast scan enable tree, so the flow drops that check here.
# Hold stays, and sign-off times scan_en's setup and hold in the shift mode.
set_false_path -setup -from [get_ports scan_en]

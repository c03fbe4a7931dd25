# tree buffers to SLVT
# Every path between two registers carries the 5% derate on the uncommon part of its two clock
# paths, about 28 ps at SS on release 1.0's worst internal path, whose branches part at the root.
# The tree's buffers take the SLVT cell of the same size here, which keeps the tree's shape and
# balance and shortens its insertion, and the project's own clock steps follow on the faster tree.
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUFx\w+_ASAP7_75t_)(L|R)$} $master -> stem]} {
    continue
  }
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
  incr swapped
}
utl::info FLW 1050 "$swapped clock tree buffers swapped to SLVT"

source $::env(PSE_FLOW)/cts_post.tcl

# Before the clock tree: clock wire estimates and SRAM clock pins

# The platform estimates clock wires at 51 ohm/um, while the tree routes on M5 (about 19)
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# registers. Take their clock pins off the net here; cts_post.tcl hangs each on the register
# tree's nearest leaf once the tree is built.
# FIORD_CTS_DETACH names the masters (default fakeram7_128x64); hardened partitions stay on the
# tree, which allows for the insertion delay that their views give.
global fiord_macro_clocks
set fiord_macro_clocks {}
set detach [expr { [info exists ::env(FIORD_CTS_DETACH)] ? $::env(FIORD_CTS_DETACH) : "fakeram7_128x64" }]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || [lsearch -exact $detach [$master getName]] < 0 } {
    continue
  }
  set iterm [$inst findITerm clk]
  if { $iterm == "NULL" } {
    continue
  }
  set net [$iterm getNet]
  if { $net == "NULL" } {
    utl::error FLW 940 "cts: clock pin of [$inst getName] is unconnected"
  }
  lappend fiord_macro_clocks [list [$inst getName] [$net getName]]
  $iterm disconnect
  utl::info FLW 941 "cts: [$inst getName]/clk taken off [$net getName] for the register tree"
}

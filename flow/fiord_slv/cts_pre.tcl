# Top clock tree, before the tree is built: the shared step (clock wire estimates and SRAM clock
# pins), then the gated clocks that the tree builder leaves alone
source $::env(FIORD_FLOW)/scripts/cts_pre.tcl

# Gated clocks that the tree builder leaves alone (FIORD_CTS_SKIP_GATES: a pattern of clock-gate
# instance names), each gate sized up to FIORD_CTS_GATE_MASTER.
# The tree builder gives every gated clock an H-tree of its own over its flops' region, with dummy
# loads; where many gates share one region (the Schur flop store's 49 word gates), those trees
# overlap there (T21: about 215 BUFx12 in one 20 x 40 um box, and the detailed route's passes held
# by it). The top's tree hook then buffers each such clock by groups of its flops (gated_clock.tcl).
if { [info exists ::env(FIORD_CTS_SKIP_GATES)] && $::env(FIORD_CTS_SKIP_GATES) != "" } {
  set gate_master "NULL"
  if { [info exists ::env(FIORD_CTS_GATE_MASTER)] && $::env(FIORD_CTS_GATE_MASTER) != "" } {
    set gate_master [[ord::get_db] findMaster $::env(FIORD_CTS_GATE_MASTER)]
    if { $gate_master == "NULL" } {
      utl::error FLW 942 "cts: no master $::env(FIORD_CTS_GATE_MASTER)"
    }
  }
  set skipped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match $::env(FIORD_CTS_SKIP_GATES) [$inst getName]] } {
      continue
    }
    set gclk [$inst findITerm GCLK]
    if { $gclk == "NULL" || [$gclk getNet] == "NULL" } {
      utl::error FLW 943 "cts: [$inst getName] is no clock gate with a gated clock"
    }
    if { $gate_master != "NULL" } {
      $inst swapMaster $gate_master
    }
    cts::set_skip_clock_nets [$gclk getNet]
    incr skipped
  }
  if { $skipped == 0 } {
    utl::error FLW 944 "cts: no clock gate matches $::env(FIORD_CTS_SKIP_GATES)"
  }
  utl::info FLW 945 "cts: $skipped gated clocks left to their gates ($::env(FIORD_CTS_GATE_MASTER))"
}

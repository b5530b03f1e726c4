# Spread the clock tree's cells where they crowd.
#
# The Schur flop store gates each of its 49 words with a clock gate; the words' flops are interleaved
# bit by bit, so every gate's fanout has nearly the same centre, the placer puts the gates together,
# and the tree builder puts five to eight buffers under each gate beside it. In T21 a 20 x 40 um box
# there held 40 of the gates, 217 BUFx12 and 308 tree cells in all at 74% of its area, and after the
# detailed route's fifth pass 80 of its 92 violations lay there, and each pass took 10 to 22 minutes
# on the one routing window that held them. This step pads every cell that drives a clock net (tree
# buffers and inverters, clock gates) by FIORD_CLOCK_PAD sites on each side and legalizes the
# placement again, so that those cells' pins keep apart on M1 and M2; the padding also holds for the
# hook's later legalization.

set pad [expr { [info exists ::env(FIORD_CLOCK_PAD)] ? $::env(FIORD_CLOCK_PAD) : 0 }]
if { $pad > 0 } {
  set block [ord::get_db_block]
  set drivers {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] || [$inst isFixed] } {
        continue
      }
      lappend drivers $inst
    }
  }
  set drivers [lsort -unique $drivers]
  if { [llength $drivers] == 0 } {
    utl::error FLW 970 "clock spread: no cell drives a clock net"
  }
  foreach inst $drivers {
    dpl::set_padding_inst $inst $pad $pad
  }
  detailed_placement
  utl::info FLW 971 "clock spread: [llength $drivers] clock net drivers padded by $pad sites each side and legalized"
}

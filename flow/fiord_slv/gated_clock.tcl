# Buffer the gated clocks that the tree builder left to their gates (FIORD_CTS_SKIP_GATES, see
# flow/scripts/cts_pre.tcl).
#
# A word gate of the Schur flop store drives 32 flops spread over the whole store. Driven straight,
# even by ICGx8DC, their clock pins' slew at the typical corner is 86 to 137 ps, over the kit's
# 60 ps (T23). Here each gate's flops are split by place into FIORD_GATE_GROUPS groups (halves by x,
# then by y, and so on), and each group gets one FIORD_GATE_BUFFER at its centre, so that a gate
# drives a few buffers and each buffer a few nearby flops. Every gate's groups share the same
# centres, but one small buffer per group and gate stands there, not the tree builder's H-tree of
# BUFx12 with dummy loads (T21: about 215 tree buffers in one 20 x 40 um box).

if { [info exists ::env(FIORD_CTS_SKIP_GATES)] && $::env(FIORD_CTS_SKIP_GATES) != "" } {
  set groups [expr { [info exists ::env(FIORD_GATE_GROUPS)] ? $::env(FIORD_GATE_GROUPS) : 4 }]
  set buffer [expr { [info exists ::env(FIORD_GATE_BUFFER)] ? $::env(FIORD_GATE_BUFFER) : "BUFx4_ASAP7_75t_L" }]
  set block [ord::get_db_block]

  # Split a list of {iterm x y} by place into n groups (n a power of two): halves by x, then by y
  proc fiord_split { sinks n axis } {
    if { $n <= 1 || [llength $sinks] < 2 } {
      return [list $sinks]
    }
    set index [expr { $axis == "x" ? 1 : 2 }]
    set sorted [lsort -integer -index $index $sinks]
    set half [expr { [llength $sorted] / 2 }]
    set next [expr { $axis == "x" ? "y" : "x" }]
    return [concat [fiord_split [lrange $sorted 0 [expr { $half - 1 }]] [expr { $n / 2 }] $next] \
      [fiord_split [lrange $sorted $half end] [expr { $n / 2 }] $next]]
  }

  # The tree builder builds no tree under these gates, but its latency balancing may still hang its
  # delay buffers on their nets (run T25: delaybuf_14_clk, a BUFx12 under word 4's gate, drove 24 of
  # the word's 32 flops, and those flops' clock slew at the typical corner was 172 ps after routing).
  # Such buffers come out first, and their flops join the gate's net again.
  proc fiord_flatten { net } {
    set removed 0
    set again 1
    while { $again } {
      set again 0
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { ![string match BUF* [[$inst getMaster] getName]] } {
          continue
        }
        set output "NULL"
        foreach pin [$inst getITerms] {
          if { [$pin isOutputSignal] } {
            set output [$pin getNet]
          }
        }
        if { $output != "NULL" } {
          foreach load [$output getITerms] {
            if { [$load isInputSignal] } {
              $load disconnect
              $load connect $net
            }
          }
          odb::dbNet_destroy $output
        }
        odb::dbInst_destroy $inst
        incr removed
        set again 1
        break
      }
    }
    return $removed
  }

  set gates 0
  set buffers 0
  set flattened 0
  foreach inst [$block getInsts] {
    if { ![string match $::env(FIORD_CTS_SKIP_GATES) [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set removed [fiord_flatten $net]
    incr flattened $removed
    # The buffers came out by odb, behind the parasitics' back: estimate them again before insert_buffer,
    # which otherwise stops with EST-0104 (inconsistent parasitics state; T28's tree)
    if { $removed > 0 } {
      estimate_parasitics -placement
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [$iterm getAvgXY] ok x y
        if { !$ok } {
          lassign [[$iterm getInst] getLocation] x y
        }
        lappend sinks [list $iterm $x $y]
      }
    }
    set index 0
    foreach group [fiord_split $sinks $groups x] {
      set pins {}
      set sx 0
      set sy 0
      foreach sink $group {
        lassign $sink iterm x y
        set pin [get_pins -quiet [$iterm getName]]
        if { $pin == "" } {
          utl::error FLW 973 "gated clock: no timing pin [$iterm getName]"
        }
        lappend pins $pin
        incr sx $x
        incr sy $y
      }
      set dbu [$block getDbUnitsPerMicron]
      set cx [expr { double($sx) / [llength $group] / $dbu }]
      set cy [expr { double($sy) / [llength $group] / $dbu }]
      set name [$net getName]_group$index
      insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] -load_pins $pins -location [list $cx $cy] \
        -buffer_name ${name}_buf -net_name $name
      set new_net [$block findNet $name]
      if { $new_net != "NULL" } {
        $new_net setSigType CLOCK
      }
      incr index
      incr buffers
    }
    incr gates
  }
  utl::info FLW 972 "gated clock: $flattened tree builder's buffers taken off the gates' nets; $buffers $buffer under $gates gates, $groups groups a gate"
}

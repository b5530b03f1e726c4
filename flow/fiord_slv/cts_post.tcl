# Top clock tree hook

# Buffer the gated clocks that the tree builder left to their gates, by groups of their flops
source $::env(FIORD_FLOW)/fiord_slv/gated_clock.tcl

# Pad the clock tree's cells and legalize again (off unless FIORD_CLOCK_PAD is set)
source $::env(FIORD_FLOW)/fiord_slv/clock_spread.tcl

# Give the partitions' clock pins buffers fed where their first flops meet the registers' mean
source $::env(FIORD_FLOW)/fiord_slv/partition_clock.tcl

# Take the non-default rule off short clock nets
source $::env(FIORD_FLOW)/fiord_slv/clock_ndr.tcl

# Give registers far from their clock net's driver a buffer of their own
source $::env(FIORD_FLOW)/fiord_slv/clock_leaf.tcl

# Re-stitch the chains along the built tree, then mend the new chain ends' wires
source $::env(FIORD_FLOW)/scripts/scan_order.tcl
estimate_parasitics -placement
repair_design

# Attach the SRAM clocks and repair timing as at the partition; keep the database of a failed
# legalization for its diagnosis
if { [catch { source $::env(FIORD_FLOW)/scripts/cts_post.tcl } message] } {
  orfs_write_db $::env(RESULTS_DIR)/4_1_error.odb
  error $message
}

# Synthesis on LVT and RVT

# Keep SLVT out of mapping, so that only timing repair brings it in and its share stays under the cap
set ::env(DONT_USE_CELLS) "$::env(DONT_USE_CELLS) *_ASAP7_75t_SL"
source $::env(SCRIPTS_DIR)/synth.tcl

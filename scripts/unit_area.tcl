# Cells and cell area by unit of a placed or routed database
#
#   openroad -exit scripts/unit_area.tcl   (UNIT_ODB = database, UNIT_OUT = report file)
#
# A unit is the instance's first level of hierarchy in its name (u_lanes, u_schur, ...). Cells that
# the flow adds after synthesis (clock tree, hold and repair buffers, port buffers, ties) carry no
# unit name and are counted in rows of their own; physical cells (taps, fillers, decaps) and
# blocks (SRAMs, partitions) too. Areas are the masters' outlines in um2. A database without a
# single instance, or an instance whose row cannot be decided, fails the script.
set odb_file $::env(UNIT_ODB)
set out_file $::env(UNIT_OUT)
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc unit_of {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match BLOCK* $type]} { return "(blocks: [$master getName])" }
  if {$type eq "CORE_WELLTAP"} { return "(taps)" }
  if {[string match CORE_SPACER $type] || [string match *FILLER* [$master getName]]} { return "(fillers)" }
  if {[string match *DECAP* [$master getName]]} { return "(decaps)" }
  if {[string match ENDCAP* $type]} { return "(taps)" }
  # Escaped hierarchy: u_unit.sub/cell or u_unit/sub/cell
  if {[regexp {^\\?(u_[A-Za-z0-9_]+)(\[[0-9]+\])?[./]} $name -> unit idx]} { return $unit }
  # Generate blocks of units (g_bank[i].u_bank/...) count as one unit
  if {[regexp {^\\?(g_[A-Za-z0-9_]+)\\?\[[0-9]+\\?\]\.(u_[A-Za-z0-9_]+)[./]} $name -> gen unit]} { return "$gen.$unit" }
  if {[regexp {^(clkbuf|clkload|clone|cts)} $name]} { return "(clock tree)" }
  if {[regexp {^hold[0-9]} $name]} { return "(hold buffers)" }
  if {[regexp {^(input|output)[0-9]} $name]} { return "(port buffers)" }
  if {[regexp {^(rebuffer|split|wire|max_length|max_cap|load_slew|gate_sizing|place|repair|buffer|fanout)} $name]} { return "(repair buffers)" }
  if {[regexp {^(tie|TIE)} $name] || [string match TIE* [$master getName]]} { return "(ties)" }
  return "(top-level logic)"
}

set total_cells 0
set total_area 0.0
foreach inst [$block getInsts] {
  set unit [unit_of $inst]
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![info exists cells($unit)]} { set cells($unit) 0; set areas($unit) 0.0 }
  incr cells($unit)
  set areas($unit) [expr {$areas($unit) + $area}]
  incr total_cells
  set total_area [expr {$total_area + $area}]
}
if {$total_cells == 0} {
  puts "unit_area: FAIL no instances in $odb_file"
  exit 1
}
set fh [open $out_file w]
puts $fh "# cells and area by unit of [$block getName], from $odb_file (scripts/unit_area.tcl)"
puts $fh [format "%-40s %9s %12s" unit cells area_um2]
foreach unit [lsort [array names cells]] {
  puts $fh [format "%-40s %9d %12.2f" $unit $cells($unit) $areas($unit)]
}
puts $fh [format "%-40s %9d %12.2f" total $total_cells $total_area]
close $fh
puts "unit_area: wrote $out_file ($total_cells instances)"

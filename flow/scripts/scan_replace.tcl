# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]

# Find the shift enable net
set enable_port [$block findBTerm scan_en]
if { $enable_port == "NULL" } {
  utl::error FLW 901 "scan: no scan_en port on [$block getName]"
}
set enable_net [$enable_port getNet]
if { $enable_net == "NULL" } {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Replace each DFFHQN by the SDFH of the same drive and Vt, except the synchronizer stages that
# FIORD_SCAN_KEEP names (glob patterns on instance names), which stay off the chains
set keep_patterns [expr { [info exists ::env(FIORD_SCAN_KEEP)] ? $::env(FIORD_SCAN_KEEP) : {} }]
set replaced 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set keep 0
  foreach pattern $keep_patterns {
    if { [string match $pattern [$inst getName]] } {
      set keep 1
    }
  }
  if { $keep } {
    lappend kept "[$inst getName] ($master_name, synchronizer)"
    continue
  }
  if { ![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $master_name -> drive vt] } {
    if { [[$inst getMaster] isSequential] } {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_${vt}]
  if { $scan_master == "NULL" } {
    utl::error FLW 902 "scan: no scan twin SDFH${drive}_ASAP7_75t_${vt}"
  }

  # Keep the connections, then rebuild the flop under its own name
  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if { $net != "NULL" } {
      lappend connections $pin $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr replaced
}

puts "scan: replaced $replaced flops by scan flops"
foreach item $kept {
  puts "scan: kept as is: $item"
}

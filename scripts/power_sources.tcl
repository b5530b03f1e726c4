# Bump feed points for the top's drop analysis

# Usage: openroad -exit scripts/power_sources.tcl with SOURCES_ODB (the top's database) and SOURCES_OUT
# (the TOML file to write). Each supply has a bump on a 50 um grid over every other M9 strap of its
# own, VDD and VSS offset by half a pitch in both directions, and each bump feeds its strap at one point.
foreach name {SOURCES_ODB SOURCES_OUT} {
  if { ![info exists ::env($name)] } {
    error "power_sources: $name is not set"
  }
}
read_db $::env(SOURCES_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
set die [$block getDieArea]
set pitch 50.0

# Collect each net's M9 strap centres
set lines [list "# Bump feed points of the top, written by scripts/power_sources.tcl from the top's database; do not edit" \
  "\[power\]"]
set offsets {VDD 25.0 VSS 50.0}
set first_strap {VDD 0 VSS 1}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    error "power_sources: no net $net_name"
  }
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "M9" } {
        continue
      }
      lappend centres [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    }
  }
  set centres [lsort -real -unique $centres]
  if { [llength $centres] < 4 } {
    error "power_sources: only [llength $centres] M9 straps on $net_name"
  }

  # Take every other strap, 50 um apart, and rows every 50 um
  set points {}
  set height [expr { double([$die dy]) / $dbu }]
  for {set index [dict get $first_strap $net_name]} {$index < [llength $centres]} {incr index 2} {
    set x [lindex $centres $index]
    for {set y [dict get $offsets $net_name]} {$y < $height - 10.0} {set y [expr { $y + $pitch }]} {
      lappend points [format {["M9", %.3f, %.3f]} $x $y]
    }
  }
  lappend lines "sources.$net_name = \[[join $points {, }]\]"
  puts "power_sources: $net_name has [llength $points] bumps on [llength $centres] M9 straps"
}
set file [open $::env(SOURCES_OUT) w]
puts $file [join $lines "\n"]
close $file
puts "power_sources: wrote $::env(SOURCES_OUT)"

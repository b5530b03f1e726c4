# Bump feed points for the top's drop analysis

# Usage: openroad -exit scripts/power_sources.tcl with SOURCES_ODB (the top's database) and SOURCES_OUT
# (the TOML file to write). Each supply has a bump on a 50 um grid over every other M9 strap bundle of
# its own, VDD and VSS offset by half a pitch in both directions. A bump's pad is 16 um across and
# touches every strap of the bundle under it along the pad's height, so it feeds each of those straps
# at three points 6 um apart (the pad's centre row and 6 um above and below it).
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
set pad 16.0
set rows {-6.0 0.0 6.0}
# Straps closer than this belong to one bundle
set bundle_gap 4.0

set lines [list "# Bump feed points of the top, written by scripts/power_sources.tcl from the top's database; do not edit" \
  "\[power\]"]
set offsets {VDD 25.0 VSS 50.0}
set first_bundle {VDD 0 VSS 1}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    error "power_sources: no net $net_name"
  }
  # Each M9 strap's centre and width
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "M9" } {
        continue
      }
      if { [$box getDX] >= [$box getDY] } {
        error "power_sources: an M9 box of $net_name at ([$box xMin] [$box yMin]) is not upright"
      }
      dict set straps [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { double([$box getDX]) / $dbu }]
    }
  }
  set centres [lsort -real [dict keys $straps]]
  if { [llength $centres] < 4 } {
    error "power_sources: only [llength $centres] M9 straps on $net_name"
  }

  # Group the straps into bundles by the gaps between their edges
  set bundles {}
  set current [list [lindex $centres 0]]
  foreach x [lrange $centres 1 end] {
    set previous [lindex $current end]
    set gap [expr { $x - $previous - ([dict get $straps $x] + [dict get $straps $previous]) / 2.0 }]
    if { $gap < $bundle_gap } {
      lappend current $x
    } else {
      lappend bundles $current
      set current [list $x]
    }
  }
  lappend bundles $current
  set sizes [lsort -unique [lmap bundle $bundles { llength $bundle }]]
  if { [llength $sizes] != 1 } {
    error "power_sources: $net_name has M9 bundles of [join $sizes {, }] straps"
  }

  # Take every other bundle, 50 um apart, and rows every 50 um; each strap under the pad gets its points
  set points {}
  set bumps 0
  set height [expr { double([$die dy]) / $dbu }]
  for {set index [dict get $first_bundle $net_name]} {$index < [llength $bundles]} {incr index 2} {
    set bundle [lindex $bundles $index]
    set first [lindex $bundle 0]
    set last [lindex $bundle end]
    set left [expr { $first - [dict get $straps $first] / 2.0 }]
    set right [expr { $last + [dict get $straps $last] / 2.0 }]
    if { $right - $left > $pad } {
      error "power_sources: a $net_name bundle at $left to $right um is wider than the $pad um pad"
    }
    for {set y [dict get $offsets $net_name]} {$y < $height - 10.0} {set y [expr { $y + $pitch }]} {
      incr bumps
      foreach x $bundle {
        foreach row $rows {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr { $y + $row }]]
        }
      }
    }
  }
  lappend lines "sources.$net_name = \[[join $points {, }]\]"
  puts "power_sources: $net_name has $bumps bumps, [llength $points] feed points, on [llength $bundles] M9 bundles of $sizes straps"
}
set file [open $::env(SOURCES_OUT) w]
puts $file [join $lines "\n"]
close $file
puts "power_sources: wrote $::env(SOURCES_OUT)"

# Layout picture of a large placed or routed block, drawn as a raster: each pixel takes the colour of
# the unit (first level of the instance name) that covers most of it; filler, tap and end cells are
# left out, hardened blocks are dark grey and ports are marked. The picture of the partition-sized
# blocks (layout_image.tcl) draws every cell as a vector and takes too long at the top's size.
#
# Environment: FIORD_IMAGE (the PNG to write), FIORD_IMAGE_WIDTH (pixels, default 900).

set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr { [info exists ::env(FIORD_IMAGE_WIDTH)] ? $::env(FIORD_IMAGE_WIDTH) : 900 }]
set scale [expr { double($width) / [$die dx] }]
set height [expr { int(ceil([$die dy] * $scale)) }]

# Units by cell count, each with a colour of the palette in that order; the rest are grey
set palette {
  {72 120 200} {72 160 96} {200 144 48} {160 96 192} {192 80 80} {48 160 160}
  {140 110 60} {230 120 180} {120 200 60} {90 90 210}
}
set count [dict create]
# The unit of an instance: the first level of its name, with the index of a generated copy taken off
proc fiord_unit { name } {
  if { [string first / $name] < 0 } {
    return "(top level)"
  }
  regsub -all {\\?\[[0-9]+\\?\]} [lindex [split $name /] 0] {} unit
  return $unit
}
set skip_masters {TAPCELL* FILLER* DECAP* FILL*}
proc fiord_skipped { master_name } {
  foreach pattern $::skip_masters {
    if { [string match $pattern $master_name] } {
      return 1
    }
  }
  return 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" || [fiord_skipped [$master getName]] || [string match PHY_* [$inst getName]] } {
    continue
  }
  set name [$inst getName]
  set unit [fiord_unit [$inst getName]]
  dict incr count $unit
}
set units [lsort -stride 2 -index 1 -integer -decreasing $count]
set colour [dict create]
set legend {}
set index 0
foreach {unit n} $units {
  if { $index < [llength $palette] } {
    dict set colour $unit $index
    lappend legend [list $unit $n [lindex $palette $index]]
  }
  incr index
}
set grey_index [llength $palette]
lappend palette {176 176 176}
set block_index [llength $palette]
lappend palette {96 96 96}

# Area of each colour in each pixel
set cover [dict create]
proc fiord_paint { x0 y0 x1 y1 index } {
  upvar cover cover
  set px0 [expr { int($x0) }]
  set px1 [expr { int(ceil($x1)) - 1 }]
  set py0 [expr { int($y0) }]
  set py1 [expr { int(ceil($y1)) - 1 }]
  for { set px $px0 } { $px <= $px1 } { incr px } {
    set wx [expr { min($x1, $px + 1) - max($x0, $px) }]
    for { set py $py0 } { $py <= $py1 } { incr py } {
      set wy [expr { min($y1, $py + 1) - max($y0, $py) }]
      dict set cover $px,$py $index [expr { [dict exists $cover $px,$py $index] ? \
        [dict get $cover $px,$py $index] + $wx * $wy : $wx * $wy }]
    }
  }
}
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x0 [expr { ([$box xMin] - [$die xMin]) * $scale }]
  set x1 [expr { ([$box xMax] - [$die xMin]) * $scale }]
  set y0 [expr { ([$die yMax] - [$box yMax]) * $scale }]
  set y1 [expr { ([$die yMax] - [$box yMin]) * $scale }]
  if { [$master getType] == "BLOCK" } {
    lappend blocks [list $x0 $y0 $x1 $y1]
    continue
  }
  if { [fiord_skipped [$master getName]] || [string match PHY_* [$inst getName]] } {
    continue
  }
  set name [$inst getName]
  set unit [fiord_unit [$inst getName]]
  set index [expr { [dict exists $colour $unit] ? [dict get $colour $unit] : $grey_index }]
  fiord_paint $x0 $y0 $x1 $y1 $index
}

# Pixels: white, the block colour inside a hardened block, else the colour that covers most
set pixels [lrepeat [expr { $width * $height }] {255 255 255}]
foreach b $blocks {
  lassign $b x0 y0 x1 y1
  for { set py [expr { int($y0) }] } { $py < min($height, int(ceil($y1))) } { incr py } {
    for { set px [expr { int($x0) }] } { $px < min($width, int(ceil($x1))) } { incr px } {
      set edge [expr { $px == int($x0) || $px == int(ceil($x1)) - 1 || $py == int($y0) || $py == int(ceil($y1)) - 1 }]
      lset pixels [expr { $py * $width + $px }] [expr { $edge ? {0 0 0} : [lindex $palette $block_index] }]
    }
  }
}
dict for {key areas} $cover {
  lassign [split $key ,] px py
  if { $px < 0 || $py < 0 || $px >= $width || $py >= $height } {
    continue
  }
  set best -1
  set best_area 0
  set total 0
  dict for {index area} $areas {
    set total [expr { $total + $area }]
    if { $area > $best_area } {
      set best $index
      set best_area $area
    }
  }
  # Lighten a pixel that cells cover only in part
  set fill [expr { min(1.0, $total) * 0.75 + 0.25 }]
  set rgb {}
  foreach c [lindex $palette $best] {
    lappend rgb [expr { int(255 - (255 - $c) * $fill) }]
  }
  lset pixels [expr { $py * $width + $px }] $rgb
}
# Ports, in black (scan and test ports in red)
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    set box [$pin getBBox]
    set cx [expr { int((([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) * $scale) }]
    set cy [expr { int(([$die yMax] - ([$box yMin] + [$box yMax]) / 2.0) * $scale) }]
    set rgb [expr { [string match scan* [$port getName]] || [$port getName] == "test_mode" ? {208 0 0} : {0 0 0} }]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set px [expr { min($width - 1, max(0, $cx + $dx)) }]
        set py [expr { min($height - 1, max(0, $cy + $dy)) }]
        lset pixels [expr { $py * $width + $px }] $rgb
      }
    }
  }
}

set ppm_file [file rootname $::env(FIORD_IMAGE)].ppm
set ppm [open $ppm_file w]
fconfigure $ppm -translation binary
puts -nonewline $ppm "P6\n$width $height\n255\n"
set bytes {}
foreach rgb $pixels {
  lappend bytes {*}$rgb
}
puts -nonewline $ppm [binary format c* $bytes]
close $ppm

# The legend, in a text file beside the picture
set labels {}
foreach item $legend {
  lassign $item unit n rgb
  lappend labels [format "%s (%d cells) rgb(%s)" $unit $n [join $rgb ,]]
}
set legend_file [file rootname $::env(FIORD_IMAGE)].legend.txt
set out [open $legend_file w]
puts $out [join $labels \n]
close $out
exec convert $ppm_file $::env(FIORD_IMAGE)
file delete $ppm_file
puts "layout_raster: wrote $::env(FIORD_IMAGE) ($width x $height), legend in $legend_file"
foreach label $labels {
  puts "layout_raster:   $label"
}

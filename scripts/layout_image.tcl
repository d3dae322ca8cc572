read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width 720
set scale [expr { double($width) / [$die dx] }]
set height [expr { int(ceil([$die dy] * $scale)) }]

# RASTER
set background [binary format c3 {255 255 255}]
set row_pixels [string repeat $background $width]
for { set y 0 } { $y < $height } { incr y } {
  set pixels($y) $row_pixels
}
proc fill_box { box color } {
  upvar 1 pixels pixels die die scale scale width width height height
  set x0 [expr { max(0, int(([$box xMin] - [$die xMin]) * $scale)) }]
  set x1 [expr { min($width - 1, max($x0, int(([$box xMax] - [$die xMin]) * $scale) - 1)) }]
  set y0 [expr { max(0, int(([$die yMax] - [$box yMax]) * $scale)) }]
  set y1 [expr { min($height - 1, max($y0, int(([$die yMax] - [$box yMin]) * $scale) - 1)) }]
  set run [string repeat $color [expr { $x1 - $x0 + 1 }]]
  for { set y $y0 } { $y <= $y1 } { incr y } {
    set pixels($y) [string replace $pixels($y) [expr { 3 * $x0 }] [expr { 3 * $x1 + 2 }] $run]
  }
}
fill_box $die [binary format c3 {235 235 235}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    fill_box [$inst getBBox] [binary format c3 {120 120 120}]
  } elseif { [regexp {^SPARE_G[0-9]+_} [$inst getName]] } {
    continue
  } elseif { ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    fill_box [$inst getBBox] [binary format c3 {70 110 200}]
  }
}
foreach inst [$block getInsts] {
  if { [regexp {^SPARE_G[0-9]+_} [$inst getName]] } {
    fill_box [$inst getBBox] [binary format c3 {220 30 30}]
  }
}
# Cells whose names match HIGHLIGHT, when it is given, in green
if { [info exists ::env(HIGHLIGHT)] } {
  foreach inst [$block getInsts] {
    if { [string match $::env(HIGHLIGHT) [$inst getName]] } {
      fill_box [$inst getBBox] [binary format c3 {0 170 0}]
    }
  }
}
# Global-route overflow from a congestion report, when one is given
if { [info exists ::env(CONGESTION)] } {
  set dbu [$block getDbUnitsPerMicron]
  set file [open $::env(CONGESTION)]
  foreach {line x0 y0 x1 y1} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} [read $file]] {
    set box [odb::Rect]
    $box init [expr { int($x0 * $dbu) }] [expr { int($y0 * $dbu) }] [expr { int($x1 * $dbu) }] [expr { int($y1 * $dbu) }]
    fill_box $box [binary format c3 {200 0 200}]
  }
  close $file
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" } {
    continue
  }
  foreach pin [$bterm getBPins] {
    fill_box [$pin getBBox] [binary format c3 {240 150 0}]
  }
}

# PNG
proc png_chunk { type data } {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set raw ""
for { set y 0 } { $y < $height } { incr y } {
  append raw [binary format c 0] $pixels($y)
}
set file [open $::env(IMAGE) wb]
puts -nonewline $file [binary format c8 {137 80 78 71 13 10 26 10}]
puts -nonewline $file [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $file [png_chunk IDAT [zlib compress $raw 9]]
puts -nonewline $file [png_chunk IEND ""]
close $file

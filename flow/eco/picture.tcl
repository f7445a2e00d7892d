# ============================================================================
# picture.tcl  Picture of a level's ECO cells over its frozen cells
# ============================================================================

# Run with DATABASE, CELLS (names of the ECO's cells, one a line) and
# PICTURE in the environment. save_image cannot highlight cells outside the
# GUI, so the picture is drawn here: frozen standard cells grey, macros dark
# grey, the ECO's cells red, one pixel a grid square.
read_db $::env(DATABASE)
set block [ord::get_db_block]

set handle [open $::env(CELLS)]
set eco [dict create]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set eco $name 1
}
close $handle

# Canvas
set die [$block getDieArea]
set width 900
set scale [expr {double($width) / ([$die xMax] - [$die xMin])}]
set height [expr {int(ceil(([$die yMax] - [$die yMin]) * $scale))}]
set white [binary format c3 {255 255 255}]
set row [string repeat $white $width]
set pixels {}
for {set y 0} {$y < $height} {incr y} {
  lappend pixels $row
}

proc paint {box colour} {
  global pixels scale die height width
  set x0 [expr {int(([$box xMin] - [$die xMin]) * $scale)}]
  set x1 [expr {max($x0, int(([$box xMax] - [$die xMin]) * $scale) - 1)}]
  set y0 [expr {int(([$box yMin] - [$die yMin]) * $scale)}]
  set y1 [expr {max($y0, int(([$box yMax] - [$die yMin]) * $scale) - 1)}]
  set x1 [expr {min($x1, $width - 1)}]
  set run [string repeat [binary format c3 $colour] [expr {$x1 - $x0 + 1}]]
  for {set y $y0} {$y <= $y1 && $y < $height} {incr y} {
    set line [expr {$height - 1 - $y}]
    lset pixels $line [string replace [lindex $pixels $line] [expr {3 * $x0}] [expr {3 * $x1 + 2}] $run]
  }
}

# Cells, the ECO's last so that they stay on top
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $eco [$inst getName]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  paint [$inst getBBox] [expr {[$master isBlock] ? {110 110 110} : {200 200 200}}]
}
foreach name [dict keys $eco] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "picture: no cell $name in $::env(DATABASE)"
  }
  paint [$inst getBBox] {220 30 30}
  incr count
}

# PNG
proc chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set raw {}
foreach line $pixels {
  append raw [binary format c 0] $line
}
set output [open $::env(PICTURE) wb]
puts -nonewline $output [binary format c8 {137 80 78 71 13 10 26 10}]
puts -nonewline $output [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $output [chunk IDAT [zlib compress $raw 9]]
puts -nonewline $output [chunk IEND {}]
close $output
puts "picture: $count ECO cells of [llength [$block getInsts]] drawn, ${width}x$height pixels"

# picture of a static IR map: tclsh ir_picture.tcl VOLTAGES NOMINAL LIMIT_PCT WIDTH_UM HEIGHT_UM PICTURE
# Each square of half a micron shows the worst drop of the supply pins in it, from
# blue (none) through green and yellow to red at the limit; white is over it. The
# bar below runs from 0 to twice the limit, with marks at every quarter of it.
lassign $argv voltages nominal limit_pct width height picture

set bin 0.5
set scale 6
set columns [expr {int(ceil($width / $bin))}]
set rows [expr {int(ceil($height / $bin))}]
set limit [expr {$nominal * $limit_pct / 100.0}]
if {$nominal == 0} {
  set limit [expr {0.7 * $limit_pct / 100.0}]
}

# worst drop per square
set worst [dict create]
set in [open $voltages]
gets $in
while {[gets $in line] >= 0} {
  lassign [split $line ,] inst pin layer x y volts
  set key [expr {int($x / $bin)}],[expr {int($y / $bin)}]
  set drop [expr {abs($volts - $nominal)}]
  if {![dict exists $worst $key] || [dict get $worst $key] < $drop} {
    dict set worst $key $drop
  }
}
close $in

proc colour {share} {
  if {$share > 1.0} {
    return {255 255 255}
  }
  set stops {{0.0 30 40 160} {0.33 30 170 90} {0.66 240 220 40} {1.0 220 30 30}}
  for {set i 1} {$i < [llength $stops]} {incr i} {
    lassign [lindex $stops [expr {$i - 1}]] a ra ga ba
    lassign [lindex $stops $i] b rb gb bb
    if {$share <= $b} {
      set t [expr {($share - $a) / ($b - $a)}]
      return [list [expr {int($ra + $t * ($rb - $ra))}] [expr {int($ga + $t * ($gb - $ga))}] [expr {int($ba + $t * ($bb - $ba))}]]
    }
  }
}

# map rows, north at the top, then the scale bar
set image_width [expr {$columns * $scale}]
set bar [expr {8 * $scale}]
set lines {}
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set pixels {}
  for {set column 0} {$column < $columns} {incr column} {
    if {[dict exists $worst $column,$row]} {
      set rgb [colour [expr {[dict get $worst $column,$row] / $limit}]]
    } else {
      set rgb {40 40 40}
    }
    lappend pixels {*}[lrepeat $scale {*}$rgb]
  }
  set line [binary format c* $pixels]
  for {set repeat 0} {$repeat < $scale} {incr repeat} {
    lappend lines $line
  }
}
lappend lines {*}[lrepeat $scale [binary format c* [lrepeat [expr {3 * $image_width}] 0]]]
for {set y 0} {$y < $bar} {incr y} {
  set pixels {}
  for {set x 0} {$x < $image_width} {incr x} {
    set share [expr {2.0 * $x / $image_width}]
    set mark [expr {$y < $bar / 3 && ($x % ($image_width / 8)) < 2}]
    if {$mark} {
      lappend pixels 0 0 0
    } else {
      lappend pixels {*}[colour $share]
    }
  }
  lappend lines [binary format c* $pixels]
}

# PNG: signature, header, one compressed data chunk, end
proc chunk {type data} {
  set body [string cat $type $data]
  return [string cat [binary format I [string length $data]] $body [binary format I [zlib crc32 $body]]]
}
set raw ""
foreach line $lines {
  append raw [binary format c 0] $line
}
set out [open $picture wb]
puts -nonewline $out [binary format c8 {137 80 78 71 13 10 26 10}]
puts -nonewline $out [chunk IHDR [binary format IIccccc $image_width [llength $lines] 8 2 0 0 0]]
puts -nonewline $out [chunk IDAT [zlib compress $raw]]
puts -nonewline $out [chunk IEND ""]
close $out

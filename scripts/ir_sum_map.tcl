# Drop maps of the IR sum as PNG, drawn without the GUI

# items are {x_low y_low x_high y_high drop} in um, drawn into pixels of pixel um, where a
# pixel keeps the largest drop that touches it. Colors run from blue at no drop to red at
# top_v, and pixels that nothing touches stay white.
proc draw_map {png title width height pixel items top_v} {
  set columns [expr {int(ceil($width / $pixel))}]
  set rows [expr {int(ceil($height / $pixel))}]
  set raster [lrepeat [expr {$columns * $rows}] -1.0]
  foreach item $items {
    lassign $item x_low y_low x_high y_high drop
    set first_column [expr {max(0, int(floor($x_low / $pixel)))}]
    set last_column [expr {min($columns - 1, max($first_column, int(ceil($x_high / $pixel)) - 1))}]
    set first_row [expr {max(0, int(floor($y_low / $pixel)))}]
    set last_row [expr {min($rows - 1, max($first_row, int(ceil($y_high / $pixel)) - 1))}]
    for {set row $first_row} {$row <= $last_row} {incr row} {
      for {set column $first_column} {$column <= $last_column} {incr column} {
        set index [expr {$row * $columns + $column}]
        if {$drop > [lindex $raster $index]} { lset raster $index $drop }
      }
    }
  }

  # rows from the top of the die down, as the image is written
  set ppm [open $png.ppm wb]
  puts -nonewline $ppm "P6\n$columns $rows\n255\n"
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set bytes {}
    foreach drop [lrange $raster [expr {$row * $columns}] [expr {($row + 1) * $columns - 1}]] {
      lappend bytes {*}[color $drop $top_v]
    }
    puts -nonewline $ppm [binary format c* $bytes]
  }
  close $ppm

  set bar [open $png.bar.ppm wb]
  puts -nonewline $bar "P6\n256 12\n255\n"
  set bytes {}
  for {set step 0} {$step < 256} {incr step} { lappend bytes {*}[color [expr {$top_v * $step / 255.0}] $top_v] }
  for {set line 0} {$line < 12} {incr line} { puts -nonewline $bar [binary format c* $bytes] }
  close $bar

  set scale [expr {max(1, int(round(1200.0 / $columns)))}]
  exec convert $png.ppm -filter point -resize [expr {100 * $scale}]% $png.big.png
  exec convert $png.bar.ppm -filter point -resize 300% $png.bar.png
  exec montage -font DejaVu-Sans -pointsize 20 \
    -label [format "%s, blue 0 to red %.2f mV" $title [expr {$top_v * 1e3}]] $png.big.png \
    -label "" $png.bar.png -tile 1x2 -geometry +0+6 -background white $png
  file delete $png.ppm $png.bar.ppm $png.big.png $png.bar.png
}

proc color {drop top_v} {
  if {$drop < 0} { return {-1 -1 -1} }
  set t [expr {$top_v > 0 ? min(1.0, $drop / $top_v) : 0.0}]
  set rgb {}
  foreach center {3 2 1} {
    set level [expr {min(1.0, max(0.0, 1.5 - abs(4 * $t - $center)))}]
    lappend rgb [expr {int(round(255 * $level))}]
  }
  return $rgb
}

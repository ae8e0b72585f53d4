# M4 landing pads of the power grid's M4-M5 vias
#
# The kit's rule M4.W.3 forbids an M4 shape whose vertical width is an even
# multiple of the 24 nm minimum (48, 96, ... 480 nm). The SRAMs' supply
# stripes on M4 are 96 nm tall, and pdngen sizes each via's M4 pad to the
# stripe, so every via of the SRAM grid leaves a 96 nm pad in the GDS (the
# SRAMs' own cells are empty there). This rewrites each such via of the
# supply nets with a pad 24 nm lower at the top (72 nm, still inside the
# stripe and on the 24 nm grid) and keeps the cuts that the smaller pad
# encloses by 11 nm at top and bottom (V4.M4.EN.1); where none is left, one
# cut of the widest old cut's length goes in the middle of the new pad.
#
# xpmc_m4_via_pads fix    rewrites the vias and returns how many it changed
# xpmc_m4_via_pads count  returns how many such vias the supply nets hold

proc xpmc_m4_pad_bad { height } {
  return [expr { $height >= 48 && $height <= 480 && $height % 48 == 0 }]
}

proc xpmc_m4_via_pads { action } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m4 [$tech findLayer M4]
  set v4 [$tech findLayer V4]
  set grid 24
  set enclosure 11
  set replacement [dict create]
  set changed 0
  set found 0
  foreach net [$block getNets] {
    set type [$net getSigType]
    if { $type ne "POWER" && $type ne "GROUND" } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { ![$sbox isVia] } {
          continue
        }
        set via [$sbox getBlockVia]
        if { $via eq "NULL" } {
          continue
        }
        set pad ""
        foreach box [$via getBoxes] {
          if { [$box getTechLayer] eq $m4 } {
            set pad $box
          }
        }
        if { $pad eq "" || ![xpmc_m4_pad_bad [expr { [$pad yMax] - [$pad yMin] }]] } {
          continue
        }
        incr found
        if { $action ne "fix" } {
          continue
        }
        set name [$via getName]
        if { ![dict exists $replacement $name] } {
          set new_name "${name}_m4pad"
          set new_via [$block findVia $new_name]
          if { $new_via eq "NULL" } {
            set new_via [odb::dbVia_create $block $new_name]
            set x1 [$pad xMin]; set y1 [$pad yMin]; set x2 [$pad xMax]
            set y2 [expr { [$pad yMax] - $grid }]
            set cuts {}
            set widest ""
            foreach box [$via getBoxes] {
              set layer [$box getTechLayer]
              if { $layer eq $m4 } {
                continue
              }
              if { $layer eq $v4 } {
                if { $widest eq "" || [$box getDX] > [$widest getDX] } {
                  set widest $box
                }
                if { [$box yMin] - $y1 >= $enclosure && $y2 - [$box yMax] >= $enclosure } {
                  lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                continue
              }
              odb::dbBox_create $new_via $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
            if { ![llength $cuts] } {
              set middle [expr { ($y1 + $y2) / 2 }]
              lappend cuts [list [$widest xMin] [expr { $middle - $grid / 2 }] \
                              [$widest xMax] [expr { $middle + $grid / 2 }]]
            }
            foreach cut $cuts {
              odb::dbBox_create $new_via $v4 {*}$cut
            }
            odb::dbBox_create $new_via $m4 $x1 $y1 $x2 $y2
          }
          dict set replacement $name $new_via
        }
        set new_via [dict get $replacement $name]
        # The via's origin: the shape's box less the via's own box
        set origin_x [expr { [$sbox xMin] - [[$via getBBox] xMin] }]
        set origin_y [expr { [$sbox yMin] - [[$via getBBox] yMin] }]
        set shape [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $new_via $origin_x $origin_y $shape
        incr changed
      }
    }
  }
  if { $action eq "fix" } {
    utl::info FLW 961 "M4 via pads: $changed supply vias rewritten with 72 nm pads\
      ([dict size $replacement] via definitions)"
    return $changed
  }
  utl::info FLW 962 "M4 via pads: $found supply vias with an M4 pad of an even multiple of 24 nm"
  return $found
}

# Row fill by square

# Run as ZBP_ODB=DB [ZBP_SQUARE=200] openroad -exit scripts/row_fill.tcl
# A square's logic and decap are given against its row area outside hard
# placement blockages, fullest square first.
read_db $::env(ZBP_ODB)
set block [ord::get_db_block]
set unit [expr {double([$block getDefUnits])}]
set square [expr {[info exists ::env(ZBP_SQUARE)] ? $::env(ZBP_SQUARE) : 200.0}]

# Collect the hard placement blockages
set blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a0 a1 b0 b1} {
  return [expr {max(0, min($a1, $b1) - max($a0, $b0))}]
}

# Add each row's free length to the squares that it crosses
array set free {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set height [expr {$y1 - $y0}]
  set j [expr {int(($y0 + $y1) / 2 / $unit / $square)}]
  set cuts {}
  foreach blockage $blockages {
    lassign $blockage bx0 by0 bx1 by1
    if {[overlap $y0 $y1 $by0 $by1] <= 0 || [overlap $x0 $x1 $bx0 $bx1] <= 0} continue
    lappend cuts [list [expr {max($bx0, $x0)}] [expr {min($bx1, $x1)}]]
  }
  set cuts [lsort -integer -index 0 $cuts]
  set start $x0
  set spans {}
  foreach cut $cuts {
    lassign $cut c0 c1
    if {$c0 > $start} {
      lappend spans [list $start $c0]
    }
    set start [expr {max($start, $c1)}]
  }
  if {$start < $x1} {
    lappend spans [list $start $x1]
  }
  foreach span $spans {
    lassign $span s0 s1
    for {set i [expr {int($s0 / $unit / $square)}]} {$i <= int(($s1 - 1) / $unit / $square)} {incr i} {
      set q0 [expr {$i * $square * $unit}]
      set q1 [expr {($i + 1) * $square * $unit}]
      set length [overlap $s0 $s1 $q0 $q1]
      set key $i,$j
      if {![info exists free($key)]} {
        set free($key) 0.0
      }
      set free($key) [expr {$free($key) + double($length) * $height / $unit / $unit}]
    }
  }
}

# Add each standard cell's area to the square of its centre
array set logic {}
array set decap {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad]} continue
  set box [$inst getBBox]
  set i [expr {int(([$box xMin] + [$box xMax]) / 2 / $unit / $square)}]
  set j [expr {int(([$box yMin] + [$box yMax]) / 2 / $unit / $square)}]
  set area [expr {double([$box getDX]) * [$box getDY] / $unit / $unit}]
  set kind [expr {[string match *decap* [$master getName]] || [string match *fill* [$master getName]] ? "decap" : "logic"}]
  set key $i,$j
  if {![info exists ${kind}($key)]} {
    set ${kind}($key) 0.0
  }
  set ${kind}($key) [expr {[set ${kind}($key)] + $area}]
}

# Print the squares, fullest first
puts [format "%-16s %10s %7s %7s" "square (um)" "rows um2" "logic" "decap"]
set rows {}
foreach key [lsort -dictionary [array names free]] {
  lassign [split $key ,] i j
  if {$free($key) < 1.0} continue
  set used [expr {[info exists logic($key)] ? $logic($key) : 0.0}]
  set filled [expr {[info exists decap($key)] ? $decap($key) : 0.0}]
  lappend rows [list [expr {100.0 * $used / $free($key)}] \
    [format "%-16s %10.0f %6.1f%% %6.1f%%" "[expr {int($i * $square)}],[expr {int($j * $square)}]" \
      $free($key) [expr {100.0 * $used / $free($key)}] [expr {100.0 * $filled / $free($key)}]]]
}
foreach row [lsort -real -decreasing -index 0 $rows] {
  puts [lindex $row 1]
}

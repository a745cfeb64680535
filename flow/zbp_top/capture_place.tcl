# Place each ring SRAM's read registers at its outputs
# zbp_rebin registers every ring SRAM's read word (g_capture[b].word, from
# u_ring<b>) so that the read path ends at the SRAM's pins. The placer drew
# these 256 registers toward the rebinner's sample logic, up to 800 um from
# their SRAM's outputs (bank 2 spread over x 547 to 1408 um for an SRAM at 60
# to 844 um in run t6), and the read from u_ring2 A_DOUT[43] into
# g_capture[2].word[43] spent 1.45 ns in seven repeaters, 0.0006 ns short of
# the period at the slow corner. Each register now stands in the ring
# channel right beyond the halo, in front of its own A_DOUT pin, in as many
# staggered rows as its width over the pins' pitch asks; the long wire moves
# behind it, where a whole period is left.
# The ring March engines register the same outputs (u_ring_march<b>/
# compare_word, the read stage of zbp_march), and in run t10 the placer drew
# them to their engines: the read from u_ring3 A_DOUT[33] into
# u_ring_march3/compare_word[33] spent 0.93 ns in four wire buffers, which
# left the top +0.400 ns of setup at the slow corner. They now take the next
# rows of the same columns, behind the capture registers, so that each
# A_DOUT pin drives two registers a few microns away.
# The registers are FIRM through global placement, which arranges the other
# cells around them, and flow/zbp_top/after_gp.tcl frees them for
# legalization. (Placement regions made the global placer diverge at its
# first iteration, GPL-0304.)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set halo [expr {int($::env(ZBP_MACRO_HALO) * $dbu)}]
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]
set core [$block getCoreArea]
set row_y0 [$core yMin]
set placed 0
array unset ::zbp_capture
array unset ::zbp_compare
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_rebin/g_capture\[(\d)\]\.word\[(\d+)\]} $name -> bank bit]} {
    set ::zbp_capture($bank,$bit) $inst
  } elseif {[regexp {^u_ring_march(\d)/compare_word\[(\d+)\]} $name -> bank bit]} {
    set ::zbp_compare($bank,$bit) $inst
  }
}
foreach bank {0 1 2 3} {
  set ram [$block findInst u_ring$bank/u_macro]
  if {$ram eq "NULL"} {
    utl::error FLW 806 "no ring SRAM u_ring$bank/u_macro"
  }
  set box [$ram getBBox]
  set pins {}
  for {set bit 0} {$bit < 64} {incr bit} {
    if {![info exists ::zbp_capture($bank,$bit)]} {
      utl::error FLW 807 "no capture register for bank $bank bit $bit"
    }
    if {![info exists ::zbp_compare($bank,$bit)]} {
      utl::error FLW 811 "no March compare register for bank $bank bit $bit"
    }
    set pin [$ram findITerm "A_DOUT\[$bit\]"]
    if {$pin eq "NULL"} {
      utl::error FLW 809 "u_ring$bank/u_macro has no A_DOUT\[$bit\]"
    }
    set pin_box [$pin getBBox]
    lappend pins [list $bit [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  }
  set pins [lsort -integer -index 1 $pins]
  set pitch [expr {([lindex $pins end 1] - [lindex $pins 0 1]) / 63.0}]
  set width [[$::zbp_capture($bank,0) getMaster] getWidth]
  set rows [expr {int(ceil(double($width) / $pitch)) + 1}]
  set index 0
  foreach entry $pins {
    lassign $entry bit x
    # Capture registers in the first rows, compare registers behind them
    foreach group {capture compare} first_lane [list 0 $rows] {
      set inst [set ::zbp_${group}($bank,$bit)]
      set lane [expr {$first_lane + $index % $rows}]
      # The outputs lie on the bottom edge, which MX turns to the top
      if {[$ram getOrient] eq "MX"} {
        set y [expr {[$box yMax] + $halo + $lane * $row_height}]
        set y [expr {$row_y0 + int(ceil(double($y - $row_y0) / $row_height)) * $row_height}]
      } else {
        set y [expr {[$box yMin] - $halo - ($lane + 1) * $row_height}]
        set y [expr {$row_y0 + int(floor(double($y - $row_y0) / $row_height)) * $row_height}]
      }
      set left [expr {$x - [[$inst getMaster] getWidth] / 2}]
      set left [expr {[$core xMin] + int(round(double($left - [$core xMin]) / $site_width)) * $site_width}]
      $inst setLocation $left $y
      $inst setPlacementStatus FIRM
      incr placed
    }
    incr index
  }
}
utl::info FLW 808 "$placed capture and March compare registers placed at their ring SRAMs' outputs"

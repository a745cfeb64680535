# Keep cells off the TopMetal1 straps

# Block placement under every TopMetal1 stripe of the core grid
# Each stripe joins every Metal1 rail below it by a via stack as wide as the
# stripe, which leaves no vertical Metal2 or Metal4 track across its column. A
# cell placed there has its pins where the global router has no capacity.
set block [ord::get_db_block]
set core [$block getCoreArea]
set layer [[$block getTech] findLayer TopMetal1]
set count 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getWireShapeType] ne "STRIPE"} continue
      set y0 [expr {max([$box yMin], [$core yMin])}]
      set y1 [expr {min([$box yMax], [$core yMax])}]
      if {$y1 <= $y0} continue
      odb::dbBlockage_create $block [$box xMin] $y0 [$box xMax] $y1
      incr count
    }
  }
}
utl::info FLW 966 "$count placement blockages under the TopMetal1 stripes"
source $::env(ZBP_TOP)/capture_place.tcl

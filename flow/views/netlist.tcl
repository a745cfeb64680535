# Netlists for simulation, LVS and timing

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# Find the physical-only masters by their LEF class
# The antenna diode has a Liberty cell and a signal pin, so a test on those
# would keep it.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST
        ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}} {
      lappend physical [$master getName]
    }
  }
}
set removed 0
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] in $physical} { incr removed }
}
utl::info FLW 923 "[$block getName]: [llength [$block getInsts]] instances, $removed of them physical only ([lsort $physical])"

# Write the simulation netlist without them
write_verilog -remove_cells $physical $::env(VIEWS_SIM_NETLIST)

# Write the LVS netlist with every cell and the supply nets
write_verilog -include_pwr_gnd $::env(VIEWS_LVS_NETLIST)
utl::info FLW 924 "[$block getName]: netlists $::env(VIEWS_SIM_NETLIST) and $::env(VIEWS_LVS_NETLIST)"

# Write the timing netlist with the antenna diodes
# The parasitics name every diode pin. The timing views read this flat
# netlist in place of the database: there the strong buffers after the top's
# clock gates (flow/zbp_top/after_cts.tcl) carry their hierarchical path in
# their own name, and the SPEF reader can't find them through the hierarchy.
if {[info exists ::env(VIEWS_TIMING_NETLIST)]} {
  set fill {}
  foreach name $physical {
    if {[[[ord::get_db] findMaster $name] getType] ne "CORE_ANTENNACELL"} { lappend fill $name }
  }
  write_verilog -remove_cells $fill $::env(VIEWS_TIMING_NETLIST)
  utl::info FLW 929 "[$block getName]: timing netlist $::env(VIEWS_TIMING_NETLIST)"
}

zbp_part run r21: the 12-angle partition with the macro diodes
==============================================================

Run r21 is the 12-angle partition with the antenna diodes of
``flow/common/macro_diodes.tcl`` (``doc/plan.rst``, Antenna diodes). It was
built in an empty build folder with ``make abstract-part PRODUCT=a3`` (4
threads) on commit 928da9f, from 04:30 to 05:07 (37 minutes, detailed
routing 23 minutes), beside run r5 of the derivative's partition, and signed
off from the project's root with ``build/`` a link to the cache folder::

  signoff run signoff/zbp_part.toml -j 3 --record

.. image:: zbp_part_routed_r21.png
   :height: 600

Change from run r19
-------------------

In the global routing stage, after the repairs and before
``repair_antennas``, the partition places a diode beside each gate that an
input port drives and beside each SRAM input whose net spans more than
50 um::

  [INFO FLW-0964] macro diodes (grt_diode_): 541 added, 0 spots already had
  one; spots: 86 gates that input ports drive, 0 partition inputs, 0 gates
  that partitions drive, 455 SRAM inputs on nets over 50 um

``repair_antennas`` then inserted 15 diodes and 10 jumpers in its first
round and 2 diodes in its second; the check after it found none. Detailed
routing ended with 0 violations.

Result
------

``SIGNOFF PASS zbp_part: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``, sign-off's antenna check included.

==========================================  ==================  ==================
Figure (sign-off, slow corner unless named)  Run r19             Run r21
==========================================  ==================  ==================
setup slack                                 +1.080 ns           +1.095 ns
hold slack (fast corner)                    +0.060 ns           +0.067 ns
mean clock arrival, core_clk                1.474 ns            1.480 ns (typical 0.945, fast 0.635)
clock skew                                  0.200 ns            0.198 ns
IR drop                                     0.072%              0.072% (0.86 mV)
power, sign-off's workload                  25.120 mW           25.118 mW
cell area                                   348,111 um2         351,045 um2
signal wire                                 n/a                 1,034,494 um
router violations                           0                   0
==========================================  ==================  ==================

Strict antenna check of the partition alone
-------------------------------------------

``scripts/antenna_strict.py`` on this run's GDS, with the partition's input
wires only (the top's wires join them in the top's check)::

  antenna_strict: zbp_part: 20 items of the strict deck, KLayout 6.6 min
  stands gate at (687.60, 36.58), u_io.psum1\[12\]$_DFF_P_ sg13g2_sdfrbpq_1 ...: 201 on Metal2
  stands gate at (782.12, 783.26), g_slice\[2\].u_angle/u_sram/hold8977 sg13g2_dlygate4sd3_1 ...: 202 on Metal4
  antenna_strict: 4 gates at or over the limit of 200 stand at 220 or less
  antenna_strict: PASS

Both nets lie inside the partition and are not macro nets: a scan flop's
input at 201 on Metal2 and a hold buffer's input at 202 on Metal4; the check
lists each cell twice, once for each of its two gate shapes. The product's check on the top's GDS
reads them again (``runs/zbp_top_t25.rst``).

zbp_part_a4 run r5: the derivative's partition with the macro diodes
====================================================================

Run r5 is the derivative's partition with the antenna diodes of
``flow/common/macro_diodes.tcl`` (``doc/plan.rst``, Antenna diodes). It was
built in an empty build folder with ``make abstract-part PRODUCT=a4`` (4
threads) on commit 928da9f, from 04:30 to 05:19 (49 minutes), beside run
r21 of the 12-angle partition, and signed off from the project's root with
``build/`` a link to the cache folder::

  signoff run signoff/zbp_part_a4.toml -j 3 --record

.. image:: zbp_part_a4_routed_r5.png
   :height: 600

Change from run r4
------------------

In the global routing stage, after the repairs and before
``repair_antennas``::

  [INFO FLW-0964] macro diodes (grt_diode_): 694 added, 0 spots already had
  one; spots: 87 gates that input ports drive, 0 partition inputs, 0 gates
  that partitions drive, 607 SRAM inputs on nets over 50 um

``repair_antennas`` then inserted 24 diodes and 24 jumpers in its first
round and 1 diode in its second. Detailed routing ended with 0 violations.

Result
------

``SIGNOFF PASS zbp_part_a4: 28 passed; not applicable: frozen, rebuilt,
levels, goals, faults, record``, sign-off's antenna check included.

==========================================  ==================  ==================
Figure (sign-off, slow corner unless named)  Run r4              Run r5
==========================================  ==================  ==================
setup slack                                 +1.440 ns           +1.439 ns
hold slack (fast corner)                    +0.071 ns           +0.068 ns
mean clock arrival, core_clk                1.634 ns            1.632 ns (typical 1.051, fast 0.719)
clock skew                                  0.200 ns            0.205 ns
IR drop                                     0.107%              0.107% (1.29 mV)
power, sign-off's workload                  32.087 mW           32.086 mW
cell area                                   459,030 um2         462,797 um2
signal wire                                 n/a                 1,274,671 um
router violations                           0                   0
==========================================  ==================  ==================

Strict antenna check of the partition alone
-------------------------------------------

``scripts/antenna_strict.py`` on this run's GDS, with the partition's input
wires only::

  antenna_strict: zbp_part_a4: 0 items of the strict deck, KLayout 7.8 min
  antenna_strict: PASS

The product's check on the top's GDS is in ``runs/zbp_top_a4_t6.rst``.

.. image:: zbp_part_a4_ir_r5.png
   :height: 400

The static drop on VDD at sign-off's power (``make ir-maps PRODUCT=a4
IR_PART_RUN=r5 IR_TOP_RUN=t6``, the partition's map).

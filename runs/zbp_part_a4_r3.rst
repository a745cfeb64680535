zbp_part_a4 run r3: run r2 rebuilt from committed files
========================================================

The build folder of run r2 was lost with its machine. Run r3 rebuilt the
derivative's partition from committed files on a new machine, in an empty
build folder, with ``make route-part`` and then ``make abstract-part
PRODUCT=a4 FLOW_THREADS=4`` on commit 5153688 (the flow of run r2 with the
repeated clock fanout cloning of ``flow/common/after_cts.tcl``). Synthesis
to the partition's views took 35 minutes at 4 threads. It was signed off
with::

  signoff run signoff/zbp_part_a4.toml -D build=BUILD -j 4 --out BUILD/signoff/zbp_part_a4 --record

.. image:: zbp_part_a4_routed_r3.png
   :height: 600

The picture (``make picture-part PRODUCT=a4``, from the final database)
shows the logic column between the two SRAM stacks and the 61 spare
clusters in green.

Result
------

``SIGNOFF PASS zbp_part_a4: 28 passed; not applicable: frozen, rebuilt,
levels, goals, faults, record`` (record: 20 figures written to
``runs/signoff.csv``). Every figure of sign-off equals run r2's:

==========================================  ==================
Figure (sign-off, slow corner unless named)  Run r3
==========================================  ==================
setup slack                                 +1.440 ns
hold slack                                  +0.071 ns
mean clock arrival, core_clk                1.634 ns (typical 1.052, fast 0.720)
clock skew                                  0.200 ns
power                                       32.09 mW
IR drop                                     0.107% (1.28 mV)
cell area                                   459,030 um2
wire length                                 1.269 m
cells at synthesis                          20,155
==========================================  ==================

The clock fanout cloning of the tree's hook ran one pass and cloned
nothing more than in r2, so the repeated passes leave the partition as
built. Detailed routing ended with 0 violations (4 after its first pass).
The routed partition's floorplan check (``scripts/check_floorplan.tcl`` on
``6_final.odb``) passed: four SRAMs two a side, their halos, 143 of 143
signal pins on the south edge, routing on Metal2 to Metal5.

The restart check of design review finding V2 was run on this partition,
with and without the fix that it led to (``runs/zbp_part_a4_v2.rst``).
The derivative's top run t4 is built on this run's views
(``runs/zbp_top_a4_t4.rst``).

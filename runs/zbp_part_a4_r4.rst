zbp_part_a4 run r4: run r3 rebuilt
==================================

The build folder of run r3 was lost with its machine. Run r4 rebuilt the
derivative's partition from committed files in an empty build folder with
``make abstract-part PRODUCT=a4 FLOW_THREADS=4`` on commit 411dbad, in 38
minutes (detailed routing 27 minutes), beside run r19 of the 12-angle
partition, and was signed off from the project's root with ``build/`` a
link to the cache folder, so that its report lists the GDS for the top's
lvs::

  signoff run signoff/zbp_part_a4.toml -j 4 --record

Result
------

``SIGNOFF PASS zbp_part_a4: 28 passed; not applicable: frozen, rebuilt,
levels, goals, faults, record``, with every layout figure of run r3:
setup +1.440 ns, hold +0.071 ns, mean clock arrival 1.634 ns (typical
1.052, fast 0.720), skew 0.200 ns, IR drop 0.107% (1.28 mV), cell area
459,030 um2, 0 router violations. Power is 32.087 mW against r3's 32.09 mW,
from the bench's activity on the top's new RTL. The drc note lists the
kit's SRAM as a black box, not checked inside. The top run t5 is built on
these views (``runs/zbp_top_a4_t5.rst``).

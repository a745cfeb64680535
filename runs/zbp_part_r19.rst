zbp_part run r19: the 12-angle partition from main's RTL
========================================================

Run r19 is the first layout of the 12-angle partition from main, whose RTL
holds release 1.5's revision and the 16-angle derivative beside it. It was
built on a new machine in an empty
build folder with ``make abstract-part FLOW_THREADS=4`` on commit 411dbad,
in 30 minutes (detailed routing 17 minutes), and signed off from the
project's root with ``build/`` a link to the cache folder::

  signoff run signoff/zbp_part.toml -j 4 --record

Result
------

``SIGNOFF PASS zbp_part: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``. Every layout figure equals run r18's, the
partition of release 1.5:

==========================================  ==================  ==================
Figure (sign-off, slow corner unless named)  Run r18             Run r19
==========================================  ==================  ==================
setup slack                                 +1.080 ns           +1.080 ns
hold slack (fast corner)                    +0.060 ns           +0.060 ns
mean clock arrival, core_clk                1.474 ns            1.474 ns (typical 0.941, fast 0.632)
clock skew                                  0.200 ns            0.200 ns
IR drop                                     0.072%              0.072% (0.86 mV)
cell area                                   348,111 um2         348,111 um2
router violations                           0                   0
==========================================  ==================  ==================

Power reads 25.120 mW against r18's 25.122 mW. The bench's activity comes
from the top's RTL, whose reset mend changed the bench's cycle count
(297,442 cycles against 297,435). The top runs of this RTL, t22 and the derivative's
t5, are built on these views.

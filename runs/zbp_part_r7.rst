zbp_part run r7: long wires repaired after global routing
=========================================================

This run rebuilt the partition from r6's placement with ``make
abstract-part`` (6 threads). The tree, global routing, detailed routing,
GDS and the three views were redone. Two things changed against r6:

- After the hold repair of global routing, ``flow/common/after_grt.tcl``
  repairs slew and capacitance once more on the global routes. It buffers
  every wire longer than 300 um and keeps a capacitance margin of 45% in
  place of 20%.
- Each view gives an input the capacitance of its whole net inside the
  partition (``flow/zbp_part/abstract.tcl``). It was the gates' pins alone
  before.

.. image:: zbp_part_routed_r7.png
   :width: 300

Cause
-----

In r6, sign-off's electrical item failed on slice 1's nets that cross the
SRAM strips. The global routes' estimate of ``window[19]`` was 240 fF,
which was just inside the 20% margin on the 300 fF limit. The flow's own
extraction read 360 fF and sign-off's 402 fF, because extraction counts the
coupling to the straps over the strips. The hold repair had also put a
delay cell on that net after the first repair.

Flow
----

The repair after global routing found 3 slew and 86 capacitance violations
and added 882 buffers on 564 nets, with no overflow. The global route stage
took 3 minutes. Detailed routing took 34 minutes, against 15 in r6. The
router's last passes kept one Metal5 short between ``g_slice[0]`` window
bit 26 and a repair net at (402.64, 1085.60) um, 0.2 um square. The kit's
DRC deck and LVS at sign-off found neither a marker nor a short there, so
the router's report is taken as a false marker. That conclusion rests on the
deck and LVS alone, and the spot has not been looked at in a layout viewer.

Sign-off
--------

The first ``signoff run signoff/zbp_part.toml -j 6 --record`` failed on
electrical alone, because r6's pending row was still there while nothing
failed under it. With the row removed, the second run passed::

  SIGNOFF PASS zbp_part: 28 passed; not applicable: frozen, rebuilt,
  levels, goals, faults, record

==============================  =================  =================
Figure                          r6                 r7
==============================  =================  =================
Capacitance, worst at slow      402 fF (300)       21.5 fF (64), SRAM pin
Slew, worst at slow             2.589 ns (2.507)   0.364 ns (0.595), SRAM pin
Setup slack, slow               +1.27 ns           +0.558 ns
Hold slack, fast                +0.068 ns          +0.044 ns
Clock latency, slow             1.39 ns            1.39 ns
Clock skew                      0.48 ns            0.44 ns
Clock slew, typical             135 ps             104 ps
Static drop, VDD                0.059%             0.059%
Power                           25.1 mW            25.2 mW
Cell area                       318,683 um2        329,239 um2
Wire length                     1.02 m             1.04 m
==============================  =================  =================

The worst setup path now runs from slice 0's SRAM output to the March
compare of its BIST, with 0.56 ns to spare.

Not checked
-----------

The Metal5 short that the router reported has not been looked at in a
layout viewer, as noted under Flow.

Release 1.6: the 12-angle product with the reset mends, runs r20 and t24
========================================================================

Release 1.6 is the 12-angle product built from main's RTL, which mends
release 1.5's two reset faults: a BIST request that the TAP had not seen
answered started a run after a core reset, and a view reset cleared the
view FIFO's read side asynchronously under core registers that it does not
reset. Its runs are the partition r20 and the top t24, from one ``make
signoff-product PRODUCT=a3`` in a clean clone of commit fe26a60 placed
beside the project's checkout, with its ``build/`` a link to an empty
folder. The target started at 22:58 and ended at 01:42 with status 0: it
built the partition to GDS with its views, signed it off beside the top's
flow, built the top to GDS through its ECO, signed it off, wrote the
hand-off views (28) and ran every own check that ``make signoff`` runs,
with nothing done by hand in between.

The layouts equal the checkout's runs r19 and t23: the final DEF of each
level has the same digest (zbp_part bbbf1071..., zbp_top 44b6b5fc...), and
sign-off's recorded figures are equal, so the pictures and IR maps of those
runs stand for this release (``zbp_part_r19.rst``, ``zbp_top_t23.rst``).

.. image:: zbp_top_routed_t23.png
   :width: 100%

Sign-off
--------

::

  SIGNOFF PASS zbp_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS zbp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's sign-off ran with the kit's extra rules (drc 2,784 s). Then, in
the same clone, each level with an out folder of its own::

  signoff run signoff/zbp_part.toml --release -j 4 --out build/signoff-release/zbp_part
  SIGNOFF PASS zbp_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

  signoff run signoff/zbp_top.toml --release -j 6 --out build/signoff-release/zbp_top
  SIGNOFF PASS zbp_top: 31 passed; not applicable: frozen, rebuilt, faults

Both ``--release`` runs passed their record check against the figures that
the first runs wrote to ``runs/signoff.csv`` in the clone, which equal the
checkout's.

============================================  ==================  ==================
Figure (sign-off, slow corner unless named)   zbp_part, run r20   zbp_top, run t24
============================================  ==================  ==================
setup slack                                   +1.080 ns           +1.129 ns
hold slack (fast corner)                      +0.060 ns           +0.080 ns
IR drop (limit)                               0.072% (0.4%)       0.600% (0.88%)
power, sign-off's workload                    25.12 mW            118.98 mW
cell area                                     348,111 um2         966,573 um2
signal wire                                   1,029,924 um        3,714,286 um
============================================  ==================  ==================

Own checks
----------

``make signoff-product`` ran ``make signoff-checks``, which passed every
target: flat timing (setup +0.750 ns, hold +0.022 ns, every mode), the flat
clock tree (core_clk 4.184 to 4.673 ns at the slow corner, 0.488 ns of
skew), the design checks (xprop with IDCODE 2b9c0a6b, clock gating, SRAM
enables, power with idle 2.2% and partial 56.9%, supply current density,
spares), the scan chains, the IR maps, both floorplans on the routed
databases and BIST on the netlist. Each figure equals run t23's.
``make check-clock-shares`` is not part of it; on run t23 it fails as
``signoff/pending`` (clock_shares) lists.

What the release does not change
--------------------------------

The mends change no register, pin or view format, so the IDCODE stays
0x2B9C0A6B (version 2), as in release 1.5: software cannot tell the two
releases apart through the TAP. The clock budget's split between the levels
is still missed at the slow corner, within the flat limits.

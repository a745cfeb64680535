zbp_top_a4 run t6: the derivative's top with the macro diodes
==============================================================

Run t6 is the derivative's top with the antenna diodes of
``flow/common/macro_diodes.tcl`` (``doc/plan.rst``, Antenna diodes), on run
r5's partition. It was built twice in the checkout, with ``make final-top
PRODUCT=a4`` (6 threads):

- first on commit 928da9f, from 05:20 to 06:53, in an empty build folder.
  Sign-off failed one check, crossings (below), and its strict antenna
  check passed;
- then from the floorplan on, on commit 2ca4335, which mends the chain end
  that the first build's crossings failure showed, from 07:58 to 09:22
  (1 hour 24 minutes). This second build is run t6, signed off from the
  project's root with ``build/`` a link to the cache folder::

    signoff run signoff/zbp_top_a4.toml -j 8 --record

.. image:: zbp_top_a4_routed_t6.png
   :width: 100%

The picture (``make picture-top-routed PRODUCT=a4``) shows the ring SRAMs
and their channel in the west, the south band of the top's logic with its
spare clusters in green, and the power grid over the four partitions along
the north edge.

The first build
---------------

Its sign-off: ``SIGNOFF FAIL zbp_top_a4 (not signed off): 29 passed;
failed: crossings``, with setup +0.448 ns and hold +0.063 ns::

  FAIL  crossings    12 of 13 items passed, 206 s
          fail synchroniser/u_view_fifo.wr_gray: u_cfg.active_enable[1] reaches scan_out[9], which is no flip-flop

Chain 9 ended on ``u_cfg/active_enable[1]``, whose output also reaches the
TAP's status synchronizer on tck (``u_tap.u_status_sync.meta[13]``), so the
synchronizer's source drove a port. The stitch keeps synchronizer first
stages and flops without reset off a chain's end, not such sources. The
partition views of run r5 changed the top's placement from run t5's, and
with it the order of chain 9. Commit 2ca4335 mends the end after the stitch
(``flow/zbp_top_a4/after_gp.tcl``, ``doc/scan.rst``, Synchronizers); on the
first build's placed database, and again in run t6's placement::

  [INFO FLW-0995] chain 9: u_cfg/active_enable\[1\]$_DFF_PN1_ (clk_core) crosses to
    another clock and traded places with u_cfg/active_rows\[8\]$_DFF_PN0_, 6 steps before it
  [INFO FLW-0996] 1 chains mended at their ends

The first build's strict antenna check (``make check-antenna-strict
PRODUCT=a4``, 33.1 minutes) passed, with one top net standing at 201 on
Metal3, the input of the hold buffer ``u_ring1/hold25474``.

Flow of run t6
--------------

=============================================  ===================================================
Stage (slow corner, the flow's parasitics)     Result
=============================================  ===================================================
after the tree and its repair                  setup +0.51 ns, hold +0.10 ns; latest sink 4.205 ns against the plan's 4.9 ns
global routing, after the balance              setup +0.49 ns, hold +0.10 ns; 73 diodes and 138 jumpers from ``repair_antennas``
detailed routing                               0 violations
ECO, legalized database                        setup +0.72 ns, hold +0.10 ns
=============================================  ===================================================

The diodes of ``flow/common/macro_diodes.tcl``::

  5_1_grt: [INFO FLW-0964] macro diodes (grt_diode_): 1051 added, 111 spots
    already had one; spots: 348 partition inputs, 208 gates that partitions
    drive, 606 SRAM inputs on nets over 50 um
  5_2_eco: [INFO FLW-0964] macro diodes (eco_diode_): 1002 added, 161 spots
    already had one; spots: 348 partition inputs, 208 gates that partitions
    drive, 607 SRAM inputs on nets over 50 um

As in run t25, the ECO placed a second diode on most spots, since detailed
placement had put the first farther than the 8 um reach. The ECO's
legalization moved 1,248 cells, 618 of them over 20 um, the farthest
119.1 um (``hold27243``). Its antenna rounds found 35 nets (43 diodes), then
1 (1 diode), then none. The tie mend's first check found ``spare_119_tie_3``
and ``spare_162_tie_3`` parted; the mend moved their loads to other ties of
their clusters and removed both nets, whose tie cells stay open, and the
second check found every net whole.

Strict antenna check
--------------------

``make check-antenna-strict PRODUCT=a4`` on run t6's GDS, 28.4 minutes at
four threads::

  antenna_strict: zbp_top_a4: 34 items of the strict deck, KLayout 28.4 min
  stands gate at (60.69, 783.47) of zbp_top_a4, hold27296 sg13g2_dlygate4sd3_1 A:view_tdata[26]: 203 on Metal4
  stands gate at (1677.80, 821.28) of zbp_top_a4, u_ring1/hold25462 sg13g2_dlygate4sd3_1 A:ring_addr\[21\]: 204 on Metal3
  stands gate at (1689.51, 513.00) of zbp_top_a4, u_rebin/_15352_ sg13g2_nand3b_1 ...: 201 on Metal4
  stands gate at (4417.19, 584.68) of zbp_top_a4, u_img_in/g_delay\[1\].data\[43\]$_DFF_P_ sg13g2_sdfrbpq_1 ...: 201 on Metal4
  antenna_strict: 8 gates at or over the limit of 200 stand at 220 or less
  antenna_strict: PASS

No partition input, no gate that a partition drives and no SRAM input is at
or over the limit. Four top nets stand between 201 and 204, each listed for
its cell's two gate shapes: the inputs of two hold buffers, one on the input
port ``view_tdata[26]`` and one on a ring address net, of a NAND gate in the
rebinner and of a flop in the img_in delay line. OpenROAD's check, which
sees these nets whole, passed them after the ECO's antenna rounds; the
strict copy counts a driver only from the metal that joins it.

Sign-off
--------

Sign-off of run t6 was still running in DRC when this part of the record
was written; every check before it had passed, crossings 13 of 13.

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

``SIGNOFF PASS zbp_top_a4: 30 passed; not applicable: frozen, rebuilt,
faults, record``, with the kit's extra rules, from 09:23 to 10:17::

  PASS  antenna      1 of 1 items passed, 178 s
          note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of zbp_part_a4
  PASS  crossings    13 of 13 items passed, 187 s
  PASS  drc          3 of 3 items passed, 3038 s

===========================================  ==================  ==================
Figure (sign-off, slow corner unless named)  Run t5              Run t6
===========================================  ==================  ==================
setup slack                                  +1.167 ns           +0.664 ns
hold slack (fast corner)                     +0.076 ns           +0.073 ns
clock pin slew, typical                      70.4 ps             64.4 ps (limit 150)
mean clock arrival, core_clk                 4.646 ns            4.423 ns (typical 2.825, fast 1.915)
clock skew (sign-off's figure)               0.519 ns            0.460 ns
power, sign-off's workload                   147.38 mW           147.37 mW
IR drop, VDD (limit 0.88%)                   0.795%              0.795% (9.54 mV)
cell area of the top's own cells             985,945 um2         1,000,235 um2
signal wire                                  n/a                 3,873,881 um
mutants caught, all and control              27 of 30, 18 of 20  26 of 30, 18 of 20
===========================================  ==================  ==================

The setup slack is 0.50 ns less than run t5's and stays above the release
target of +0.5 ns. The mutants check runs on the RTL and bench, not on the
layout; its draw this time left one more survivor than the draw of run t5.

.. image:: zbp_top_a4_ir_t6.png
   :width: 100%

The static drop on VDD at sign-off's power (``make ir-maps PRODUCT=a4
IR_PART_RUN=r5 IR_TOP_RUN=t6``, red at 1.1%) peaks at (5,196.5, 1,839.9) um.

Own checks
----------

On r5 and t6, each target of ``make signoff-checks`` run by itself with
``PRODUCT=a4`` (``check-antenna-strict`` above), the floorplan, scan, BIST,
xprop, clock gating, SRAM enable, power and spare checks beside the
sign-off, the others after it:

=============================  ======================================================================
Check                          Result
=============================  ======================================================================
check-floorplan-top-final      PASS
check-floorplan-part-final     PASS
check-scan-chains              PASS; 18,697 of 18,697 flops on 12 chains, shifted; 842 spare flops left out
bist-netlist                   PASS; good, ring fault and partition fault runs, IDCODE 1b9c1a6b in each
flat-timing                    PASS; setup +0.403 ns (func and bist, slow), hold +0.018 ns (fast), in every mode
check-clock-tree               PASS; core_clk at the slow corner from 4.254 to 4.672 ns (0.418 ns of skew, against 5.1 and 0.7 ns)
check-xprop                    PASS; 0 unknown of 3,381 control output samples
check-clock-gating             PASS; 99.4% gated (zbp_part_a4 98.7%, zbp_top_a4 98.6%)
check-sram-enable              PASS; every enable proof, 20 SRAMs
check-power                    PASS; full load 184.16 mW, idle 1.9%, partial 55.4% (estimates)
check-current-density          PASS; worst ratio 0.263 (the top's VSS Metal1 rails), at 1.25 times full load
check-spares                   PASS; 4,293 spares in 177 clusters, 10.09% of 42,556 functional cells, farthest cell 129.5 um
check-clock-shares             FAIL; root mux and gate 0.531 ns (share 0.4), inside a partition 1.740 ns (share 1.6), the top's sinks and the partitions' means 0.418 ns of skew at the slow corner and 0.334 ns at the typical (share 0.30); the trunk (2.367 ns, share 2.9) and a partition's skew (0.226 ns) are within their shares
=============================  ======================================================================

The worst flat setup path runs from ``u_rebin/bank00[0]`` to
``u_rebin/delta0_5[15]`` (+0.403 ns, against run t5's +0.798 ns), and the
worst flat hold path from ``u_rebin/vb1[0]`` to
``u_cfg/g_table[4].view_word[18]``. The clock shares stay open
(``signoff/pending``, clock_shares_a4).

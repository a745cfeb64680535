zbp_part run r11: the partition of release 1.2
===============================================

This run is the partition's part of ``make signoff`` from a clean checkout
of commit 8a4ce19, a fresh clone in a folder beside the project's checkout,
so that sign-off's lock check had the locked files to compare, with its
``build/`` a link to an empty folder. It started at 17:02 and built the
partition with ``make abstract-part`` (6 threads). The partition's RTL is
that of run r10 (``zbp_part_r10.rst``). Two flow changes give its SRAM
inputs hold margin.

Cause and fix
-------------

Release 1.1's partition kept only +0.031 ns of hold at the fast corner, on
a March engine's address register into its SRAM's ``A_BIST_ADDR``, though
the flow repairs hold to 0.1 ns and adds 0.15 ns of hold uncertainty at the
SRAM clock pins. Two things took the margin away:

- The uncertainty reached only ``A_CLK``. The flow took the SRAM clock pins
  from ``all_registers -clock_pins``, which gives the pin that launches
  ``A_DOUT`` and not ``A_BIST_CLK``, so the BIST inputs were repaired to
  0.1 ns only (run r10's tree log: "hold uncertainty of 0.15 ns at 3 SRAM
  clock pins"). ``flow/common/after_cts.tcl`` now takes every clock pin of
  each SRAM master (6 pins here).
- The long-wire buffers of the global-route stage come after the last hold
  repair, and on one SRAM data input they took 0.16 ns of the 0.226 ns that
  the repair had left. ``flow/common/after_grt.tcl`` repairs hold once more
  after them (5 buffers in this run).

Both files are shared with the top. The rest, about 0.09 ns from the
global-route estimate to sign-off's extraction on the address path of run
r10, is covered by the uncertainty.

Sign-off
--------

``signoff run signoff/zbp_part.toml -j 6 --record``, run by ``make
signoff`` beside the top's flow::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        63 of 63 items passed, 184 s
  PASS  ir           2 of 2 items passed, 521 s
  PASS  drc          3 of 3 items passed, 701 s
  PASS  mutants      2 of 2 items passed, 713 s
  figures: ... cell_area_um2=3.2957e+05 wire_length_um=1.0124e+06 power_mw=25.16 period_ns=11.76 setup_slack_ns=1.0709 hold_slack_ns=0.053017 ...
  SIGNOFF PASS zbp_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/zbp_part.toml -j 4 --release``, on the same results
in the same clone once that run had ended::

  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS zbp_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

==================  ====================  ====================
Figure              Run r10               Run r11
==================  ====================  ====================
Setup, slow         +1.031 ns             +1.071 ns
Hold, fast          +0.031 ns             +0.053 ns
Hold, SRAM inputs   +0.031 ns             +0.089 ns
Clock skew          0.187 ns              0.237 ns
Clock latency       1.579 ns              1.599 ns
Cell area           328,945 um2           329,570 um2
Power               25.156 mW             25.160 mW
IR drop             0.077%                0.077%
==================  ====================  ====================

The worst hold is now on scan paths into the SCD pins of ``g_slice[0]``
(+0.053 ns at the fast corner, every mode), and every SRAM input holds
+0.089 ns or more.

Flat timing against the partition alone
----------------------------------------

Flat timing (``make flat-timing``) reads the kit's standard-cell Liberty in
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib`` (revision 0.1.4), and
the flow and sign-off read the flow platform's copy (revision 0.1.3). In
0.1.4 each input pin has a capacitance range in place of one value, for
example 0.0168 to 0.0201 pF on ``sg13g2_buf_16`` A against 0.0186 pF, and
the timer takes the low end on early paths and the high end on late ones.
On a hold check the launch clock and the data get faster and the capture
clock slower. Timed alone in OpenSTA with run r10's netlist, SPEF and
``func.sdc``, the March path reads +0.0315 ns with the platform's copy and
+0.0038 ns with the kit's, which is flat timing's figure: the launch clock
17.5 ps earlier, the data 4.9 ps faster and the capture clock 10.4 ps later,
less 5.1 ps more of clock reconvergence pessimism. The top's tree, the
clock pin's slew and the parasitics add nothing. Flat timing keeps the
kit's copy, the stricter of the two. The gap is 28 to 33 ps on every hold
path, which this run's +0.053 ns covers (flat figures in
``zbp_top_t10.rst``).

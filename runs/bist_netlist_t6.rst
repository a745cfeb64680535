Memory BIST on the routed netlists of runs t6 and r9
====================================================

The requirements ask for memory BIST through the SRAMs' BIST ports and the
IEEE 1149.1 TAP, shown by simulation on the final netlist. ``make
bist-netlist`` builds the testbench ``tb/zbp_tb.sv`` on the top's routed
netlist with the partition's routed netlist in all four ``u_part``
instances, and runs it three times. This record covers the final netlists (``6_final.v``)
of top run t6 and partition run r9, which the target reads from ``build/``
by default (``BIST_TOP_NETLIST`` and ``BIST_PART_NETLIST``).

The simulation is Verilator with zero delay. The standard cells are modelled
from the functions in the kit's typical Liberty, except the clock gate
(``sg13g2_slgcp_1``), which that Liberty does not describe, and the two-input
mux, which take their models in ``tb/models``. The SRAMs are the kit's Verilog
models with ``FUNCTIONAL``. core_clk runs at 11.76 ns and tck at 50 ns, as in
the RTL runs. Zero delay is enough here because the run is about the function
of the routed netlist. Its timing at 85 MHz is the sign-off's static timing
analysis. Before running, the target checks that the netlists hold ``zbp_top``
and ``zbp_part`` alone, 4 partitions of 3 SRAMs and 4 ring SRAMs (16 in all).

Outcomes
--------

Each outcome is a run of its own. A run passes when the bench ends with BENCH
PASS and prints no ERROR, so every MBIST readout equals the value that its
case expects and every STATUS readout does so under its mask. The target also
requires the BIST results to show the outcome: no fail bit in any run for good
SRAMs, fail and ring fail together for the ring fault, and fail with a
partition bit for the partition fault. A run that exits with an error or lasts
longer than ``BIST_TIMEOUT`` (600 s) fails the target, and so does a missing
netlist or a failed build.

=========  ===========================  ===============  ============  ==========================  ======  =======
Outcome    What it shows                Bench run        MBIST         STATUS                      Result  Time
=========  ===========================  ===============  ============  ==========================  ======  =======
good       BIST done, no fail bit       ``bist`` with    02 02 02 02   f480 f480 f480 f580 f400    pass    4.9 s
                                        +no_faults
ring       fault in the ring SRAMs in   ``bist``         0e f6 f6 02   fc80 fc80 fc80 f580 f400    pass    5.0 s
           the first BIST run
part       faults in partition SRAMs    ``bist``         0e f6 f6 02   fc80 fc80 fc80 f580 f400    pass    4.9 s
           in the second and third
           BIST runs
=========  ===========================  ===============  ============  ==========================  ======  =======

The MBIST register reads 02 for done, 0e for done with fail and ring fail,
and f6 for done with fail and the fail bits of all four partitions. STATUS
bit 11 (0800) is the BIST fail level. The bench run ``bist`` holds both
faults, the ring's in its first BIST run and the partitions' in its second
and third, so the target runs it twice and judges each outcome on its own
runs. The build took 114 s on 4 threads, with sign-off running beside it.

::

  bist_netlist: 4 partitions with 3 SRAMs each, 4 ring SRAMs, 16 SRAMs in all
  bist_netlist: good pass     4.9 s  Vbist +test=bist +period_ns=11.76 +no_faults
  bist_netlist: good MBIST 02 02 02 02, STATUS f480 f480 f480 f580 f400
  bist_netlist: ring pass     5.0 s  Vbist +test=bist +period_ns=11.76
  bist_netlist: ring MBIST 0e f6 f6 02, STATUS fc80 fc80 fc80 f580 f400
  bist_netlist: part pass     4.9 s  Vbist +test=bist +period_ns=11.76
  bist_netlist: part MBIST 0e f6 f6 02, STATUS fc80 fc80 fc80 f580 f400
  bist_netlist: PASS

No bench run had BIST on good SRAMs alone, because ``bist`` holds the
faults and the other runs with a clean BIST (``reset_core`` and
``reset_tap``) cut it or reset the TAP. The bench therefore takes
``+no_faults``, which opens none of the run's scan windows and clears the
fail bits from the MBIST and STATUS values it expects.

Seen to fail
------------

``make bist-netlist-faults`` builds the bench on two broken netlists,
written by ``scripts/bist_fault.py``, and passes only when the named
outcome fails with the named readout. It was run on the netlists of runs
t4 and r7, with the bench of that time, and took 195 s; it has not been
run on t6 and r9.

=============  ============================================  ========  ============================================
Netlist        Fault                                         Outcome   What the run printed
=============  ============================================  ========  ============================================
no_write       A_BIST_WEN of slice 0's SRAM tied low in the  good      ``BIST result: expected 02 got f6``
               partition, so all four copies take no BIST
               write
lost_fail      u_part0's bist_fail output left open in the   part      ``BIST result: expected f6 got e6``
               top
=============  ============================================  ========  ============================================

The target also failed with a partition netlist that does not exist (no
build), a top netlist cut short (Verilator stopped with an error), a
simulator that exited with 1, and ``BIST_TIMEOUT=2``.

On the netlists of runs t4 and r7, run ``reset_core`` (a core reset in a
BIST run, then a whole run, result 02) and run ``reset_tap`` (a TAP reset in
a BIST run, result 02) also passed once. They are not part of the target.

What is not checked
-------------------

* The runs have no delays. The one setup miss of t6's sign-off, 0.6 ps from
  a ring SRAM output into the rebinner, cannot show here.
* The simulation has two states. Registers and SRAM words that were never
  written hold a fixed 0 or 1, so an unknown value is not propagated. ``make check-xprop`` covers unknowns
  after reset, but not during BIST.
* The cells are modelled from Liberty functions and not from the kit's
  Verilog models. Verilator's lint warnings are off, as in the other netlist
  simulations, so a missing or narrow connection shows only through a
  failing run.
* The faults are March writes lost in scan mode, not defects in the SRAM
  models, which cannot inject one. In the first BIST run of ``bist`` all four ring SRAMs lose
  the writes of the same 24 tck cycles, and the MBIST register has one ring
  fail bit, so the run does not tell which ring SRAM failed. In ``bist`` one
  SRAM in each of the four partitions is faulted at once, so no run has a
  fault in one partition alone. The lost_fail netlist shows that partition
  0's bit is its own, but the bits of partitions 1 to 3 were not probed.
* Coupling, address-decoder and stuck-at faults inside the array, which
  March C- is meant to find, are not injected.

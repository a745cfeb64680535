Hand-off views
--------------

Chip integration takes each level as a hard macro. ``make views`` writes the
views of the partition and of the top from their final databases into
``build/views/zbp_part`` and ``build/views/zbp_top``, and ``make signoff``
writes them after both levels are signed off. The target first brings the
final databases and the partition's abstract up to date through the flow's
own stamps, then runs the view sessions four at a time with one thread each
(``VIEWS_JOBS`` and ``VIEWS_THREADS``). Each session logs to
``build/views/work``, and the target ends with a list of the files with their
sizes, pins and nets. The target fails when a view was not written or was
written empty.

==========================  ===================================================  ===============================
File                        Contents                                             Written by
==========================  ===================================================  ===============================
``NAME.gds``                routed layout; the partition's holds its three       the flow (``6_final.gds``)
                            SRAMs, the top's the four partitions and the four
                            ring SRAMs as well
``NAME.lef``                abstract: signal pins on their layers, VDD and VSS,  partition:
                            and an obstruction on every layer the level routes   ``flow/zbp_part/abstract.tcl``,
                            on                                                   top: ``flow/views/lef.tcl``
``NAME_CORNER.lib``         timing model at one corner                           partition:
                                                                                 ``flow/zbp_part/abstract.tcl``,
                                                                                 top: ``flow/views/liberty.tcl``
``NAME.v``                  netlist for simulation, without fill, decap and      ``flow/views/netlist.tcl``
                            antenna cells
``NAME_timing.v``           netlist for timing with the SPEF: the simulation     ``flow/views/netlist.tcl``
                            netlist with the antenna diodes
``NAME_lvs.v``              netlist for LVS: every cell, with VDD and VSS        ``flow/views/netlist.tcl``
``NAME_CORNER.spef``        parasitics of the level's own nets at one corner     ``flow/views/spef.tcl``
``MODE.sdc``                constraints of func, shift and bist                  copies of ``constraints/NAME``
==========================  ===================================================  ===============================

The partition's abstract and timing models are the ones that the top was
built and signed off on, copied from ``build/zbp_part/abstract``. Each of the
top's netlists holds the partition's module ahead of ``zbp_top``, so that it
is complete. The top's SPEF covers only the top's own nets. For a flat
analysis you read the partition's SPEF once for each instance, with
``read_spef -path u_part0`` to ``u_part3``.

To build the views from other copies of the final databases, you give the
folders that hold them, for example
``make views VIEWS_PART_DIR=DIR VIEWS_TOP_DIR=DIR BUILD=/tmp/views_build``.
The partition's folder must contain ``6_final.odb``, ``6_final.gds`` and
``abstract/``, and the top's ``6_final.odb`` and ``6_final.gds``.

Corners
~~~~~~~

Every session that involves timing loads exactly one corner, because with
several loaded the fast view would take the slow corner's clock-to-output.
The wires are extracted with the kit's OpenRCX rules, with each via's
resistance taken from the technology LEF. The rules are nominal, so the
capacitance is scaled for the slow and fast corners, as in the partition's
own timing views.

======  ====================  =======================  ===================
Corner  Standard cells        SRAMs                    Capacitance scale
======  ====================  =======================  ===================
slow    ``slow_1p08V_125C``   ``slow_1p08V_125C``      1.12
typ     ``typ_1p20V_25C``     ``typ_1p20V_25C``        1.00
fast    ``fast_1p32V_m40C``   ``fast_1p32V_m55C``      0.88
======  ====================  =======================  ===================

The kit has no SRAM view at -40 C, so the fast views take the SRAMs at -55 C.

Timing models
~~~~~~~~~~~~~

A timing model is written with the level's flow constraints
(``flow/NAME/flow.sdc``), in which scan_en (and at the top scan_mode) is
free, so the model carries the scan arcs with the functional ones. The
constraints are read without their driving cells, because
``write_timing_model`` would count a port's driving cell into every arc from
it. The clocks are propagated with no source latency, so each clock pin
carries the level's insertion delay as its clock-tree path. Each input's
capacitance is that of its whole net inside the level, not only the gates'
pins. The top's model is timed with the partition's model of the same corner.

The top's sessions read the flat timing netlist rather than the database. In
the database the strong buffers after the top's clock gates carry their
hierarchical path in their own name, and the SPEF reader cannot find them
through the hierarchy. A session stops when the SPEF names a net or pin that
the netlist lacks, because the model would then be written without those
parasitics.

The models hold timing only, with no power data and no ``pg_pin`` groups.
The partition's models, written from its database, list VDD and VSS as
plain input pins without capacitance. Their ``area`` is the sum of the cells'
areas, not the outline.

Constraints
~~~~~~~~~~~

The SDC files are the project's constraints as signed off. They source
``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which sets the port budgets
against the mean clock arrival of the level's registers, so you need that
file wherever you read them. The top's ``bist.sdc`` reads ``func.sdc`` from
beside it.

Checks
~~~~~~

The views are judged by the project's sign-off (``signoff run
signoff/zbp_part.toml`` and ``signoff/zbp_top.toml``), which reads the files in
``build`` that the views copy. The project adds no check of its own on the
views.

===============================  ===============================================================
Sign-off check                   What it judges of the views
===============================  ===============================================================
``drc``                          each level's ``6_final.gds``, which ``NAME.gds`` copies, is the
                                 database's and has no violation of the kit's rules
``lvs``                          each pin and port extracted from that GDS is on the net that the
                                 database gives it
``levels`` (top)                 the partition's GDS that the top merges passed a whole sign-off
                                 run at the partition's level
``macros`` (top)                 the partition's abstract, which ``zbp_part.lef`` copies, is the
                                 one that the top was made with, and its timing models (copied
                                 as ``zbp_part_CORNER.lib``) and its RTL have the abstract's
                                 signal pins and directions
timing (``sdc`` and the others)  each mode's ``constraints/NAME/MODE.sdc``, which ``MODE.sdc``
                                 copies, is read at every corner on the final layout, and a name
                                 that matches nothing fails
===============================  ===============================================================

Two further checks that compare views judge none of these. ``rebuilt`` compares
the committed views with the ones just built, but the views are not committed
and neither configuration names them under ``[[rebuilt]]``. ``lef``, which
holds an abstract to its layout, is a check of cell libraries and does not run
on a block's configuration.

Not judged, by sign-off or by the project:

- the top's own views (``zbp_top.lef`` and ``zbp_top_CORNER.lib``), which no
  configuration reads because no level uses the top as a macro
- the SPEF files of both levels, because sign-off extracts its own parasitics
- the three netlists of each level, because sign-off reads the databases, and
  no simulation or LVS is run on them
- the partition's timing models against a flat analysis of its layout, which
  sign-off leaves out at a hardened block, and the top's models likewise
- views built from other folders with ``VIEWS_PART_DIR`` and ``VIEWS_TOP_DIR``,
  which are not the files that sign-off reads
- the slack in the sessions' logs, which comes from the flow constraints and
  not from the modes that sign-off times

===========================
Hand-off package of hcfar
===========================

``make handoff`` takes both levels through the ECO, writes their final
netlists and the top's GDS, and then writes the package for chip integration
afresh into ``build/handoff``. ``make handoff-package`` writes it from the flow
files already there. Every check runs whatever failed before it, the verdicts
go into the manifest's header, and any failure fails the target.

What was run
============

The package below was written by ``make handoff-package`` (scripts at commit
c41a253, 1 min 43 s with four threads) from copies of the flow's databases,
taken while the flow was being rebuilt: the top's ECO stage stamped
``2dd725e9...`` and DET's stamped ``fa2bc879...``. The top's ``eco.v`` in the
flow folder was older than its ``eco.odb``, so it was written again from the
copied database with ``flow/netlist.tcl``. ``make handoff`` itself was only
expanded with ``make -n``, because it rebuilds any level whose scripts have
changed.

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - file
     - content
     - check
   * - ``hcfar.gds``
     - the top's final GDS, with DET's own layout merged in
     - ``gds``
   * - ``hcfar.v``, ``hcfar_det.v``
     - final netlists after the ECO
     - ``netlist``
   * - ``hcfar_flat.v``
     - both linked into one module ``hcfar``
     - ``netlist``
   * - ``hcfar.upf``
     - ``upf/hcfar.upf``
     - ``upf``
   * - ``hcfar_pins.txt``
     - pin order from the interface document, with the pin layers of
       ``flow/hcfar/setup.tcl`` and the supply taps
     - ``pins``
   * - ``hcfar.lef``
     - abstract with pins ``VDD_AO``, ``VDD_DET`` and ``VSS`` on the
       TopMetal1 taps, obstructions on Metal1 to TopMetal1 with the pins cut
       out, TopMetal2 free
     - ``lef``
   * - ``hcfar_{slow,typ,fast}.lib``
     - timing models, one corner a session, from the SDC without
       ``set_driving_cell``
     - ``liberty``, ``liberty_CORNER``
   * - ``hcfar_port_supplies.txt``
     - supplies of the cells on each port's net
     - ``liberty``
   * - ``hcfar_CORNER.spef``, ``hcfar_det_CORNER.spef``
     - extraction of each level's ECO database with the kit's rules
     - ``spef_top_CORNER``, ``spef_det_CORNER``
   * - ``hcfar_{func,detoff,shift}.sdc``
     - the top's constraints of each mode, readable without the sign-off
       command's procedures
     - ``sdc``
   * - ``MANIFEST``
     - size, SHA-256, stage and content of every file, and the verdicts
     - ``manifest``

Results
=======

Sixteen of seventeen checks pass. The UPF check fails.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - check
     - verdict
     - what it printed
   * - pins
     - PASS
     - 391 signal pins in order, side and layer, 14 taps on their sides
   * - lef
     - PASS
     - 391 signal pins as the netlist's ports and the pin order, 14 taps of
       VDD_AO, VDD_DET, VSS on TopMetal1, 6 layers blocked, TopMetal2 free
   * - gds
     - PASS
     - top cell hcfar, 3864.96 x 2581.74 um as the abstract's SIZE, hcfar_det
       at (105.6, 83.16) with 1457296 instances as in its own GDS
   * - netlist
     - PASS
     - both levels' netlists as their final DEFs, flat: 458460 instances of
       61 kit cells (18 SRAMs), 391 port bits, no other module
   * - liberty
     - PASS
     - 391 pins with arcs where cells use them and related supplies (18 unread
       inputs on VDD_AO), pg_pins VDD_AO VDD_DET VSS, 219 outputs ordered by
       corner
   * - liberty_CORNER
     - PASS
     - each model read back by the timer, 391 pins
   * - spef_*
     - PASS
     - every loaded driver annotated at every corner (10 drivers of DET and
       13 of the top have no load)
   * - upf
     - FAIL
     - 3 clamp gates that the UPF names are not in the final netlist:
       ``u_status_clamp/g_bit[96]/u_and`` on ``sts_data[95]``,
       ``g_bit[95]`` on ``sts_data[94]`` and ``g_bit[8]`` on ``sts_data[7]``,
       none with a load at the top
   * - sdc
     - PASS
     - 3 modes read without the project as with it, 11969 lines of
       constraints and timing alike
   * - manifest
     - PASS
     - 20 files match their size and SHA-256

Every signal port of the top is buffered in the always-on strip, so every
pin of the models has ``related_power_pin`` ``VDD_AO`` and
``related_ground_pin`` ``VSS``. The 18 unread APB inputs (``paddr[1:0]`` and
``pwdata[31:16]``) have no cell and are given ``VDD_AO`` as well. At the slow,
typical and fast corners the models give ``m_obj_tvalid`` 3.12, 2.06 and
1.45 ns from ``aclk`` (least slew and load), and ``s_axis_tdata[0]`` a setup
of 2.24, 1.36 and 0.90 ns.

The failing UPF check
=====================

The register file leaves ``sts_data[95:94]`` and ``sts_data[7]`` unread, so
synthesis removed the three clamp gates on them, and DET's three outputs end
open at the top. ``upf/hcfar.upf`` still lists those gates in the
``-instance`` pairs of ``iso_det_outputs``, which a power-aware tool reading
the final netlist would refuse. A copy of the UPF without the three pairs
passes the check (277 clamp gates each on its DET output, 3 outputs without
load, one enable). The fix belongs in ``upf/hcfar.upf``: leave the unread
status bits out of the pairs and state that they need no clamp because
nothing reads them. The check stays as it is.

Checks seen to fail
===================

Each check was run on bad inputs made in a build folder, none committed.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - check
     - bad input
     - what it printed
   * - pins
     - the first two south pins swapped in the order; one west pin given
       Metal2
     - ``DEF pin 1 of the south edge is s_axis_tdata[95], the order gives
       s_axis_tdata[94]``; ``DEF pin scan_in[14] is on Metal3, not Metal2``
   * - lef
     - ``irq`` taken out; a VDD_DET tap on TopMetal2; SIZE 10 um taller; an
       obstruction on TopMetal2; the layout tool's own abstract; its
       obstructions over the pins
     - ``abstract pins and netlist ports differ: ['irq']``; ``tap 1 of
       VDD_DET is on TopMetal2``; ``SIZE ... differs from the DEF's die``;
       ``obstructions on [... 'TopMetal2']``; supply pins named by tap;
       ``obstruction ... on Metal3 covers the pin shape``
   * - gds
     - a GDS whose top is ``hcfar_top``; the taller abstract; one TopMetal1
       shape taken out of ``hcfar_det``
     - ``top cells ['hcfar_top']``; ``bounding box ... differs from the
       abstract's SIZE``; ``hcfar_det's shapes differ from the partition's own
       GDS``
   * - netlist
     - one ``sg13g2_inv_1`` renamed in the flat netlist; DET's netlist put in
       front of the top's as the flat one; the top's older ``eco.v``
     - ``modules that are no kit cell: ['sg13g2_inv_1x']``; ``defines
       ['hcfar_det', 'hcfar']``; ``hcfar's netlist and its final DEF differ in
       29442 instances``
   * - liberty
     - ``related_power_pin`` of ``psel`` misspelt; the arcs of ``psel``
       taken out; the slow and fast models swapped
     - ``psel has related_power_pin None``; ``1 ports that cells use have no
       arc``; ``clock-to-output of det_pwr_req is not ordered fast < typ <
       slow``
   * - liberty_CORNER
     - the slow model cut off after 600 kB
     - the timer's syntax error, session exit 1
   * - spef_det_slow
     - DET's SPEF without one net (``*5010``)
     - ``1 loaded drivers of hcfar_det have no parasitics at slow``
   * - upf
     - the UPF as committed; a copy with two pairs' DET pins exchanged
     - the failure above; ``clamp gate u_stream_clamp/g_bit[165]/u_and does
       not take u_det/m_range_tdata[31]``
   * - sdc
     - ``s_axis`` input budget 3.0 ns in the func file; the clamp case
       analysis taken out; the sign-off procedures sourced again
     - ``differs from the project's SDC at line 11``; ``... at line 1481``;
       ``still depends on the project``
   * - manifest
     - one listed file changed after the manifest; an extra file
     - ``does not match its SHA-256``; ``MANIFEST and the folder differ``

The package also refuses flow files older than the database they come from.
On the flow folder as it was, it stopped at ``build/flow/hcfar/eco.v is older
than build/flow/hcfar/eco.odb``.

Notes and what is not checked
=============================

* The kit's extraction rules hold one process corner, so the three SPEF
  files of a level carry the same wires. Sign-off's own extraction does the
  same.
* The timing model writer leaves out exceptions given with ``-through`` or
  ``-to``. In the top's SDC those bound only paths inside the top (into DET's
  ``cfg_``, ``sts_ack`` and ``det_rst_n`` pins, and out of its status pins),
  and the asynchronous inputs keep their ``-from`` bound.
* The models use the kit's Liberty files, as DET's views do.
* The SDC files time ``hcfar.v`` with ``u_det`` as DET's timing model, as the
  top is signed off. Timed flat, the bound into DET must be laid through
  ``u_det``'s pins, as ``flow/flat_timing.tcl`` does.
* Not checked here: DRC and LVS of the GDS (sign-off's), the abstract in a
  chip-level router, the UPF in a power-aware tool, and the models against
  flat timing.

==================================================
DET's global-route slack against the final layout
==================================================

Release 2.0's global-route stage let DET go on to detailed routing down to
-0.80 ns, because one object-record path read -0.72 ns after the stage's
repair and the final layout met with +0.12 ns. We followed that path through
every stage, found why the stage read it so far short, and changed the
stage's repair so that its figure comes within 0.15 ns of the final layout's.
The gate is now -0.03 ns.

All runs used release 2.0's netlist and DET's level folder of the
development build (the layout of 2b8b2fc), at 4 threads. Rerun unchanged at
4 threads, placement, clock tree and routing came out byte for byte as in
that build (same md5 of ``place.odb``, ``cts.odb`` and ``route.odb``), so the
"before" figures below are release 2.0's own. The path figures come from
sessions that load a saved stage and report one path. Stages up to the clock
tree use placement estimates, the global-route rows use global routes and
``estimate_parasitics -global_routing``, and later rows use the kit's
extraction rules. Sign-off's own figures are from the release run's
``timing/func`` reports.

The path by stage
=================

The path runs from ``u_object_out.buffer_head`` through the record buffer's
read mux to ``u_object_out.m_obj_tdata[54]``, one of the object-record
registers that stand by their pins at the south edge. Its last three gates
sit far apart. ``_132869_`` (a22oi_1) stands at (3028, 1259),
``remap30627`` (nand2_2) at (2972, 941) and ``_132871_`` (a22oi_1) at
(2894, 87), so each drives 0.3 to 0.9 mm of wire. Times are in ns at the slow
corner. Launch and capture are the clock arrivals at the two registers' CLK
pins, and the load is that of ``_132869_``'s output net ``_047779_``.

.. list-table:: buffer_head to m_obj_tdata[54], release 2.0
   :header-rows: 1

   * - stage (wires)
     - launch
     - data arrival
     - capture
     - load (pF)
     - _132869_
     - remap30627
     - slack
   * - placement (estimated, ideal clock)
     - 0.000
     - 5.944
     - 7.843
     - 0.081
     - 0.924
     - 1.059
     - +1.276
   * - clock tree (estimated)
     - 1.963
     - 7.239
     - 9.354
     - 0.082
     - 0.884
     - 1.025
     - +1.578
   * - global route, before repair
     - 2.053
     - 8.154
     - 9.399
     - 0.107
     - 1.125
     - 1.299
     - +0.710
   * - global route, after repair (the flow's report)
     - 2.05
     - 9.58
     - 9.40
     -
     - 2.49
     - 2.15
     - -0.72
   * - global route again on the routed netlist
     - 2.053
     - 9.727
     - 9.399
     - 0.276
     - 2.591
     - 2.183
     - -0.868
   * - detailed route (extracted)
     - 2.007
     - 8.127
     - 9.355
     - 0.189
     - 1.815
     - 1.613
     - +0.688
   * - ECO, final (extracted)
     - 2.007
     - 6.997
     - 9.358
     - cut
     - (_094278_ 1.220)
     - 1.240
     - +1.823
   * - sign-off
     -
     -
     -
     -
     -
     -
     - at least +0.897

Clock uncertainty is 0.235 ns and clock reconvergence pessimism 0.069 to
0.074 ns on every propagated row. Sign-off lists only each endpoint's worst
path. For ``m_obj_tdata[54]/D`` that is the one from ``m_obj_tready``, at
+0.897 ns, so this path stands at that or better there.

Every difference over 50 ps, stage to stage:

- Placement to clock tree: the clocks are propagated once the tree stands.
  The launch register sits on an ordinary leaf at 1.963 ns, while the record
  registers' own short branch brings capture in at 1.511 ns after the edge.
  That costs this path 0.452 ns, less 0.070 ns of pessimism removal, by
  design of that branch. The data after launch came out 0.668 ns faster,
  because the repair after the tree rebuilt the buffer chain.
- Clock tree to global route, before repair: the launch clock is 0.090 ns
  later and capture 0.045 ns later on global-route wires. The data took
  0.825 ns more, of which 0.241 ns is ``_132869_`` and 0.274 ns
  ``remap30627``, with loads of 0.107 and 0.154 pF against 0.082 and
  0.122 pF. The rest comes from the slews this passes down.
- The stage's repair (worst slack -1.971 ns, on ``m_obj_tdata[58]``) rebuilt
  the upstream chain, which now reached ``rebuffer21205`` 0.9 ns sooner, and
  the repair saw +0.310 ns at its end. The incremental global route after it
  rerouted ``_047779_``, however. From (3028, 1263) the net now runs west to
  x = 2466 and back east to (2970, 940), about 1,560 um of guides between pins
  374 um apart, and its load went from 0.107 to 0.276 pF. With 3.5 ns of slew
  at its output, ``_132869_`` took 2.591 ns and ``remap30627`` 2.183 ns. No
  repair ran after that route, and the stage read -0.72 ns (-0.868 ns with
  the whole route made afresh, which keeps the same detour).
- Global route to detailed route, same netlist: the clock arrivals move by
  -0.046 and -0.044 ns and cancel. The detailed route follows the detour
  (1,437 um, mostly Metal5 and Metal4), and extraction reads its wire at
  0.183 pF and 1,071 ohm where the global route read 0.271 pF and 1,521 ohm.
  That
  took 0.776 ns off ``_132869_``, 0.570 ns off ``remap30627`` and 0.134 ns
  off ``_132871_``, so the path went from -0.868 to +0.688 ns. The level's
  worst at this stage was +0.001 ns.
- ECO: the ECO rebuilt the mux, and ``_047779_`` is now a 4.5 um stub. The
  worst path of this pair runs through ``_094278_`` instead, at +1.823 ns.
  The level's worst went from +0.001 to +0.119 ns (the ECO's setup target is
  0.08 ns).

The clock tree is propagated at the global-route stage (the stage reads the
constraints with the tree built), and the record registers' branch arrives
between 9.354 and 9.399 ns at every stage. The port budgets do not apply
here, because this is a register-to-register path, and it holds no hold
buffer. The 0.84 ns swing is in the data wires alone.

Cause
=====

There are two causes. The repair on global routes sized and rebuilt cells,
and the incremental route that closes it routes the touched nets last,
round the capacity that the other nets already hold. A critical net can so
come out on a long detour that no repair has timed, and the detailed route
keeps it. Then, on such long Metal4 and Metal5 wires, the global-route
estimate reads more than extraction does. Over the 2,278 nets above 0.1 pF
of release 2.0's routed layout it sums to 1.090 times extraction, against
0.940 for the 105,612 nets under 0.02 pF, and ``_047779_`` read 1.47 times. The record buffer drives
these wires with size-1 and size-2 gates, whose slew turns 30 to 50 % more
load into most of a nanosecond. On the final layout below, the record-buffer
paths read 0.35 to 0.67 ns worse on global routes than extracted, and the 30
other worst endpoints 0 to 0.17 ns worse.

Fix
===

``flow/route.tcl`` now repairs on global routes in rounds. Each round
repairs, closes the incremental route, estimates on those routes, routes the
whole design again (which takes critical nets first by their slack), and
estimates again. It stops once nothing misses or after ``grt_repair_rounds``
rounds. The repair aims at ``grt_setup_margin``. DET sets three rounds and
0.08 ns, the ECO's setup target, so that the long record-buffer paths, which
the estimate reads worst, do not stay the stage's worst. The gate
``grt_least_slack`` is -0.03 ns, 0.15 ns under release 2.0's final
+0.12 ns. The top keeps one round and no margin by default. Its global route
met at release 2.0 (+0.524 ns), so no round runs there. The stage's setup
reports now carry the clock arrivals (``full_clock_expanded``), and
``grt_summary.txt`` gives the repaired figure with its round count.

The first sign-off of the new layout read hold at +0.043 ns, under release
2.0's +0.047 ns, at ``g_tile[3].u_tile.g_macro[0].u_sram.u_macro/A_DIN[1]``,
which the flow read at +0.064 ns. On the line-buffer SRAMs' data pins
sign-off reads hold 16 to 20 ps below the flow at the fast corner (release
2.0: ``A_DIN[43]`` 0.063 against 0.047 ns, ``A_DIN[1]`` 0.080 against
0.063 ns). ``flow/eco.tcl`` now takes a level's own hold target, and DET's
is 0.07 ns. The ECO changed one more cell than it did at 0.04 ns.

Trials on the way, none kept:

.. list-table:: trials from release 2.0's clock tree
   :header-rows: 1

   * - trial
     - global route, round by round
     - after detailed route
     - after the ECO
   * - extraction rules for the estimates (release 2.0's routed netlist)
     - -0.912 (against -0.868)
     -
     -
   * - layer RC fitted to extraction (``set_layer_rc``, same netlist)
     - -0.658 (long nets 1.056, short nets 0.91 of extraction)
     -
     -
   * - rounds with incremental routes alone
     - -0.721, -0.701, -0.363 (the gate stopped the build)
     -
     -
   * - whole route after each round, routed on the repair's slacks, no margin
     - -1.205, -1.027, +0.193
     - +0.408
     - +0.408
   * - kept: estimate, whole route, estimate, 0.08 ns margin
     - -0.529, -0.015, +0.335
     - +0.369
     - +0.366

Neither estimate setting fixed the long wires without moving the short ones,
or the clock nets, which take the same layer values (on a trial layout the fitted
values moved the worst to ``scan_out[10]``). The estimate itself is left as the
tool makes it. Without the margin, the stage closed at +0.193 ns on a record
path, while the final's worst was a range-map output 0.215 ns better.

Results
=======

The kept flow was run through ``make eco``, ``gds views ir`` and
``signoff run signoff/hcfar_det.toml -j 4 --only slack,electrical`` (both
checks PASS, 199 s). The last rebuild, from the scripts as committed, gave the
same ECO DEF (same md5) as the one signed off.

.. list-table:: DET, release 2.0 against this flow (slow corner setup, fast corner hold, ns)
   :header-rows: 1

   * - figure
     - release 2.0
     - this flow
   * - global route, before repair
     - -1.971
     - -1.971
   * - global route, after repair (gate)
     - -0.721, 1 round (gate -0.80)
     - +0.335, 3 rounds (gate -0.03)
   * - detailed route, extracted
     - +0.001
     - +0.369
   * - after the ECO, setup / hold
     - +0.119 / +0.036
     - +0.366 / +0.071
   * - global route short of the final
     - 0.840
     - 0.031
   * - sign-off setup / hold
     - +0.124 / +0.047
     - +0.364 / +0.055
   * - cells without fill and diodes
     - 121,850
     - 122,531
   * - their area (um²)
     - 2,124,401
     - 2,125,345
   * - router / antenna violations
     - 0 / 0
     - 0 / 0

The repair rounds added under a minute to the routing stage. The static drop is
10.4 mV on VDD_DET and 6.4 mV on VSS, as before.

The worst paths of the new layout, stage by stage:

.. list-table:: new layout, slack by endpoint (ns)
   :header-rows: 1

   * - endpoint
     - global route
     - detailed route
     - ECO
     - sign-off
   * - m_range_tdata[0] (output)
     - +0.335
     - +0.500
     - +0.505
     - +0.364
   * - u_object_out.m_obj_tvalid, from m_obj_tready
     - +0.375
     - +0.369
     - +0.366
     - +0.490
   * - u_object_out.m_obj_tdata[110]
     - +0.341
     - +1.008
     - +1.003
     - +0.968

The range-map output reads 0.17 ns better extracted than on global routes.
Its launch clock arrives 0.049 ns sooner, its register's output 0.076 ns
sooner and its port buffer 0.046 ns sooner. Sign-off reads this output near
the global-route figure, so the stage's +0.335 ns is 0.029 ns under
sign-off's worst.

The gate seen failing
=====================

The gate was seen to stop a build twice. With rounds of incremental routes
alone, ``make eco`` ended in the routing stage with ``global route: setup
WNS -0.363 ns after repair``. With the kept ``flow/route.tcl`` and one
round set in a copy of the script (run in a scratch folder), it ended with
``global route: setup WNS -0.529 ns after repair``, and the database was
written to ``grt.odb`` for a look.

Not run or still open
=====================

- The top was not rebuilt. ``flow/route.tcl`` and ``flow/eco.tcl`` changed,
  so its routing and ECO stages will run again. With its defaults it should
  come out as before, but that was not checked.
- Only the slack and electrical checks of sign-off ran, not the whole
  configuration, flat timing or the netlist simulations. The repairs rebuilt
  107 cones of logic at the global-route stage, against 27 at release 2.0.
  ``make equivalence LEVEL=hcfar_det EQUIV_STAGE=eco`` proved the new ECO
  netlist equal to the RTL (``Verdict: EQUIVALENT (exit 0)``, 97 s).
- The global-route estimate still reads long upper-layer wires heavy. The
  margin keeps those paths off the stage's worst, but it does not correct
  the estimate. A new floorplan or the gated RTL can make such a path the
  worst again, and the gap then grows back toward 0.5 ns.
- The figures rest on release 2.0's netlist. The clock-gated RTL of release
  3.0 changes these paths, and the stage's figures must be read again on it.

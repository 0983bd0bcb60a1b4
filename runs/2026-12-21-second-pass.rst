==============================================
Second pass: pin budgets, ECO, 1.5:1 floorplan
==============================================

RTL at 22908d2 (the freeze). The first top-level pass missed setup by up to
0.92 ns on DET's outputs and needed hold delay cells in the strip, because
DET's budgets counted from the mean arrival at its registers while the top,
which has no aclk register, counts from its aclk port and sees DET's 1.7 ns
of insertion inside every arc of DET's Liberty view
(``runs/2026-12-21-top-route.rst``). DET's stream and scan budgets now count
from the edge at DET's own aclk pin (``set_output_delay -clock aclk`` with no
reference pin, and ``against = "pin"`` in ``signoff/hcfar_det.toml``), with
the figures unchanged, so the insertion comes out of them inside DET and input
hold is repaired inside DET.

Before the tree the clock is ideal and the registers launch at the pin's
edge, so we first tried to pull the output registers towards their pins by
adding an expected insertion to the output budgets until the tree stands.
Each row is one run of DET from synthesis, judged at the clock tree and at
global routing (slow corner, estimated and global-route wires).

.. list-table:: DET with pin-referenced budgets
   :header-rows: 1

   * - insertion added before the tree
     - setup WNS after the tree
     - mean insertion (slow)
     - global-route overflow markers
     - setup WNS on global routes, repaired
   * - 1.8 ns
     - -0.219 ns
     - 1.897 ns
     - 672 (over the limit of 300)
     - not reached
   * - 1.0 ns
     - -0.462 ns
     - 2.118 ns
     - 136
     - -0.334 ns (the stage stops at -0.3)
   * - none
     - -0.008 ns
     - 1.764 ns
     - 51
     - +0.088 ns

The pull crowded the object-record registers into the band under the label
store and parent table, right above the m_obj_tdata pins, and the tree then
grew longer. Without it the tree stage's repair met the budgets on its own,
so the SDC carries no pull. DET routed with no router or antenna violation,
setup +0.226 ns at the slow corner and hold +0.003 ns at the fast corner on
extracted wires.

Sign-off's slack, clocks and electrical checks on that layout passed clock
slew and skew (the SRAM branch is the rebuilt one), and failed two items::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer20847/X 300.6 fF (at most 300)
    fail hold/func/fast_1p32V_m40C: -0.005295 ns (at least 0), u_object_stats.acc[115]$_DFFE_PP_/Q
         to u_object_stats.g_macro[1].u_stats.u_macro/A_DIN[51]; 1 of 38966 endpoints miss

The hold end is a statistics SRAM's data input, whose 0.38 ns hold at the
fast corner the macro branch's lead (0.11 ns there) does not cover for a
register clocked early. The new ECO stage (``flow/eco.tcl``) times the routed
database on extracted wires, pads every end under 0.04 ns of hold and mends
every pin within 3% of its slew or capacitance limit, with all other cells
locked, and routes again only the nets whose pins changed. On DET it added or
resized 10 cells and rerouted 17 nets in 44 s::

    routed, extracted            after the ECO, extracted
      setup WNS (slow)  0.226 ns   setup WNS (slow)  0.226 ns
      hold WNS (fast)   0.003 ns   hold WNS (fast)   0.056 ns
    router violations 0, antenna violations 0

The 1.5:1 floorplan
===================

The customer asks for a die of about 1.5:1; the first pass was 1.85:1,
because the four tiles fix DET's width and at 62% its height followed from
the area. DET's core is now made tall enough for the top's die to come out at
1.5:1 (``chip_aspect``), which takes it from 1,992 to 2,476 um high and its
utilization from 62.9% to 50.6%. The top's trunks, sized from DET's height,
grow from 33 to 40 um.

A whole sign-off run of the 1.83:1 layout, stopped once the floorplan
changed, had passed slack in every mode and corner but failed clock slew at
the typical corner on two register clock pins, 236 ps against 150: one leaf
of the tree drove seven read registers of two statistics macros, on both
sides of the back-to-back pair. Leaf clusters now span at most 80 um. The ECO
stage also repairs setup to 0.08 ns, since sign-off extracts 1.12 times the
flow's nominal wire capacitance at the slow corner and the tall DET routed
with only 0.034 ns.

.. list-table:: DET at 1.5:1, extracted, one corner a session
   :header-rows: 1

   * - stage
     - setup WNS (slow)
     - hold WNS (fast)
     - global-route markers
     - router violations
   * - clock tree (estimated wires)
     - -0.029 ns
     - +0.094 ns
     -
     -
   * - detailed route
     - +0.034 ns
     - +0.076 ns
     - 29
     - 0
   * - ECO (4 cells, 10 nets routed again)
     - +0.107 ns
     - +0.076 ns
     -
     - 0

The top
=======

On the new views the top's global route first reported 548 overflow markers,
and a detailed route with the limit raised left 521 violations in the strip's
west end (x = 300 to 550 um), where DET's status and configuration pins meet
the register file and the APB wires from the west edge. The strip is now
80 um high instead of 60 (die 3,837.1 x 2,097.9 um, 1.83:1). The route stage
also read a stale congestion report after a global route without congestion,
since the router writes none then; it now deletes the old one first. With
both, global routing left no marker and detailed routing no violation.

The scan output buffers had come out of placement as buf_1 beside DET's
pins, so that one drove the wire to its west-edge port in 0.77 ns (setup
-0.25 ns at scan_out[11]). Every port buffer is now dont_touch before global
placement.

.. list-table:: hcfar, extracted, one corner a session
   :header-rows: 1

   * - run
     - setup WNS (slow)
     - hold WNS (fast)
     - overflow markers
     - router violations
   * - first top pass (``runs/2026-12-21-top-route.rst``)
     - -0.82 ns
     - +0.11 ns
     - 399
     - 0
   * - pin budgets, strip 60 um
     - -0.263 ns
     - +0.109 ns
     - 548
     - 521
   * - strip 80 um, port buffers kept
     - +0.226 ns
     - +0.105 ns
     - 0
     - 0
   * - 1.5:1 die, after the ECO (1 hold buffer at scan_in[16])
     - +0.215 ns
     - +0.073 ns
     - 0
     - 0

Sign-off's slack, electrical and clocks checks on that top passed, with setup
+0.209 ns and hold +0.080 ns (``--only``, so no verdict), and asked for the
pending row of the old output-setup miss to be removed.

Sign-off of hcfar_det
=====================

Two whole runs were made on the 1.5:1 layout at the same commit of the
layout. The first failed only on two rows of ``signoff/pending`` under which
nothing failed any more (the clock slew row and the DRC row: clocks and the
kit's main DRC rules passed), so the rows were removed and the run repeated::

    PASS  slack        39 of 39 items passed, 512 s
    PASS  clocks       10 of 10 items passed, 1048 s
    PASS  gatesim      24 of 24 items passed, 1286 s
    PASS  ir           2 of 2 items passed, 1632 s
    PASS  lvs          12 of 12 items passed, 2519 s
    PASS  drc          3 of 3 items passed, 2561 s
    SIGNOFF PASS hcfar_det: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table:: hcfar_det, sign-off figures of the passing run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +0.121 ns
   * - hold slack, worst mode and corner
     - +0.063 ns
   * - power of the workload run
     - 192.2 mW
   * - static drop, VDD_DET and VSS
     - 0.19% and 0.16% (0.24% and 0.20% at 1.25 times)
   * - cells synthesized, logic cells, placed cells
     - 102,761, 95,781, 122,966
   * - die and core area
     - 9.10 and 9.01 mm²

The kit's extra DRC rules were left out (``extra_rules = false``), as a
release of this size leaves them out, and density was not checked. The full
console summary is in ``runs/excerpts/2026-12-21-second-pass-hcfar_det.txt``.

Sign-off of hcfar
=================

The first whole run of the top on the passing partition passed every check
but DRC, where the kit's extra rules run, since the top has only 2,130 cells
(DET is a black box there, passed in its own run)::

    fail rule/Slt.c.M5: 36 of 'Max. Metal5 width without requiring a slit = 30.00' at (3807.42, 1368.22) ...
    fail rule/Slt.c.TM1: 6 of 'Max. TopMetal1 width without requiring a slit = 30.00' at (1201.56, 58.31) ...
    fail rule/topmetal1_pin_Offgrid: 16 of '3.1 topmetal1_pin_Offgrid: ... drawing grid of 5 nm' at (10.00, 997.29) ...

The Metal5 bridges that carry DET's VSS under the VDD_DET trunk were 40 um
high, the south tap pads 40 um wide and the trunks 40 um wide, all over the
30 um at which the kit asks for slits, and the trunk taps stood at fractions
of DET's height off the 5 nm grid. The bridges are now 24 um high, the tap
pads 28 um, each trunk is drawn as two 18 um straps with a 4 um slit between
them (joined at every DET pin and tap), and the trunk taps are snapped to
10 nm. The first route of that grid left 8 'Port Not Drawn' markers where the
trunk taps crossed the slit, so the tap pads are now drawn in metal as well.

The second run left four Slt.c.TM1 markers: two where a trunk tap touched
one of DET's pin rows across the trunk, so that the two made a shape over
30 um both ways (the taps now stand midway between two rows), and two at the
south VSS taps, where DET's own south VSS pins are 40 um wide. The third run
left only those two. DET's sign-off leaves the extra rules out, as a release
of its size does, so they were first seen at the top; they stand in
``signoff/pending`` until DET is rebuilt with narrower south pins. With that
row the fourth run ends open on it alone::

    SIGNOFF OPEN hcfar (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record

Its console summary is in ``runs/excerpts/2026-12-21-second-pass-hcfar.txt``.

.. list-table:: hcfar, sign-off figures of the last run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +0.182 ns
   * - hold slack, worst mode and corner
     - +0.083 ns
   * - power, DET's own run included
     - 193.0 mW
   * - static drop with DET's current: VDD_DET, VSS, VDD_AO
     - 0.08%, 0.23%, 0.10% (limit 0.3%)
   * - DRC and LVS
     - LVS passes; DRC fails only the two markers above

Flat timing on both levels' sign-off netlists and parasitics, every mode at
the slow and fast corners, passes with worst setup +0.053 ns (inside DET,
func, slow, a range_cfar path) and worst hold +0.048 ns (fast). The flat
setup figure is 0.068 ns under DET's own run's; we did not look further into
that difference. The scan shift simulation (17 chains, 18,062 flops), the
four-state reset simulation and the power-off simulation all pass on the
netlists after the ECO. ``runs/signoff.csv`` holds the figures that the last
run wrote with ``--record`` (the top's).

Not checked: the kit's extra DRC rules inside DET, and density at either
level.

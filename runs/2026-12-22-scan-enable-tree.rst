=====================================
Scan enable: a balanced buffer tree
=====================================

DET's scan enable drives 17,857 loads: the SCE pins of 17,854 scan flops and
of three clock gates. The flow left it to the repairs. Timing-driven global
placement and ``repair_design`` buffered it as they buffer any high-fanout
net, into chains of up to 29 buffers and inverters (3,081 cells), with the
last loads 11.6 ns behind the port at the slow corner. The enable is held
constant in every sign-off mode, so no check sees this, but a tester's
change of scan_en would take more than an aclk period to settle.

The placement stage now builds the tree itself (``build_enable_tree`` in
``flow/scan.tcl``), right after the ports are buffered and before
``repair_design``. It takes out what the earlier repairs left below the port's
buffer, splits the loads by place into groups of eight (the kit's fanout
limit), puts a buffer at the centre of each group and groups the new buffers
again, until the port's buffer drives the last group. Each buffer is the
smallest of buf_2 to buf_16 whose estimated load (0.2 fF a micron over the
group's box, 5 fF a pin) is within the size's share. The tree's nets and
buffers are dont_touch, so that the later stages keep it. The placement
summary gives its depth and the arrival at its loads, with the edge at the
port::

    scan_en tree             6 levels, fanout at most 8
    scan_en arrival (slow)   2.372 to 3.384 ns at 17857 loads

Levels count nets from the port: the port's net, the port buffer's net and
four levels of 2,233, 280, 35 and 5 buffers (2,553 in all).

Trial
=====

The trial ran on a copy of DET, from the floorplan of the same synthesized
netlist (RTL at 2161f5c) with only ``flow/scan.tcl`` and ``flow/place.tcl``
changed, through the clock tree, routing and the ECO, with 4 threads. The run
without the change reproduced the present layout exactly (placement WNS
+0.372 ns, after the ECO +0.107 ns and hold +0.076 ns), so the figures below
differ by the tree alone. Arrivals are at the slow corner, on estimated wires
at placement and on extracted wires after the ECO; slack is the flow's, one
corner a session.

.. list-table:: DET with and without the tree
   :header-rows: 1

   * - figure
     - repairs' chains
     - balanced tree
   * - scan_en depth, placed (nets from the port)
     - 30
     - 6
   * - scan_en arrival, placed
     - 0.91 to 11.61 ns
     - 2.37 to 3.38 ns
   * - scan_en arrival after the ECO
     - 0.96 to 13.37 ns
     - 2.14 to 3.68 ns
   * - cells placed
     - 115,610
     - 114,741
   * - placement setup WNS and TNS (slow)
     - +0.372 ns, 0
     - +0.483 ns, 0
   * - clock tree: insertion (slow), setup WNS
     - 1.74 ns, -0.029 ns
     - 2.00 ns, -0.181 ns
   * - detailed route: setup WNS, overflow markers
     - +0.034 ns, 29
     - -0.067 ns, 49
   * - after the ECO: setup WNS (slow), hold WNS (fast)
     - +0.107 ns, +0.076 ns
     - +0.051 ns, +0.066 ns
   * - router and antenna violations
     - 0, 0
     - 0, 0

At the top the enable reaches 208 strip flops and DET's pin behind the RTL's
port buffer, which is dont_touch and is let go only while the tree is built.
Placed on the trial DET's views, the top went from 8 levels and 0.43 to
2.52 ns to 4 levels (31 buffers) and 0.93 to 1.37 ns, with the same setup
WNS with and without the tree (-1.064 ns on those views, against -0.583 ns
on the present DET's, whose clock tree is shorter; see below).

Placement timing did not get worse, and the tree came through the clock tree,
routing and the ECO whole (6 levels at every stage, no slew, capacitance or
fanout violation). The run repeats exactly, also with the final script. The
scan shift simulation passed on the trial's netlist after the ECO::

    scan PASS: 16 chains, 17854 flops, 64 alternating bits through each

The clock tree, however, came out about 0.25 ns longer, and with it setup
after the ECO fell from +0.107 to +0.051 ns. We looked for the cause on the
clock tree stage alone, from saved placements:

.. list-table:: Clock tree stage from variants of the placed DET (slow corner)
   :header-rows: 1

   * - placement
     - clock latency, least to most
   * - present flow
     - 1.72 to 1.81 ns
   * - present flow, legalized and mirrored once more (no cell moved)
     - 1.80 to 1.87 ns
   * - tree built after legal placement instead
     - 2.02 to 2.12 ns
   * - the same without dont_touch on the tree
     - 2.02 to 2.12 ns
   * - the same with the tree taken out (one net of 17,857 loads)
     - 2.07 to 2.22 ns

The dont_touch marks do not matter, and the longer tree follows the removal of
the repairs' 3,081 scan-enable buffers, whatever replaces them. A mere second
mirroring pass moved the latency by 0.07 ns, so the tree builder is sensitive
to small changes of the placement. Building the tree after legal placement,
which leaves the placement of every other cell as it was (WNS +0.372 ns), gave
a longer clock tree as well and -0.070 ns after the ECO, so the tree is built
before ``repair_design`` as described above.

Not checked
===========

The top was only placed, not routed, with the tree. Both levels were tried on
the floorplan of 2161f5c, not on the floorplan now being changed. Its arrival is the flow's estimate; sign-off
holds scan_en constant and does not time it. Why the clock tree grows when
the repairs' chains go was not found. Setup after the ECO stays positive, but
0.056 ns of margin was lost in this trial, and the next layout should be
judged on its own figures.

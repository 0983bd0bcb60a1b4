==================================================
Clock gating of DET and the strip: integration
==================================================

Release 3.0's clock gates came in from five branches: the front half of DET
(tiles, range_cfar, peak_pick), the back half (labeler, object_stats,
object_out), the SRAM wrappers with their own signatures, the strip's register
file, and the flow's placement of gates. This record covers the front half,
which has no record of its own, the merged design's first layouts and the two
faults that sign-off found on them. The other branches' records are
``runs/2026-12-23-back-half-gating.rst``,
``runs/2026-12-23-bist-wrapper-signature.rst``,
``runs/2026-12-23-strip-gating.rst``, ``runs/2026-12-23-idle-bench.rst``,
``runs/2026-12-23-mutants-3.0.rst`` and ``runs/2026-12-23-grt-slack.rst``.

Front half
==========

Each tile, range_cfar and peak_pick has one gate. The enables are the OR of the
units' own stage valids and their input valid (tile: ``step_valid`` and the
stage, vertical-sum and sum valids; range_cfar: the window sums' and tags'
valids, ``g0_valid``, ``g1_valid``, the sweep and the five stage valids;
peak_pick: each stage valid, the divider's busy flag and the FIFO's
``pix_valid``). range_cfar's ``swept`` had been cleared by the free clock
between pixels, and is now cleared on the edge before each sweep, when
``g1_valid`` holds the gate open. Every register that feeds an enable or drives
a macro's operation pins already had the unit's reset, so the front half added
none. voxel_in's step bus was put behind a gate (140 flops) and taken out again
(9ebf83e): its credits and counters must stay free (review finding G6), and the
step bus alone did not pay for one more enable that a stuck-open mutant can
take. A probe bound beside the top bench (``tb/hcfar_gate_probe.sv``) counts
each gate's open cycles and fails a gate that pulses while its enable is low.
It was seen to fail on a tile gate with its enable tied to 1 ("227 clock
pulses where the enable allowed 226").

::

    gate                               flops   open, workload (stack alone)
    g_tile[t].u_tile.u_tile_gate (4)   718/714/714/714   97.0% (99.9%)
    u_range_cfar.u_cfar_gate           5,419   97.0% (99.9%)
    u_peak_pick.u_peak_gate              771   97.0% (99.9%)

In all 12 runs of the top bench every one of these gates was closed in every
cycle in which DET was drained with no beat offered.

Merged design
=============

``scripts/gate_count.py`` counts the flops behind each gate through the tree's
buffers. On the merged RTL's synthesized DET (commit 3535558) 49 gates stand
over 17,413 of 18,245 flops (95.4%), and 832 are free: all of voxel_in (380),
object_out's output, skid and stack-result registers (331), range_out (70),
det_ctrl's state and counters (14), and the 18 wrappers' read flags. Release
2.0's final netlist has 3 gates over 280 of 18,005 flops (1.6%), which fails
the script's ``--least 0.9``. Synthesis gave 104,366 cells against 103,046 at
release 2.0 (the wrappers' signatures and read flags, 306 flops, and the gates'
enables).

The gates sit where the placer puts them unless the flow moves them, and on a
trial with two gates the placer had left range_cfar's gate 1.7 mm from its
registers. ``flow/clock_gates.tcl`` now places each gate at the middle of its
registers before the tree is built. The tree builder then balances the gated
branches against the free registers within 0.2 ns at the clock-tree stage:

::

    branch (clock-tree stage, slow)       flops   gate    least   mean    most
    free                                    832      -    1.613   2.003   2.144
    u_range_cfar.u_cfar_gate               5419  0.651    2.030   2.054   2.127
    u_labeler.u_unit_gate                  4284  0.600    2.012   2.045   2.100
    g_tile[3].u_tile.u_tile_gate            714  0.771    2.046   2.075   2.094
    u_labeler.u_parent.u_bist_gate           42  1.595    2.197   2.198   2.201

Sign-off of the first merged build (commit 3535558, ``make signoff`` in a
working tree, stopped after both levels) failed on two checks of DET:

* ``clocks``: one pin over the clock slew limit, 208.83 ps at the typical
  corner against 150 ps, at a tile wrapper's BIST compare register. The tree
  builder had left that flop's leaf buffer 450 um away at the middle of the
  other leaves of its gate. The clock-tree stage now moves any leaf buffer more
  than 100 um from the middle of its registers there (15 moved), and the next
  build passed ``clocks`` 10 of 10.
* ``gatesim``: every run of the synthesized netlist from sign-off's third
  random start failed on PRDATA outside a read's access phase. PRDATA sits
  behind the strip's answer gate, which opened on PSEL alone, and with
  ``presetn`` low from time zero the register never saw a clock to take its
  reset. The answer and result gates now also open in reset, as the
  configuration and control gates did already.

Every other check of that DET run passed, equivalence, crossings, power, ir,
DRC and LVS among them, and the top's run passed all but ``levels`` and
``record``, which follow DET's verdict.

The top's spare provision also failed: with the register file's leaves behind
its gates, the nearest free pclk leaf stood 147 to 156 um from the register
file's spare clusters, against the provision's 100 um. ``flow/hcfar/
spare_clocks.tcl`` hangs one spare flop of those clusters on a pclk leaf buffer
of its own beside them after the tree (``scripts/check_spares.py`` then passes,
with 20 free sinks on 5 leaves within 100 um).

DET's flow by stage, release 2.0 and the merged design (slow corner setup,
fast hold, ns; the merged design's rebuild after both fixes, 6 threads):

.. list-table::
   :header-rows: 1

   * - stage
     - release 2.0
     - release 3.0 design
   * - placement
     - +0.49
     - +0.490
   * - clock tree (estimated wires)
     - +0.011
     - -0.087
   * - global route, after its repair
     - -0.721
     - +0.140 (1 round)
   * - after the ECO, setup / hold
     - +0.119 / +0.036
     - +0.098 / +0.070
   * - sign-off slack, setup / hold
     - +0.124 / +0.047
     - +0.177 / +0.068

The global-route stage now reads within 0.15 ns of the final layout (item 12,
``runs/2026-12-23-grt-slack.rst``). The crosstalk estimate on DET's reset tree
flags 0 nets at placement and clock tree, 2 after routing and 1 after the ECO,
against 0, 0, 3 and 1 at release 2.0, with 2,982 reset loads against 2,528
(the wrappers' BIST control flags and signatures).

Not checked here: the merged design's power, which the release run gives, and
the top's flat timing. The release's figures are in
``runs/2026-12-23-release-3.0.rst``.

=============
Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, budgets across the boundary and
the corners, the clock and power plans, and the design's own hazards. A second
review of the plan added six cases (R1 to R6). Every finding below held for
the plan as written, and the specification carries its fix. The last column
names the bench run, script or flow run that covers it. A run that needs a
layout is marked as due at the first full pass; each of those has since been
run on the final layout of both levels and passes
(``runs/2026-12-21-second-pass.rst``).

.. list-table:: findings
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Merged labels were freed only when their whole object retired. Diagonal
       stripes add about 103 labels a row and exhaust 512 labels by row 4, and
       a stalled m_obj let unsent records hold labels until pixels were lost.
     - high
     - Merged labels are freed at the end of the row after their last use,
       retired labels once their record has been read, and the labeler waits
       at a row end rather than overflow while records wait. Overflow is left
       only for more than 512 live labels, with a defined outcome.
     - bench runs ``test=labeler`` (stripes, m_obj back-pressure) and
       ``test=overflow`` (four ranges in a 2x2 pattern)
   * - 2
     - A previous-row label merged after it was written needs two dependent
       finds, and a pixel joining three roots needs five single-port parent
       accesses; either breaks 4 cycles a pixel at L = 8.
     - high
     - Two-port parent table, labels read ahead and resolved before their
       pixel, one union a pixel without a stall, further unions stalled and
       counted, FIFO ahead of the labeler. L is set from the counts and the
       measured rate.
     - ``FIGURE cycles_per_kpixel`` of ``test=workload``; three-root joins in
       ``test=labeler``
   * - 3
     - The clamp enable is a scanned pclk flop, so during shift it blanks DET's
       chains at scan_out, and the sequencer's reset flop can clear DET
       mid-shift.
     - high
     - test_mode holds the clamps open and takes DET's reset from aresetn
       alone; shift mode holds test_mode at 1.
     - scan shift simulation through all 17 chains (first full pass)
   * - 4
     - DET's reset was released before the clamps opened, so DET could take
       beat 0 behind a closed clamp before the fabric saw TREADY.
     - high
     - The clamps open while DET's reset is held; the reset is released last.
     - ``test=power`` (power-up with a stack waiting); power-off netlist
       simulation (first full pass)
   * - 5
     - A power-down with m_range stalled dropped TVALID without a transfer and
       never sent the trailer, so the next stack's records joined the packet.
     - medium
     - Power-down is a stop request that DET completes before the clamps
       close; presetn alone stops at once, as the specification states.
     - ``test=power`` (power-down mid-stack, range map stalled) and
       ``test=preset`` (presetn alone)
   * - 6
     - A toggle status handshake saw the toggle fall when DET was reset or
       clamped and captured an all-zero status, so BIST fail bits and the
       overflow flag read as pass.
     - medium
     - Four-phase handshake with request low as idle, ignored while DET is in
       reset or clamped.
     - ``test=areset`` (aresetn alone after a stack, then STATUS read)
   * - 7
     - A 16-bit reciprocal of the cell count detects C = 36,000 against a
       threshold of 36,000 (CA, N = 3, G = 0, slice 2, W = 45,000, F = 4.0).
     - medium
     - Exact compare 256 C n > F W; GO and SO pick their side by
       cross-multiplying.
     - ``test=cfar`` (CA, GO and SO edge cases with N and G at their
       extremes) and ``test=clutter`` (every guard value) against the model;
       ``model/test_model.py``
   * - 8
     - Fed at two taps a side the modelled drop was 1.66%, over the whole
       1.6% share; east-west TopMetal1 trunks would short the other net's
       vertical straps; VSS was not budgeted.
     - high
     - TopMetal1 trunks at the top join each side's taps to DET pins along its
       whole edges; DET's VSS also has south pins; the sheet inside DET is
       chosen by analyze_power_grid with the real taps.
     - grid estimate at placement (``runs/``); sign-off ir at both levels
       (first full pass)
   * - 9
     - 25,000 scan flops take 1.59 mm² of the planned 2.2 mm², and 48 um
       channels are close to the 40 um that failed global route.
     - medium
     - DET sized from the synthesized area at 62% with 70 um channels.
     - trial synthesis and placed utilization (``runs/``), floorplan rule
       script
   * - 10
     - 6.56 ns clock to output, 5% derate and 0.32 ns scan setup leave 0.34 to
       0.45 ns on the SRAM read path, and the macros' inputs need 0.3 to 0.4 ns
       of hold at the fast corner.
     - medium
     - The macros get their own clock branch about 0.4 ns early; read data
       goes straight into a register beside the pin.
     - routed timing of the SRAM paths, slow and fast (first full pass)
   * - 11
     - Stream input buffers were placed in the strip, where only registers,
       the sequencer and clamps may sit.
     - low
     - One port buffer per port is the strip's only other cell, because
       sign-off wants a buffer at every port and the strip is the top's only
       cell area.
     - sign-off electrical at the top (first full pass)
   * - R1
     - Two find steps do not reach the root of a chain made in one row: four
       separate pixels labelled 40, 30, 20, 10 joined by the next row leave
       40 three links from its root, and a pixel is added to a dead record.
     - high
     - The find follows links to the root, at three cycles a step; steps not
       hidden by the read-ahead stall and are counted.
     - ``test=labeler`` (teeth pattern); the labeler's find-step assertion
   * - R2
     - A stale det_pwr_ack, still high while the load switch responds to a
       power-down, lets an immediate power-up open the clamps and release
       DET's reset while VDD_DET falls.
     - high
     - The sequencer raises det_pwr_req only after it has seen the
       synchronized acknowledge low, then waits for it to rise.
     - ``test=power`` (slow acknowledge, immediate restart)
   * - R3
     - In test_mode, shifting the strip's chain toggles det_pwr_req and can
       switch off DET's supply during shift.
     - high
     - det_pwr_req is forced high in test_mode by a gate after the flop; the
       test procedure waits for det_pwr_ack before shifting.
     - ``test=power`` (test_mode); scan shift simulation (first full pass)
   * - R4
     - Clearing ENABLE after the last beat and re-enabling with a new factor
       changed the threshold of the flush pass of the stack still in
       progress; BIST could overwrite buffers in use.
     - medium
     - Clearing ENABLE is a stop request. Configuration writes, re-enabling
       and BIST are refused until DET reports DRAINED.
     - ``test=reconfig`` (two stacks differing only in FACTOR, whose flush
       rows differ; writes refused until DRAINED)
   * - R5
     - A root pointing at an intermediate winner that later lost kept its link
       through a label that the row-end rule freed and reused, so a later
       pixel joined an unrelated object.
     - high
     - Every losing root points directly to the final winner, so each label
       on a live link path was stored in the same row or later.
     - ``test=labeler`` (recycling pattern); ``model/test_model.py``
   * - R6
     - 50 um on each side of DET cannot hold a VDD_DET and a VSS trunk, and
       22 um trunks drop about 11 mV against the top's 3.6 mV share.
     - high
     - The trunks are sized from the IR budget first and reserved on both
       sides; the die and DET outlines follow.
     - top floorplan (40 um trunks, 106 um a side); sign-off ir at the top
       with DET's current, VDD_DET 0.08% and VSS 0.23%
       (``runs/2026-12-21-second-pass.rst``)

Floorplan with the tiles two by two
===================================

The floorplan change of ``runs/2026-12-22-floorplan.rst`` (tiles two by two,
the labeler and statistics macros in an east column, stream pins from
x = 1,100 um, DET's supply pins cut to the 3 um ends of its TopMetal1 straps)
was reviewed in the same way. The specification's Floorplan and Power grid
sections were read with the routed layout of both levels built from the
floorplan and grid scripts of commits 74530e4 and 4f363c6: the flow's own
reports, its IR estimate at placement, the DEF and DET's abstract, and the
floorplan rule script run on DET's placed DEF. Sign-off was not run on this
layout, so electrical, ir, flat timing, DRC and LVS of the change are unchecked
here. Currents are at 211 mW (176 mA, half a side), and a TopMetal1 trunk of
32 um of metal has 0.66 mohm/um.

.. list-table:: findings on the floorplan change
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The top's VSS taps stand at 3/8 and 5/8 of DET's height, but the trunk
       width comes from I Rs L / (64 W), which holds for taps at the quarter
       points. Above the upper east VSS tap (y = 1,438 um) six VSS pin rows,
       70 to 770 um from it, draw 5.5 mA each and drop 9.1 mV (0.76%) along
       the trunk alone. The flow's estimate on the routed top reads 7.5 mV
       (0.63%). At the workload run's 192 mW that is still 0.57% or more,
       about twice the top's 0.3% limit.
     - high
     - The VSS taps on the east and west edges now stand at the quarter points,
       like VDD_DET's, and the trunk's width counts metal only (40 um with its
       slit). Sign-off's ir check of the top then reads 0.19% on VSS.
     - sign-off ir of hcfar; runs/2026-12-22-release.rst
   * - F2
     - The same formula counts the 4 um slit as metal, so the 36 um VDD_DET
       trunk has 32 um. Four pin rows at 70 to 490 um from each tap, 5.5 mA
       each, drop 4.0 mV (0.34%), and the flow's estimate reads 3.99 mV. At
       192 mW that is 3.7 mV (0.31%) against the top's 0.3%.
     - medium
     - The slit comes on top of the metal width that the formula gives: 40 um
       trunks, 36 um of metal. The flow's estimate of the top reads 0.30% on
       VDD_DET at 211 mW.
     - flow estimate of the routed top; runs/2026-12-22-release.rst
   * - F3
     - The static drop table of the Power grid section and its 54 and 56 pin
       shapes belong to the second-pass layout, whose DET pins ran along its
       edges and whose trunks were 40 um. The changed DET has 32 pin ends a
       net on each of its east and west edges and 36 um trunks, and no sign-off
       ir has run on it. The flow's estimates of the two levels add up to
       1.18% on VDD_DET (0.85% and 0.33%) and 1.14% on VSS (0.51% and
       0.63%), or 1.48% and 1.43% at 1.25 times, where the section states at
       most 0.49%. Both stay within 2%, but the table hides F1 and F2.
     - low
     - The Power grid section now gives both levels' sign-off figures on the
       released layout, and the block's figure per rail adds to DET's the
       larger of the top's sign-off figure and the flow's estimate of the
       trunks.
     - doc/specification.rst, Power grid; runs/2026-12-22-release.rst
   * - F4
     - The upper statistics pair's read words reach the accumulators in the
       lower pair's band across both lower macros. The column's bands open
       only to the west, and the macros block Metal2 to Metal4, so those
       wires run long on Metal5. After routing 18 drivers in the statistics
       bands load more than the library's 0.30 pF, and 5 still do after the
       ECO.
       For example ``max_cap37402`` (sg13g2_buf_1 at y = 1,686 um) takes bit 52
       of statistics macro 0's read register down to y = 1,206 um at 0.34 pF.
       The second-pass layout had none, and ``signoff/pending`` lists none.
     - medium
     - The ECO repairs without size-1 buffers, so its buffers in the statistics
       bands are no longer over their limit on the extracted wires; sign-off's
       electrical check passes.
     - sign-off electrical of hcfar_det
   * - F5
     - Five macros reach past the core's east edge (x = 3,271.68 um): the
       label store by 0.42 um and the four statistics macros by 0.10 um. The
       floorplan rule script counts only cells wholly inside the core, so it
       reports 53.7% utilization for a placement at 63.1%, and a placement of
       up to about 81% would pass its 72% rule.
     - low
     - Each macro is stepped back a site until place_macro leaves it inside
       the core. The rule script clips every cell to the core that the
       floorplan writes, and fails on a macro that crosses its edge.
     - ``make check-floorplan``, seen failing on the release 1.1 placement
       (``runs/2026-12-22-floorplan-budgets.rst``)
   * - F6
     - The Floorplan section places voxel_in under the voxel pins and det_ctrl
       in the south-west corner. In the routed layout voxel_in's cells lie 590
       to 1,436 um above the south edge, ``s_axis_tdata[95]`` runs from its
       input buffer at the pin to logic at y = 1,077 um, and det_ctrl spreads
       from x = 140 to 2,198 um. The stream inputs carry that wire inside
       their budget: ``s_axis_tvalid`` to ``u_voxel_in.a_row[2]`` meets setup
       by 0.03 ns at the slow corner with four hold delay cells (2.6 ns) in
       series.
     - low
     - none: the placer finds the logic from the connectivity, and the stream
       ports meet their budgets. The four object-record outputs that missed at
       release 1.0 meet DET's budget at release 1.1, after the ECO repaired
       output ports to their budget less a margin (worst object output
       +0.020 ns); the east column stands 260 um above the edge for their
       wires.
     - runs/2026-12-22-port-paths.rst; runs/2026-12-22-release-1.1.rst

Review of release 1.1
=====================

Release 1.1 (``runs/2026-12-22-release-1.1.rst``) was read as an integrator
would read it, together with the reports of a second clean run of the same
flow. The findings below were fixed in release 1.2; each row names the run
record that shows the change and the test that keeps it.

.. list-table:: findings on release 1.1
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Neither level has spare cells, so no functional fix can be made in
       the metal layers after tape-out.
     - medium
     - Clusters of a fixed mix (NAND2, NOR2, two inverters, two buffers,
       AOI, OAI, MUX2, XOR2, a reset flop and ties) are placed after global
       placement: 1,035 cells in DET and 30 in the strip. The hand-off lists
       every spare.
     - ``runs/2026-12-22-spares.rst``; hand-off list ``hcfar_spares.txt``
       (``scripts/handoff_spares.py``); equivalence, scan shift and the
       netlist simulations of release 1.2
   * - G2
     - Review item F5 above.
     - low
     - See F5.
     - ``make check-floorplan``
   * - G3
     - Five mutants survived: DET's BIST pattern mutants 3, 18 and 19,
       peak_pick's ``res_down`` (DET 98), and the top's ``rows_q`` of
       voxel_in (26) and guard (29).
     - medium
     - Coupling and address fault runs in one macro of each type catch 3, 18
       and 29 of DET's draw in the BIST bench, an extra bench, which the
       release bars do not count. Proofs show DET 98 and the top's 26 and 29
       equivalent, and the guard proof fails once the register's refusal of
       G over 4 is taken out. DET 19 misses no coupling or alias fault.
       Under the release bars the scores are unchanged (DET 86.7%, top 90%).
     - ``runs/2026-12-22-mutants-1.2.rst``; ``make formal``; ``make sim-bist``
   * - G4
     - DET's stream inputs carried up to 2.6 ns of hold delay cells, while
       the top kept 0.46 ns or more of hold slack at every input into DET.
     - low
     - DET's minimum input delay is derived from the top's budget in DET's
       own frame (-0.2 ns for -0.3 ns). The ECO swaps a hold delay cell on a
       path under its setup target for a faster cell wherever the hold slack
       through it allows.
     - ``runs/2026-12-22-floorplan-budgets.rst``; flat timing of release 1.2
   * - G5
     - DET's output budgets were met by 0.01 to 0.02 ns, and scan chain 14
       ended in the statistics column, 4.1 mm from its pin.
     - medium
     - Chains are stitched in wedges about the scan pins, so each starts and
       ends within 0.3 mm of its pins. The clock tree takes no buf_2, whose
       stages had moved the port registers' insertion by 0.25 ns from one
       placement to the next. The object-record outputs stay limited by the
       clock insertion to their registers (about 2.1 ns at the slow corner)
       against DET's 4.5 ns budget.
     - ``runs/2026-12-22-scan-reset.rst``; ``runs/2026-12-22-release-1.2.rst``
   * - G6
     - The merged GDS held 221 renamed copies of kit sub-cells, DET's
       abstract held its 64 supply edge pins twice, the stamps and manifest
       held the build's absolute paths, and the package did not say which
       Liberty revision each timing model was written with.
     - low
     - The GDS merge writes each cell once after a content compare, DET's
       grid makes each edge pin once, paths are relative to the checkout,
       and the manifest names each model's Liberty revision.
     - ``runs/2026-12-22-handoff-1.2.rst``; the hand-off's gds, lef and
       manifest checks
   * - G7
     - DET's reset reached its flops through 33 buffers in series, arriving
       at 5.94 ns at the slow corner.
     - medium
     - The reset below the reset mux is a balanced buf_16 tree built from
       the flow's scripts, five levels deep.
     - ``runs/2026-12-22-scan-reset.rst``; the stage summaries' reset lines
   * - G8
     - ``make signoff`` did not apply sign-off's release bars.
     - low
     - It passes ``--release`` and names the bars in its verdict lines.
     - ``runs/2026-12-22-release-1.2.rst``
   * - G9
     - The layout pictures were 640 pixels wide and none was drawn from the
       merged GDS.
     - low
     - ``make doc-images`` draws hcfar from its merged GDS and DET routed, at
       2,000 pixels or more.
     - ``doc/images/hcfar_gds.png``, ``doc/images/hcfar_det_route.png``

Review of release 1.2
=====================

Release 1.2 (``runs/2026-12-22-release-1.2.rst``) is the taped-out base of
release 1.3, which changes the metal and via layers alone. The table holds the
one change of the specification and the findings of a read of release 1.2's
documents, records and pictures. Each row names the run that shows the result.

.. list-table:: findings on release 1.2
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The driver has to read STATUS after every STACK_DONE interrupt to learn
       that a stack lost objects.
     - medium
     - IRQ_STATUS[5] OVERFLOW and IRQ_ENABLE[5] (commit 95f06b0), made on
       release 1.2's layout by the patch list ``flow/hcfar/eco_1.3.txt``:
       17 strip spares and two register-file gates taken over, 40 nets routed
       again, no cell added, moved or resized.
     - Top bench overflow run and its per-case bit 5 check, power-off
       simulation (``runs/2026-12-23-irq-overflow-bench.rst``); sign-off's
       frozen, equiv and rtl on the patched top; ``make masks``
       (``runs/2026-12-23-masks.rst``); ``runs/2026-12-23-release-1.3.rst``
   * - H2
     - The kit's extra DRC rules inside DET and ``make power`` were last run
       on release 1.1's layout.
     - low
     - Both run again on release 1.2's DET, which release 1.3 keeps, and the
       extra rules on the merged top GDS.
     - ``runs/2026-12-23-extra-rules-power.rst``
   * - H3
     - The reset tree's crosstalk flags were in the run records but not in the
       README's open items, and the tree's grouping was taken to follow the
       flops' order.
     - low
     - The tree was read against the flops' places: its groups follow the
       places, and the wide nets come from the group size of eight and the
       few top-level buffers. The risk and the next all-layer revision's
       change are listed as open.
     - ``runs/2026-12-23-reset-tree-read.rst``; integration notes, Crosstalk
       on DET's reset tree
   * - H4
     - The README gave about two hours for ``make signoff``, where release
       1.2's run took 38 min 20 s.
     - low
     - The README gives the measured time with its run.
     - ``runs/2026-12-23-release-1.3.rst``
   * - H5
     - The strip's spares only just held the change. Its two clusters stand
       1,640 um apart, and only their size-4 buffer and inverter can drive a
       net from one to the other, so two gates of the register file had to be
       taken over. Every leaf of the pclk tree had eight sinks, so the new
       flops hang on the trunk through spare buffers.
     - low
     - None in a metal-only release. A next all-layer revision should put a
       cluster beside the register file, with more flops and size-4 drivers,
       and leave a free sink on some pclk leaves.
     - Integration notes, Release 1.3 metal-only ECO

Review of release 2.0
=====================

Release 2.0 is an all-layer revision of release 1.3 whose memory BIST runs its
macros in three groups, so that it draws no more than the workload
(specification, Memory BIST). The plan was read for faults before it was
filed (R1 to R4), and the specification's change was reviewed again before
the RTL, by working runs, faults, resets and mutants through it (B1 to B7).

.. list-table:: findings on the release 2.0 plan and its BIST change
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A run longer than 460 us fails every run of the BIST fault bench, which
       polls STATUS 1,000 times 20 pclk cycles and a read apart; six groups
       would take 482 us.
     - high
     - Three groups, 30,747 aclk cycles (241.2 us). Every group holds a macro
       that the fault bench faults (group 0 bit 9, group 1 bits 3, 4 and 7,
       group 2 bits 12, 13 and 16).
     - BIST fault bench, 12 runs on the RTL and on the final netlist (each
       fault on its macro's bits alone); BIST_DONE 241.40 us after the start
       write in the mid-run bench (``runs/2026-12-23-bist-groups-bench.rst``)
   * - R2
     - A sequencer that skips a group or a background ends with BIST_PASS and
       BIST_FAIL 0 in the design's own bench, which plants no memory fault.
     - high
     - Every fail bit is set at the start, and a group's bits are cleared by
       its own compare results and kept clear only if its bus signature is
       that of exactly one whole march.
     - Top bench bist run, which caught 11 of 12 hand mutants of the
       sequencer (``runs/2026-12-23-bist-groups-bench.rst``); sign-off's
       mutant check: DET 27 of 30 and the top 27 of 30 by the own bench
   * - R3
     - Scaling the workload's drop by a ratio held at 1 or below cannot fail,
       and a group concentrates current where the workload does not.
     - medium
     - Sign-off's power and ir run on each group's own window of the bench's
       bist run (``signoff/hcfar_det_bist0.toml`` to ``bist2``, and the top's).
     - Sign-off power and ir of each group configuration in release 2.0's
       ``make signoff`` (``runs/2026-12-23-release-2.0.rst``)
   * - R4
     - The reset-tree cures tried so far lengthened DET's clock tree by 0.30 to
       0.39 ns, which would take the object outputs negative.
     - medium
     - Reset tree and object-record outputs judged on the same builds, with
       the insertion to the object-record registers recorded for every trial.
     - ``runs/2026-12-23-det-reset-tree-outputs.rst``; release 2.0's sign-off:
       DET's worst port path +0.124 ns, the top's +0.540 ns
   * - B1
     - A group select stuck at 1 puts every command on every bus, and a
       checkerboard bit stuck at 0 runs the solid background twice. Each
       group still issues 10,240 operations, so an operation count alone
       passes both.
     - high
     - Each group's bus is folded into a CRC-16 signature over the whole run
       and compared with one whole march's (0x2F18, from the reference
       model), in place of a count of the sequencer's operations.
     - The select stuck at 1 fails the top bench's bist run (BIST_FAIL
       3FFFF); the model test of the signature
   * - B2
     - The guard's own mutants (the set at the start, the signature compare)
       change nothing on sound macros, so the locked bench cannot catch them.
     - medium
     - The guard is kept to one assignment and one compare per bus; sign-off's
       mutant check of DET shows which are drawn.
     - Sign-off's mutant check of DET: none of the guard's sites was drawn.
       The unit bench catches the signature compare stuck at pass, through
       dropped drain commands (``make unit-mbist``)
   * - B3
     - After ``aresetn`` in mid-run BIST_FAIL kept the previous run's bits, so
       macros that never ran read as passed.
     - medium
     - The register file sets BIST_FAIL to all ones when it accepts a start.
     - Mid-run bench (``tb/hcfar_bist_cut_tb.sv``, runs areset and
       areset_pulse), seen failing on a register file that does not set the bits
   * - B4
     - A short ``aresetn`` pulse in mid-run could let DET sample the BIST
       request again before the register file had seen the reset, and start
       a run that nobody asked for.
     - medium
     - ``cfg_bist`` is held low while the register file sees DET's reset,
       which it does from the moment ``aresetn`` falls.
     - Mid-run bench; the hazard itself was not reproduced at the bench's
       clocks, so the gate is held by review alone
   * - B5
     - ``presetn`` in ``test_mode`` does not reset DET, so the run goes on and
       its status word waits.
     - low
     - The specification states it for functional mode and ``test_mode``
       apart.
     - Specification and interface (where requests meet)
   * - B6
     - The specification gave BIST's power and the workload's in more than
       one way.
     - low
     - The power grid section points to the groups; the workload figure is
       given with its run.
     - Specification
   * - B7
     - The interface did not give the outcome of power-down, ``aresetn`` or
       ``presetn`` during a BIST run.
     - low
     - Rows for each in "where requests meet".
     - Interface
   * - B8
     - Top control mutant 100 (bit 0 of ``cut_waiting - 1`` stuck at 0 in the
       labeler) survived release 1.3's own bench and was only argued
       unreachable.
     - low
     - ``make formal`` proves by k-induction, with det_ctrl and the labeler
       together, that the cut count stays at 0 or 1 and is decremented from 1
       alone, so the mutant changes no output. A det_ctrl that cuts twice in
       one stop fails at step 70.
     - ``runs/2026-12-23-mutant-100-proof.rst``; ``make formal``
       (``labeler_cut``)
   * - B9
     - A fault that cuts a group's wrappers from their bus passes the locked
       benches: the sequencer's signature sees its own bus, and a wrapper that
       never compares keeps its sticky fail bit at 0.
     - low
     - None in release 2.0. The BIST schedule checker, an extra bench that
       does not count at a release, catches it; a wrapper whose fail bit is
       set by the clear and released by its own compares would close it.
     - ``runs/2026-12-23-bist-groups-bench.rst``

Review of release 3.0
=====================

Release 3.0 is an all-layer revision of release 2.0 whose clock gates stop the
registers of an idle DET and an idle strip (specification, Clock gating), and
whose BIST wrappers each sign the operations that reached their macro. The
plan was read for faults before it was filed (S1 to S5). The specification's
clock-gating section was then reviewed before the RTL (G1 to G8). For G1 to G6
the review bound monitors into release 2.0's RTL that counted, over the 12 runs
of the top bench, the cycles in which a register's next value differed from
its own while its planned enable was low. Each of those cycles is a load that a
gate built as planned would drop.

.. list-table:: findings on the release 3.0 plan and its clock-gating section
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The wrappers' BIST pin registers have no reset. Behind a gate that opens
       only while its group runs, a power-up from all ones, or ``aresetn``
       100 us into a BIST run, leaves A_BIST_EN at 1, and the macro ignores its
       functional port through the next stack.
     - high
     - Every register that drives a macro's operation pins or a gate's enable,
       or must read a known value when its gate first opens, has DET's reset or
       stays free.
     - ``tb/hcfar_idle_tb.sv``, runs ``bist_cut`` and ``power_up``, each
       against the model, from an unknown start (``make sim-idle``, CI's
       ``ci-idle``), seen failing on wrappers without the reset
       (``runs/2026-12-23-idle-bench.rst``)
   * - S2
     - Sign-off takes a power workload only from a run of the configuration's
       own bench, and a configuration that includes a level's own takes its
       design file, so a window of a new idle bench cannot be named there.
     - high
     - Idle windows come from configurations with a design file of their own
       whose bench is the new idle bench, on the same RTL and netlists.
     - Sign-off power and ir of ``signoff/hcfar_det_idle0.toml``,
       ``idle1`` and the top's ``hcfar_idle0`` to ``idle2``, in make signoff
   * - S3
     - A gate enable stuck at 1 changes no output. The design's own bench is
       locked and a formal proof does not count at a release, so two such
       draws take DET (27 of 30, bar 26) under its bar.
     - high
     - Enables are built from state the unit already has, with few new terms;
       sign-off's mutants run on the gated RTL at its first landing; a survivor
       that leaves a level under its bar stands as a listed miss.
     - Sign-off's mutant check on the gated RTL: DET 29 of 30, the top 27 of
       30, with each survivor's answer in ``runs/2026-12-23-mutants-3.0.rst``
   * - S4
     - A gate's 0.27 to 0.41 ns on the object-record branch takes the m_obj
       outputs to between +0.09 and -0.26 ns, under the 0.10 ns bar.
     - medium
     - Stream-edge registers stay free on their release 2.0 branches.
     - Sign-off's port timing at both levels
   * - S5
     - A strip gate opened by write strobes alone leaves STATUS.DRAINED at 0
       after an ``aresetn`` pulse, and loses stack and BIST results.
     - medium
     - Every gate's enable is the OR of every condition that loads a register
       behind it.
     - The top bench's areset, bist and workload runs
   * - G1
     - The wrapper's BIST gate opened on a command or a busy compare alone. The
       bus returns to zero two cycles after the last drain command, when no
       term is high, so ``bist_en`` stayed 1 in all 18 wrappers after the bist
       run and every macro kept its BIST port.
     - high
     - The enable also takes the wrapper's own ``bist_en``, so the zero
       command is loaded.
     - The top bench's bist run, which runs a stack after BIST; the BIST
       netlist simulation
   * - G2
     - object_stats' enable left out its engine and record pipeline. Once the
       trailer's retirement was taken, the gate closed before the record
       left, so det_ctrl waited in TRAILER; in 112 cycles of the frame run the
       statistics macros' enable would have stayed at 1.
     - high
     - The enable takes the unit's own ``stats_idle``.
     - Every run of the top bench that ends a stack
   * - G3
     - object_out's ``stack_done`` is a one-cycle pulse. Behind the buffer's
       gate it stayed at 1 after the trailer's handshake, so det_ctrl sent
       status words back to back at every stack end (1 to 13 times a run). A
       place reserved before its record arrived (424 cycles in the workload)
       was lost, which overruns the two-entry buffer.
     - high
     - ``stack_done`` is free, and the buffer's enable takes the reservation.
     - The top bench's status checks and the backpressure run
   * - G4
     - The strip's ``sts_ack`` falls when the synchronized request falls, with
       no APB access. Behind a gate it stayed 1, so no later status word was
       sent and power-down hung in STOPPING.
     - high
     - ``sts_ack`` is free, with the synchronizers.
     - The top bench's power and areset runs
   * - G5
     - ``irq`` follows IRQ_STATUS and IRQ_ENABLE one pclk cycle later, when the
       APB is idle. Behind a write-strobe gate it stayed high after a W1C
       write (3 to 27 such cycles a run).
     - high
     - ``irq`` is free.
     - The top bench's interrupt checks
   * - G6
     - voxel_in's counters, credits, flush state and drain count were in
       neither list. A credit returns in cycles with no beat and no step
       (252 in the workload); gated on voxel_in's own traffic it was lost,
       ``datapath_idle`` never came, and a stop never finished.
     - medium
     - They stay free, and count as free in the 90% figure.
     - The top bench's power and reconfig runs, which stop DET
   * - G7
     - The wrapper's read flag recorded the functional read. In BIST the macro
       reads through its BIST pins (the parent table's last element through
       port B), so the read register was never reloaded and every fail bit
       was set.
     - medium
     - The flag is the read that the macro did, through the port it used.
     - The top bench's bist run and the BIST fault bench
   * - G8
     - One wrapper signature for every wrapper type either fails one type or
       misses a cut B-port read, and a fold of every BC_EN cycle is not
       complete when the sequencer samples the fail bits.
     - low
     - The signature folds the macro operations alone, with the port, and has
       one value for each wrapper type.
     - The model's test of the signatures; the two cut copies against the
       BIST fault bench

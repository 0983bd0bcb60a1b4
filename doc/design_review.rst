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

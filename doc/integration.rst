================================
Haworthia-CFAR integration notes
================================

``hcfar`` is a hard block for the chip's top level. Almost all of it is the
detector partition ``u_det`` on the switched rail VDD_DET. An 80 um strip
along the south edge holds everything that must stay on while VDD_DET is off:
the APB registers, the power sequencer, the output clamps and one buffer for
each port, all on VDD_AO. The three AXI4-Stream ports face the ISP fabric on
the long south edge, and the APB, the power handshake and scan come in from
the west. These notes cover what the chip has to provide and what it sees at
the block's boundary. Behaviour behind the ports is in the specification, and
the ports, pin order and registers are in the interface document.

.. figure:: images/hcfar_gds.png
   :width: 700
   :alt: hcfar from its GDS: DET's 18 SRAMs in blue, standard cells in grey, TopMetal1 supplies in orange, the strip along the south edge

   ``hcfar`` drawn from the merged GDS of release 2.0 by ``make doc-images``:
   DET's SRAM arrays (blue), cells (grey), the TopMetal1 straps and the east
   and west trunks (orange), and the always-on strip along the south edge
   with its four VDD_AO taps.

The package that ``make handoff`` writes (GDS, LEF, Liberty for each corner,
netlists, SPEF, SDC, UPF, the pin list, the spare list and a manifest) is
described in ``runs/2026-12-22-handoff.rst``; release 2.0's run is in
``runs/2026-12-23-release-2.0.rst``.

Release 2.0 keeps the die (3,491.04 x 2,320.92 um), the taps and the pins of
releases 1.0 to 1.3. Its static drop and power come from release 2.0's
sign-off (``runs/2026-12-23-release-2.0.rst``). Figures marked *6b3a695* come
from the layout at that earlier commit, whose taps stood elsewhere; they are
kept as estimates of the shares between taps and were not measured on the
release.

Supplies and taps
=================

.. list-table:: supplies
   :header-rows: 1
   :widths: 14 12 74

   * - net
     - voltage
     - use
   * - VDD_AO
     - 1.2 V
     - the strip: registers, sequencer, clamps and port buffers. It must be on
       whenever the block is in use, and before ``presetn`` is released.
   * - VDD_DET
     - 1.2 V
     - ``u_det`` only. The board switches it with a load switch on request of
       ``det_pwr_req`` and reports it good on ``det_pwr_ack``.
   * - VSS
     - 0 V
     - shared by both, joined in metal inside the block

Every supply enters on the chip's TopMetal1 through the block's pins (taps).
The block has no power switch, no level shifter and no retention, and both
rails are 1.2 V, so the chip adds nothing on that side. ``upf/hcfar.upf``
describes the two domains (PD_AO and PD_DET), their two legal states (ALL_ON
and DET_OFF) and the clamps. The kit has no isolation cells, so the UPF names
the existing AND gates of the clamp, and no tool may insert cells of its own
for that strategy.

.. list-table:: supply taps on TopMetal1, releases 1.0 and 1.1, die 3,491.04 x 2,320.92 um
   :header-rows: 1
   :widths: 12 9 35 14 30

   * - net
     - edge
     - centre (x, y) um
     - size um
     - current, workload (6b3a695 shares, estimate)
   * - VDD_DET
     - west
     - (76.00, 668.22), (76.00, 1,788.22)
     - 40 x 28
     - about 42 mA each
   * - VDD_DET
     - east
     - (3,415.04, 668.22), (3,415.04, 1,788.22)
     - 40 x 28
     - about 38 mA each
   * - VDD_AO
     - south
     - (698.20, 13.69), (1,396.41, 13.69), (2,094.62, 13.69), (2,792.83, 13.69)
     - 28 x 27.37
     - under 1 mA in all, most of it through the west-most tap
   * - VSS
     - west
     - (30.00, 598.22), (30.00, 1,718.22)
     - 40 x 28
     - about 16 mA each
   * - VSS
     - east
     - (3,461.04, 598.22), (3,461.04, 1,718.22)
     - 40 x 28
     - about 15 mA each
   * - VSS
     - south
     - (1,089.40, 31.27), (2,401.12, 31.27)
     - 28 x 62.55
     - about 50 mA each

The block's power on the workload run is 183.6 mW on VDD_DET at the typical
corner (sign-off's power check on release 3.2's netlist), 153 mA at 1.2 V, and
the top with DET counts 183.9 mW. Memory BIST runs its macros in three groups
(Memory BIST below), and by sign-off's power check on the same netlist and the
same weighting its highest group draws 70.5 mW, so the workload stays the
block's highest sustained draw, and the supply to VDD_DET is sized for it.

The split between taps comes from sign-off's static drop solution at the top,
which draws all of ``u_det``'s current at its centre. The south VSS taps carry most of the ground
current, since they meet DET's own VSS pins on its south edge directly.
VDD_AO's current flows almost all through the west-most tap, next to the
register file at the strip's west end.

.. list-table:: static drop, percent of 1.2 V, sign-off's of release 3.2 (the flow's trunk estimate is release 2.0's, the sum release 3.0's)
   :header-rows: 1

   * - level
     - VDD_DET
     - VSS
     - VDD_AO
   * - DET at workload power (183.6 mW), sign-off, fed at its pin ends
     - 0.85
     - 0.81
     -
   * - top, sign-off (DET's current at its centre)
     - 0.08
     - 0.15
     - 0.02
   * - top trunks, the flow's estimate at 211 mW
     - 0.30
     - 0.62
     - 0.29
   * - both at 1.25 times workload power, with the flow's trunks (release 3.0)
     - 1.50
     - 1.69
     - 0.36

The flow's estimate of the top draws DET's current at its pin ends along both
edges and reads more than sign-off on every net, so the block's figure per rail
adds the flow's. The requirement is 2% a rail at 1.25 times the workload's
power. BIST's groups draw less than the workload, and each group's own drop,
solved by sign-off on that group's activity, is in Memory BIST below. The drop
from the chip's bumps or pads to the taps comes on top of the block's own, so
the chip's grid has what is left of the 2% (0.50% on VDD_DET and 0.31% on VSS
at 1.25 times the workload). The taps must be fed on TopMetal1 or from
TopMetal2 above them.

Idle power and clock gating
===========================

DET is powered but idle for most of the time it is on: at the camera's 50
stacks a second a stack takes 7.71 ms of every 20 ms. Release 3.0 stops the
clock of every register group that has nothing to load (specification, Clock
gating), and release 3.2 keeps it, so an idle DET draws little more than its
clock trunk, its free stream-edge registers and leakage. The figures below
are sign-off's power on the final netlist at the typical corner, with the workload's weighting, each
on its own window. Release 2.0's are of its own final netlist on the same
windows of the same runs.

.. list-table:: DET's power on VDD_DET, mW
   :header-rows: 1

   * - window
     - release 2.0
     - release 3.2
   * - workload (``hcfar_tb`` ``test=workload``)
     - 199.6
     - 183.6
   * - idle, CTRL.ENABLE set, no beat offered (idle bench, 20 us)
     - 131.0
     - 10.0 (5.4% of the workload)
   * - idle, CTRL.ENABLE clear (idle bench, 20 us)
     - 131.0
     - 10.0 (5.4%)
   * - BIST, highest group
     - 186.6
     - 70.5 (group 0)
   * - average at 50 stacks a second, DET on and enabled between stacks
     - 157.5
     - 76.9

The average is 7.71/20 of the workload's power and 12.29/20 of the idle
power with ENABLE set. With VDD_DET switched off between stacks the chip would
save more, but the power-up sequence and the snapshot cost a few hundred
microseconds, so DET is normally left on and enabled in night modes.

When a stack starts after idle, the gates open in the order the data reaches
them (``make idle-wake``, on the RTL). The four tiles open 2 cycles after the
first beat is taken, range_cfar after 5 and peak_pick after 20 cycles, which
is 9,050 of DET's 18,245 flops. The labeler opens 2,084 cycles (16.3 us)
later, when the first pixel result arrives one row behind the input, and
object_stats after 2,164 to 2,684 cycles. The object buffer opens with the
first record. The units that open in the first 20 cycles hold about three quarters of the
workload power that sign-off's instance table gives by unit, so the supply sees
a step of about 110 mA within the first 20 cycles (0.16 us) of a stack, of the
whole rise from 8.3 mA to 153 mA, and the rest one row later (an estimate from
release 3.0's window powers and unit shares, not a time-resolved analysis). The chip's
decoupling on VDD_DET must hold the first step, which is about 110 mA
in 0.16 us.

The strip's register file stands behind four gates over 187 of its 213
flops. With DET off and the APB idle (idle bench, ``signoff/hcfar_idle2.toml``)
VDD_AO draws 0.152 mW by sign-off's power at the top (the top's power less
``u_det``'s), against 0.648 mW on the same window at release 2.0.

Power-up and power-down
=======================

VDD_DET is off after reset. Software turns it on and off through the POWER
register, and the sequencer in the strip drives the board's load switch and
keeps DET's outputs clamped while its supply is not good. The board sees only
``det_pwr_req`` and answers on ``det_pwr_ack``.

Board
-----

``det_pwr_req`` comes straight from a pclk register (its output delay budget
is 3.5 ns), and the board's load switch turns VDD_DET on while it is high.
``det_pwr_ack`` is asynchronous and passes a two-stage synchronizer on pclk.
The board must raise it only once VDD_DET is within its limits, hold it high
while ``det_pwr_req`` is high, and drop it once the switch is off again. The
block makes no assumption on the switch's ramp time. It waits for the
acknowledge however long that takes.

The board must not cut VDD_DET while ``det_pwr_req`` is high. The request
falls one pclk cycle after the clamps have closed, so when the supply goes,
DET's outputs already read 0 at the ports. Before a new power-up the
sequencer waits until it has seen ``det_pwr_ack`` low, so an acknowledge left
over from the last power-down, while VDD_DET is still falling, cannot start
DET.

Software
--------

A power-up goes as follows:

1. Write POWER.DET_ON = 1. IRQ_ENABLE.POWER can be set to be told when it
   has finished.
2. The sequencer waits for ``det_pwr_ack`` low (POWER_STATE 1), raises
   ``det_pwr_req`` and waits for the acknowledge (state 2). Once the
   acknowledge has passed its synchronizer (two to three pclk cycles), it
   opens the clamps with DET's reset still held (state 3, two pclk cycles)
   and then releases DET's reset (state 4, ON). DET leaves reset two aclk
   cycles later through its own synchronizer. IRQ_STATUS.POWER is set on
   reaching ON.
3. Write the configuration (ROWS, CFAR, FACTOR, RANGE_STEP), then CTRL.ENABLE
   = 1. Configuration writes are refused with PSLVERR while ENABLE is set or
   STATUS.DRAINED is 0.

Because the clamps open while DET's reset is still asserted, no port changes
until DET's own registers leave reset, so a stack already waiting at the input
is taken from its first beat.

A power-down goes as follows:

1. Preferably wait for the end of the current stack (IRQ_STATUS.STACK_DONE)
   and clear CTRL.ENABLE, then wait for STATUS.DRAINED.
2. Write POWER.DET_ON = 0. The sequencer asks DET to stop (state 5,
   STOPPING). DET stops taking input, sends the range words and records it
   has already formed, ends the object packet with a trailer flagged as cut
   short (STATUS.STACK_CUT) if a stack was open, and reports stopped.
3. The sequencer then closes the clamps and asserts DET's reset (state 6),
   and one pclk cycle later drops ``det_pwr_req`` (state 0, OFF).
   IRQ_STATUS.POWER is set, CTRL.ENABLE is cleared and STATUS.DRAINED is set.

Step 2 needs the stream receivers to keep taking beats, since DET finishes its
pending output before it reports stopped. A receiver that holds its TREADY low
keeps the sequencer in STOPPING. Asserting ``aresetn`` ends that wait: DET is
then cleared and the sequencer goes on to close the clamps.

DET_ON cleared in WAIT_ACK_LOW or WAIT_ACK returns the sequencer to OFF at
once; any other change is taken when it reaches ON or OFF. The register file,
the result registers and IRQ_STATUS stay valid through any number of power
cycles.

Outputs while DET is clamped
----------------------------

Every output of ``u_det`` passes an AND gate in the strip, so while the clamps
are closed (and while VDD_DET is off) the ports read as below. The clamps are
closed in the states OFF, WAIT_ACK_LOW, WAIT_ACK and CLOSED, and are held open
in ``test_mode``.

.. list-table:: ports while DET is clamped
   :header-rows: 1
   :widths: 36 64

   * - port
     - reads
   * - ``s_axis_tready``
     - 0, so the fabric holds its beats
   * - ``m_range_tvalid``, ``m_range_tdata``, ``m_range_tlast``, ``m_range_tuser``
     - 0
   * - ``m_obj_tvalid``, ``m_obj_tdata``, ``m_obj_tlast``
     - 0
   * - ``scan_out[15:0]``
     - 0
   * - ``scan_out[16]``, ``prdata``, ``pready``, ``pslverr``, ``irq``, ``det_pwr_req``
     - driven by the strip as usual; the strip takes no status from DET

Inputs into DET need no clamp, since the strip drives them from VDD_AO. The
fabric may keep driving the stream inputs while VDD_DET is off.

Resets
======

Both resets are asserted low and asynchronously, and released through
synchronizers. They can be used alone.

.. list-table:: resets and the first access after them
   :header-rows: 1
   :widths: 14 40 46

   * - reset
     - clears
     - first access after release
   * - ``presetn``
     - registers and sequencer. The sequencer returns to OFF at once, which
       closes the clamps, asserts DET's reset and lets VDD_DET go, so a stack
       in flight is lost and the streams end without TLAST.
     - PREADY is low until the register file has left reset through its
       synchronizer, then the access completes normally. DET stays off until
       software powers it up again.
   * - ``aresetn``
     - DET only. The stack in flight is lost and every TREADY and TVALID drops
       while it is asserted. Registers and the last status keep their values,
       and STATUS.DRAINED is set within two pclk edges (three when the fall
       meets the first edge's setup window).
     - an APB access completes normally (``aresetn`` resets no register). A
       stream beat is not taken until DET has left reset and is enabled; with
       ENABLE still set, DET takes a new configuration snapshot once the
       strip has seen the release, and waits for the next TUSER.
   * - power-up
     - DET is held in reset until after its clamps open
     - as after ``aresetn``

Because ``presetn`` alone switches DET off mid-stack, the chip should assert
it only while the stream receivers are in reset too. A short ``aresetn`` pulse
has the same effect as a long one, provided it meets the minimum pulse width
of the kit's reset flops.

Crosstalk on DET's reset tree
-----------------------------

Inside DET the reset leaves the reset mux in ``det_ctrl`` through a tree built
by ``flow/hcfar_det/reset_tree.tcl``. Its flops are grouped by place, each group
within 400 um and none across the column of the aclk pin, nets wider than
600 um get repeaters, and nets wider than 400 um outside the clock trunk's
corridor north of the aclk pin are drawn at double spacing
(``runs/2026-12-23-det-reset-tree-outputs.rst``). The layout tool's crosstalk
estimate, which each stage now reports net by net, flags none of the tree's
nets after placement and the clock tree, three after routing (0.64 to 0.68 of
the supply) and one in the final layout, ``reset_tree_2_4326404`` (level 5,
363 um of half perimeter, 0.62 of the supply). Release 1.2's tree had 3 to 5
nets at 0.63 to 0.68 at every stage.

Sign-off does not analyse crosstalk, so this is not judged by any check of the
release. A glitch that far toward ground on an asynchronous reset net can
clear the flops behind it in mid-stack, which is a functional fault and not a
timing one. The chip team should run a noise analysis on this net with the
hand-off's SPEF if its tools can.

.. list-table:: Cures on the tree and their results
   :header-rows: 1
   :widths: 40 60

   * - trial
     - result
   * - release 1.2: uniform spacing, resized buffers, split or cut groups
     - 3 to 7 nets flagged, the tree 0.30 to 0.39 ns deeper in the clock
       (``runs/2026-12-22-scan-reset.rst``)
   * - groups bounded to 400 um by place, repeaters over 600 um, double
       spacing on long nets outside the trunk corridor (release 2.0)
     - none at placement, clock tree and ECO in the trial; in the release
       build three after routing and one after the ECO
   * - buffers and repeaters moved off the macros
     - six nets flagged, dropped
   * - double spacing on every net over 250 um
     - the flagged net at 0.63, another flagged, fast hold +0.023 ns, dropped

Which short net is flagged after routing changes from one build to the next,
because it follows the router's detours round the macros.



Clocks and port budgets
=======================

.. list-table:: clocks
   :header-rows: 1

   * - port
     - function
     - period
     - setup uncertainty
   * - ``aclk``
     - core clock, DET and the three streams
     - 7.843 ns (127.5 MHz)
     - 0.2353 ns
   * - ``pclk``
     - APB, registers and sequencer
     - 20 ns (50 MHz)
     - 0.6 ns
   * - both, scan shift
     - scan chains
     - 40 ns (25 MHz)
     - 1.2 ns

``aclk`` and ``pclk`` are asynchronous to each other, and the block crosses
between them only through its own synchronizers and handshakes, so the chip
needs no relation between them. ``aclk`` may stop while POWER_STATE reads
OFF, and the registers then work as usual. Hold uncertainty is 50 ps. The
chip's clock tree ends at the ``aclk`` and ``pclk`` ports; the block's own
trees start there (DET's aclk insertion is 1.7 to 1.9 ns at the slow corner, already
inside the budgets below).

.. list-table:: port budgets, outside the block, from the clock edge at its port
   :header-rows: 1
   :widths: 40 12 14 34

   * - ports
     - clock
     - budget
     - note
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser``, ``m_range_tready``, ``m_obj_tready``
     - aclk
     - input 3.1 ns
     - minimum input delay 0
   * - ``s_axis_tready``, ``m_range_tdata``, ``m_range_tvalid``, ``m_range_tlast``, ``m_range_tuser``
     - aclk
     - output 3.5 ns
     - minimum output delay 0
   * - ``m_obj_tdata``, ``m_obj_tvalid``, ``m_obj_tlast``
     - aclk
     - output 3.9 ns
     - the records travel farther on the chip
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - pclk
     - input 9 ns
     -
   * - ``prdata``, ``pready``, ``pslverr``
     - pclk
     - output 9 ns
     -
   * - ``irq``, ``det_pwr_req``
     - pclk
     - output 3.5 ns
     -
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - aclk
     - input 3.1 ns, output 3.5 ns
     - shift at 40 ns
   * - ``scan_in[16]``, ``scan_out[16]``
     - pclk
     - input 3.1 ns, output 3.5 ns
     - shift at 40 ns
   * - ``aresetn``, ``presetn``, ``det_pwr_ack``
     - none
     - asynchronous
     - synchronized inside
   * - ``scan_en``, ``test_mode``
     - none
     - static
     - held during a test

Inputs are timed as driven by ``sg13g2_buf_4`` and outputs with a 10 fF load,
so a longer wire on the chip must come out of the budgets above.

Timing models and their Liberty
-------------------------------

The timing models of the package (``hcfar_slow.lib``, ``hcfar_typ.lib`` and
``hcfar_fast.lib``) are written from the top's final database, with DET inside
as its own timing view. Both come from the flow, which times every stage with
the kit's standard-cell and SRAM Liberty files (``libs.ref`` under
``$PDK_ROOT``). Sign-off and the flat timing read the flow platform's copies
of the standard cells and of the 512x64 macro instead (the ``SIGNOFF_LIB_DIR``
setting of the Makefile), and the kit's files for the other two macros. The
manifest names every Liberty file on each side with the revision read from its
header, for example::

    # timing models at slow: written with sg13g2_stdcell_slow_1p08V_125C revision 0.1.4 (...)
    # sign-off and flat timing at slow: read sg13g2_stdcell_slow_1p08V_125C revision 0.1.3 (...)

The two standard-cell revisions have the same delay tables to the fifth
digit. The kit's newer files give each input a capacitance range where the
platform's give one value, and the timer loads late paths with the upper end
of the range, so the models are slightly pessimistic against sign-off (3 to
10% more load and 2 to 5% more delay per arc on a range_cfar path inside DET,
``runs/2026-12-22-flat-timing.rst``). The flow was left on the kit's files
because moving it would re-time and change every stage. The budgets above
hold in sign-off, and the chip's own timing with the models will see the
block's late paths a little slower than sign-off did.

Scan
====

The block has 17 scan chains with no chain crossing a clock or supply domain.
Chains 0 to 15 are in DET on ``aclk`` (1,120 or 1,121 flops each), and chain
16 is the strip's on ``pclk`` (210 flops, IRQ_STATUS[5] and IRQ_ENABLE[5]
among them), 18,146 flops in all in release 2.0's final netlists.
``scan_in[n]`` and ``scan_out[n]`` are chain n.

``test_mode`` bypasses the reset synchronizers of the registers and of DET
from the reset ports, holds the clamps open, takes DET's reset from
``aresetn`` alone and forces ``det_pwr_req`` high. The sequencer's own flops,
which sit on chain 16, then cannot clamp DET, reset it or switch its supply
during shift. The test goes as follows:

1. With both resets released, raise ``test_mode``.
2. Wait for ``det_pwr_ack`` high, so that VDD_DET is on before any DET flop
   is shifted.
3. Set ``scan_en`` high and shift all chains at 25 MHz on ``aclk`` and
   ``pclk``, keeping ``aresetn`` and ``presetn`` high.
4. Capture with ``scan_en`` low, then shift out again.

The scan shift simulation of both final netlists passes through all 17 chains
(``make sim-scan LEVEL=hcfar``).

Memory BIST
===========

BIST runs March C- with a solid and a checkerboard background on the 18
macros in three groups, one group after another, one operation every aclk
cycle while a group runs. Group 0 is line-buffer tiles 0 and 3, group 1 tiles
1 and 2, group 2 the label store, parent table and statistics macros. The run
is 30,747 aclk cycles (241.2 us), and BIST_DONE follows the start write by
about 241.4 us. It must be started while DET is on, disabled and drained:

1. Power DET up as above and leave CTRL.ENABLE at 0 (STATUS.DRAINED reads 1).
2. Write BIST.START = 1. It is refused with PSLVERR while ENABLE is set,
   DRAINED is 0, POWER_STATE is not ON or BIST is already running.
3. Wait for STATUS.BIST_DONE or IRQ_STATUS.BIST_DONE.
4. Read STATUS.BIST_PASS and BIST_FAIL.

BIST_FAIL reads all ones from an accepted start until the run's result
arrives, and a macro whose group did not run its whole march reads as failed.
A power-down request during a run waits until the run has ended. ``aresetn``
ends a run without a result (BIST_DONE 0, BIST_FAIL all ones), and
``presetn`` in functional mode resets the results. BIST overwrites every
macro, so the next stack starts from cleared memories, as after any stop.

.. list-table:: BIST results
   :header-rows: 1
   :widths: 24 20 56

   * - register
     - field
     - meaning
   * - STATUS (0x020)
     - [1] BIST_DONE
     - a run has ended; cleared when the next one starts
   * - STATUS (0x020)
     - [2] BIST_PASS
     - the last run found no fault
   * - BIST_FAIL (0x024)
     - [11:0]
     - line-buffer tiles, tile t macro m is bit 3t+m
   * - BIST_FAIL (0x024)
     - [12]
     - label store
   * - BIST_FAIL (0x024)
     - [13]
     - parent table (both ports)
   * - BIST_FAIL (0x024)
     - [17:14]
     - statistics macros
   * - IRQ_STATUS (0x034)
     - [1] BIST_DONE
     - set at the end of each run, write 1 to clear

Results keep their values through power-down and later stacks, until the next
BIST start or ``presetn``.

Sign-off's power and ir checks ran on each group's window of the bench's bist
run (``signoff/hcfar_det_bist0.toml`` to ``bist2`` for DET, and the top's
``signoff/hcfar_bist0.toml`` to ``bist2``, which count ``u_det`` with DET's
power of the same window):

.. list-table:: BIST's groups against the workload, sign-off, typical corner, release 3.2 (release 2.0's in brackets)
   :header-rows: 1

   * - activity
     - DET power mW
     - DET drop VDD_DET / VSS %
     - top power mW
     - top drop VDD_DET / VSS / VDD_AO %
   * - workload run
     - 183.63 (199.61)
     - 0.852 / 0.813
     - 183.93 (200.41)
     - 0.084 / 0.148 / 0.021
   * - group 0 (tiles 0 and 3)
     - 70.50 (186.57)
     - 0.362 / 0.385
     - 70.74 (187.24)
     - 0.032 / 0.070 / 0.037
   * - group 1 (tiles 1 and 2)
     - 70.25 (186.43)
     - 0.291 / 0.256
     - 70.49 (187.10)
     - 0.032 / 0.070 / 0.037
   * - group 2 (label store, parent table, statistics)
     - 59.52 (176.37)
     - 0.227 / 0.221
     - 59.76 (177.04)
     - 0.027 / 0.070 / 0.037

Each group's window is about 77 us inside its 80.4 us of the first BIST run,
which marches the group from its clear cycle to its drain. With the datapath's gates
closed during BIST, the highest group draws 38% of the workload's power on DET
(93.5% at release 2.0), and every group's drop stays
within DET's 1.3% and the top's 0.3% a rail. With all 18 macros at once
release 1.3's BIST drew about 1.47 times the workload (an estimate of the
layout tool on a window of the same run).

Spare cells
===========

Both levels carry spare cells, so that a logic fix found after tape-out can be
made in the metal and via masks alone. They are placed right after global
placement, once the scan chains are stitched, so that no spare joins a chain
(``flow/spares.tcl``, with the pitch and the mix in each level's
``flow/<level>/setup.tcl``). A grid of about ``spare_pitch`` is laid over the
level's rows, and every grid cell that holds a free row segment gets one
cluster at the point of those rows nearest its centre. Narrow channels between
macros get clusters as well as the open areas, so in DET they sit in the tile
bands and pin channels, the datapath in the south, the labeler band and the
statistics bands. A level may also name hierarchies that get clusters of their
own (``spare_anchors``). Each such cluster goes to the free row place nearest
the mean place of the hierarchy's cells, and the top uses this for the register
file and the sequencer (below).

Each cluster holds the same mix, with every input tied low and every output
left open. The gates and ties are ``dont_touch``, so the repairs at each stage,
the clock tree and the ECO stage neither remove, resize nor connect them. The
flop is left free, because the clock tree builder stops on a ``dont_touch``
flop. Its clock pin sits on a tie net, so the tree never reaches it and no
timing path passes through it. Its RESET_B is tied low as well, which holds it
in reset with Q at a known 0 in the four-state netlist simulations.

.. list-table:: One cluster
   :header-rows: 1
   :widths: 34 10 56

   * - cell
     - count
     - use in a fix
   * - sg13g2_nand2_1, sg13g2_nor2_1
     - 1 each
     - two-input logic
   * - sg13g2_inv_1, sg13g2_inv_4
     - 1 each
     - polarity, and a stronger driver
   * - sg13g2_buf_1, sg13g2_buf_4
     - 1 each
     - repeater on a long new wire, or hold delay
   * - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 1 each
     - AND-OR and OR-AND terms, such as a qualifier added to an enable
   * - sg13g2_mux2_1
     - 1
     - a select, or a hold loop for a new register
   * - sg13g2_xor2_1
     - 1
     - an inverted or compared bit
   * - sg13g2_dfrbp_1
     - 1
     - a register with asynchronous reset, not on a scan chain
   * - sg13g2_tiehi
     - 1
     - a constant 1 for a fix, output open
   * - sg13g2_tielo
     - 3
     - hold the cluster's 22 inputs low, at most 8 each (the kit's fanout limit)

Cells are named ``spare_<cluster>_<cell>``, for example ``spare_012_nand2_1``,
with the low ties ``spare_012_tielo0`` to ``tielo2`` driving the nets
``spare_012_low0`` to ``low2``.

.. list-table:: Spares at each level (``runs/2026-12-22-spares.rst`` for DET, ``runs/2026-12-23-strip-spares.rst`` for the top)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - hcfar_det
     - hcfar
   * - grid pitch
     - 300 um (11 x 7 cells of 297 x 316 um)
     - 1,640 um (2 cells along the strip)
   * - clusters
     - 69
     - 6: 2 on the grid, 3 beside the register file, 1 beside the sequencer
   * - cells (share of the placed cells)
     - 1,035 (0.89%)
     - 90 (5.16%)
   * - area (share of the placed cell area)
     - 12,770 um² (0.64%)
     - 1,110 um² (3.65%)
   * - farthest register from its nearest cluster (x plus y)
     - 336 um
     - 246 um

We sized the provision from the fixes it must serve. A metal-only fix is
usually small: a qualifier missed on an enable, a wrong polarity, a missing
term in a decode or next-state equation, or one more pipeline stage on a
control bit. Each takes one to four gates a bit over a few bits, so about 10
to 30 gates and one or two registers, all in one place in the logic. The
nearest two or three clusters hold 20 to 30 gates and two or three flops, and
the grid puts the nearest cluster within the distance above of every
register, a wire of about 70 fF at 0.2 fF a micron, which the cluster's buf_4
drives. The result is about 1% of DET's cells. A finer grid was not tried.
The spares' legalization first moved DET's clock tree about 0.25 ns later,
which cost the object-record outputs their few hundredths of a nanosecond;
the tree has since been built without buf_2 stages, which took that swing out
(``runs/2026-12-22-release-1.2.rst``). The strip holds only about 1,700 cells, so 1% would
be less than one cluster. Its grid gives two, the least that covers both halves
of the 3.3 mm strip, and the four beside its logic are described below. All
are on VDD_AO like every cell of the top, by the top's global connection of
every VDD pin to VDD_AO; the placement stage fails if a spare's supply pin is
on any other net.

The strip's provision for always-on changes
-------------------------------------------

A change in the strip lands in the register file or the sequencer, which sit
together in the strip's west 600 um. Release 1.3's change found its clusters
550 um and 2,190 um away, had to take over two gates of the register file,
and hung both new flops on the pclk trunk, because every leaf already drove 8
sinks (``runs/2026-12-23-release-1.3.rst``). The top therefore places three
clusters at the register file's mean place and one at the sequencer's, and
builds its pclk leaves with 7 sinks at most, so that every leaf keeps one free
sink. A new flop then joins the leaf beside its cluster and the trunk stays
as it is.

.. list-table:: The strip's provision, as ``scripts/check_spares.py`` holds it
   :header-rows: 1
   :widths: 60 40

   * - rule
     - built (``runs/2026-12-23-strip-spares.rst``)
   * - at least 2 clusters within 200 um (x plus y) of the register file's
       mean place
     - 3, at 3 to 9 um
   * - at least 1 more within 200 um of the sequencer's mean place
     - 1, at 3 um
   * - at least 4 spare flops in those clusters
     - 4, and 40 gates
   * - a pclk leaf with a free sink within 100 um of each, and 2 free sinks
       in all
     - 19 to 27 um away, 19 free sinks within reach
   * - release 1.3's change fits their free cells
     - yes, NAND2s 4 of 4, flops 2 of 4

The register file and the sequencer are found by their hierarchy (``u_regs``
and ``u_seq``), and a cluster stands at the mean place of its cells. Release
1.3's change, counted in spares alone, is its 17 spares less the two clock
buffers, with two NAND2s and an inverter for the two gates it took over: two
flops, four NAND2s, three inverters, two A21OIs, two buf_4s and one each of
inv_4, MUX2, NOR2, O21AI and XOR2. The hand-off's spare list names each
provision cluster with its place, its distance and its pclk leaf, and fails
on a top that is short of the provision.

As a trial, release 1.3's change was made again in metal alone on a top built
this way from release 1.2's register file. It used 15 spares in the four
clusters, moved one pin each of two logic gates that keep their function, put
both new flops on leaves beside them and left the trunk alone. The pclk skew at
the slow corner went from 0.038 to 0.052 ns, where release 1.3 had taken it
from 0.020 to 0.292 ns, and sign-off's frozen, equivalence and RTL checks
passed on the patched top (``runs/2026-12-23-strip-spares.rst``).

Using spares in a metal-only fix
--------------------------------

The hand-off package lists every spare in ``hcfar_spares.txt`` (level,
instance, cell, place and orientation), generated from the final DEFs by
``scripts/handoff_spares.py``. DET's spares are given in DET's own
coordinates, and ``u_det`` stands at (105.60, 83.16) um in hcfar.

1. Take the gates from the cluster nearest the logic to be changed, and a
   flop only where the fix needs a register.
2. Cut each used input from its cluster's ``spare_NNN_lowK`` net in Metal1 or
   Metal2, beside the tie's pin. The tie stays for the inputs left unused. An
   unused input that the function needs high goes to the cluster's
   ``sg13g2_tiehi`` (a NAND2 used as an inverter, for example).
3. Connect the used inputs and the output to the changed nets.
4. For a flop, join CLK to a leaf net of the clock tree near the cluster
   (``clknet_leaf_*_aclk`` in DET), choosing a leaf buffer that drives fewer
   than eight pins, so that the kit's fanout limit still holds. In the strip
   every pclk leaf has a free sink, and the spare list names the nearest one
   for each provision cluster. Join RESET_B to the reset net of the registers
   it serves, D and Q to the logic.
5. Route the touched nets again and leave every other wire as it is
   (incremental global route, the wires of the changed nets removed, detailed
   route), as ``flow/eco.tcl`` does. The base layers must not change.
6. Check the fix again as a new layout: equivalence with the changed RTL,
   setup and hold at both corners with the new wires extracted, the port
   budgets if a port path changed, and for a new flop the clock skew to the
   registers it talks to, since a leaf gains one sink.

Earlier releases
================

Release 1.3 (commit 99c8698, ``runs/2026-12-23-release-1.3.rst``) added
IRQ_STATUS[5] OVERFLOW and IRQ_ENABLE[5] to release 1.2 in the metal and via
layers alone, with 17 of the strip's spares and two register-file gates taken
over. Release 2.0 synthesizes those bits with the register file, so they are
ordinary scan flops on chain 16. The metal-only stage, its patch-list format
and the mask comparison stay in the flow for a later change on release 2.0's
routed top (``eco/README.rst``).

Density and fill
================

The kit's density rules were run on both levels' unfilled GDS (``make
density``, the kit's DRC runner in its density mode, ``runs/2026-12-23-density.rst``). No maximum-density rule
fails at either level, so the chip's fill only has to add material. Every
marker is a shortfall against a minimum, which is the chip's fill work.

.. list-table:: density of release 3.0's GDS, percent (global, then lowest and highest 800 um window)
   :header-rows: 1

   * - layer
     - DET global
     - DET windows
     - top global
     - top windows
   * - Activ
     - 32.00
     - 27.83 to 37.30
     - 29.84
     - 25.07 to 36.70
   * - GatPoly
     - 20.13
     - -
     - 19.18
     - -
   * - Metal1
     - 29.49
     - 26.48 to 32.95
     - 27.13
     - 21.63 to 33.07
   * - Metal2
     - 18.56
     - 9.87 to 26.88
     - 16.86
     - 8.59 to 27.27
   * - Metal3
     - 22.23
     - 13.60 to 29.97
     - 20.21
     - 11.71 to 31.11
   * - Metal4
     - 24.57
     - 16.57 to 34.36
     - 22.36
     - 11.46 to 34.30
   * - Metal5
     - 19.88
     - 5.79 to 28.63
     - 19.88
     - 7.35 to 30.00
   * - TopMetal1
     - 24.63
     - -
     - 26.50
     - -
   * - TopMetal2
     - 0.00
     - -
     - 0.00
     - -

Inside DET, Activ, Metal1 to Metal5 and TopMetal1 fall short of their global
minimums, and Metal2 to Metal5 fall below 25% in many windows, most of them in
DET's south half between x = 1,600 and 2,800 um, where the datapath's logic is
dense in cells but light in wiring. The whole top also falls short on Activ and
Metal1 in its corner windows, which take in the strip and the empty margins
east and west of DET. TopMetal2 is the chip's own layer and is empty in the
block.

Metal1 to Metal5 fill may go anywhere over the standard-cell area, the
channels, the strip and the margins, at the kit's default fill spacing rather
than the minimum, to limit the added coupling. Inside the 18 SRAM outlines the
chip should place no fill on Metal1 to Metal4, since the macros already hold 38
to 48% there. Metal5 fill may go over them. TopMetal1 fill goes between DET's
16.8 um east-west straps and beside the top's east and west trunks at 3 um or
more, and keeps off DET's supply pin ends at its east, west and south edges,
where the chip's wiring joins. Activ and GatPoly fill is possible only where no
cell row or macro lies. Fill was not part of sign-off's parasitics, so the
chip should extract and time again with fill in place, most of all DET's SRAM
read paths and the port paths with their 0.10 ns margin.

Open items
==========

At release 3.2 both levels end SIGNOFF PASS under sign-off's release bars,
BIST's six group configurations and the five idle configurations pass power
and ir, flat timing passes in every mode at both corners, and the hand-off's
checks pass (``runs/2026-12-24-release-3.2.rst``). Density, the whole deck on
the merged GDS and the crosstalk estimate below are release 3.0's and were
not run again on 3.1's or 3.2's layout, which differ from each other only in
one flop's instance name. ``signoff/pending`` is empty. What
remains for the chip:

* Metal fill is the chip's: every density marker of both levels is a
  shortfall against a minimum (Density and fill above).
* The kit's extra DRC rules pass inside DET and at the top with DET as a black
  box; the run of the whole deck on the merged GDS, flat, is described in
  ``runs/2026-12-23-extra-rules-flat.rst``, which gives what ran.
* The layout tool's crosstalk estimate flags one net of DET's reset tree,
  which sign-off does not judge (Crosstalk on DET's reset tree above).

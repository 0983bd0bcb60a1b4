=====================================================
Bench for STATUS.DRAINED across aresetn and a stop
=====================================================

On release 3.0 (ed38f50) an aresetn pulse with CTRL.ENABLE left set made the
strip set STATUS.DRAINED, and nothing cleared it again before the next stop.
DET restarted, took a new stack, and when ENABLE was cleared in the middle of
it the register file accepted FACTOR, ROWS, CTRL = 1 and BIST START while the
cut stack was still leaving. Commit 1b70386 clears DRAINED on any write that
changes ENABLE, keeps DET's reset (as the strip sees it) and the clamps closing
as the only other ways to set it, and passes ENABLE to DET only while the strip
sees DET out of reset.

No locked bench runs this order of events, so we wrote a new one,
``tb/hcfar_drained_tb.sv``, from the specification (Configuration snapshot,
Reset of one domain alone) and the interface document (Access rules, Where
requests meet). It follows ``hcfar_idle_tb``: the whole top with the load
switch, the top bench's case reader, the ``small`` case (2 rows, 4,096 beats),
both outputs always ready, four-state from an unknown start, and the same pass
line. ``mk/drained.mk`` runs it.

The bench
=========

The drained word can land on any edge of a poll, so the bench judges each
access by ``irq``. IRQ_ENABLE holds only DRAINED, ``irq`` follows IRQ_STATUS
one pclk edge late, and the drained word sets STATUS.DRAINED on the edge that
sets IRQ_STATUS.DRAINED. ``irq`` just after an access's setup edge therefore
tells whether the strip had taken the word when it decided that access. Before
the word, every write listed below must get PSLVERR and STATUS.DRAINED must
read 0. After it, the write must be accepted and DRAINED must read 1. A poll
stops before an access that would start with ``irq`` already high, and a write
decided on the edge after the word is accepted and the run goes on from there
(ROWS in the 300 ns pass below).

.. list-table:: runs of ``hcfar_drained_tb``
   :header-rows: 1
   :widths: 14 86

   * - run
     - sequence
   * - ``test=issue``
     - The case that failed on release 3.0, once for each pulse width (3, 30 and 300 ns, the 3 ns
       pulse between two pclk edges). DET is on, configured and enabled with
       no beat offered. aresetn pulses with ENABLE left set, ``small`` is
       offered five pclk cycles after the release, and CTRL is written 0
       after 1,500 of its beats. Each poll then writes FACTOR (the value it
       holds), ROWS, BIST START and CTRL = 1 and reads STATUS and IRQ_STATUS,
       until IRQ_STATUS.DRAINED is set. The cut stack must send no range word
       and exactly one trailer (cut set, no object, rows 2) before the word.
       STATUS.DRAINED must then read 1 with STACK_CUT, FACTOR, ROWS and
       CTRL = 1 must be accepted, and a whole ``small`` stack must match the
       model.
   * - ``test=orders``
     - Each case starts with DET enabled and ``small`` in its first row (1,000
       beats taken). aresetn pulses, and the write that clears ENABLE ends on
       a pclk edge counted from the last edge before the fall (F) or the first
       edge after the release (R). The fabric drops its stack at the fall and
       offers ``small`` again from the release on. DRAINED must read 1 within
       the bound below, then hold for 2 us with CTRL reading 0 and no beat
       taken. A stack taken in part after the release must send its cut
       trailer before DRAINED reads 1. From R+4 on the polls of the issue run
       check the stop (FACTOR and ROWS only). Every case ends with FACTOR and
       CTRL = 1 accepted and a whole ``small`` stack checked against the
       model. Two more cases set and clear ENABLE with two back-to-back writes
       and no reset, with and without a stack waiting, under the full poll.

Once DET is drained the bench drops the rest of a cut stack, as the hcfar_tb
stop runs do. TVALID then falls without a transfer, which a disabled DET does
not see.

The bound on DRAINED is counted from the later of the write's last edge and
the release. The slowest path is a stop that cuts a stack:

.. list-table:: DRAINED bound
   :header-rows: 1
   :widths: 70 30

   * - step
     - time
   * - cleared ENABLE to DET: the strip's flop (1 pclk), DET's synchronizer
       and state register (3 aclk)
     - 44 ns
   * - stack cut in its first row, stop to trailer: 400 aclk cycles, the
       limit of hcfar_tb's areset run
     - 3,137 ns
   * - DET's idle filter, 4 aclk cycles
     - 31 ns
   * - stack word and drained word, one four-phase handshake each (3 pclk and
       3 aclk cycles each way)
     - 2 x 168 ns
   * - setup edge of the next STATUS read
     - 60 ns
   * - total, taken as 4 us
     - 3,608 ns

Results
=======

Both targets ran on the worktree at b5587f9, whose ``rtl/`` is that of
1b70386, with ``THREADS=4``.

.. list-table:: make targets
   :header-rows: 1
   :widths: 26 22 34 18

   * - target
     - RTL
     - outcome
     - wall time
   * - ``make sim-drained``
     - ``rtl/``
     - issue pass, orders pass
     - 45 s (1 s and 44 s)
   * - ``make sim-drained-before``
     - copy of ed38f50
     - the issue run fails at the expected check, so the target passes
     - under 1 s

.. code-block:: text

   14769.004 ns: 3 ns aresetn pulse: ENABLE cleared after 1510 beats, cut trailer 645 ns and 4 polls until the drained word 880 ns later
   78274.396 ns: 30 ns aresetn pulse: ENABLE cleared after 1510 beats, cut trailer 644 ns and 4 polls until the drained word 880 ns later
   142079.908 ns: 300 ns aresetn pulse: ENABLE cleared after 1512 beats, cut trailer 642 ns and 4 polls until the drained word 860 ns later, ROWS taken on the edge after it
   12450061.132 ns: orders: 204 cases, 204 stacks checked against the model
   12450061.132 ns: orders: DRAINED read 1 at most 880 ns after the later of the write and the release (300 ns pulse 0.3 ns after aclk, CTRL = 0 on R+5), bound 4000 ns

On ed38f50 the first pass fails at once. DRAINED reads 1 throughout, and the
three writes are accepted:

.. code-block:: text

   9967.084 ns: 3 ns aresetn pulse: STATUS reads 00000001 after 1006 beats
   ERROR 13948.676 ns: 3 ns aresetn pulse: FACTOR write of 00000400 accepted before DET's drained word
   ERROR 13988.692 ns: 3 ns aresetn pulse: ROWS write of 00000002 accepted before DET's drained word
   ERROR 14028.708 ns: 3 ns aresetn pulse: BIST START write of 00000001 accepted before DET's drained word
   ERROR 14108.740 ns: 3 ns aresetn pulse: STATUS reads 00000001 before DET's drained word
   BENCH FAIL issue: 9 errors

CTRL = 1 was refused there only because the BIST start just before it had
been accepted.

.. list-table:: cases of ``test=orders``
   :header-rows: 1
   :widths: 24 56 20

   * - group
     - write's last edge (each width: 3, 30 and 300 ns)
     - cases
   * - word at the fall
     - F-50 to F-38, so that ``irq`` shows the stop's drained word from 145 ns
       before the fall to 35 ns after it (27 cases), or the reset clears the
       word first (12 cases)
     - 39
   * - before the fall
     - F-8, F-4, F-2, F-1, F
     - 15
   * - during the pulse
     - every edge inside the pulse (none for 3 ns, 1 for 30 ns, 15 for 300 ns)
     - 16
   * - at and after the release
     - R to R+10
     - 33
   * - later
     - R+15, R+30, R+60
     - 9
   * - aclk phases
     - the fall 0.3, 2.0, 3.9, 5.9 and 7.5 ns after an aclk rising edge, each
       with R-1, R, R+1, R+2, R+3 and R+5
     - 90
   * - back to back
     - ENABLE set and cleared by two writes with no idle cycle, no reset
     - 2
   * - total
     -
     - 204

Where the write ended before R+3 (139 cases), the reset had set DRAINED and
DET did not start again, so the first STATUS read after the later event, 12
to 96 ns after it, returned 1. From R+3 on (63 cases), DET had started on the
waiting stack, taken 2 to 148 beats, cut it and reported drained 860 to 880 ns
after the write.

The first version of the orders run offered the next stack five pclk cycles
after the release, as the issue run does. A copy of the current RTL with
``cfg_enable`` taken straight from ENABLE passed it, because a DET started
before the strip had seen the release was stopped again before any beat
arrived. With the stack waiting from the release on, that copy fails (36
errors, the first ``3 ns pulse, CTRL = 0 on R+1: the next stack was cut after
2 beats with no trailer before DRAINED``). A copy without the reset's set of
DRAINED fails at ``3 ns pulse, CTRL = 0 on F-41: DRAINED not read as 1 within
4000 ns``. The orders run on ed38f50 fails with 595 errors, the first at R+1
of the 3 ns pulse as for the first copy. These copies were built and run by
hand in the build folder and are not kept.

Not covered
===========

The bench was not run in test_mode, with presetn, or with a power-down, and
it cuts stacks only in their first row, where no range word or record leaves.
The outputs are never stalled, only ``small`` is used, and the simulator ran
with seed 1 only. It was not run in Verilator or on a netlist, and no sign-off
design file names it. While DET runs the stack taken after the reset with
ENABLE still set, STATUS reads 0x01 (DRAINED set by the reset, as the
specification's reset section says). The issue run prints that value and does
not check it.

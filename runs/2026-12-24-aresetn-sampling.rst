==========================================
aresetn inside a pclk edge's setup window
==========================================

In release 3.0 (ed38f50) the strip's view of aresetn was the output of its
reset synchronizer, which aresetn clears at once. That output fed the
sequencer's next state in STOPPING and the register file's capture, gate
enables and interrupt set terms as data, so a fall just before a pclk edge
could reach some of those flops before the edge and miss others. The mend
(1b70386) samples the synchronizer with one flop, ``u_seq.u_aresetn_seen``,
and the rest of the strip uses that flop's output. DET's ``sts_data`` lost its
reset in the same commit. A zero-delay simulation can't show a flop sampling
a changing input, so we built a bench that makes every strip flop choose.

The bench
=========

``make sim-aresetn`` synthesizes the top from ``rtl/`` with DET as a black
box, exactly as the flow does, into ``build/aresetn/now/flow``.
``make sim-aresetn-before`` does the same with release 3.0's files, written by
``git show ed38f50:rtl/FILE`` into ``build/aresetn/before/rtl``. The netlists
hold three sequential kit cells (``sg13g2_dfrbp_1``, ``sg13g2_dfrbpq_1`` and
``sg13g2_slgcp_1``), and ``tb/unit/sampling_cells.sv`` has its own model of
each. Both targets stop if a netlist holds any other flop, latch or clock gate
of the kit. The combinational cells come from the kit's Verilog models, given
as libraries. The simulator takes a module from a source file before one of
the same name in a library, so the models need no copy of a kit file. DET runs
from its RTL with the kit's SRAM models, so DET's own reset clears
``sts_req`` (and, in release 3.0, ``sts_data``) as the design does.

The bench fires a marker 1 ps before it drops aresetn. At the marker every
strip cell notes its D input, and a clock gate notes GATE or SCE for its
latch. At a clock edge less than W = 100 ps after the marker each of them
takes either that value or its input at the edge. The choice is drawn for
each cell on its own from a seeded generator (``+sample_seed``, printed at the
start), and each draw where the two values differ is logged as a ``PICK``
line. Outside the window the models follow the cells' Liberty functions.
Cells inside ``u_det`` always do, because only the strip is under test here.
aresetn falls 30, 10, 50, 70 or 90 ps before the pclk edge, the next offset
each trial, and aclk (7.843 ns) drifts against pclk (20 ns) from trial to
trial.

.. list-table:: runs of ``hcfar_aresetn_tb``
   :header-rows: 1
   :widths: 14 86

   * - run
     - each trial
   * - ``stopping``
     - CTRL.ENABLE set, one stack of ``small`` with ``m_obj_tready`` low, then
       POWER.DET_ON written 0. The sequencer must still read STOPPING 2 us
       later, and aresetn then falls before a pclk edge. The state flops
       (``u_seq.state[2:0]``) must pass CLOSED (6) before OFF (0) and never
       show 7. The clamp enable must fall at an earlier pclk edge than
       ``det_pwr_req``, with ``det_rst_n`` already low. POWER_STATE must
       then read OFF, CTRL.ENABLE 0, STATUS.DRAINED 1 and IRQ_STATUS.POWER 1.
       After a new power-up every configuration register must accept a write.
   * - ``capture``
     - A stack of ``overflow`` (1,023 objects, 1,023 unlabeled pixels). When
       the strip's synchronized request rises for the stack's status word,
       aresetn falls before the next pclk edge, at which the strip takes the
       word. OBJECTS, OVERFLOW, STALLS, STATUS bits 3 to 5 and IRQ_STATUS must
       then hold either their values from before the word or the whole word,
       as ``u_det.sts_data`` held it at the marker.

Each run has 64 trials (``ARESETN_TRIALS``). A run on ``rtl/`` passes only on
exit 0 with ``BENCH PASS`` as its last line. A run on release 3.0 passes the
target only when it ends in ``BENCH FAIL`` with at least one of its own check
lines and without the watchdog.

Results
=======

Both targets were run with seed 1 on b5587f9's ``rtl/`` and on ed38f50's.

.. list-table:: 64 trials a run, seed 1
   :header-rows: 1
   :widths: 14 43 43

   * - run
     - release 3.0
     - main
   * - ``stopping``
     - 25 trials failed. 17 went 5 -> 7 -> 0, 13 left ENABLE set (6 of them
       through CLOSED), 15 closed the clamps at the edge at which
       ``det_pwr_req`` fell
     - none failed. Every trial went 5 -> 6 -> 0
   * - ``capture``
     - 56 words partly taken, 8 not taken, none whole
     - 64 words taken whole
   * - strip cells that picked
     - 8 in ``stopping`` (the sequencer's state and output flops, the
       control gate, DRAINED), 28 in ``capture``
     - ``u_seq.u_aresetn_seen`` and, in ``capture``, the first stage of
       the request synchronizer
   * - time
     - 12.3 s for both runs, synthesis included
     - 12.4 s (4 s and 7 s for 2.3 and 6.0 ms simulated)

Seeds 2 and 3 gave the same verdicts: on release 3.0, 27 and 26 stopping
trials and 53 and 51 capture trials failed, and on main none did.

In release 3.0's stopping trial 6 the state went into 7, which the default
arm sends to OFF, and ``clamps_closing`` kept its old 0, so ENABLE stayed set:

.. code-block:: text

   PICK 252513.100 ns hcfar_aresetn_tb.dut.u_regs.u_control_gate.u_gate enable: 0 before the mark, 1 now, took before
   PICK 252513.100 ns hcfar_aresetn_tb.dut.u_seq.state[0]$_DFF_PN0_: 1 before the mark, 0 now, took before
   PICK 252513.100 ns hcfar_aresetn_tb.dut.u_seq.state[1]$_DFF_PN0_: 0 before the mark, 1 now, took now
   PICK 252513.100 ns hcfar_aresetn_tb.dut.u_seq.release_reset$_DFF_PN0_: 1 before the mark, 0 now, took before
   PICK 252513.100 ns hcfar_aresetn_tb.dut.u_seq.cfg_stop$_DFF_PN0_: 1 before the mark, 0 now, took before
   PICK 252513.100 ns hcfar_aresetn_tb.dut.u_seq.clamps_closing$_DFF_PN0_: 0 before the mark, 1 now, took before
   PICK 252513.100 ns hcfar_aresetn_tb.dut.u_seq.clamps_open$_DFF_PN0_: 1 before the mark, 0 now, took now
   ERROR 253103.100 ns: stopping trial 6: sequencer went 5 -> 7 -> 0, through state 7
   ERROR 253103.100 ns: stopping trial 6: CTRL reads 00000001 after the power-down, ENABLE still set
   ERROR 254243.100 ns: stopping trial 6: configuration write refused after the power-up

The same release also loses the clearing of ENABLE when both state bits take
the new value (5 -> 6 -> 0) and only ``clamps_closing`` takes the old one.
When ``clamps_open`` keeps its old 1 instead, the clamps stay open through
CLOSED and close at the edge at which ``det_pwr_req`` falls.

In release 3.0's capture trial 0 the result gate's latch kept its old enable,
so the result flops were clocked, and each of them took either the word or
the zeros that DET's reset had just written into ``sts_data``. The interrupt
set terms went to 0:

.. code-block:: text

   ERROR 95603.100 ns: capture trial 0: the registers hold part of the status word
     OBJECTS reads 000001e3, before the word 00000000, whole word 000003ff
     OVERFLOW reads 000000bd, before the word 00000000, whole word 000003ff
     STALLS reads 00000002, before the word 00000000, whole word 00000002
     STATUS reads 00000010, before the word 00000000, whole word 00000010
     IRQ_STATUS reads 00000000, before the word 00000000, whole word 00000021

On main the only strip flop whose input changes inside the window is
``u_aresetn_seen``, besides the first stage of the request synchronizer,
which is there to take either value. Whichever value it takes, the sequencer sees the fall one edge
apart and goes through CLOSED:

.. code-block:: text

   PICK 35693.100 ns hcfar_aresetn_tb.dut.u_seq.u_aresetn_seen: 1 before the mark, 0 now, took before
   36283.100 ns: stopping trial 0: 4096 beats taken, aresetn 30 ps before the edge at 35693.100 ns, sequencer 5 -> 6 -> 0, CTRL 00000000, STATUS 00000001, IRQ_STATUS 00000008, 1 picks

What is not covered
===================

The runs are zero-delay, so they show neither wire and cell delays nor
glitches, such as one on the gate that makes ``det_rst_n`` from aresetn. A cell that
picks always settles to a clean 0 or 1 at the edge, so a metastable state
that resolves late is not modelled. Only the fall of aresetn is swept, not
its rise against the synchronizer's recovery time, and only in functional
mode (``test_mode`` 0). DET's own cells are not sampled, and DET keeps its
supply when the sequencer is OFF, because its RTL has no supply model. The
netlist is the synthesized one. The routed netlist holds scan flops, which
have no model here. The bench reads the state flops by the names that
synthesis gives them (``u_seq.state[N]$_DFF_PN0_``), so a renamed flop stops
the bench from building, which fails the target.

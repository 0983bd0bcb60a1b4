=================================
The always-on strip's clock gates
=================================

In release 2.0 every one of the strip's 210 flops took pclk in every cycle,
although the register file loads only on an APB access, a status word from
DET, a reset or a sequencer event. In daytime DET is off and these flops are
most of what VDD_AO draws. Release 3.0 puts the register file's groups behind
four ``clock_gate`` wrappers in ``rtl/apb_regs.sv``, each opened by every
condition that loads a register behind it (specification, Clock gating). The
test enable of every gate is the top's ``scan_en`` port buffer, which the
always-on chain 16 also uses, so every strip flop shifts in scan.

Registers behind a gate with a single load condition now load on every gated
edge, and the gate is their enable, as det_ctrl's snapshot and status gates do.
The control group keeps its per-register conditions, since its gate opens for
several of them.

Gates
=====

Counts are from ``make synth LEVEL=hcfar THREADS=2`` at e93623b (1,413 cells,
210 registers, 4 ``sg13g2_slgcp_1``, 23,178 um²; release 2.0's synthesis had
1,574 cells, 210 registers and 24,373 um²). Each flop was assigned to a gate by
the net on its clock pin.

.. list-table:: the register file's gates
   :header-rows: 1
   :widths: 12 30 6 28 24

   * - gate
     - registers
     - flops
     - enable
     - why it covers every load
   * - ``u_answer_gate``
     - ``prdata``, ``pslverr``
     - 33
     - ``psel``
     - both are decided at the end of the setup phase and return to 0 on the
       edge that ends the access phase, and psel is high on both edges
   * - ``u_config_gate``
     - ROWS, CFAR, FACTOR, RANGE_STEP, POWER.DET_ON, IRQ_ENABLE
     - 54
     - an accepted write, or the register file in reset
     - these registers load only on a write to their word
   * - ``u_control_gate``
     - CTRL.ENABLE, STATUS DRAINED, BIST_DONE and BIST_PASS, the BIST
       request, BIST_FAIL, IRQ_STATUS
     - 29
     - an accepted write, a status word (``capture``), DET in reset
       (``det_in_reset``), the clamps closing, a power event, or the
       register file in reset
     - writes set ENABLE, BIST and clear IRQ bits; a status word loads
       DRAINED, the BIST results and the event bits; DET's reset and the
       clamps closing set DRAINED and clear ENABLE and the BIST request; a
       power event sets IRQ_STATUS.POWER
   * - ``u_result_gate``
     - OBJECTS, OVERFLOW, STALLS, STATUS.STACK_CUT, OVERFLOW and
       FRAME_ERROR
     - 71
     - a status word with ``ev_stack``
     - the stack's results load only on that word

That is 187 of the strip's 210 flops (89%) behind a gate. Every enable is made
of registered state the strip already has (``pready``, ``pslverr``,
``sts_ack``, the request synchronizer, the sequencer's flops) and of the APB
inputs. Synthesis reports +5.44 ns of worst slack on pclk (20 ns), gating
checks included.

The configuration and control gates also open while the register file is in
reset. Their registers have reset values that are not zero (ROWS 480, CFAR
0x214, FACTOR 0x400, RANGE_STEP 0x100, DRAINED 1). The benches run two-state
from time zero, where the synchronized ``presetn`` is low from the start and
never falls, so with the gates closed these registers kept the simulator's
zeros. The first sign-off bench run on the gated RTL failed every one of the
12 runs this way::

    ERROR 232.392 ns: reset ROWS: register 004 reads 00000000, expected 000001e0 under mask ffffffff

With the reset term the flops take their reset value on the first pclk edge
as they did on the free clock. The answer and result groups reset to zero and
need no such term. In silicon, and in the netlist simulations whose cell models
apply the reset without a clock, the term changes nothing.

.. list-table:: the gates in reset, power-down and scan
   :header-rows: 1
   :widths: 14 22 22 20 22

   * - gate
     - ``presetn`` alone
     - ``aresetn`` alone
     - DET off
     - scan shift
   * - answer
     - flops reset at once; gate follows psel, so an access in the first
       cycle after the reset is answered
     - no change
     - opens only for APB accesses
     - open (``scan_en``)
   * - config
     - flops reset at once; gate open while in reset
     - no change, registers keep their values
     - opens only for writes
     - open
   * - control
     - flops reset at once; gate open while in reset
     - open while ``det_in_reset`` is high, which sets DRAINED within two
       pclk edges and drops the BIST request
     - opens for writes and for the clamps-closing and power events
       (status words are clamped to 0)
     - open
   * - result
     - flops reset at once
     - no change, the last stack's results stay
     - closed (no status word)
     - open

.. list-table:: the strip's free-running flops
   :header-rows: 1
   :widths: 30 8 62

   * - registers
     - flops
     - reason
   * - sequencer: state, ``open_wait``, ``request``, ``clamps_open``,
       ``release_reset``, ``cfg_stop``, ``clamps_closing``, ``power_event``
     - 10
     - it waits on the acknowledge and DET's stopped flag with no APB access,
       and its flops make the control gate's enable
   * - synchronizers: ``presetn``, ``sts_req``, ``det_pwr_ack``,
       ``sts_stopped``, ``aresetn``
     - 10
     - a synchronizer must sample in every cycle
   * - ``sts_ack``
     - 1
     - it falls when the synchronized request falls, with no access
   * - ``irq``
     - 1
     - it follows IRQ_STATUS and IRQ_ENABLE one pclk cycle after they load,
       when their gates may already be closed
   * - ``pready``
     - 1
     - it must read high whenever the register file is out of reset, with
       psel low too (interface document, ports)

The spare clusters' flops are added by the flow and are not in these counts.

Gates open in the top bench
===========================

``tb/unit/strip_clock_count.sv`` is bound into hcfar and counts each gated
clock's edges against pclk's, over the run and over the time DET is off
(clamps closed outside ``test_mode``). The runs were made with the simulator
(``poppy sim`` on the RTL, seed 1, the design's files, ``tb/hcfar_tb.sv`` and
the counter with a bind of it into hcfar), and every run printed BENCH PASS.

.. list-table:: gated edges in three runs of hcfar_tb
   :header-rows: 1

   * - run
     - pclk edges
     - answer
     - config
     - control
     - result
   * - ``test=workload``
     - 12,505
     - 112
     - 14
     - 16
     - 1
   * - ``test=bist``
     - 29,457
     - 16,320
     - 31
     - 37
     - 2
   * - ``test=power``
     - 31,569
     - 326
     - 23
     - 32
     - 3

The BIST run's read gate is open for about half the run because the bench
polls STATUS without a pause while BIST runs.

Power with DET off and the APB idle
===================================

No run of the locked top bench has DET off with the APB idle for a few
microseconds. The counter reported every stretch of at least 100 ns with the
clamps closed, ``test_mode`` low and psel low. Besides the 140 ns before the
first access of every run, the longest are:

.. list-table:: DET off and no APB select, at least 100 ns
   :header-rows: 1

   * - run
     - from (ns)
     - to (ns)
     - pclk edges
   * - ``test=preset``
     - 1,270,402.3
     - 1,271,202.3
     - 40
   * - ``test=preset``
     - 643,162.3
     - 643,422.3
     - 13
   * - ``test=power``
     - 1,902.3
     - 2,222.3
     - 16
   * - ``test=power``
     - 2,502.3
     - 2,802.3
     - 15
   * - ``test=overflow``
     - 690,902.3
     - 691,102.3
     - 10

DET is off for only 251 pclk cycles of ``test=preset`` and 316 of
``test=power`` in all, and the bench polls POWER_STATE through most of them.
The same stretches appear, at the same times, with release 2.0's
``apb_regs.sv`` and ``hcfar.sv`` (from 2b8b2fc) in place of ours.

Without a layout we count flop clock-pin toggles. Before, every one of the
210 flops toggles on every pclk edge. After, the 23 free flops and the 4 gates'
clock pins toggle on every edge and each group on its gate's edges.

.. list-table:: flop and gate clock-pin toggles, release 2.0 against ours
   :header-rows: 1

   * - window
     - release 2.0
     - ours
     - ratio
   * - ``test=preset``, 1,270,402.3 to 1,271,202.3 ns (DET off, APB idle)
     - 8,400 (10,500 a us)
     - 1,080 (1,350 a us)
     - 12.9%
   * - all DET-off time of ``test=power`` (APB polling)
     - 66,360
     - 15,687
     - 23.6%
   * - all DET-off time of ``test=preset`` (APB polling)
     - 52,710
     - 13,142
     - 24.9%
   * - whole ``test=workload`` run
     - 2,626,050
     - 342,622
     - 13.0%

These are toggles, not power. The pclk tree above the gates still switches,
and release 2.0's sign-off of the top gives 0.20 mW of clock power and
0.45 mW of sequential power on the workload run, out of the strip's 0.80 mW,
so the tree's share is what will decide the ratio.

How the release measures it
---------------------------

Sign-off's power gives no figure by supply. At the top, though, ``u_det``
counts as a macro with DET's own run's power (``macro_power_mw``) and every
other instance is a strip cell on VDD_AO, so VDD_AO's power is ``power_mw``
minus ``macro_power_mw``. On release 2.0's workload run that is 200.408 -
199.607 = 0.801 mW, and on BIST group 0's window 187.240 - 186.570 =
0.670 mW. A configuration beside ``signoff/hcfar.toml`` with a ``[power]``
window, as the BIST groups' configurations have, gives it on a window. In the
locked bench the only DET-off window with no access is the 0.80 us of
``test=preset`` above, so a useful window needs a bench of its own whose
configuration has its own design file (design review, finding S2), with DET
off and the APB idle for at least 20 us. Where sign-off can't take such a
window, ``make power`` stands in: it gives VDD_AO as every cell of hcfar but
``u_det`` for each whole run. The target is at most 60% of release 2.0's figure
on the same window and netlists.

Verification
============

.. list-table:: checks of the gated strip
   :header-rows: 1
   :widths: 40 60

   * - run
     - result
   * - sign-off ``--only lock,design,bench,coverage`` on ``signoff/hcfar.toml``
       (``-j 2``, at e93623b)
     - bench 16 of 16 (the 12 runs, the instance, both clocks, the reset);
       coverage 98.8% of lines and 98.7% of branches with every extra bench,
       98.5% and 98.3% by the design's own bench, ``apb_regs`` fully covered;
       the extra benches (BIST fault bench with 12 faults, the schedule
       checker, the BIST cut bench with 4 events) all print BENCH PASS; lock
       N/A, because this checkout has no lock folder beside it, and
       ``git diff`` shows the 141 locked files unchanged
   * - sign-off ``--only mutants`` (``-j 2``, 610 s, at e93623b)
     - all: 26 of 30 (86.7%, bar 26), control: 19 of 20 (95%); survivors 19,
       27 and 100 (below)
   * - ``make equivalence LEVEL=hcfar`` (synthesized netlist, e93623b)
     - EQUIVALENT, exit 0
   * - ``make formal`` (38b1d2d)
     - all eight runs end as expected
   * - strip unit bench (the simulator, ``tb/unit/strip_tb.sv``)
     - 2,328 checks pass

Mutant 19 is ours: ``rtl/clock_gate.sv:9``, the test enable inverted at the
read-data gate ``u_regs.u_answer_gate``. In functional mode the gate is then
always open, and ``prdata`` and ``pslverr`` still return to 0 after each
access, so no output changes for an APB master that keeps the protocol. It is
not equivalent, because a master that ends a setup phase without an access
phase leaves ``prdata`` at the read value with the gate closed and at 0 with
it open. The locked bench keeps the protocol and never raises ``scan_en``.
The strip unit bench now catches it (below), and the scan shift simulation
through chain 16 would catch it on a netlist, but neither counts at a release.
Survivor 27 (``voxel_in``'s ``rows_q`` without reset) is release 2.0's, proved
by ``make formal``. Control mutant 100 is release 1.3's ``cut_waiting``, which
``make formal`` proves changes no output. The top stands exactly at its bar, so
one more survivor from DET's gating would put it under.

The strip unit bench was out of date with release 2.0 and failed 21 of its
checks before any of this work: BIST in three groups takes about 240 us, past
its 200 polls, and it did not expect IRQ_STATUS bit 5. It now waits up to
2,000 polls and expects bit 5. Two checks were added. With DET off and the APB
idle for 250 pclk cycles, no gated clock has an edge. With ``scan_en`` high for
10 cycles, every gated clock has 10. The unit bench runs in the simulator in
four states. Built in Verilator with the kit's cell models it hangs at its
first access, waiting for PREADY, as it did before this work; the cause was
not looked into.

``make formal``'s guard proof of the register file no longer elaborated,
because ``apb_regs`` now instantiates ``clock_gate``. A cut-out gate would run
the gated registers in every step, where the configuration registers load on
any cycle that addresses their word. The proof is now multiclock, with a latch
and AND model of the gate (``tb/formal/clock_gate_latch.sv``) and pclk assumed
to toggle at every step (``tb/formal/clock_toggles.v``), at depth 16, the
eight pclk cycles of depth 8 before.

Checks seen failing on a bad input
==================================

* Unit bench, gates closed while idle: with the configuration gate's enable
  held at 1 it reported ``'{0, 251, 0, 0}`` edges (and the snapshot check
  failed, with ROWS loaded outside a write).
* Unit bench, gates open in scan: with the read-data gate's test enable
  inverted (mutant 19) it reported ``'{0, 10, 10, 10}``, and the idle check
  ``'{251, 0, 0, 0}``.
* Guard proof: with the latch model's gate held open the proof fails at step
  5. The copy without the refusal still fails, as ``make formal`` expects.

Not done
========

* No layout of the gated top was built, so neither VDD_AO's power in mW nor
  the pclk tree below the gates (insertion and skew before and after) was
  measured, and sign-off's slack, electrical, gatesim and scan shift checks
  did not run on it.
* The spare-cell check (``scripts/check_spares.py``, the specification's
  Spare cells) counts free sinks on pclk's leaf buffers. With 27 clock pins
  left on the free tree and the rest under four gates, the leaves near the
  register file may be under a gate, where a spare flop would be clocked only
  with that group. This needs a look on the first gated layout.
* The window of the release's VDD_AO figure needs a bench with DET off and
  the APB idle, as above.

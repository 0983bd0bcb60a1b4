=====================================
Bench for the OVERFLOW interrupt
=====================================

Release 1.3 adds IRQ_STATUS[5] OVERFLOW and IRQ_ENABLE[5] to the register
file (RTL 95f06b0). The cases here were written from the specification
(Interrupts) and the interface document (Register map), and they run in the
existing ``test=overflow`` run of ``hcfar_tb`` and in the power-off
simulation. No bench run was added to ``design.json``, and no model output or
case file changed: the bench takes each case's expected bit 5 from its
trailers (any stack with an overflow count that is not zero), so
``model/gen_cases.py --check`` is unaffected.

Cases
=====

Every case of every run now reads IRQ_STATUS[5] after its last stack and
expects it set exactly when a trailer of the case has overflow, so all the
runs check that a stack without overflow leaves the bit clear. Each read of
IRQ_STATUS and IRQ_ENABLE in ``expect_irq`` also fails on any bit from 31 to
6. The overflow run itself goes through these steps:

.. list-table:: overflow run
   :header-rows: 1
   :widths: 34 66

   * - step
     - what is expected
   * - IRQ_ENABLE written with all ones, 0x20, 0xFFFFFFC0 and 0xFFFFFFDF
     - reads 0x3F, 0x20, 0x0 and 0x1F
   * - overflow stack with OVERFLOW masked
     - IRQ_STATUS reads exactly 0x21, irq high from STACK_DONE only, and low
       once STACK_DONE is cleared with OVERFLOW still pending
   * - enable and clear writes, for STACK_DONE and then OVERFLOW
     - irq changes exactly one pclk cycle after the write's edge and does not
       move when it should not; a W1C of bits 4 to 0 keeps bit 5, a W1C of
       bit 5 clears it
   * - overflow stack with OVERFLOW alone enabled
     - irq rises once and IRQ_STATUS reads 0x21
   * - W1C of bits 0 and 5 every four pclk cycles until irq rises
     - a write on the event's own edge leaves IRQ_STATUS at 0x21 and irq high
   * - presetn with OVERFLOW pending and enabled
     - every register at its reset value, IRQ_STATUS and IRQ_ENABLE 0, irq low
   * - small case after power-up
     - bit 5 stays clear

The bench cannot see the edge on which the status word lands, so it finds it
from ``irq``. The monitor keeps the time of each completed write to an IRQ
register and of each rise of ``irq``. A write falls on the event's edge when
``irq`` rises one pclk cycle after it. The bench looks at ``irq`` half a cycle
after that rise and stops writing, so no later write clears the bit before it
is read. A stack that misses tells the bench by how many cycles, and the next
stack's writes are shifted by that much. The object output runs without
back-pressure for these stacks to keep the delay from the last beat to the
event steady. With seeds 1 to 24 the edge was hit within one to four stacks,
and in sign-off's run (seed 1) it was hit by the first stack:

.. code-block:: text

   504033.832 ns: clear into the event, offset 0: irq rose 20.008 ns after the last of 363 clears, which fell on the event's edge

The overflow run now simulates 558 us instead of 212 us (0.39 s instead of
0.13 s in sign-off's Verilator build).

In the power-off simulation, an overflow stack runs after the small case.
OVERFLOW is then enabled, and IRQ_STATUS[5], IRQ_ENABLE and ``irq`` are
checked over APB before power-down, with DET off, after the noise phase with
DET off, and after DET is on again. The bit is then cleared and the workload
runs as before. The check only reads registers over APB and the ``irq`` port,
so it works for any netlist whatever its register names. It ran on the
synthesized new top (1,555 cells, 210 registers, 1,547 and 208 in release 1.2)
with release 1.2's synthesized DET, since the ECO'd top does not exist yet:

.. code-block:: text

   make poweroff-sim POWEROFF_STAGE=synth POWEROFF_NETLISTS="build/flow/hcfar/synth.v /var/cache/rel12-build/flow/hcfar_det/synth.v"
   poweroff PASS: 71545 checks of every output and 210 strip flops, 1880 with DET off; small, overflow and workload passed, OVERFLOW kept with DET off

Checks seen failing
===================

Each new check was run once on a bad input. Each one was a copy of
``apb_regs.sv`` in the build folder with one edit, built into a local
Verilator bench. The power-off copy was synthesized into ``build/flow_bad``.
No edit was committed.

.. list-table:: bad inputs
   :header-rows: 1
   :widths: 40 60

   * - edit of apb_regs
     - first failure
   * - bit 5 of ``irq_set`` held at 0
     - overflow: ``IRQ OVERFLOW: register 034 reads 00000001, expected 00000020``
   * - bit 5 of ``irq_set`` set by every ``ev_stack``
     - cfar and workload: ``IRQ OVERFLOW: register 034 reads 00000021, expected 00000000``
   * - ``irq`` takes bit 5 whatever IRQ_ENABLE[5]
     - ``STACK_DONE masked: irq 1 after 00000000 was written to 038, expected 0``
   * - ``irq`` leaves bit 5 out
     - ``OVERFLOW enabled: irq 0 after 00000020 was written to 038, expected 1``
   * - bit 5 of ``irq_clear`` held at 0
     - ``OVERFLOW cleared: irq 1 after 00000020 was written to 034, expected 0``
   * - clear wins over the event, for every bit or for bit 5 alone
     - ``irq never rose, so a clear may have won over the event``
   * - IRQ_STATUS or IRQ_ENABLE reset to 0x20
     - every run: ``reset IRQ_STATUS: register 034 reads 00000020`` (and 038)
   * - IRQ_ENABLE[5] not written
     - ``IRQ_ENABLE written with all ones: register 038 reads 0000001f, expected 0000003f``
   * - IRQ_ENABLE[5] or IRQ_STATUS[5] not read
     - ``register 038 reads 0000001f`` and ``register 034 reads 00000001, expected 00000020``
   * - bit 6 of IRQ_ENABLE or bit 31 of IRQ_STATUS read as another bit
     - ``IRQ_ENABLE 0000007f has bits above the six events`` and
       ``register 034 reads 80000021, expected 00000021``
   * - bit 5 reaches ``irq`` through one more register
     - ``OVERFLOW enabled: irq changed 40.016 ns after the write's edge, not one pclk cycle``
   * - bit 5 of ``irq_clear`` also set by the sequencer's ON and OFF (power-off)
     - ``DET off: IRQ_STATUS.OVERFLOW: register 034 reads 0000000c, expected 00000020``

Runs and mutants
================

.. list-table:: sign-off runs on 95f06b0 with the new bench
   :header-rows: 1
   :widths: 30 25 25 20

   * - check
     - before (``build/so_base``)
     - after
     - folder, time
   * - bench
     - 16 of 16
     - 16 of 16
     - ``build/so_bench``, 52 s
   * - coverage, lines and branches (own bench)
     - 98.3% and 98.1%
     - 98.3% and 98.1%
     - ``build/so_bench``, 53 s
   * - mutants, all draw (own bench)
     - 90.0% in release 1.2
     - 90.0%, 28 of 30 caught, 1 set aside
     - ``build/so_mutants``, 379 s
   * - mutants, control draw
     - 100% in release 1.2
     - 95.0%, 19 of 20 caught
     - ``build/so_mutants``

.. code-block:: text

   signoff run signoff/hcfar.toml --only mutants -j 4 --out build/so_mutants
   PASS  mutants      2 of 2 items passed, 379 s
           note: survivor 26 (all): rtl/voxel_in.sv:159: u_det.u_voxel_in.rows_q is never reset
           note: survivor 29 (all): rtl/range_cfar.sv:272: bit 8 of a constant inverted in 'if (guard == 3'(g)) begin', in the logic of u_det.u_range_cfar.s1_lag (Yosys's $mux, pin A, bit 8 of 20)
           note: survivor 100 (control): rtl/labeler.sv:177: bit 0 of 'cut_waiting - 1'b1' stuck at 0, in the logic of u_det.u_labeler.cut_waiting (Yosys's $sub, pin Y, bit 0 of 2)

The RTL changed, so the draw is not release 1.2's. None of its 51 mutants
falls in the new logic (bit 5 of ``irq_set``, ``irq_clear``, the read mux or
``irq``). Only three are in apb_regs, all caught. The bad inputs above are
what test the new logic. Survivors 26 and 29 are release 1.2's, with the proofs
of ``runs/2026-12-22-mutants-1.2.rst``.

Survivor 100 is new to the control draw and sits in DET's labeler. It only
changes the decrement of ``cut_waiting`` from 2. We read det_ctrl and believe
that value can never be reached. det_ctrl pulses ``stack_cut`` once per stop,
on its way from CUT to TRAILER. A second pulse needs a new run, which needs
ENABLE, which is refused until DRAINED. DRAINED comes only after TRAILER has
seen the cut stack end, and the cut stack cannot end before the labeler has
queued the first marker. ``cut_waiting`` then stays at 0 or 1, where the
mutant changes nothing. This has not been proved, and no test was added for
it, so it stays a listed survivor.

Not checked
===========

The exact latency from the status word's edge to ``irq`` cannot be seen at
the ports. It was measured on the shared path from IRQ_STATUS and IRQ_ENABLE
to ``irq``, through W1C and enable writes. The power-off simulation ran on
the synthesized top and not yet on the ECO'd netlist. The lock check was not
applicable in this working copy, and ``hcfar_bist_tb`` and the unit benches
were not changed.

=====================================
RTL changes after the first freeze
=====================================

The RTL frozen at 22908d2 was reopened for two changes, d6758e1 (peak_pick)
and b1f0686 (pwr_seq), and one question was settled in the documents alone.
The RTL is frozen again at b1f0686. Both levels were synthesized and proved
equal to that RTL, and the bench passed at both levels on it.

peak_pick reads past its FIFO
=============================

The range FIFO of peak_pick has nine entries behind 4-bit pointers, and its
head was read as ``fifo[fifo_rd]``. Synthesis warned that this read can pass
the end of the array (line 364, an x in simulation and any value in the
netlist). The equivalence reference of hcfar_det held that x, and the job had
to take every x of the reference as a don't-care. The equivalence target
printed:

.. code-block:: text

   reference holds: x Const in hcfar_det
   reference holds: x Index in hcfar_det

The pointers never leave 0 to 8, so the fix changes no reachable behaviour.
We now select the entry by compare on both the write and the read side, and a
concurrent assertion (``fifo_pointers_in_range``) holds both pointers below
nine. A throwaway testbench in the build folder ran peak_pick with the
pointers left alone and with ``fifo_rd`` forced to 12 for three cycles. Both
the simulator and Verilator (``--binary --timing --assert``) passed the first
run and stopped on the assertion at line 380 in the second, Verilator with:

.. code-block:: text

   [188] %Error: peak_pick.sv:380: Assertion failed in assert_tb.u_dut.fifo_pointers_in_range: 'assert' failed.

Short aresetn pulse in test mode
================================

In ``test_mode`` the strip took its view of ``aresetn`` straight from the port
through a reset mux, which the register file samples on pclk to set
STATUS.DRAINED and to ignore status words. A pulse that fell and rose between
two pclk edges reached no strip flop, although it cleared DET, whose reset
comes from the port in that mode. Cleared during a stop, DET never sent its
drained word, so DRAINED stayed 0, and re-enabling and configuration writes
were refused until ``presetn``. In func the synchronizer's asynchronous clear
already held such a pulse.

The view now comes from the synchronizer in both modes. It clears no flop, so
scan needs no bypass there, and DET's own reset path is unchanged. A throwaway
testbench of apb_regs and pwr_seq powered up, set and cleared ENABLE so that
DRAINED read 0, pulsed ``aresetn`` between two pclk edges and read STATUS two
pclk cycles later:

.. list-table:: STATUS.DRAINED after the pulse
   :header-rows: 1

   * - mode, pulse width
     - before (committed pwr_seq)
     - after (b1f0686)
   * - func, 3 ns
     - 1
     - 1
   * - test_mode, 3 ns
     - 0 (fails)
     - 1
   * - func, 12 ns
     - 1
     - 1
   * - test_mode, 12 ns
     - 0 (fails)
     - 1

The rule and its timing are in the specification's section on the reset of
one domain alone, and the interface's outcomes table has a row for it.

Status words in test mode
=========================

After ``presetn`` in ``test_mode`` the sequencer is OFF, so the strip answers
no status request, while DET stays supplied, unclamped and out of reset. We
kept that behaviour and wrote its outcome into the interface's outcomes
table: STATUS reads 0x1, the word waits until the sequencer reaches ON again,
and it is lost if DET is reset first. No RTL changed for this.

Synthesis and equivalence
=========================

Both levels were synthesized into ``build/rtlfix`` with four threads and
proved against the RTL of b1f0686 with the equivalence target. The earlier
figures are those of ``build/flow/*/logs/synth.log``, from the RTL of 22908d2.

.. list-table:: synthesis, slow corner
   :header-rows: 1

   * - figure
     - 22908d2
     - b1f0686
     - change
   * - hcfar_det cells
     - 102,779
     - 102,338
     - -441 (-0.43%)
   * - hcfar_det registers
     - 17,854
     - 17,854
     - 0
   * - hcfar_det area, um2
     - 4,228,215.8
     - 4,222,666.7
     - -5,549.1
   * - hcfar_det slack by the layout estimate, ns
     - -0.04
     - +0.16
     -
   * - hcfar_det worst slack on ideal clocks, ns
     - -1.3066
     - -1.6799
     -
   * - hcfar cells
     - 1,545
     - 1,547
     - +2
   * - hcfar registers
     - 208
     - 208
     - 0
   * - hcfar area, um2
     - 24,144.1
     - 24,111.7
     - -32.4

The DET cells move across many gate types, not only in peak_pick, since
synthesis restructures the whole netlist. The worst ideal-clock path lies in
range_cfar in both runs (``u_range_cfar.g0_cell`` to ``g1_prefix`` before,
``u_ctrl.ref_cells`` to ``u_range_cfar.s2_w_lead`` after), which neither
change touches. At the top the reset mux's ``sg13g2_mux2_1`` has gone, and the
rest is reshuffled logic.

.. code-block:: text

   equivalence of hcfar_det synth.v with the RTL, log in build/rtlfix/hcfar_det/equivalence_synth/run.log
   reference holds: x Const in hcfar_det
   equivalence of hcfar_det synth.v: exit 0 after 27 s
   equivalence of hcfar synth.v with the RTL, log in build/rtlfix/hcfar/equivalence_synth/run.log
   equivalence of hcfar synth.v: exit 0 after 1 s

Both proofs ended equivalent, with DET's 18 macros, and at the top the DET
partition, compared at their pins. The index x is gone. The constant x that
remains comes from voxel_in and mbist, where a reference of each module alone
shows it, as multiplexers with an unknown default value. Neither module was
changed here. The top's reference holds no x.

Sign-off checks
===============

.. code-block:: text

   signoff run signoff/hcfar.toml --only lock,design,bench -j 4 --out build/rtlfix/so_top_bench
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 48 s
   figures: bench_cycles_per_kpixel=4000 bench_labeler_stalls=0

   signoff run signoff/hcfar_det.toml --only lock,design,bench -j 4 --out build/rtlfix/so_det_bench
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 42 s

Not checked
===========

The crossing check could not run on these netlists, because it needs a
routed layout (``files.def``), so the new path of ``aresetn`` into the strip
in test mode is checked only when the layout is rebuilt. The whole bench was
not run in the four-state simulator; the assertion was compiled there only in
the throwaway testbench. The bench has no run of a short ``aresetn`` pulse in
test mode with a stop in progress, nor of a status word after ``presetn`` in
test mode, so both rules rest on the throwaway testbench and on reading the
RTL. Coverage, mutants and the netlist simulations were not run.

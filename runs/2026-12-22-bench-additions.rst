=====================================
Bench additions after the RTL fixes
=====================================

This record covers four additions to the testbench: memory BIST with one
read-data bit held, on the RTL and on the final netlists, a probe of the
labeler's find step, and bench runs for the two rules that the RTL changes of
``runs/2026-12-22-rtl-fixes.rst`` settled in the documents (a short
``aresetn`` pulse, and status words after ``presetn`` in ``test_mode``). The
bench commits are 44c7801, 7b8c94b and 2cd4cea, on the RTL of b1f0686.

BIST with a held read-data bit
==============================

``hcfar_tb`` may not look inside the design, so the held bit comes from a
bench of its own, ``tb/hcfar_bist_tb.sv``. It powers DET up, holds one
read-data bit of one macro at its output pin, runs BIST over APB and expects
BIST_PASS clear and exactly that macro's BIST_FAIL bit set. It then lets the
bit go and expects a clean BIST to pass. The force comes from small modules
bound into the kit's three memory models, which pick their macro by instance
name. The models stay whole in the RTL, in the flattened RTL that the mutant
runs build and in the netlists, so one bench serves all three. A plain
hierarchical force would not build in the mutant runs, whose design is one
flat module.

It runs as an ``[[extra_bench]]`` at both levels (in coverage and mutants),
and ``make sim-bist`` (``mk/bist.mk``) runs it on the final netlists in the
four-state simulator with the kit's cell and memory models. The netlists were
those in ``build/flow/*/eco.v``, given through ``BIST_NETLISTS`` so that
nothing was rebuilt. They come from the RTL of 22908d2, whose BIST logic is
the same as at b1f0686.

.. list-table:: BIST runs, RTL (Verilator) and final netlists (make sim-bist)
   :header-rows: 1
   :widths: 14 40 14 16 16

   * - run
     - bit held
     - expected BIST_FAIL
     - RTL
     - netlists
   * - none
     - none
     - 00000
     - 00000, pass
     - 00000, pass
   * - tile
     - tile 2 macro 1 (512x64), A_DOUT[40] at 0
     - 00080
     - 00080
     - 00080
   * - statistics
     - statistics macro 2 (512x64), A_DOUT[63] at 1
     - 10000
     - 10000
     - 10000
   * - label_store
     - label store (512x32), A_DOUT[3] at 1
     - 01000
     - 01000
     - 01000
   * - parent_a
     - parent table (two-port 512x16), A_DOUT[9] at 0
     - 02000
     - 02000
     - 02000
   * - parent_b
     - parent table, B_DOUT[15] at 0
     - 02000
     - 02000
     - 02000

Every held run read STATUS 0x3 (BIST_DONE without BIST_PASS), and the clean
run after it read 0x7 with BIST_FAIL 00000. The six netlist runs took 107 s
with two threads:

.. code-block:: text

   81894.100 ns: label_store held: STATUS 00000003, BIST_FAIL 01000
   162974.100 ns: label_store released: STATUS 00000007, BIST_FAIL 00000
   bist none pass
   bist tile pass
   bist statistics pass
   bist label_store pass
   bist parent_a pass
   bist parent_b pass

Both checks were seen to fail. On the RTL, with ``check_macro`` held at 0 in a
copy of ``sram_512x32`` (the surviving mutant 18 of the top's last mutant
run), the label_store run ended with ``BIST_PASS 1, expected 0`` and
``BIST_FAIL 00000, expected 01000``. On the netlists, a copy of DET's netlist
whose label-store macro was renamed, so that no bit was held, made the
label_store run fail and ``make sim-bist`` exit 2. A missing netlist also
stops the target.

Longest find step
=================

The labeler asserts a find step of three cycles. ``tb/hcfar_tb_find_probe.sv``
is bound into the labeler by a second extra bench, which runs the workload and
labeler runs of ``hcfar_tb`` again. It follows each parent address by label
and window slot from the address register to the compare of its captured
parent, and prints ``FIGURE find_step_cycles`` and ``find_chain_steps`` each
time the longest grows. A step over three cycles stops the run.

.. list-table:: find steps, RTL of b1f0686
   :header-rows: 1

   * - run
     - find steps
     - longest step, cycles
     - longest find, steps
   * - test=workload
     - 5,874
     - 3
     - 2
   * - test=labeler
     - 7,134
     - 3
     - 15

With ``+find_step_limit=2`` the workload run stopped at its first step (``a
find step of label 0 took 3 cycles, over 2``). In the mutant runs the labeler
is flattened, so the bind finds no instance and the runs go on without the
probe.

Short aresetn pulses
====================

The areset run now reads STATUS straight after each short pulse, where it
used to follow every pulse with a long reset to get DRAINED. The pulses fall
during a stop that cuts a stack in its first row: 3.1 ns at every aclk cycle
from the input's stop to the cut trailer in ``test_mode``, 3 ns starting 2 ns
after a pclk rising edge in both modes, and 3.1 ns at every seventh cycle in
func, 93 in all. After each one STATUS.DRAINED must read 1 on the first read
whose setup phase ends after two pclk edges, no TVALID may rise, and ENABLE
must be accepted again. A stack follows the last pulse.

With ``pwr_seq`` as it was before b1f0686 the run failed at the first pulse in
``test_mode``, as the fix's record found with its own testbench:

.. code-block:: text

   ERROR 918479.544 ns: 3.1 ns aresetn pulse at the cut trailer in test_mode: STATUS.DRAINED: register 020 reads 00000000, expected 00000001 under mask 00000001
   ERROR 920160.216 ns: write of 00000001 to 000 refused
   BENCH FAIL areset: watchdog (beats taken 75849, range words 18426, object beats 4467)

Status words after presetn in test_mode
=======================================

The preset run goes on after its stack under ``presetn`` in ``test_mode``.
While the sequencer is OFF, STATUS must read 0x1, and OBJECTS, OVERFLOW,
STALLS, BIST_FAIL and IRQ_STATUS 0. The bench then powers up again, dropping
``det_pwr_ack`` for a while since ``det_pwr_req`` stays high, and the waiting
DRAINED word must arrive once POWER_STATE is ON. Two more cases start from an
enabled, idle DET and a ``presetn`` pulse: an ``aresetn`` pulse, or leaving
``test_mode`` with the sequencer OFF, must lose the waiting word, so no
DRAINED event may come after the next power-up. A small stack in func
follows.

A copy of ``apb_regs`` that answers status requests whatever the sequencer
does made the run fail seven checks, among them:

.. code-block:: text

   ERROR 1244810.024 ns: stack under presetn in test_mode: OBJECTS: register 028 reads 00000029, expected 00000000 under mask ffffffff
   ERROR 1266538.712 ns: presetn in test_mode, then aresetn: IRQ_STATUS 0000000c, a DRAINED word arrived that DET's reset should have dropped

Sign-off runs
=============

.. code-block:: text

   signoff run signoff/hcfar.toml --only lock,design,bench -j 4 --out build/bench2/so_top
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 26 s
   figures: bench_cycles_per_kpixel=4000 bench_labeler_stalls=0

   signoff run signoff/hcfar_det.toml --only lock,design,bench -j 4 --out build/bench2/so_det
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 22 s

   signoff run signoff/hcfar.toml --only coverage -j 4 --out build/bench2/so_top_cov
   PASS  coverage     3 of 3 items passed, 51 s

The coverage run built both extra benches and passed every run of them. It ran
before the areset and preset changes.

Mutants
=======

Both levels' mutant runs were made after the bench commits, with the
working tree's RTL (b1f0686):

.. code-block:: text

   signoff run signoff/hcfar.toml --only mutants -j 4 --out build/bench2/so_top_mut
   PASS  mutants      2 of 2 items passed, 508 s
           note: survivor 26 (all): rtl/voxel_in.sv:159: u_det.u_voxel_in.rows_q is never reset
           note: survivor 29 (all): rtl/range_cfar.sv:272: bit 8 of a constant inverted in 'if (guard == 3'(g)) begin', in the logic of u_det.u_range_cfar.s1_lag (Yosys's $mux, pin A, bit 8 of 20)

   signoff run signoff/hcfar_det.toml --only mutants -j 4 --out build/bench2/so_det_mut
   PASS  mutants      2 of 2 items passed, 578 s

.. list-table:: mutants caught
   :header-rows: 1

   * - level, draw
     - last whole run (``build/signoff``)
     - after these additions
   * - hcfar, all
     - 28 of 30 (1 equivalent, 1 set aside)
     - 28 of 30 (1 set aside)
   * - hcfar, control
     - 20 of 20 (1 equivalent)
     - 20 of 20 (1 equivalent)
   * - hcfar_det, all
     - 26 of 30
     - 26 of 30
   * - hcfar_det, control
     - 19 of 20
     - 19 of 20

The top's survivor 18 of the last whole run, ``check_macro`` of the label
store stuck at 0, is now caught by the label_store run of
``hcfar_bist_tb``. Its place in the count went to mutant 26 (``rows_q`` of
voxel_in never reset), which the last whole run's prover had shown to be
equivalent and which this run's left undecided. No bench change touches it,
and the machine's load was near 20 during the run.

DET's five survivors are those of its last whole run. Four change the BIST
pattern registers of one wrapper (mutants 3, 18, 19 and 29: a checkerboard
term stuck, or an even or odd pattern bit inverted or stuck). The written and
the expected pattern both come from those registers, so BIST still passes on
sound memories and still fails on a held bit, and no held-bit run can tell
them apart. The fifth is peak_pick's ``res_down`` condition (mutant 98), which
these additions do not reach. The label store's ``check_macro`` and the guard
are in the top's draw, not in DET's.

The top's survivor 29 inverts bit 8 of the default of ``s1_lag`` in
range_cfar, which only shows when the guard is 5 to 7. The CFAR register
refuses such a G, its reset value is 1, and det_ctrl's snapshot resets to 0
and otherwise copies ``cfg_guard``, which comes straight from the register. We
proved in the build folder, with SymbiYosys and k-induction, that
``cfg_guard`` never exceeds 4 after reset, given APB accesses that hold the
address, direction and data from the setup phase to the end of the access.
Without the refusal of G over 4 the same proof fails at step 3. The harness
is not committed, since the parser needed a copy of ``apb_regs`` with the
package import moved out of the module header. Sign-off's own prover takes the
APB inputs as free, and a write whose data changes after its setup phase can
store any G, so it cannot decide the mutant. We did not list range_cfar under
``[[mutants.keep]]``, because that takes every mutant of the module out of the
draw, not this one. The mutant stays a listed survivor.

Not checked
===========

``hcfar_tb`` itself was not run on the netlists, and the netlists were not
rebuilt from b1f0686. The probe bench runs only the workload and labeler
runs. The two DET-level extra benches were run by the DET mutant run alone,
where the probe has no labeler to bind to, so the probe figures above come
from the top's RTL. The four BIST pattern survivors at DET stay open.

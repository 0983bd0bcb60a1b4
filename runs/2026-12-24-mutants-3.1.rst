=================================
Mutant survivors of release 3.1
=================================

Sign-off's mutant check on release 3.1's first build (d452f02), by the
design's own bench, left six survivors at the top and three in DET. The top
passed its bars (the check's summary reads 2 of 2 items). The release build of
dce6bad drew the same mutants with the same outcome: DET caught 29 of 30
(96.7%) and 18 of 20 control mutants (90%), the top 27 of 30 (90%) and 17 of
20 (85%, 95% at release 3.0, whose draw held neither 99 nor 101 among the
survivors). Eight of the nine
are faults that earlier records already answer. The new one is the top's 101,
which drops the reset of ``bist_seen``, the strip's flop that passes the BIST
request to DET. The lines are those of the sign-off reports, at the top:

.. code-block:: text

   survivor 20 (all): rtl/clock_gate.sv:9: u_det.g_tile[0].u_tile.g_macro[0].u_sram.u_bist_gate.test_en inverted at pin SCE of u_det.g_tile[1].u_tile.g_macro[0].u_sram.u_bist_gate.u_gate
   survivor 26 (all): rtl/voxel_in.sv:159: u_det.u_voxel_in.rows_q is never reset
   survivor 29 (all): rtl/range_cfar.sv:291: bit 8 of a constant inverted in 'if (guard == 3'(g)) begin', in the logic of u_det.u_range_cfar.s1_lag (Yosys's $mux, pin A, bit 8 of 20)
   survivor 92 (control): rtl/labeler.sv:908: u_det.u_labeler.set_new stuck at 1
   survivor 99 (control): rtl/labeler.sv:190: bit 0 of 'cut_waiting - 1'b1' stuck at 0, in the logic of u_det.u_labeler.cut_waiting (Yosys's $sub, pin Y, bit 0 of 2)
   survivor 101 (control): rtl/apb_regs.sv:106: u_regs.bist_seen is never reset

and in DET:

.. code-block:: text

   survivor 11 (all): rtl/sram_512x32.sv:71: u_labeler.u_label_store.bist_clear is never reset
   survivor 97 (control): rtl/sram_512x64.sv:81: g_tile[3].u_tile.g_macro[1].u_sram.bist_men is never reset
   survivor 101 (control): rtl/peak_pick.sv:337: 'div_busy && (div_count == LAST_STEP)' inverted as the condition of 'if (div_busy && (div_count == LAST_STEP)) begin', in the logic of u_peak_pick.res_down

The RTL and the locked benches are unchanged. The new test is a run of the
DRAINED bench, and ``make sim-drained-mutants`` runs it on a copy of the RTL
with the mutation.

Summary
=======

.. list-table::
   :header-rows: 1
   :widths: 10 30 42 18

   * - survivor
     - mutation
     - answer
     - re-run on 3.1
   * - top 101
     - ``bist_seen`` without reset
     - new: ``make sim-drained-mutants``, the bist_pulse run fails on the copy
     - new
   * - top 20
     - ``SCE`` of one wrapper's BIST clock gate inverted
     - ``make sim-scan-mutant`` (``runs/2026-12-23-mutants-3.0.rst``)
     - no
   * - top 26
     - voxel_in's ``rows_q`` without reset
     - ``make formal``, ``voxel_in_rows``
     - yes
   * - top 29
     - ``s1_lag`` default with bit 8 set
     - argument on the ``apb_guard`` proof in ``make formal`` (3.0 record)
     - yes
   * - top 92
     - ``set_new`` stuck at 1
     - argument with ``make labeler-root-check`` (3.0 record)
     - yes
   * - top 99
     - ``cut_waiting - 1`` with bit 0 stuck at 0
     - ``make formal``, ``labeler_cut`` (``runs/2026-12-23-mutant-100-proof.rst``,
       numbered 100 there)
     - yes
   * - DET 11, 97
     - BIST pin registers of two wrappers without reset
     - ``make unit-mbist-mutants`` (3.0 record)
     - yes
   * - DET 101
     - peak_pick's ``res_down`` condition inverted
     - ``make formal``, ``peak_res_down``
     - yes

BIST request without reset (top 101)
====================================

Release 3.1 passes ENABLE and the BIST request to DET through two pclk flops,
``enable_seen`` and ``bist_seen``. They follow their registers only while the
strip sees DET out of reset, and ``cfg_rst_n`` (the strip's ``aresetn``
synchronizer) clears them at once. Without that clear, a short ``aresetn``
pulse during a BIST run lets DET leave its reset while ``bist_seen`` still
holds 1, because the strip sees the reset only at a pclk edge after the fall
and clears ``bist_running`` at the edge after that. DET's synchronizer then
takes the stale request and starts the run again, and that run ends with a
status word that sets BIST_DONE. The specification says BIST_DONE stays 0
and BIST_FAIL reads all ones after ``aresetn`` in a run.

The new run ``bist_pulse`` of ``tb/hcfar_drained_tb.sv`` powers DET up,
leaves it disabled and drained, and writes BIST START. Each pass cuts the run
12 us in (group 0) with an ``aresetn`` pulse. Five passes use a 3 ns pulse
that falls 0.3, 2.0, 3.9, 5.9 or 7.5 ns after an aclk rising edge and rises
before the next pclk edge. A sixth uses a 30 ns pulse across one pclk edge.
From the release the bench reads STATUS, BIST_FAIL and IRQ_STATUS at once and
then every 20 us, to 262 us after the release, which is longer than a whole
run (30,747 cycles, 241.2 us). BIST_DONE and BIST_PASS must read 0, DRAINED 1,
BIST_FAIL 0x3FFFF and IRQ_STATUS 0. A hierarchical reference counts DET's
``bist_start`` pulses in ``u_det.u_ctrl``, and none may come after the pulse.
A new BIST START must then be accepted and its run pass (BIST_PASS, BIST_FAIL
0, IRQ_STATUS.BIST_DONE alone).

``make sim-drained-mutants`` copies ``rtl/`` into ``build/drained/mutants``
without the line ``bist_seen <= 1'b0;`` of the reset branch, which must be
in ``apb_regs.sv`` exactly once. It passes only when the simulator exits 0,
the log ends with ``BENCH FAIL bist_pulse`` and it contains
``STATUS.BIST_DONE reads 1``. CI's ``ci-aresetn`` step runs it after
``sim-drained``, whose run list now includes ``bist_pulse``.

Results
=======

The targets ran on the worktree at e0cbb21, whose ``rtl/`` is that of
d452f02, with ``THREADS=4``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 30 14

   * - target
     - RTL
     - outcome
     - wall time
   * - ``make sim-drained``
     - ``rtl/``
     - issue, orders and bist_pulse pass
     - 47 s (bist_pulse 9 s)
   * - ``make sim-drained-mutants``
     - copies without ``bist_seen`` or ``enable_seen`` reset
     - both killed
     - 2 s
   * - ``make ci-aresetn``
     - both of the above and ``sim-aresetn``
     - pass
     - 71 s

On ``rtl/`` each pass of the run reads as follows (the first and the last):

.. code-block:: text

   275813.380 ns: 3 ns pulse 0.3 ns after aclk in BIST: cut 12.0 us into the run, no BIST start in DET and BIST_DONE 0 over 14 reads to 262.3 us after the release
   517470.004 ns: 3 ns pulse 0.3 ns after aclk in BIST: new run passed, BIST_DONE read 241.4 us after the start write
   2857825.772 ns: 30 ns pulse in BIST: cut 12.0 us into the run, no BIST start in DET and BIST_DONE 0 over 14 reads to 262.4 us after the release
   3099482.396 ns: 30 ns pulse in BIST: new run passed, BIST_DONE read 241.4 us after the start write

On the copy the first pass fails, and the run stops there:

.. code-block:: text

   ERROR 255525.268 ns: 3 ns pulse 0.3 ns after aclk in BIST: STATUS.BIST_DONE reads 1 242.0 us after the release (STATUS 00000007)
   ERROR 255585.292 ns: 3 ns pulse 0.3 ns after aclk in BIST: BIST_FAIL reads 00000000 242.0 us after the release, not all ones
   ERROR 255645.316 ns: 3 ns pulse 0.3 ns after aclk in BIST: IRQ_STATUS reads 00000002 242.0 us after the release
   ERROR 255645.316 ns: 3 ns pulse 0.3 ns after aclk in BIST: DET started 1 BIST runs after the pulse, the last 44 ns after the release
   drained-mutant-bist_seen (bist_seen unreset, run bist_pulse): killed, 2 s

The restarted run passed, so its word set BIST_DONE and BIST_PASS and cleared
BIST_FAIL. In a copy of the bench that goes on after a failed pass (run by
hand, not kept), every pass failed on the copy, the 30 ns one included, with
DET's start 40 to 46 ns after the release.

The copy keeps ``bist_seen`` in the reset branch's block, so it holds its
value while ``cfg_rst_n`` is low and falls one pclk edge later than a flop
that samples on every edge would. We also ran a hand-made copy in which
``bist_seen`` is a plain pclk flop with no reset. All five 3 ns passes fail
there as above, while the 30 ns pass passes, because DET leaves its reset
after that flop has already cleared. The 3 ns passes therefore kill both
readings of "never reset".

On release 3.0's RTL (ed38f50, the copy made by ``make sim-drained-before``)
the bist_pulse run passes. There ``cfg_bist`` was ``bist_running`` gated by
the strip's ``aresetn`` synchronizer, which clears at once, so that release
did not have this fault. The run is seen failing on the mutant copies.

The target itself was seen failing: with ``enable_seen`` given the
``bist_pulse`` run it reports ``NOT KILLED (exit 0, last line: BENCH PASS)``
and exits with an error, and a register whose reset line is not in the file
(``stalls``) stops it before the simulation.

The sibling, enable_seen
========================

``bist_pulse`` cannot kill the copy without ``enable_seen``'s reset, because
ENABLE is clear throughout and the flop stays 0 with or without its reset.
The issue run kills it. There ENABLE stays set across a 3 ns pulse, and on
the copy DET starts 38 ns after the release on the stale ENABLE, stops when
the strip's flop falls, and sends a drained word (0x08) that the strip takes
152 ns after the release (traced in a hand-made copy of the bench, not kept).
The word sets IRQ_STATUS.DRAINED, which ``aresetn`` alone must not do, and
clears STATUS.DRAINED (the issue run reads 0x00 where ``rtl/`` reads 0x01):

.. code-block:: text

   ERROR 13928.668 ns: 3 ns aresetn pulse: irq high before the drained word could come
   drained-mutant-enable_seen (enable_seen unreset, run issue): killed, 0 s

It is the second copy of ``make sim-drained-mutants``. The orders run on the
same copy fails too (118 errors, the first ``3 ns pulse, CTRL = 0 on F+0:
the next stack was cut after 5 beats with no trailer before DRAINED``). That
run was made by hand.

Release 3.0's survivors
=======================

The other eight survivors are the same faults as in
``runs/2026-12-23-mutants-3.0.rst`` and ``runs/2026-12-23-mutant-100-proof.rst``.
Release 3.1 changed ``apb_regs.sv``, ``pwr_seq.sv``, ``det_ctrl.sv`` and
``hcfar.sv`` only. We re-ran the targets that are cheap:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - target
     - outcome on release 3.1
     - wall time
   * - ``make formal``
     - 8 of 8 as expected: ``apb_guard``, ``voxel_in_rows``,
       ``peak_res_down`` and ``labeler_cut`` proved, their mutated copies
       fail
     - 2 min 56 s
   * - ``make unit-mbist-mutants``
     - both copies killed (macros 01000 and 3cfff, as in 3.0)
     - 27 s
   * - ``make labeler-root-check``
     - clean 86,910 joins, 23,066 new labels, 0 misses; ``set_new`` stuck
       at 1, 0 joins, 109,976 new labels, 12 of 12 pass; the copy that drops
       new labels fails all 12 runs
     - 1 min 24 s

The clean copy counts one join more than at 3.0 (86,909) and the stuck copy
one new label more (109,975). We did not look for the run that differs. The
``apb_guard`` proof now runs on 3.1's ``apb_regs.sv``, so the argument for 29
still holds.

Not checked
===========

- ``make sim-scan-mutant`` (top 20) was not re-run. It needs DET's final
  netlist of 3.1, which was not built in this build folder. The RTL that it
  mutates is unchanged since 3.0.
- The sign-off mutant check was not re-run, and its counts are those of
  d452f02's build. The new run does not count there, since only the design's
  own bench does.
- ``bist_pulse`` was run in the simulator with seed 1 only, on the RTL, not
  in Verilator or on a netlist, and not in ``test_mode``. It cuts the run in
  group 0 only.
- The hierarchical reference to ``u_det.u_ctrl.bist_start`` ties the run to
  the RTL's instance names.

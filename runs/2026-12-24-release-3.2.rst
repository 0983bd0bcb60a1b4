==============================================
Release 3.2: the strip's sampling flop wrapped
==============================================

Release 3.2 is a new layout of release 3.1 (dce6bad). In 3.1 the sequencer
instantiated the kit's reset flop that samples the strip's ``aresetn``
synchronizer (``u_aresetn_seen``) in its own body, the one kit cell of the
RTL outside a wrapper. The requirements keep SRAMs, clock gates and
synchronizers behind wrappers, so that a change of kit touches the wrappers
alone. Commit 6bd5f1f moves the flop into a wrapper of its own,
``rtl/sync_1ff.sv``, which the sequencer instantiates under the same name.
The other kit cells of the RTL were already in ``sync_2ff``, ``clock_gate``,
``reset_mux``, ``det_clamp``, ``port_buf`` and the three SRAM wrappers
(``grep sg13g2_ rtl/*.sv`` lists them). Behaviour, ports, the register map
and every target stay as they were.

Netlists and layout
===================

Synthesis keeps the flop single and unmerged, as it keeps the stages of
``sync_2ff``. The top's synthesized netlist is 3.1's but for the flop's name,
``u_seq.u_aresetn_seen`` before and ``u_seq.u_aresetn_seen.u_stage`` now, and
so are its placed, routed and final DEFs (``diff`` after renaming the one
instance: no line differs). DET's synthesized netlist, final DEF and merged
GDS are byte for byte 3.1's. The top's merged GDS has a new MD5, and ``make
masks`` against 3.1's reads no layer that differs.

.. list-table:: merged GDS MD5
   :header-rows: 1

   * - level
     - release 3.1 (dce6bad)
     - release 3.2 (6bd5f1f)
   * - ``hcfar_det``
     - 11f665022dcda4d0c98e3df92c9cf3ae
     - 11f665022dcda4d0c98e3df92c9cf3ae
   * - ``hcfar``
     - a9ee8372954c91f2213a7cc851fb25cc
     - 90ed6e88be44b87af05fd57afbeec733

The strip's benches of the ``aresetn`` view read no name that changed: the
sampling bench reads the sequencer's state flops and the request
synchronizer's second stage, and its cell models name each flop by its path,
so its log now names ``u_seq.u_aresetn_seen.u_stage``. Both pass on the new
RTL and its synthesized netlist:

.. code-block:: text

   make sim-aresetn (6bd5f1f)
   2315503.100 ns: stopping: 64 trials, 0 failed, 64 picks at the window's edges, 34 of them the value before the marker
   6035243.100 ns: capture: 64 words taken whole, 0 not taken, 0 partial
   6035243.100 ns: capture: 64 trials, 0 failed, 128 picks at the window's edges, 63 of them the value before the marker
   make sim-drained (6bd5f1f)
   issue      pass      1 s
   orders     pass     30 s
   bist_pulse pass      5 s

Runs
====

The release is ``make signoff SIGNOFF_CORES=12`` from a clean clone of
6bd5f1f with an empty ``build/`` at the default 8 layout threads, HOME set
to an empty folder. It took 68 min 42 s (``runs/excerpts/2026-12-24-release-3.2-console.txt``).
``make handoff`` on that build passed all 17 checks, with the same
lines as at 3.1
(``runs/excerpts/2026-12-24-release-3.2-handoff.txt``).
``make doc-images`` on that build drew every picture in ``doc/images/`` with
no pixel that differs from 3.1's (ImageMagick ``compare -metric AE`` reads
0), and only the comment naming the build changed.

A first run of the same clone with HOME unset ended sign-off's ``lvs`` at
DET in an error: the layout extractor crashed with a segmentation fault
right after it started (``magic exited with -11``), before it read the
layout. The top's sign-off was stopped while it ran, and the clone was run
again from an empty ``build/`` with HOME set. This is a fault of the run's
environment, not of the layout, and no file of the project changed between
the two runs.

Results
=======

::

    mode     corner setup_wns  setup_tns  hold_wns   hold_tns
    func     slow       0.340      0.000     0.211      0.000
    func     fast       2.286      0.000     0.072      0.000
    detoff   slow       0.488      0.000     0.211      0.000
    detoff   fast       3.081      0.000     0.072      0.000
    shift    slow      24.384      0.000     0.211      0.000
    shift    fast      27.763      0.000     0.072      0.000
    hcfar_det: SIGNOFF PASS with the release bars (--release)
    hcfar: SIGNOFF PASS with the release bars (--release)
    (all eleven power configurations SIGNOFF PARTIAL, power and ir passing)
    build-hcfar_det, build-hcfar, flat-timing, sim-reset, sim-scan,
    poweroff-sim, sim-bist: pass

.. list-table:: main figures, release 3.1 and 3.2 (sign-off)
   :header-rows: 1

   * - figure
     - release 3.1
     - release 3.2
   * - checks passed, DET / top
     - 29 / 31
     - 29 / 31
   * - DET cells synthesized
     - 104,295
     - 104,295
   * - DET setup / hold
     - +0.254 / +0.072 ns
     - +0.254 / +0.072 ns
   * - top setup / hold
     - +0.439 / +0.093 ns
     - +0.439 / +0.093 ns
   * - top cells synthesized
     - 1,417
     - 1,417
   * - flat timing, setup (func, slow) / hold (fast)
     - +0.340 / +0.072 ns
     - +0.340 / +0.072 ns
   * - power, DET workload / idle / BIST group 0
     - 183.63 / 9.98 / 70.50 mW
     - 183.63 / 9.98 / 70.50 mW
   * - mutants by the design's own bench, DET / top (all, control)
     - 96.7% / 90%; 90% / 85%
     - 96.7% / 90%; 93.3% / 85%
   * - hand-off checks
     - 17 of 17
     - 17 of 17

Sign-off's power and ir of the thirteen runs, read from each ``report.json``,
are 3.1's to every printed digit
(``runs/excerpts/2026-12-24-release-3.2-power.txt``).

The figures of both levels and of the eleven power configurations are 3.1's,
as the unchanged layout makes them. The mutant check drew
again at the top, because the RTL's files changed: 28 of 30 caught (93.3%)
and 17 of 20 control mutants (85%), against 27 of 30 and 17 of 20 at 3.1.
The survivors are 20, 27 (voxel_in's ``rows_q`` without reset, 26 at 3.1),
92, 99 and 101, each answered in ``runs/2026-12-24-mutants-3.1.rst``. DET
drew as at 3.1: 29 of 30 (96.7%) and 18 of 20 (90%), survivors 11, 97 and
101.

CI (``.ci/run`` with HOME unset) ran from a clean clone of 821fb3b, which
adds the specification's text to 6bd5f1f, beside the release run: 30 steps
passed in 2,443 s (``runs/excerpts/2026-12-24-ci-3.2.txt``).

What was not run
================

- ``make extra-drc-flat`` (about three hours), ``make density``, ``make
  power``, ``make timing-table``, ``make clock-report``, ``make idle-wake``
  and the DET reset tree's crosstalk read were not run on 3.2's build, nor on
  3.1's; their last figures are release 3.0's.
- ``make sim-scan-mutant`` (the answer to the top's survivor 20) was not run
  on 3.1's or 3.2's netlists.
- ``make sim-aresetn-before`` and ``make sim-drained-before`` were not run
  again: they build release 3.0's RTL, which this change does not touch.

===========================
Release 1.1: make signoff
===========================

Release 1.1 supersedes release 1.0 (commit 7ec2f7e,
``runs/2026-12-22-release.rst``). ``make signoff`` and then ``make handoff``
ran from a clean clone of commit e944654 with an empty ``build/`` (THREADS = 8,
sign-off with 8 jobs), starting at 07:17:12 and taking 110 min 10 s and
1 min 58 s. The RTL is b1f0686, unchanged since release 1.0, and the floorplan
is release 1.0's (fpC, ``runs/2026-12-22-floorplan.rst``). The console summary
is in ``runs/excerpts/2026-12-22-release-1.1-console.txt`` and each level's
sign-off lines in ``runs/excerpts/2026-12-22-release-1.1-hcfar_det.txt`` and
``-hcfar.txt``. Commits after e944654 change documents, records and pictures
only.

What changed since release 1.0
==============================

Three flow changes, each with its diagnosis in
``runs/2026-12-22-port-paths.rst``:

* 412a5cb: the ECO repairs every output port to its budget less a margin
  (0.15 ns in DET, 0.10 ns at the top) and lets the RTL's port buffers grow in
  that repair. This cleared DET's four object-record outputs and, with them,
  the flat-timing miss.
* 02e12ab: the top's grid keeps only the TopMetal1 taps as supply pins, so
  the VDD_AO sliver at the die edge, which the hand-off's pin and abstract
  checks had found, is gone.
* 49ff5a8: the top's clock tree stage sizes the buffer that feeds DET's
  ``aclk`` pin to 16, which cleared ``scan_out[14]``.

e944654 then emptied ``signoff/pending`` and renewed ``runs/signoff.csv`` with
sign-off's own ``--record``, on the build of 49ff5a8. The release build's ECO
databases are byte for byte those of that build (MD5 of DET's ``eco.odb``
0fcd2b2f..., of the top's a629fe85...).

Steps
=====

.. list-table:: steps of the clean run of e944654
   :header-rows: 1

   * - step
     - result
     - time
   * - build of hcfar_det to GDS with the ECO, views, IR estimate
     - pass
     - 652 s
   * - build of hcfar
     - pass
     - 68 s
   * - whole sign-off of hcfar_det
     - SIGNOFF PASS: 29 passed, 5 not applicable
     - 3,935 s
   * - whole sign-off of hcfar
     - SIGNOFF PASS: 31 passed, 3 not applicable
     - 1,747 s
   * - flat timing, every mode at slow and fast
     - pass, worst setup +0.136 ns, worst hold +0.041 ns
     - 50 s
   * - four-state reset simulation
     - pass
     - 22 s
   * - scan shift through all 17 chains
     - pass
     - 21 s
   * - power-off simulation
     - pass
     - 36 s
   * - BIST on the final netlists, with a held bit in each macro type
     - pass
     - 80 s
   * - hand-off package (``make handoff``)
     - 17 checks passed, 0 failed
     - 118 s

Sign-off checks that do not apply: at DET ``frozen`` (nothing frozen),
``rebuilt`` (no rebuilt view), ``levels`` (DET holds no hardened block),
``goals`` (the die goal is the top's) and ``faults`` (none listed); at the top
``frozen``, ``rebuilt`` and ``faults``.

Figures
=======

.. list-table:: sign-off figures of the clean run of e944654
   :header-rows: 1

   * - figure
     - hcfar_det
     - hcfar
   * - setup slack, slow corner, every mode
     - +0.0099 ns (``scan_out[14]`` against DET's own 4.1 ns scan budget)
     - +0.190 ns
   * - worst object-record output, DET budget 4.5 ns
     - +0.020 ns (``m_obj_tdata[68]``)
     -
   * - hold slack, fast corner
     - +0.041 ns
     - +0.081 ns
   * - power at the typical corner, workload
     - 195.6 mW
     - 196.4 mW
   * - die
     - 7.31 mm²
     - 3,491.04 x 2,320.92 um, 8.10 mm² (goal at most 8.35 mm²)
   * - static drop at the workload's power
     - VDD_DET 0.836%, VSS 0.697%, fed at its pin shapes
     - VDD_AO 0.089%, VDD_DET 0.089%, VSS 0.186%
   * - mutants killed by the design's own bench
     - 86.7%
     - 90.0%
   * - timed endpoints
     - 83,491
     - 3,234

In each level's excerpt the line that reads "all: 86.7% (or 90.0%) by the
design's own bench alone" is the mutant score, which sign-off's console
printed after the check line shown above it.

.. list-table:: flat timing of both final netlists (ns)
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - hold WNS
   * - func
     - slow
     - +0.136
     - +0.201
   * - func
     - fast
     - +2.200
     - +0.041
   * - detoff
     - slow
     - +0.389
     - +0.201
   * - detoff
     - fast
     - +2.983
     - +0.041
   * - shift
     - slow
     - +24.222
     - +0.201
   * - shift
     - fast
     - +27.760
     - +0.041

The drop of the integrated block at 1.25 times the workload, DET's sign-off
figure plus the larger of the top's sign-off figure and the flow's trunk
estimate (0.30% VDD_DET, 0.62% VSS, 0.30% VDD_AO at 211 mW) scaled to
195.6 mW, is unchanged from release 1.0: VDD_DET 1.39%, VSS 1.59%, VDD_AO
0.35%, against 2% per rail.

Extra DRC rules inside DET
==========================

``signoff run signoff/hcfar_det_extra.toml --only drc`` ran on DET's GDS of
49ff5a8, the same database as the release's, from 07:03 for 9,135 s, in a
folder of its own. All six rule groups ended with no marker and the check
passed (``runs/excerpts/2026-12-22-det-extra-rules-1.1.txt``). The SRAMs are
black boxes there, as in every DRC run, and density was not checked.

Power of every bench run
========================

``make power`` ran again on the databases of 49ff5a8 (those of the release);
all 12 runs were measured and the workload is the highest on both rails, 158.94
mW on VDD_DET and 0.581 mW on VDD_AO (``runs/2026-12-22-run-power.rst``).

Not run
=======

Density was not checked at either level: fill and density are the chip's
(``doc/integration.rst``). ``make signoff`` does not pass ``--release`` to
sign-off. The BIST window's power, about 1.47 times the workload's for its few
thousand cycles, was measured on the layout of 6b3a695 and not again.

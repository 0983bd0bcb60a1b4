========================================
Release 3.1: the strip's view of aresetn
========================================

Release 3.1 is a new layout of release 3.0 (ed38f50) for two defects of the
always-on strip. The strip's view of ``aresetn`` fell asynchronously into the
sequencer's next state and the register file's capture, so a fall at a pclk
edge could skip CLOSED and leave ENABLE set, or take half a status word. And
with ENABLE kept set through ``aresetn``, STATUS.DRAINED stayed 1 through the
next stop, so a configuration write was accepted while the cut stack was
still leaving. The RTL change is 1b70386 (specification, RTL freeze): one
pclk flop samples the reset synchronizer and the strip reads only that flop,
DET holds ``sts_data`` through its own reset, ENABLE and the BIST request
reach DET only while the strip sees DET out of reset, and a write that clears
ENABLE clears DRAINED. Ports, pin order, outline, die, the register map and
every target stay as they were. The tests are in
``runs/2026-12-24-drained-bench.rst``, ``runs/2026-12-24-aresetn-sampling.rst``
and ``runs/2026-12-24-mutants-3.1.rst``.

Runs
====

The first clean ``make signoff`` of the new RTL (d452f02 after one flow
setting, below) failed two items: DET's ``electrical`` (one pin over its
limit) and ``record`` at both levels (the count of excepted endpoints moved).
Both were mended and the release is the second clean run, of dce6bad, from an
empty ``build/`` at 8 layout threads and 12 sign-off jobs. It took 63 min 27 s
(``runs/excerpts/2026-12-24-release-3.1-console.txt``). ``make handoff`` on
that build passed all 17 checks
(``runs/excerpts/2026-12-24-release-3.1-handoff.txt``). The merged GDS MD5s
are 11f665022dcda4d0c98e3df92c9cf3ae (DET) and
a9ee8372954c91f2213a7cc851fb25cc (top).

- Global route. The first build stopped at DET's global route with 322
  overflow markers against the stage's limit of 300. Release 3.0's commit,
  rebuilt on this machine, read 214 and the layout of the release again
  (+0.140 ns after one repair round). The markers lay in the east column by
  object_stats and object_out, and the router counted free tracks on every
  edge. A trial with the limit at 400 took three repair rounds to +0.180 ns
  and routed with no router or antenna violation, so the limit is 400
  (d452f02).
- Electrical. Sign-off read ``u_labeler.op_range[0]``'s Q at 305 fF (limit
  300) at the slow corner. The ECO's size-up pass took buffers and inverters
  only, and the repair leaves registers alone, so size-1 scan flops now join
  the pass (e49caea). A trial of the ECO passed sign-off's electrical check
  (19 of 19).
- Record. DET's excepted endpoints fell from 6,570 to 6,382, the recovery and
  removal checks of ``sts_data``'s 94 flops, and the top's rose from 1,960 to
  1,970 with the strip's three new flops. Both were renewed with ``--only
  exceptions --record`` (dce6bad).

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

.. list-table:: main figures, release 3.0 and 3.1 (sign-off)
   :header-rows: 1

   * - figure
     - release 3.0
     - release 3.1
   * - DET cells synthesized
     - 104,348
     - 104,295
   * - DET setup / hold
     - +0.177 / +0.068 ns
     - +0.254 / +0.072 ns
   * - DET worst port paths
     - +0.177 ns (``m_obj_tready`` in); outputs +0.225 ns
     - +0.261 ns (``m_obj_tready`` in); outputs +0.254 ns (``m_range_tdata[29]``)
   * - top setup / hold
     - +0.530 / +0.073 ns
     - +0.439 / +0.093 ns
   * - flat timing, setup (func, slow) / hold (fast)
     - +0.462 / +0.068 ns
     - +0.340 / +0.072 ns
   * - strip flops, behind a gate
     - 187 of 210
     - 187 of 213 (synthesized top, ``scripts/gate_count.py``)
   * - mutants by the design's own bench, DET / top (all, control)
     - 96.7% / 90%; 90% / 95%
     - 96.7% / 90%; 90% / 85%
   * - hand-off checks
     - 17 of 17
     - 17 of 17

.. list-table:: power configurations, sign-off power and ir (typical corner)
   :header-rows: 1

   * - window
     - DET mW
     - DET VDD_DET / VSS %
     - top mW
     - top VDD_DET / VSS / VDD_AO %
   * - workload
     - 183.63
     - 0.852 / 0.813
     - 183.93
     - 0.084 / 0.148 / 0.021
   * - BIST group 0
     - 70.50
     - 0.362 / 0.385
     - 70.74
     - 0.032 / 0.070 / 0.037
   * - BIST group 1
     - 70.25
     - 0.291 / 0.256
     - 70.49
     - 0.032 / 0.070 / 0.037
   * - BIST group 2
     - 59.52
     - 0.227 / 0.221
     - 59.76
     - 0.027 / 0.070 / 0.037
   * - idle, ENABLE set
     - 9.982
     - 0.167 / 0.216
     - 10.134
     - 0.005 / 0.036 / 0.018
   * - idle, ENABLE clear
     - 9.981
     - 0.167 / 0.216
     - 10.133
     - 0.005 / 0.036 / 0.018
   * - DET off, APB idle (top less ``u_det``: VDD_AO 0.152 mW)
     -
     -
     - 183.78
     - 0.084 / 0.148 / 0.018

Every window meets its target: idle DET draws 5.4% of the workload's power
(target 15%), the workload 183.6 mW is under release 2.0's 199.6 mW, BIST's
highest group 70.5 mW is under the workload's, every drop is within DET's
1.3% and the top's 0.3% share, and VDD_AO with DET off draws 0.152 mW, 23% of
release 2.0's 0.648 mW (target 60%). The average at 50 stacks a second,
enabled between stacks, is 76.9 mW (0.3855 of 183.63 plus 0.6145 of 9.98).
Against release 3.0, DET's workload rose by 1.9 mW (1.0%) and its idle by
1.1 mW. Both follow from a new layout of the same units; the power by unit
(``scripts/power_units.py``) was not run for 3.1.

What was not run
================

- ``make extra-drc-flat`` (the kit's whole deck on the merged GDS, about
  three hours), ``make density``, ``make power``, ``make timing-table``,
  ``make clock-report``, ``make idle-wake`` and the DET reset tree's
  crosstalk read were not run on release 3.1's build; their last figures are
  release 3.0's.
- ``make sim-scan-mutant`` (the answer to the top's survivor 20) was not run
  on 3.1's netlists.
- CI ran from a clean clone of baebf14 beside the release run (30 steps,
  2,233 s, ``runs/excerpts/2026-12-24-ci-3.1.txt``) and again alone from
  7594e13, which adds documents, records and pictures only (30 steps,
  1,959 s, ``runs/excerpts/2026-12-24-ci-3.1-head.txt``).

=========================
Release 3.0: make signoff
=========================

Release 3.0 is an all-layer revision of release 2.0 (2b8b2fc,
``runs/2026-12-23-release-2.0.rst``) whose clock gates stop the registers of an
idle DET and an idle strip. ``make signoff`` ran from a clean clone of commit
ed38f50 with an empty ``build/`` (THREADS = 8, sign-off with 12 jobs), starting
at 20:24:49 and taking 76 min 57 s, beside ``make ci`` from another clean clone of
the same commit (29 steps passed in 2,192 s, ``runs/excerpts/2026-12-23-ci-3.0.txt``).
The RTL is frozen at 1775600. The console summary is in
``runs/excerpts/2026-12-23-release-3.0-console.txt`` and the power
configurations' lines in ``-power.txt``. Commits after ed38f50 change documents,
records and pictures only.

A first clean run of 4e06815 was stopped after DET's whole run, which failed
only its ``record`` check: the figures of runs/signoff.csv were release
2.0's. They were renewed by sign-off's own ``--record`` on that build's bench,
size, placement, slack, exception, power and routing checks (commit b490cce),
the top's power set to its own 0.32 mW plus DET's 181.72 mW because sign-off
counts ``u_det`` only from DET's whole run. The second clean run is the release.
Its layouts are byte for byte the first run's (both GDS have the same MD5).

Results
=======

::

    mode     corner setup_wns  setup_tns  hold_wns   hold_tns
    func     slow       0.462      0.000     0.219      0.000
    func     fast       2.419      0.000     0.068      0.000
    detoff   slow       0.491      0.000     0.219      0.000
    detoff   fast       3.029      0.000     0.068      0.000
    shift    slow      24.204      0.000     0.219      0.000
    shift    fast      27.688      0.000     0.068      0.000
    hcfar_det: SIGNOFF PASS with the release bars (--release)
    hcfar: SIGNOFF PASS with the release bars (--release)
    hcfar_det_bist0: SIGNOFF PARTIAL (--only power,ir)
    hcfar_bist0: SIGNOFF PARTIAL (--only power,ir)
    hcfar_det_bist1: SIGNOFF PARTIAL (--only power,ir)
    hcfar_bist1: SIGNOFF PARTIAL (--only power,ir)
    hcfar_det_bist2: SIGNOFF PARTIAL (--only power,ir)
    hcfar_bist2: SIGNOFF PARTIAL (--only power,ir)
    hcfar_det_idle0: SIGNOFF PARTIAL (--only power,ir)
    hcfar_idle0: SIGNOFF PARTIAL (--only power,ir)
    hcfar_det_idle1: SIGNOFF PARTIAL (--only power,ir)
    hcfar_idle1: SIGNOFF PARTIAL (--only power,ir)
    hcfar_idle2: SIGNOFF PARTIAL (--only power,ir)
    build-hcfar_det: pass
    build-hcfar: pass
    flat-timing: pass
    sim-reset: pass
    sim-scan: pass
    poweroff-sim: pass
    sim-bist: pass
    rc=0
    build-hcfar_det        pass      437 s
    build-hcfar            pass       37 s

.. list-table:: main figures, release 2.0 and 3.0 (sign-off)
   :header-rows: 1

   * - figure
     - release 2.0
     - release 3.0
   * - DET cells synthesized
     - 103,046
     - 104,348
   * - DET flops behind a clock gate (final netlist, ``scripts/gate_count.py``)
     - 280 of 18,005 (1.6%)
     - 17,413 of 18,314 (95.1%), 49 gates
   * - strip flops behind a clock gate
     - 0 of 216
     - 187 of 216, 4 gates
   * - DET setup / hold
     - +0.124 / +0.047 ns
     - +0.177 / +0.068 ns
   * - DET worst port path
     - +0.124 ns (``m_obj_tready`` in); outputs +0.153 ns
     - +0.177 ns (``m_obj_tready`` in); outputs +0.225 ns
   * - top setup / hold
     - +0.540 / +0.065 ns
     - +0.530 / +0.073 ns
   * - DET power, workload
     - 199.6 mW
     - 181.7 mW
   * - DET power, idle with ENABLE set / clear (idle bench)
     - 131.0 / 131.0 mW
     - 8.9 / 8.9 mW (4.9% of the workload)
   * - BIST, highest group on DET
     - 186.6 mW
     - 69.5 mW (group 1), 38% of the workload
   * - VDD_AO with DET off and the APB idle (top less ``u_det``)
     - 0.648 mW
     - 0.166 mW (26%)
   * - DET aclk insertion mean / spread, slow (make clock-report)
     - 1.966 / 0.561 ns
     - 2.074 / 0.728 ns
   * - pclk insertion mean / spread, slow
     - 0.824 / 0.028 ns
     - 1.152 / 0.083 ns
   * - DET reset tree, nets flagged by the crosstalk estimate (place, tree, route, final)
     - 0, 0, 3, 1
     - 0, 0, 2, 1

.. list-table:: power configurations, sign-off power and ir (typical corner)
   :header-rows: 1

   * - window
     - DET mW
     - DET VDD_DET / VSS %
     - top mW
     - top VDD_DET / VSS / VDD_AO %
   * - workload
     - 181.72
     - 0.900 / 0.731
     - 182.04
     - 0.083 / 0.147 / 0.030
   * - BIST group 0
     - 69.40
     - 0.359 / 0.318
     - 69.66
     - 0.032 / 0.070 / 0.038
   * - BIST group 1
     - 69.55
     - 0.313 / 0.267
     - 69.80
     - 0.032 / 0.070 / 0.038
   * - BIST group 2
     - 58.63
     - 0.207 / 0.186
     - 58.89
     - 0.027 / 0.070 / 0.038
   * - idle, ENABLE set
     - 8.875
     - 0.174 / 0.098
     - 9.042
     - 0.004 / 0.039 / 0.027
   * - idle, ENABLE clear
     - 8.875
     - 0.174 / 0.098
     - 9.042
     - 0.004 / 0.039 / 0.027
   * - DET off, APB idle (top less ``u_det``: VDD_AO 0.166 mW, 0.648 at release 2.0)
     -
     -
     - 181.88
     - 0.083 / 0.147 / 0.027

The top's windows count ``u_det`` with DET's run of the same window as
``macro_mw``. The DET-off window counts it with DET's workload run, so its
VDD_DET and VSS drops are the workload's and only VDD_AO's figure is of the
window. Idle DET draws 4.9% of the workload's power against the 15% target,
and its average at 50 stacks a second, enabled between stacks, is 75.5 mW
against release 2.0's 157.5 mW.


Each gated branch's insertion against the free registers', slow corner
(``make clock-report``, ``branches.txt``): the largest gates' means lie within
0.12 ns of the free registers' 2.046 ns at DET (range_cfar 2.032, the labeler
2.034, peak_pick 2.029, object_stats 2.163, the object buffer 2.163), and the
strip's four gates within 0.07 ns of pclk's free registers (1.113 ns).

Power by unit, DET's workload (``scripts/power_units.py`` on sign-off's
instance tables, mW):

::

    unit                                           2.0          3.0   change
    u_range_cfar                                 43.22        42.47    -0.75
    clock tree                                   34.25        32.98    -1.27
    u_labeler                                    27.08        20.01    -7.07
    logic and buffers without a unit name        26.83        26.94    +0.11
    tile[3]                                      12.72        11.65    -1.06
    tile[2]                                      12.64        11.55    -1.09
    tile[0]                                      12.61        11.50    -1.10
    tile[1]                                      12.53        11.46    -1.06
    u_object_stats                                5.28         2.86    -2.41
    u_peak_pick                                   4.44         4.32    -0.12
    u_object_out                                  4.27         2.04    -2.23
    u_voxel_in                                    3.11         3.10    -0.01
    u_range_out                                   0.40         0.39    -0.01
    u_ctrl                                        0.21         0.21    +0.00
    clock gates                                   0.01         0.18    +0.18
    u_mbist                                       0.02         0.04    +0.02
    fill, decap, antenna                          0.00        -0.00    -0.00
    total                                       199.61       181.72   -17.89

Not run, or open
================

* The kit's whole deck on the merged GDS flat (``make extra-drc-flat``, about
  three hours) was not run on release 3.0's GDS. On release 1.3's it failed on
  16 off-grid Metal1 pin markers inside the kit's SRAM bit-line driver cell
  RM_IHPSG13_1P_BLDRV, which the requirements allow no waiver for
  (``runs/2026-12-23-extra-rules-flat.rst``).
* ``make power`` (about 80 minutes) and ``make timing-table`` were not run on
  release 3.0's builds.
* The crosstalk estimate flags one reset-tree net of the final layout.
* The current step after idle comes from the RTL's gate openings
  (``make idle-wake``) and sign-off's window powers, not from a time-resolved
  power analysis.

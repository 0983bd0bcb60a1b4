======================================================
Extra DRC rules and power on the layout of release 1.2
======================================================

Release 1.2's sign-off judges DET's DRC by the kit's main rules alone, because
a ``--release`` of over 10,000 cells leaves the extra rules out, and ``make
power`` was last run on release 1.1's layout. Release 1.3 keeps DET byte for
byte release 1.2's, so these runs on release 1.2's layout also stand for DET
in release 1.3. Every run below read a copy of the release 1.2 flow build
(ECO database MD5 ``fdb127e3...`` for DET and ``274672f6...`` for the top, as
in ``runs/2026-12-22-release-1.2.rst``) with the scripts and bench of
95f06b0. That commit changes only ``apb_regs`` and its documents since
release 1.2, and no run here reads the RTL. One job ran at a time, with four
threads or jobs.

Extra rules inside DET
======================

``signoff run signoff/hcfar_det_extra.toml --only drc -j 4`` with ``-D
build=build/flow/hcfar_det`` ran from 01:31 for 58 min 42 s, in
``build/so/det_extra``. It passed with no marker in any of the six extra rule
groups, nor in the main rules that run beside them
(``runs/excerpts/2026-12-23-det-extra-rules-1.2.txt``)::

    PASS  drc          3 of 3 items passed, 3518 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
    extra0: Number of DRC errors for maximum rule set: 0 ... completed in 3071.02 seconds

The GDS matched its database (no missing shape, no differing cell), and 862
rules ran. The spares, the reset tree and the macros moved inside the core
since release 1.1 therefore break none of the extra rules.

.. list-table:: extra rules inside DET
   :header-rows: 1

   * - layout
     - markers
     - time
   * - release 1.1 (49ff5a8)
     - 0
     - 9,135 s, on a loaded machine
   * - release 1.2 (fc3d56f)
     - 0
     - 3,518 s

Extra rules at the top
======================

``hcfar.toml`` sets ``decks.extra_rules`` itself and has no base file, and
sign-off refuses an included key set again to another value::

    SIGNOFF ERROR: signoff/tmp_try.toml: decks.extra_rules is already set, to another value, by an included file

``signoff/hcfar_extra.toml`` therefore includes the top's limits and repeats
only the views that drc reads (design, kit LEFs, files, DET and the SRAMs),
with the extra rules on. DET is a black box in it, taken on DET's own whole
run of the same GDS, whose report is given as ``det_report``. ``make
extra-drc-hcfar`` runs it, and ``make extra-drc-hcfar_det`` runs DET's, both
on the flow build in ``EXTRA_FLOW``. The top's run was::

    make extra-drc-hcfar SIGNOFF_CORES=4 EXTRA_FLOW=build/flow EXTRA_OUT=build/so/top_extra \
      EXTRA_DET_REPORT=<release 1.2 build>/signoff/hcfar_det/report.json

It ran from 02:30 for 515 s on the merged top GDS (the same file as the
hand-off's ``hcfar.gds``) and passed with no marker, in
``build/so/top_extra/hcfar`` (``runs/excerpts/2026-12-23-top-extra-rules-1.2.txt``)::

    PASS  drc          3 of 3 items passed, 514 s
            note: black boxes, not checked inside: hcfar_det (passed in <release 1.2 build>/signoff/hcfar_det/report.json)

Note that the top's whole sign-off runs the extra rules anyway, since the top
has 2,152 cells, and release 1.2's did so with the same result. DET's cell is
left out of the GDS that sign-off checks at the top (only its boundary and the
top's own shapes over it remain), so the merged GDS is never checked flat.
DET's inside is judged by the run above on the same file, and the top's run
judges the strip and the top's wiring. Shapes of the two levels that meet, such
as the top's TopMetal1 trunks over DET and DET's own straps, are checked
together by neither run.

Power of every bench run
========================

``make power`` ran on the copy of the release 1.2 build (``POWER_FLOW=build/flow``,
``POWER_THREADS=4``, ``POWER_JOBS=2``), in ``build/power``, and all 12 runs
were measured (``runs/excerpts/2026-12-23-power-1.2.txt``)::

    highest VDD_DET: workload 164.678 mW
    highest VDD_AO: workload 0.590 mW
    power: all 12 runs measured

The run was stopped once at 03:18, after 39 minutes with seven runs
simulated, to take the workload and bist figures first. Make then wrote both
levels' netlists again from the unchanged ECO databases, so the remaining
runs were made by the same make rules with those netlists marked old
(``make -o``), followed by the report step of ``make power``. The
simulations of the first start were kept. The whole took about 70 minutes
(02:39 to 03:51).

.. list-table:: power by supply, typical corner, average over each run (mW)
   :header-rows: 1

   * - run
     - aclk cycles
     - VDD_DET 1.1
     - VDD_DET 1.2
     - VDD_AO 1.1
     - VDD_AO 1.2
   * - workload
     - 31,897
     - 158.94
     - 164.68
     - 0.581
     - 0.590
   * - cfar
     - 90,061
     - 105.50
     - 113.27
     - 0.478
     - 0.465
   * - clutter
     - 95,512
     - 104.30
     - 112.01
     - 0.495
     - 0.481
   * - labeler
     - 185,474
     - 99.80
     - 107.75
     - 0.421
     - 0.406
   * - overflow
     - 27,045
     - 86.74
     - 94.72
     - 0.429
     - 0.413
   * - backpressure
     - 160,508
     - 121.26
     - 127.96
     - 0.533
     - 0.532
   * - frame
     - 79,134
     - 94.22
     - 102.25
     - 0.444
     - 0.427
   * - bist
     - 34,130
     - 148.65
     - 156.55
     - 0.439
     - 0.410
   * - areset
     - 155,786
     - 117.00
     - 123.90
     - 0.499
     - 0.496
   * - preset
     - 175,662
     - 108.39
     - 115.50
     - 0.484
     - 0.479
   * - power
     - 80,527
     - 152.97
     - 158.85
     - 0.571
     - 0.579
   * - reconfig
     - 112,294
     - 128.12
     - 135.07
     - 0.491
     - 0.486

Every run draws 3.6% to 9.2% more on VDD_DET than on release 1.1's layout
(workload +5.7 mW), in line with sign-off's rise of DET's workload power from
195.6 to 201.7 mW, because the clock tree is now built from buf_4 up and the
ECO sized small drivers up. The workload run is still the highest on both
rails, so the drop target at 1.25 times the workload still stands on the
highest run average.

Not run
=======

Density was not checked at either level. The SRAMs stay black boxes in DRC,
as in every run. The merged GDS was not checked flat with DET's layout in
place, which no sign-off configuration can ask for, because a hardened block
is a black box at the top. The BIST window's power was not measured again.
The new make targets were not seen failing on a bad input. They pass on
sign-off's verdict through the same ``signoff_run`` rule as CI's steps.

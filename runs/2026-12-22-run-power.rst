=============================
Power of every bench run
=============================

The static drop target is set at 1.25 times the power of the workload run, so
the workload must be the run that draws most, or the target must use the run
that does. ``make power`` measures every run of ``hcfar_tb`` by supply. Each
run is simulated on both levels' netlists after the ECO, in four states and
without delays, with the activity of every net under ``hcfar_tb.dut`` dumped
for the whole run. Each level's power is then taken from its own ECO database
and extracted parasitics at the typical corner, with each dumped net's
activity given to every pin on it. VDD_DET is all of ``hcfar_det``, and
VDD_AO is every cell of ``hcfar`` but ``u_det``. Figures are averages over
the whole run, from time 0 to the bench's end, as sign-off takes its power.

The run used the scripts and the bench of commit 8304709, exported clean,
on the ECO databases of the layout at 6b3a695 (DET's ECO stage stamped
``fa2bc879...``, the top's ``2dd725e9...``), two runs at a time with four
threads each. It took 79 minutes on a machine loaded by other work. Every pin
of both levels took its activity from the dump, 442,263 in DET and 6,314 at
the top, the same counts as sign-off's power check.

Results
=======

.. list-table:: power by supply, typical corner, average over each run (8304709 on 6b3a695)
   :header-rows: 1

   * - run
     - aclk cycles
     - VDD_DET mW
     - VDD_AO mW
   * - workload
     - 31,897
     - 155.52
     - 0.548
   * - cfar
     - 90,061
     - 104.62
     - 0.446
   * - clutter
     - 95,512
     - 103.40
     - 0.464
   * - labeler
     - 185,474
     - 99.15
     - 0.391
   * - overflow
     - 27,045
     - 85.93
     - 0.399
   * - backpressure
     - 160,508
     - 118.96
     - 0.501
   * - frame
     - 79,134
     - 93.63
     - 0.413
   * - bist
     - 34,130
     - 147.98
     - 0.413
   * - areset
     - not measured (the bench fails on these netlists)
     -
     -
   * - preset
     - 175,662
     - 106.60
     - 0.453
   * - power
     - 80,527
     - 149.74
     - 0.538
   * - reconfig
     - 112,294
     - 126.21
     - 0.460

Averaged over each run, the workload run is the highest on both rails::

    highest VDD_DET: workload 155.516 mW
    highest VDD_AO: workload 0.548 mW
    power: 1 of the runs could not be measured

The ``power`` run (96% of the workload on VDD_DET) runs the workload case
twice around a power-down, and ``bist`` (95%) runs a small stack, two BIST
runs and the small stack again. Both count DET's clock tree through the time
when the bench's load switch is off, because the bench cuts neither DET's
supply nor its clock in simulation, so their figures are high rather than low.

The BIST window
---------------

A whole-run average hides what a run does in part of its time, and the bist
run spends most of its time in BIST. A window from 56 to 212 us of that run,
which holds its two BIST runs and no stream, was measured as the difference
of two dumps of the run that start at those two times (``run_power.py
activity --minus``), with the same power sessions:

.. list-table:: bist run, 56 to 212 us (19,888 aclk cycles), typical corner
   :header-rows: 1

   * - part
     - VDD_DET mW
     - of which macros mW
     - of which registers mW
     - VDD_AO mW
   * - BIST window
     - 228.40
     - 142.86
     - 52.33
     - 0.427
   * - workload run, for comparison
     - 155.52
     - 26.27
     - 74.34
     - 0.548

BIST reads or writes all 18 macros in every cycle, where the workload
touches the line buffer once a pixel, so the macros take 5.4 times as much.
BIST is therefore the highest sustained power of the block on VDD_DET, 1.47
times the workload run. With sign-off's weighting of the registers (below) it
is about 254.6 mW, or 212 mA at 1.2 V, against 192.2 mW for the workload.

The specification sets the static drop target on the workload, and sign-off's
drop checks ran at 192.2 mW. Static drop scales with current, so at 1.25
times BIST's 254.6 mW the drops measured at 6b3a695 would add up to 0.45% on
VDD_DET (DET 0.31%, top 0.13%) and 0.65% on VSS, still within the 2% limit.
VDD_AO draws less in BIST than in the workload. The other runs were not
searched for windows of their own. The integration notes give the BIST current
for the chip's supply.

The areset run
--------------

The ``areset`` run fails on these netlists::

    ERROR 918479.544 ns: 3.1 ns aresetn pulse at the cut trailer in test_mode: STATUS.DRAINED: register 020 reads 00000000, expected 00000001 under mask 00000001
    BENCH FAIL areset: watchdog (beats taken 75849, range words 18426, object beats 4467)

That is the fault of the strip's ``aresetn`` view in ``test_mode`` that
b1f0686 fixed in the RTL (``runs/2026-12-22-rtl-fixes.rst``). The layout at
6b3a695 was built from the RTL of 22908d2, before the fix, and the bench's
check of a short pulse came later (2cd4cea). So ``make power`` fails, as it
must when a run cannot be measured, until the layout is rebuilt from the
present RTL. Taken from its dump anyway, the failing run averages 111.63 mW on
VDD_DET and 0.465 mW on VDD_AO over 158,082 cycles, most of it stalled
behind the fault for the watchdog's 300 us. These figures are not in the
table.

Comparison with sign-off
========================

Sign-off's power check gave 192.2 mW for DET on the workload run at 6b3a695
(``runs/2026-12-21-second-pass.rst``), against 155.5 mW here on the same run,
the same activity and the same layout. The difference lies entirely in the
scan flops' internal power:

.. list-table:: DET on the workload run, mW at the typical corner
   :header-rows: 1

   * - group
     - sign-off (OpenSTA)
     - here (layout tool)
   * - sequential
     - 111.55
     - 74.34
   * - combinational
     - 26.09
     - 26.1
   * - clock
     - 28.31
     - 28.8
   * - macros
     - 26.27
     - 26.27
   * - total
     - 192.21
     - 155.52

The 17,682 ``sg13g2_sdfrbpq_1`` flops take 110.47 mW in sign-off's instance
table and 73.61 mW here. For one of them, ``u_range_cfar.g0_step[0]``, the
pin activities match sign-off's exactly (CLK 2.550e8 and D and Q 1.228e8
transitions a second, SCD 5.73e7, SCE held at 0, RESET_B at 1), and the same
pin activities on the same netlist, SPEF and Liberty give 10.71 uW of internal
power in OpenSTA (sta 3.1.0) and 7.68 uW in the layout tool. The Liberty files
make no difference (the kit's copy and the flow platform's give 7.679 and
7.682 uW), nor do the parasitics (sign-off's own SPEF gives 7.681 uW). Setting
each pin's activity to zero in turn shows that the gap sits in the energy
charged to the CLK and D transitions: OpenSTA charges 5.86 and 3.70 uW to
them, the layout tool 4.06 and 2.47 uW, a ratio of about 1.45 for both. These
two pins carry conditional internal-power groups (``when`` on D, Q, SCE and
RESET_B) beside one group without a condition. The ratio is what one gets if
OpenSTA adds the unconditioned group on top of the conditional ones, while the
layout tool applies it only in the states that no condition covers (D unlike
Q, about half the time here). We have not confirmed that in either tool's
source.

Sign-off's figure is therefore the higher of the two, and the static drop
checks used it. Weighting every run's register power by sign-off's 1.5
(111.55 over 74.34) keeps the order of the run averages: the workload
192.7 mW, ``power`` 186.2 mW, ``bist`` 173.7 mW. The BIST window becomes
228.40 + 0.5 x 52.33 = 254.6 mW. On VDD_AO sign-off gave
0.75 mW for the strip (193.0 mW for the top less DET's 192.2 mW), against
0.548 mW here; the same weighting of the strip's registers accounts for
0.11 mW of the 0.20 mW, and the rest was not followed up.

Seen to fail
============

The check fails whenever a run cannot be measured, and it did so on the
areset run above (``make power`` exit 2, with the run listed as not measured
and every other run still reported). On deliberately damaged dumps of the
workload run in ``build/power/bad``, the activity step refused one cut at a
line boundary (``ends inside hcfar_tb/dut/u_det``) and one cut inside a line
(``unread net line``), so that a truncated dump cannot leave pins silently
without activity.

Not checked
===========

Only the typical corner was run. Glitch power is left out, since the
simulation has no delays, and so are transitions into and out of unknown
values. Unknown values take 3.4% of DET's net time in the workload run, and
about 380 nets of the labeler, the object output and the range output stay
unknown for more than half of it. Each figure is an average over its
run, so a burst shorter than a run is averaged with the rest of it. The
layout tool's power was not checked against a third tool.

Rerun on the layout of release 1.1
==================================

``make power`` ran again on the ECO databases of commit 49ff5a8, whose
databases are the same as those of the release commit e944654 (DET's ECO
database is byte for byte the one that the release build made, and so is the
top's), two runs at a time with three threads each, from 07:08 to 09:09. All
12 runs were measured this time, ``areset`` included:

.. list-table:: power by supply, typical corner, average over each run (49ff5a8)
   :header-rows: 1

   * - run
     - aclk cycles
     - VDD_DET mW
     - VDD_AO mW
   * - workload
     - 31,897
     - 158.94
     - 0.581
   * - cfar
     - 90,061
     - 105.50
     - 0.478
   * - clutter
     - 95,512
     - 104.30
     - 0.495
   * - labeler
     - 185,474
     - 99.80
     - 0.421
   * - overflow
     - 27,045
     - 86.74
     - 0.429
   * - backpressure
     - 160,508
     - 121.26
     - 0.533
   * - frame
     - 79,134
     - 94.22
     - 0.444
   * - bist
     - 34,130
     - 148.65
     - 0.439
   * - areset
     - 155,786
     - 117.00
     - 0.499
   * - preset
     - 175,662
     - 108.39
     - 0.484
   * - power
     - 80,527
     - 152.97
     - 0.571
   * - reconfig
     - 112,294
     - 128.12
     - 0.491

The workload run is the highest on both rails (``workload against the highest
on VDD_DET: 1.000``, and on VDD_AO likewise), so the drop target at 1.25 times
the workload stands on the highest run average. The BIST window above was not
measured again.

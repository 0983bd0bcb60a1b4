=================================================
Idle bench, BIST cut by aresetn and power-up
=================================================

Release 3.0 stops the clocks of an idle DET, so it needs activity of an idle
DET for sign-off's power, and it needs a stack checked after the two events
in which a register without reset behind a closed gate keeps a stale value
(review findings S1 and S2). The top bench is locked and has no idle run, and
sign-off takes a power workload only from a run of the configuration's own
bench. So we wrote a new bench, ``tb/hcfar_idle_tb.sv``, from the
specification and the interface document (Register map, Access rules, Where
requests meet), with design files of its own for both levels and four power
configurations. Everything here ran on release 2.0's RTL and layouts, so the
figures below are the "before" figures of idle power.

The bench
=========

The bench holds the whole top as ``dut`` and checks every range word and
object beat against the reference model's cases in ``tests/cases``, read by
the top bench's own case reader (``hcfar_tb_cases.svh``, included unchanged).
After each stack it checks IRQ_STATUS.STACK_DONE, OBJECTS, OVERFLOW and the
stack bits of STATUS. The reader fills the top bench's case record, so the
bench repeats that record's declaration (20 lines). The streams take every
beat at once (TREADY high on both outputs).

.. list-table:: runs of ``hcfar_idle_tb``
   :header-rows: 1
   :widths: 14 86

   * - run
     - sequence
   * - ``test=idle``
     - Power-up, then a stack of ``small`` (2 rows). Then 24 us with
       CTRL.ENABLE set, no beat offered and no APB access, a second stack of
       ``small``, ENABLE cleared and DRAINED read, then 24 us with ENABLE
       clear, again with no beat and no access. ``bright`` (4 rows, another
       configuration) is then configured, enabled and checked. During a hold
       no stream may move, and IRQ_STATUS must read 0 after it. Each power
       window is the hold less 2 us at each end, printed as the figures
       ``idle_enabled_from_ns``, ``idle_enabled_to_ns``,
       ``idle_disabled_from_ns`` and ``idle_disabled_to_ns``.
   * - ``test=bist_cut``
     - Power-up and a BIST start, then aresetn for 10 aclk cycles 100 us
       after the start write, when group 1 (tiles 1 and 2) is in mid-march.
       DRAINED must come back, with BIST_DONE clear and BIST_FAIL all ones.
       Then a stack of ``small``, checked.
   * - ``test=power_up``
     - A stack of ``small`` right after the first power-up. Then a BIST
       start and presetn 100 us after it, which turns DET off at once
       (POWER_STATE OFF, STATUS 0x1, BIST_FAIL 0), the load switch's
       power-up sequence again, and a stack of ``small``, checked.

``make sim-idle`` (``mk/idle.mk``) runs the three in the simulator,
four-state from an unknown start as after a real power-up. Sign-off runs them
in Verilator from a zero start, as the bench of ``designs/hcfar_idle.json``
and ``designs/hcfar_det_idle.json``. These two are the levels' own design
files with this bench in place of the locked one. ``make idle-designs``
fails when anything else in them differs from the level's file.

Runs on release 2.0
===================

.. list-table:: bench runs on the RTL of 2b8b2fc
   :header-rows: 1
   :widths: 30 14 56

   * - run
     - result
     - time
   * - ``make sim-idle``, simulator
     - all 3 pass
     - 1 to 2 s a run (232.6, 152.4 and 205.4 us simulated)
   * - sign-off ``--only design,bench`` of ``hcfar_det_idle0`` (Verilator)
     - 14 of 14 and 6 of 6 items
     - 28.5 s for the bench check, its build included

The idle run's windows, identical in both simulators:

.. list-table:: idle windows of ``test=idle``
   :header-rows: 1
   :widths: 30 22 22 26

   * - window
     - hold (ns)
     - power window (ns)
     - DET
   * - ``enabled`` (idle0)
     - 51,429 to 75,429
     - 53,429 to 73,429
     - ENABLE set, no beat offered
   * - ``disabled`` (idle1)
     - 125,759 to 149,759
     - 127,759 to 147,759
     - ENABLE clear, drained

Power configurations
====================

``signoff/hcfar_det_idle.base.toml`` and ``signoff/hcfar_idle.base.toml``
name the idle design files and otherwise repeat what power and ir read from
the levels' own configurations (limits, kit views, build folder, files,
modes, macros). They do not include the levels' configurations, because an
included design file can't be replaced. ``hcfar_det_idle0``, ``hcfar_det_idle1``,
``hcfar_idle0`` and ``hcfar_idle1`` add the window by its figures, so the
window follows the run if the gated RTL moves it. With the names in
``SIGNOFF_EXTRA`` the top runs take DET's run of the same window as
``macro_mw``, as the BIST group runs do (``scripts/det_power_config.py``).

We ran DET's two configurations on the development build, whose DET and top
layouts are byte for byte release 2.0's (``final.def`` and ``synth.v`` have
the same MD5 as release 2.0's build folder), through copies under ``build/``
that point ``build`` there::

    signoff run build/configs/hcfar_det_idle0.toml -j 2 --out build/so_idle0 --only power,ir
    PASS  power        3 of 3 items passed, 349 s
            note: activity is counted from 53429 to 73429 ns of the run's 232618
    PASS  ir           2 of 2 items passed, 816 s
    figures: power_mw=130.96
    SIGNOFF PARTIAL hcfar_det (not signed off): 2 passed; ...

.. list-table:: DET's idle power on release 2.0 (typical corner, sign-off)
   :header-rows: 1
   :widths: 26 16 16 16 26

   * - run
     - power
     - of the workload
     - clock
     - drop (VDD_DET, VSS)
   * - workload (release 2.0's sign-off)
     - 199.6 mW
     - 100%
     -
     - 0.83%, 0.71%
   * - idle0, ENABLE set
     - 130.96 mW
     - 65.6%
     - 34.26 mW
     - 0.571%, 0.489%
   * - idle1, ENABLE clear
     - 130.95 mW
     - 65.6%
     - 34.26 mW
     - 0.571%, 0.489%

Both windows draw the same, because every flop outside det_ctrl's three gates
takes aclk in every cycle whether DET is enabled or not. Sign-off puts
96.7 mW on the flops and 34.3 mW on the clock network, and almost nothing on
combinational logic (0.013 mW) or the SRAMs (0.007 mW). The target of release 3.0 is 15% of
the workload, 29.9 mW. By the instance names in sign-off's instance table:

.. list-table:: DET's power by unit, release 2.0 (mW)
   :header-rows: 1
   :widths: 34 22 22 22

   * - unit
     - workload
     - idle0
     - idle1
   * - line-buffer tiles (4)
     - 50.50
     - 21.35
     - 21.35
   * - range_cfar
     - 43.22
     - 29.66
     - 29.66
   * - clock buffers
     - 33.34
     - 33.35
     - 33.35
   * - labeler
     - 27.08
     - 29.67
     - 29.67
   * - object_stats
     - 5.28
     - 4.50
     - 4.50
   * - object_out
     - 4.27
     - 4.62
     - 4.62
   * - peak_pick
     - 4.44
     - 4.24
     - 4.24
   * - voxel_in
     - 3.11
     - 2.08
     - 2.08
   * - range_out, det_ctrl, mbist
     - 0.64
     - 0.57
     - 0.57
   * - cells without a unit in their name
     - 27.74
     - 0.92
     - 0.92

The top's two configurations ran the same way, on release 2.0's top layout
with DET counted as ``macro_mw`` from DET's run of the same window
(``scripts/det_power_config.py`` on ``build/so_idle0`` and ``build/so_idle1``),
in 26 s for power and 31 s for ir each. Both read 131.6 mW (200.41 mW in
release 2.0's workload), of which 0.65 mW is the top's own cells, and drops
of 0.060% on VDD_DET, 0.088% on VDD_AO and 0.182% on VSS against the top's
0.3% share. Sign-off notes that DET's power there is only what
``macro_mw`` states, so these are estimates, as in the BIST group runs.

Checks seen failing
===================

Every run of the bench was seen to fail on a bad input:

* A copy of the ``small`` case under ``build/bad_cases`` with one range word
  changed (row 0, pixel 20, ``08a420fa0`` to ``08a420fa1``), run with
  ``make sim-idle IDLE_CASES=build/bad_cases``: ``idle`` failed with 2 errors,
  ``bist_cut`` with 1 and ``power_up`` with 2, each at that word
  (``range map word 20: got 8a420fa0 ..., model 8a420fa1``). The same copy
  through sign-off's bench check, from a copy of ``designs/hcfar_det_idle.json``
  under ``build/`` whose runs add ``+cases=build/bad_cases``, failed all three
  runs in Verilator (``FAIL  bench  0 of 3 items passed``).
* Finding S1 itself, in a copy of the RTL under ``build/s1_rtl`` whose
  512x64 wrapper loads its BIST command registers only while a command is on
  its bus or in the cycle after, from a busy flag with DET's reset, and gives
  the registers no reset (``make sim-idle RTL_DIR=build/s1_rtl``). All three
  runs failed. ``bist_cut``'s stack read ``81802ffd`` for every word from
  word 12 on, the BIST data of the cut march (1,029 mismatches), and
  ``idle`` and ``power_up`` read unknown range words from the first stack on,
  because the registers start unknown and no gate opens before BIST. From
  Verilator's zero start only ``bist_cut`` and the second half of
  ``power_up`` would see it, which is why ``make sim-idle`` starts unknown.
* ``make idle-designs`` with an extra RTL file in a working copy of
  ``designs/hcfar_idle.json``: ``designs/hcfar_idle.json differs from its
  level beside the bench``, exit 2.

Not done
========

The bench did not run on the gated RTL, which was not on main. Its netlist
simulations (sign-off's gatesim, from all ones and random starts) did not
run, since the idle configurations run only power and ir, and neither did
the whole ``make signoff`` with the four configurations in it. The Makefile
reads each include by name, so ``mk/idle.mk`` takes effect only when
``include mk/idle.mk`` is added to it, and the four configurations run in
``make signoff`` only when ``SIGNOFF_EXTRA`` names them.
The bench offers each stack at full rate with both outputs always ready, and
it has no window at the top with DET off, which the strip's idle figure needs.

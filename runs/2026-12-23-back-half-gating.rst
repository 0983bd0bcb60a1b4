========================================================
Clock gates of the labeler, statistics and object output
========================================================

The back half of DET (labeler, object_stats, object_out) now has four gates,
each a ``clock_gate`` whose ``test_en`` is DET's ``scan_en``. Every enable is
built from registers that have DET's reset and from the unit's input valids,
and it is the OR of every condition that loads a register behind the gate. The
SRAM wrappers inside the labeler and object_stats stay on aclk here, and their
own read and BIST gates are not part of this change.

Gates
=====

Flop counts are from a synthesis of the RTL of commit 3aa2771 (``make synth
LEVEL=hcfar_det THREADS=2``, 102,899 cells, 17,936 flops), counted by the
clock net of each flop. Open shares are from the probe below, over the cycles
of the locked bench's workload run after reset (31,679 cycles, a 14-row stack).

.. list-table::
   :header-rows: 1
   :widths: 22 30 8 28 12

   * - gate
     - registers
     - flops
     - enable
     - open in workload
   * - ``u_labeler.u_unit_gate``
     - every labeler register except the two label sets below
     - 4,284
     - ``pix_valid || stack_cut || !lab_idle``
     - 92.65%
   * - ``u_labeler.u_row_gate``
     - ``written_prev``, ``retiring``
     - 1,024
     - ``stack_start || retire_start``
     - 0.05%
   * - ``u_object_stats.u_unit_gate``
     - every object_stats register (queue, engine, tags, macro controls,
       step addresses, accumulator)
     - 471
     - ``op_valid || ret_valid || !stats_idle``
     - 63.62%
   * - ``u_object_out.u_buffer_gate``
     - record buffer (``buffer_data``, ``buffer_trailer``, head, tail,
       count, ``reserved``), ``phase``, ``records_seen``,
       ``trailer_objects``
     - 511
     - ``rec_reserve || rec_valid || buffer_count != 0``
     - 9.59%

The three units keep 331 flops on aclk, all in object_out: the ``m_obj_`` output
and skid registers (260), which launch ``m_obj_tdata``, ``m_obj_tvalid`` and
``m_obj_tlast`` or capture ``m_obj_tready`` on their release 2.0 branch, and
the stack status registers ``stack_done`` and ``done_*`` (71), which load on
the ``m_obj_tready`` handshake. The wrappers' 461 flops (label store 55,
parent table 58, four statistics wrappers 87 each) are counted with the
wrappers.

How each enable covers its loads
================================

In the labeler, ``lab_idle`` is high only in S_IDLE with the input queue, the
compare and decision stages, the statistics operation register, the cut count
and the outstanding trailer all empty. With it high, only an offered pixel
(``pix_valid``) or ``stack_cut`` can load a register. The finds, the label-store
reader, port B, the label-set update and the retirement scan all stop before
``lab_idle`` rises, and the assertion ``gate_closes_quiet`` holds this in every
bench run. The free-label search may stop with ``free_settle`` not yet zero,
which does no harm because ``stack_start`` restarts it. ``written_prev`` and
``retiring`` load only on ``stack_start``, ``row_step`` and ``final_step``,
which is the row gate's enable (``retire_start`` is ``row_step || final_step``).

In object_stats, every register loads on an accepted operation, a retirement
request or while the engine, the queue or a tag is busy, which is
``!stats_idle``. A macro access or a pixel load is always followed by work that
keeps ``stats_idle`` low, and the assertion ``gate_open_after_access`` holds
this. ``st_addr`` is loaded in every open cycle but is used only with
``st_men``.

In object_out, the buffer loads on ``rec_valid``, the reservation count on
``rec_reserve`` and ``rec_valid``, and the head, count and ``phase`` only when
a record waits (``buffer_count != 0``).

Reset, power-up, scan and BIST
==============================

During DET's reset every enable term is low, so all four gates are closed, and
the registers with a reset behind them are cleared asynchronously. At power-up
the latch in each gate takes the known enable in the first low phase of aclk
once reset is asserted. The registers without a reset stay unknown until
their first load, as they did on the free clock, and each is loaded before a
reset valid lets it be used. The registers that drive macro operation pins
(``ls_men``, ``ls_wen``, ``pa_tag0.valid``, ``pb_wen``, ``st_men``,
``st_wen``) and every register in the enables have DET's reset, so none can
hold a macro access or open a gate from an unknown. In scan shift
``scan_en`` opens every gate, and in capture the gates follow their enables.
During BIST the three units are idle and their gates stay closed, while the
wrappers run on aclk.

Runs
====

``signoff run signoff/hcfar_det.toml -j 2 --only lock,design,bench,coverage``
passed design, bench (15 of 15) and coverage (lines 98.5%, branches 98.2% by
the design's own bench), with ``bench_cycles_per_kpixel`` 4,000. The same run
of ``signoff/hcfar.toml`` passed (bench 16 of 16). Lock reads N/A in this
checkout, which has no lock copy beside it, so the 140 locked files were
compared byte for byte with the lock copy directly: 139 are equal, and
``tb/pending`` is in the lock copy but not in the repository.

``--only mutants`` on ``signoff/hcfar_det.toml`` (515 s) passed: 90.0% of all
30 mutants and 95.0% of the 20 control mutants by the design's own bench. The
survivors are release 2.0's (20, a wrapper's ``bist_even``, and 99, in
``peak_pick``'s ``res_down``). One draw touched a gate: mutant 13 held the
SCE pin of ``u_object_stats.u_unit_gate`` at 0, which sign-off set aside by
rule as a change in scan mode and drew again. No counted mutant lies on a gate
enable.

The probe ``tb/hcfar_tb_gate_probe.sv`` was bound into a copy of the locked
bench outside sign-off, built with the simulator command line of sign-off's
bench build plus the probe file, and run with the same plusargs (seed 1). It counts each gate's open cycles over the run and
over the cycles in which det_ctrl's ``quiet`` is high (every unit idle for
four cycles). All twelve runs passed, and no gate was open in any quiet cycle:

.. list-table::
   :header-rows: 1

   * - run
     - quiet cycles
     - labeler
     - row end
     - statistics
     - object buffer
   * - workload
     - 236
     - 92.65%
     - 0.05%
     - 63.62%
     - 9.59%
   * - power
     - 492
     - 91.51%
     - 0.05%
     - 58.65%
     - 8.55%
   * - reconfig
     - 1,289
     - 89.29%
     - 0.05%
     - 47.54%
     - 14.25%
   * - bist
     - 62,205
     - 11.33%
     - 0.01%
     - 0.44%
     - 0.04%

The power and reconfig runs have no idle stretch near 20 us, so they show only
that the gates are closed in the short drained spells they contain.

Checks seen failing
===================

Each check was run once on a copy of the RTL with a fault, in the same probe
bench:

* ``lab_idle`` without its ``state == S_IDLE`` term: ``gate_closes_quiet``
  fails in the workload run (244.0 us) and in reconfig. With that assertion
  turned into a cover, the probe reports ``lab_idle with pa_tag`` and
  ``retire_busy``, and the frozen find then fails ``find_step_read``.
* ``stats_idle`` without its ``tag0`` term: ``gate_open_after_access`` fails in
  the workload run (51.3 us) and in reconfig.
* The labeler's enable without ``pix_valid``: the workload and reconfig runs
  end with BENCH FAIL.

Not done
========

The enables' timing against the gates' earlier clock has not been run
through layout. A stuck-open enable term still changes no output, so such a
mutant would survive if drawn. The labeler's ``written_cur`` and ``is_root``
(1,024 flops) load only on a label-set update, but they stay behind the unit
gate to keep the enable terms few.

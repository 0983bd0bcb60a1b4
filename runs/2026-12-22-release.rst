===========================
Release 1.0: make signoff
===========================

``make signoff`` and then ``make handoff`` ran from a clean clone of commit
7ec2f7e with an empty ``build/`` (THREADS = 8, sign-off with 8 jobs), starting
at 02:45:41 and taking 100 min 19 s and 1 min 26 s. The RTL is b1f0686 and the
floorplan the one of ``runs/2026-12-22-floorplan.rst`` (fpC). The console
summary is in ``runs/excerpts/2026-12-22-release-console.txt`` and each level's
sign-off lines in ``runs/excerpts/2026-12-22-release-hcfar_det.txt`` and
``-hcfar.txt``.

.. list-table:: steps
   :header-rows: 1

   * - step
     - result
     - time
   * - build of hcfar_det to GDS with the ECO, views, IR estimate
     - pass
     - 488 s
   * - build of hcfar
     - pass
     - 69 s
   * - whole sign-off of hcfar_det
     - SIGNOFF FAIL: 26 passed, ``record`` failed, ``slack`` open
     - 3,587 s
   * - whole sign-off of hcfar
     - SIGNOFF FAIL: 27 passed, ``slack``, ``levels`` and ``record`` failed
     - 1,688 s
   * - flat timing
     - FAIL: func at the slow corner, -0.063 ns (TNS -0.140 ns)
     - 53 s
   * - four-state reset simulation
     - pass
     - 20 s
   * - scan shift through all 17 chains
     - pass
     - 21 s
   * - power-off simulation
     - pass
     - 33 s
   * - BIST on the final netlists, with a held bit in each macro type
     - pass
     - 61 s
   * - hand-off package
     - 15 of 17 checks pass; ``pins`` and ``lef`` fail
     - 86 s

What failed
-----------

*DET's output budget on four record outputs.* Sign-off reads
``m_obj_tdata[10]`` and three more short of DET's 4.5 ns output budget::

    fail output_setup/func/slow_1p08V_125C: -0.05793 ns (at least 0),
         u_object_out.m_obj_tdata[10]$_DFFE_PN0P_/Q to m_obj_tdata[10];
         4 of 280 endpoints miss, by 0.09115 ns in all

The registers stand up to 950 um north of their pins, beside the statistics
logic that loads them, and the flow's own extraction reads the same paths at
+0.09 ns, where sign-off's 1.12 times the wire capacitance costs them about
0.15 ns more. The row was in ``signoff/pending`` before the run, so ``slack``
stands open. Flat timing, which reads DET's sign-off parasitics, misses on the
same ports by about as much (-0.063 ns); the top's own run, on DET's timing
view from the flow's extraction, meets them.

*The top's scan output.* ``scan_out[14]``, held to the stream budgets in func
mode, misses by 0.0013 ns::

    fail output_setup/func/slow_1p08V_125C: -0.001337 ns (at least 0),
         u_det/scan_out[14] to scan_out[14]; 1 of 219 endpoints miss

It was not in ``signoff/pending`` and failed the top's ``slack``; it is listed
now. The top's ``levels`` check failed because DET's report says FAIL.

*Recorded figures.* Both levels' ``record`` checks failed because the
floorplan change moved the figures that ``runs/signoff.csv`` held (die area
9.10 to 7.31 mm² at DET and 9.98 to 8.10 mm² at the top, setup slack, wire
length). They were renewed after the run with sign-off's own ``--record`` on
the released build (``--only size,placement,slack,routing`` at DET, and
``size,placement,slack,routing,exceptions,constrained`` at the top), and the
file is committed.

*The hand-off pin order.* The top's abstract and DEF hold five VDD_AO pin
shapes on the south edge where the pin order has four taps: the grid leaves a
28 x 1.6 um pin of the net itself at the die edge under the west-most VDD_AO
tap. It lies inside that tap's pad, and sign-off's grid and LVS checks pass,
but the hand-off's own checks of the pins and the abstract fail on it.

What passed
-----------

DET: design, size, placement, bench, structure, antenna, grid, crossings,
coverage (98.8% lines, 98.6% branches), equivalence, parasitics, electrical,
corners, macros, exceptions, clocks (port registers within 0.133 ns of the
mean), constrained, sdc, gatesim with BIST, power (195.6 mW on the workload),
routing, mutants (86.7%, control 95%), ir, drc by the kit's main rules, lvs.
Setup inside DET is +0.197 ns at the slow corner and hold +0.041 ns at the
fast corner.

Top: every check but slack, levels and record, including the goal
``die_area_um2`` (8.10e6 um2 against at most 8.35e6), drc with the kit's extra
rules (DET as a black box), lvs and ir. Hold is +0.088 ns.

.. list-table:: static drop at the workload's power (DET 195.6 mW)
   :header-rows: 1

   * - source
     - VDD_DET
     - VSS
     - VDD_AO
   * - DET, sign-off ``ir``, fed at its pin ends
     - 0.836%
     - 0.697%
     -
   * - top, sign-off ``ir``
     - 0.089%
     - 0.186%
     - 0.089%
   * - top trunks, the flow's estimate at 211 mW
     - 0.30%
     - 0.62%
     - 0.30%
   * - block at 1.25 times, DET plus the larger top figure scaled to 195.6 mW
     - 1.39%
     - 1.59%
     - 0.35%

Not run or not finished
-----------------------

The kit's extra DRC rules inside DET ran on the released DET's GDS from
02:54 (``signoff run signoff/hcfar_det_extra.toml --only drc``); by 04:52 four
of its six rule groups had ended with no marker, among them the metal-slit
rules that had found DET's 40 um pins before, and groups 0 and 3 were still
running. ``make power`` was not rerun on the released
netlists; its ranking of the bench runs is from the layout at 6b3a695
(``runs/2026-12-22-run-power.rst``). Density was not checked at either level.

=====================================
Own checks seen to fail on bad inputs
=====================================

Each check that the project writes itself was run once on a deliberately bad
input and failed, and passes on the real design. The bad inputs were made in
build folders and are not committed.

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - check
     - bad input
     - what it printed
   * - ``scripts/check_floorplan.py`` (floorplan and scan rules)
     - DET's placed DEF with one line-buffer macro turned to R90 and two range
       map pins swapped
     - exit 1: ``FAIL macro ... is in orientation E, not R0 or MX``, ``FAIL
       south pins out of the fabric's order at ['m_range_tdata[30]']``,
       ``0 passed, 1 failed``
   * - ``make equivalence`` (synthesized and placed netlists against the RTL)
     - the top's netlist with one nand2 changed to a nor2; the same change in
       DET
     - exit 1 after 4.5 s at the top; at DET no answer (exit 2) once the
       600 s budget ran out, which fails as well
   * - ``make sim-reset`` (four-state reset simulation)
     - the netlists of commit 150ff11, whose range output reloaded TUSER from
       an unreset queue while idle
     - ``m_range_tuser unknown in 291 of 465 checks``; fixed in 22908d2
   * - ``make sim-scan`` (scan shift through every chain)
     - one chain link's scan input left open in a netlist copy
     - ``chain 3 stays unknown``, and the chain lengths no longer add up to the
       scan flops
   * - ``make poweroff-sim`` (DET's outputs unknown while it is off)
     - the top netlist with the m_obj_tvalid clamp replaced by a buffer
     - ``m_obj_tvalid`` unknown and not clamped in all 1,837 checks with DET
       off; make exits 2
   * - ``make flat-timing``
     - the placed top without a clock tree (a real miss, not a planted one),
       with sign-off's final DET netlist; run again after the two sessions a
       mode and corner were added
     - hold -0.365 ns at the fast corner on pclk paths, and -0.273 ns with the
       two sessions; the target fails
   * - ``scripts/check_route.py`` (routed level against ``signoff/pending``)
     - the top's route reports with the pending row for its output setup
       taken out; a copy of DET's route reports with the router violations in
       its summary set to 3
     - exit 1: ``FAIL output_setup/func/slow -0.710 ns at scan_out[8], not
       listed`` (10 unlisted failures); ``FAIL 3 router violations``
   * - ``model/test_model.py``
     - 14 deliberate faults in a scratch copy of the model (for example
       ``>=`` in the compare, truncated GO and SO means, the highest root
       winning, losers freed at once)
     - each fault fails its test; the unchanged model passes all 27

Every one of these also fails when its tool or an input file is missing,
rather than passing.

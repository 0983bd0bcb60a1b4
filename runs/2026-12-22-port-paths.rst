=====================================================
Port paths: the ECO's port margin and DET's clock feed
=====================================================

Release 1.0 (``runs/2026-12-22-release.rst``) left three timing misses, all on
port paths at the slow corner in func mode: four of DET's object-record
outputs against DET's 4.5 ns budget (worst ``m_obj_tdata[10]``, -0.058 ns),
the same four in flat timing (-0.063 ns), and the top's ``scan_out[14]``
(-0.0013 ns). This record covers the diagnosis, the three changes that
followed (commits 412a5cb, 02e12ab and 49ff5a8), one trial that was dropped,
and the figures after them. Every run here used eight threads on the layout of
release 1.0's floorplan.

Diagnosis
=========

DET's output budgets count from the edge at DET's ``aclk`` pin, so a port path
carries the whole clock insertion to its register. The released ECO database,
timed with the flow's extraction, and sign-off's report of the same path read:

.. list-table:: ``m_obj_tdata[10]``, slow corner
   :header-rows: 1

   * - part
     - flow, extracted
     - sign-off
   * - clock insertion to the register
     - 2.049 ns
     - 2.157 ns
   * - register, repeater and port buffer to the pin
     - 0.969 ns
     - 1.008 ns
   * - slack against 4.5 ns
     - +0.090 ns
     - -0.058 ns

Sign-off takes 1.12 times the wire capacitance at the slow corner and the
platform's Liberty revision, and on a port path both the insertion (about 5%)
and the data part grow. Inside DET the insertion cancels between launch and
capture, which is why register paths kept their margin. The ECO aimed every
endpoint at +0.08 ns on the flow's wires, so it saw nothing to mend on these
ports. A uniform 12% rise of late wire capacitance in the flow read the same
path at -0.319 ns (insertion 2.372 ns), far past sign-off's figure, so that
was not used as the ECO's view.

At the top, ``scan_out[14]`` runs from DET's pin through the strip's clamp gate
and the RTL's port buffer. The flow read it at +0.017 ns, under the ECO's
target, but the port buffer is dont_touch from placement on, and the ECO
changed nothing there.

Changes
=======

1. The ECO holds every output port to its budget less ``eco_port_margin``
   while it repairs setup (0.15 ns in DET, 0.10 ns at the top), and restores
   the budgets afterwards; the RTL's port buffers may be sized up in that
   repair, in which no cell moves, none is sized down and no buffer is taken
   out (``flow/eco.tcl``). DET's ECO sized 59 cells up on those paths;
   ``m_obj_tdata[10]`` read +0.163 ns on the flow's wires after it.
2. The top's grid no longer leaves a pin of the net VDD_AO at the die edge
   (``flow/hcfar/pdn.tcl``): the four VDD_AO taps are the net's only pins.
3. The buffer that drives DET's ``aclk`` pin from the top's tree is sized 16
   before the tree is built (``clock_feed_sizes`` in
   ``flow/hcfar/setup.tcl``, applied by ``flow/cts.tcl``). At size 4, the
   RTL wrapper's cell, it took 0.26 ns to drive DET's pin and its size-16
   root. On the top's ECO database, with the cell swapped in place, the flow
   read ``scan_out[14]`` at +0.061 ns (size 4), +0.196 ns (size 8) and
   +0.249 ns (size 16); the worst path into DET kept 0.596 ns of setup and hold
   at the fast corner did not move (+0.075 ns).

Dropped: every chain read from north to south
=============================================

Flat timing after change 1 read ``scan_out[14]`` at -0.006 ns, from a chain
that ends in DET's statistics column and runs about 1 mm back to the pin.
Stitching every chain from north to south, so that each ends near the south
edge, changed the placement that the tree and router start from: DET's tree
came out at 2.12 to 2.28 ns of insertion (1.83 to 2.04 before), global route
read -1.049 ns with 213 overflow markers, and the ECO ended at -0.123 ns with
133 ends under its port target. The stitch order was put back and the clock
feed (change 3) taken instead.

Results
=======

Sign-off runs on the final layouts of these changes, with ``--only
size,placement,slack,routing`` at DET and ``--only
size,placement,slack,routing,exceptions,constrained`` at the top, each with
``--record`` (the figures in ``runs/signoff.csv``), ``--only
slack,electrical,clocks`` on the same layouts, and ``make flat-timing`` on the
sign-off netlists and parasitics of both levels:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - now
   * - DET setup, worst (``scan_out[14]``, DET's 4.1 ns budget)
     - -0.058 ns (``m_obj_tdata[10]``)
     - +0.0099 ns
   * - DET object-record outputs, worst
     - -0.058 ns (``m_obj_tdata[10]``)
     - +0.020 ns (``m_obj_tdata[68]``)
   * - DET hold, fast
     - +0.041 ns
     - +0.041 ns
   * - top setup
     - -0.0013 ns (``scan_out[14]``)
     - +0.190 ns
   * - top hold, fast
     - +0.088 ns
     - +0.081 ns
   * - flat timing, func slow
     - -0.063 ns
     - +0.136 ns
   * - flat timing, hold (worst mode and corner)
     - +0.041 ns
     - +0.041 ns
   * - DET and top ``electrical`` and ``clocks``
     - pass
     - pass

All three rows of ``signoff/pending`` were removed, since sign-off reported
that nothing failed under them. DET's outputs keep 0.01 to 0.02 ns at sign-off
where the flow reads 0.10 to 0.16 ns: the port margin covers the gap, with
little to spare. DET's tightest output is ``scan_out[14]``, whose chain ends in
the statistics column, as above.

===================================================
Flat timing against DET's own sign-off: the Liberty
===================================================

Flat timing of both levels' final netlists and sign-off parasitics (every
mode at the slow and fast corners) had given worst setup +0.053 ns, in func at
the slow corner on a range_cfar path inside DET, while DET's own whole
sign-off of the same layout (commit 6b3a695) gave +0.121 ns on a stream input
path and +0.360 ns on that range_cfar path. A path inside DET should time the
same in both, since the top's part of its clock is common to launch and
capture. The gap was 0.31 ns on one path, not the 0.068 ns between the two
worst figures.

To have sign-off's view of the layout as it stands, we ran
``signoff run signoff/hcfar_det.toml --only timing -j 4`` on a copy of the
routed DET. It repeats the whole run's figures exactly::

    PASS  slack        39 of 39 items passed, 627 s
    slack  max  setup  0.120775  u_voxel_in.in_data[30]$_DFFE_PP_/D       s_axis_tdata[30]
    slack  max  setup  0.359572  u_range_cfar.g1_prefix[162]$_DFF_P_/D    u_range_cfar.g0_cell[33]$_DFF_P_/Q
    note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

Cause
=====

We timed the path from ``u_range_cfar.g0_cell[33]`` to
``u_range_cfar.g1_prefix[162]`` arc by arc in sessions of our own that change
one input at a time. Parasitics, derates, clock propagation and CRPR were
already sign-off's: flat timing reads the SPEF files that sign-off wrote (their
``*C_UNIT 1.12 PF`` line at the slow corner is its maximum RC), the SDC sets
5% early and late derates on cells and nets, and the clocks are propagated
with CRPR in both. The Liberty was not the same. Sign-off reads the standard
cells and the 512x64 macro from the flow platform's copies
(``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3), and flat timing
read the kit's ``libs.ref`` files (revision 0.1.4). Their tables differ only
in the fifth digit, but 0.1.4 gives every input a capacitance range where
0.1.3 gives one value, and the timer loads late paths with the upper end::

    0.1.3  sg13g2_nor2_1 B  rise_capacitance_range (0.00282514, 0.00282514);
    0.1.4  sg13g2_nor2_1 B  rise_capacitance_range (0.00228539, 0.00316391);

Every net's load on the path came out 3 to 10% higher, and every cell arc 2 to
5% slower. Three arcs of the launch path (load in pF, delay in ns)::

                              0.1.4            0.1.3
    remap32975/Y (nor2_1)     0.0070  0.1482   0.0064  0.1412
    _170302_/Y   (nand2_1)    0.0168  0.1900   0.0149  0.1743
    _170540_/Y   (nor2_1)     0.0118  0.2513   0.0105  0.2352

.. list-table:: The range_cfar path, DET alone at the slow corner (ns)
   :header-rows: 1

   * - part of the path
     - kit's Liberty (0.1.4)
     - platform's Liberty (0.1.3)
     - difference
   * - launch clock at g0_cell[33]/CLK
     - 1.882
     - 1.863
     - +0.019
   * - data, CLK to D (48 arcs)
     - 6.998
     - 6.732
     - +0.267
   * - capture clock at g1_prefix[162]/CLK, less one period
     - 1.649
     - 1.672
     - -0.023
   * - CRPR, setup time
     - +0.021, 0.344
     - +0.016, 0.342
     - +0.003
   * - slack
     - +0.053
     - +0.360
     - -0.306

.. list-table:: Sessions of the same layout, func, slow corner
   :header-rows: 1

   * - session
     - Liberty
     - range_cfar path
     - worst setup
   * - sign-off, DET (``--only timing``)
     - platform's
     - +0.3596
     - +0.1208
   * - layout tool, DET alone, sign-off's SPEF
     - platform's
     - +0.3597
     - +0.1212
   * - layout tool, DET alone, sign-off's SPEF
     - kit's
     - +0.0533
     - +0.0295
   * - flat timing as it was (top and DET)
     - kit's
     - +0.0533
     - +0.053

With the same Liberty, DET alone and flat agree on the path to 0.1 ps: in the
flat session DET's aclk pin is reached 0.29 ns after the chip's port, through
the top's ``clkbuf_0_aclk`` and ``u_aclk_buf``, and CRPR gives back the derate
on that common part (0.055 ns against 0.021 ns alone). The layout tool and
sign-off's timer agree to 0.4 ps on DET alone, so the tool is not a cause.

Fix
===

Flat timing now reads the Liberty files that sign-off reads, the platform's
copy where there is one and the kit's otherwise (``FLAT_LIBS_*`` in the
Makefile, ``SIGNOFF_LIB_DIR``). A missing file stops the target. Run with
``SIGNOFF_LIB_DIR=/nonexistent`` it failed as it should::

    flat timing: /nonexistent/sg13g2_stdcell_slow_1p08V_125C.lib is missing

The summary now has one row for each mode and corner, worst and total slack
over its two sessions (the session rows stay in ``flat/sessions.txt``). Where
a level comes from a saved stage of the flow rather than from sign-off, its
extracted parasitics are now written once for each corner with the
capacitance scaled by 1.12 and 0.88, as sign-off scales the kit's nominal
rules.

.. list-table:: Flat timing on sign-off's netlists and parasitics (setup and hold WNS, ns)
   :header-rows: 1

   * - mode, corner
     - before: setup
     - before: hold
     - after: setup
     - after: hold
   * - func, slow
     - +0.053
     - +0.148
     - +0.115
     - +0.180
   * - func, fast
     - +2.193
     - +0.048
     - +2.207
     - +0.063
   * - detoff, slow
     - +0.053
     - +0.148
     - +0.360
     - +0.180
   * - detoff, fast
     - +3.072
     - +0.048
     - +3.134
     - +0.063
   * - shift, slow
     - +24.123
     - +0.148
     - +24.717
     - +0.180
   * - shift, fast
     - +27.644
     - +0.048
     - +27.923
     - +0.063

No total is negative. The worst path inside DET is now the range_cfar path at
+0.360 ns, as in DET's own run, and fast-corner hold is +0.063 ns, DET's own
figure. The worst flat setup is +0.115 ns in func, from a line-buffer read
register inside DET through its scan output, the strip's clamp gate and port
buffer to ``scan_out[14]``: a path that crosses the boundary, which neither
level's own run sees whole.

With DET taken from its ECO stage instead (``FLAT_SOURCE_hcfar_det=eco``, on a
copy of the present routed DET, the flow's own extraction scaled to each
corner), flat timing gave +0.099 ns in func and +0.262 ns in detoff at the
slow corner, and hold +0.066 ns at the fast corner, within 0.1 ns of the
figures from sign-off's extraction. With the top taken from its synthesized
netlist, which has no clock buffers, the target failed on hold as it should::

    func     slow       0.360      0.000    -0.070     -1.354
    func     fast       2.287      0.000    -0.044     -1.417
    flat timing: negative slack, reports in build/timing/base/flat/reports

Clock insertion and skew
========================

``make clock-report`` (``flow/clock_report.tcl``) times the same sign-off
netlists and parasitics with the same Liberty, one session for each level and
corner in func mode: DET alone from its own aclk pin, and the top with DET's
netlist inside it from the chip's ports. Insertion is taken at every flop on
the clock's rising edge, midway between early and late, and skew is the
spread of those arrivals. Clock gates are part of the tree and are left out,
and the SRAMs' clock pins (19, with both ports of the parent table) are given
apart, since their branch leads on purpose. DET's mean and skew at each
corner, and the strip's pclk figures, equal the ``clock_arrival`` and
``clock_skew_ns`` figures of the two levels' sign-off reports.

.. list-table:: Clocks on sign-off's final netlists (ns)
   :header-rows: 1

   * - level, clock
     - corner
     - flops
     - insertion least / mean / most
     - skew
     - SRAM clock pins
   * - hcfar_det, aclk
     - slow
     - 17,854
     - 1.678 / 1.768 / 1.877
     - 0.199
     - 1.219 to 1.383
   * - hcfar_det, aclk
     - typical
     - 17,854
     - 1.070 / 1.152 / 1.262
     - 0.192
     - 0.779 to 0.932
   * - hcfar_det, aclk
     - fast
     - 17,854
     - 0.711 / 0.800 / 0.904
     - 0.193
     - 0.537 to 0.687
   * - hcfar, aclk
     - slow
     - 17,854
     - 1.930 / 2.019 / 2.129
     - 0.199
     - 1.471 to 1.635
   * - hcfar, aclk
     - typical
     - 17,854
     - 1.228 / 1.311 / 1.420
     - 0.192
     - 0.937 to 1.090
   * - hcfar, aclk
     - fast
     - 17,854
     - 0.819 / 0.909 / 1.012
     - 0.193
     - 0.646 to 0.795
   * - hcfar, pclk
     - slow
     - 208
     - 0.833 / 0.843 / 0.856
     - 0.023
     -
   * - hcfar, pclk
     - typical
     - 208
     - 0.513 / 0.518 / 0.525
     - 0.012
     -
   * - hcfar, pclk
     - fast
     - 208
     - 0.327 / 0.334 / 0.339
     - 0.012
     -

Seen from the chip's aclk port, DET's registers are 0.25 ns (slow) to 0.11 ns
(fast) later than from its own pin, which is the top's ``clkbuf_0_aclk`` and
``u_aclk_buf`` and the wire to DET's edge; the skew is DET's own. The SRAM
branch leads the flops' mean by 0.39 to 0.55 ns at the slow corner. The
target fails when an input is missing (``clock report: ... final.v is
missing``) and when a session cannot read its constraints.

Left as it is
=============

The flow itself, from synthesis to the ECO, still times with the kit's 0.1.4
files. Its slack is therefore pessimistic against sign-off's: DET alone read
+0.030 ns with them where sign-off reads +0.121 ns. That is margin, not a
miss, and changing the flow's Liberty would move every stage, so it was not
done here.

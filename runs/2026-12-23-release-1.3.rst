==============================================
Release 1.3: metal-only ECO and make signoff
==============================================

Release 1.3 adds IRQ_STATUS[5] OVERFLOW and IRQ_ENABLE[5] (RTL commit 95f06b0)
to release 1.2 (commit fc3d56f, ``runs/2026-12-22-release-1.2.rst``), which is
the taped-out base, in the metal and via layers alone. ``make signoff`` and
then ``make handoff`` ran from a clean clone of commit 9352dd9 with an empty
``build/`` (THREADS = 8, sign-off with 14 jobs), starting at 04:20:22 and
taking 47 min 5 s and 2 min 38 s. CI ran beside it from a clean clone, so the
two shared the machine. The console summary is in
``runs/excerpts/2026-12-23-release-1.3-console.txt`` and each level's sign-off
lines in ``runs/excerpts/2026-12-23-release-1.3-hcfar_det.txt`` and
``-hcfar.txt``. Commits after 9352dd9 change documents, records and
pictures only.

How the release is built
========================

``make signoff`` builds DET with the ordinary flow, which gives release 1.2's
DET byte for byte, since DET's RTL, constraints and flow are unchanged. ``make
base`` then rebuilds release 1.2's top from release 1.2's register file
(``base/release-1.2/apb_regs.sv``) on that DET, and fails unless both ECO
databases, their DEFs and DET's netlist equal the release's:

.. list-table:: make base against release 1.2
   :header-rows: 1

   * - file
     - MD5
   * - ``hcfar/eco.odb``
     - 274672f6110aff2aae48b67afe27f60e
   * - ``hcfar/eco.def``
     - ac6cc7a63a190ce19af100437fd31706
   * - ``hcfar_det/eco.odb``
     - fdb127e3a6209fcdbd04ce2cfe88aec7
   * - ``hcfar_det/eco.def``
     - b71fda1a6a3a3b22c6d288dd5dd41900
   * - ``hcfar_det/eco.v``
     - bf986f937ee87d2f7fd62cb1ee092972

The layout repeats byte for byte only at the thread count it was built with,
so ``make base`` runs at 8 threads. ``make metal-eco`` then synthesizes the new
RTL beside the base (``build/eco/hcfar/synth.v``, sign-off's ``files.synth``)
and applies the patch list ``flow/hcfar/eco_1.3.txt`` to the base's routed
database with ``flow/metal_eco.tcl``: each listed pin leaves its net and joins
the named one, the touched nets lose their wires and are routed again
(incremental global route, then detailed route), and the script fails if any
cell was added, moved, resized or removed. The patch list says which spare
serves which gate and why; ``doc/integration.rst`` (Release 1.3 metal-only
ECO) explains the choice of clusters.

.. code-block:: text

   patch                    flow/hcfar/eco_1.3.txt
   connections              57
   spare ties cut           33
   gates taken over         2 (_1911_, _2114_)
   spares                   17 used, 7 left (ties aside)
   nets routed again        41
   cells changed            0
   router violations        0
   antenna violations       0

The spares left count the two tie-high cells; the hand-off's spare list counts
5 gates and no flop left in the strip, all in ``spare_001``. The stage took
about 40 s.

Both whole sign-offs ran with the release bars. The top's configuration
``signoff/hcfar_eco.toml`` adds a frozen check against release 1.2's DEF,
keeping ports, base layers, placement, pins, pin order and outline: 0 changes,
0 cells added, removed, resized or moved, 40 nets rerouted. Equivalence and
the RTL check compare the patched netlist with the new RTL and its synthesis.
DET's frozen check keeps ports, netlist, clock tree and logic against release
1.2's netlist. Sign-off refuses DET's final DEF as its own start ("frozen.start
is the final layout itself"), since it is release 1.2's file, and cannot read
the flow's database (schema 0.139 over its 0.129), so the MD5s above stand in
for DET's layout kinds; ``signoff/pending`` has a tool row for this.

The patched top's database from the clean run is byte for byte the one of the
development build of 9352dd9 (``eco.odb`` MD5 a8f4aacc417ba8b4a22857e6f9a8b00e,
merged GDS f0ce28142f12c673d6891e36da2187c5), on which ``runs/signoff.csv`` was
renewed with sign-off's ``--record``; the release run's record check passed.

The full-layer path was built beside it: the ordinary flow takes the new RTL
through routing and the ECO at both levels, as CI does. Its top routes with
setup +0.242 ns and hold +0.046 ns (single-corner reports), 0 router and
antenna violations, its routed netlist is proved equal to the RTL, and
``scripts/check_route.py`` passes.

Note that the change was not made in the requirements' form for an ECO.
``rtl/apb_regs.sv`` itself was edited, release 1.2's copy of the file was kept
in ``base/release-1.2`` for ``make base`` to rebuild the frozen top from, and
the patch list lay in ``flow/hcfar/``. The requirements keep the frozen design's
RTL as it is and apply the change as a patch in ``eco/`` to a copy. Release
2.0 removes ``base/`` and the patch list, so release 1.3 is rebuilt from its
own commit (``git checkout 99c8698 && make signoff``), and a later metal-only
change follows ``eco/README.rst``.

Results
=======

.. list-table:: release 1.3 against release 1.2
   :header-rows: 1
   :widths: 36 32 32

   * - figure
     - release 1.2
     - release 1.3
   * - hcfar_det verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed (record compared)
   * - hcfar verdict
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 32 passed (frozen and record among them)
   * - top setup / hold (sign-off)
     - +0.245 / +0.053 ns
     - +0.244 / +0.093 ns
   * - DET setup / hold (sign-off)
     - +0.0195 / +0.058 ns
     - +0.0195 / +0.058 ns
   * - flat timing, setup (func, slow) / hold (fast)
     - +0.183 / +0.053 ns
     - +0.182 / +0.058 ns
   * - top power, workload (sign-off)
     - 202.4 mW
     - 202.4 mW
   * - top IR drop VDD_AO / VDD_DET / VSS (sign-off)
     - 0.086 / 0.092 / 0.186%
     - 0.090 / 0.092 / 0.200%
   * - top wire length (sign-off)
     - 150.5 mm
     - 170.9 mm
   * - pclk insertion at slow, least / mean / most (``make clock-report``)
     - 0.835 / 0.844 / 0.854 ns
     - 0.911 / 1.137 / 1.203 ns
   * - pclk skew, slow / typ / fast
     - 0.020 / 0.011 / 0.011 ns
     - 0.292 / 0.177 / 0.115 ns
   * - pclk registers
     - 208
     - 210
   * - masks that differ
     - \-
     - Metal1 to Metal5, Via1 to Via4

Sign-off's top slack, worst of each kind in every mode (func and detoff are
alike), in ns:

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
     - recovery
     - removal
   * - slow
     - +0.714 (func), +22.33 (shift)
     - +0.215
     - +6.26
     - +0.962
   * - typ
     - +2.222, +25.45
     - +0.145
     - +6.91
     - +0.552
   * - fast
     - +3.046, +27.13
     - +0.093
     - +7.26
     - +0.327

The worst of these are the paths of release 1.2 (``m_obj_tready`` into DET,
``scan_in[16]`` into PRDATA[14], the reset synchronizers), and the figure
``setup_slack_ns`` (+0.244 ns) is the worst over all path groups. pclk paths
through the new wires, as the ECO stage's extracted timing reads them at the
slow corner: setup +1.24 ns from DET's status word into IRQ_STATUS[5] (a
crossing held by its maximum delay), +2.98 ns from ``paddr[6]`` into
PRDATA[5], +4.49 and +5.19 ns from ``paddr[6]`` into the two new flops and
+15.3 ns from IRQ_STATUS[5] into ``irq``'s register; hold +0.16 ns at
IRQ_STATUS[5]'s own loop and +0.39 ns at IRQ_ENABLE[5]'s. The ECO stage's
own summary reads a fast hold of +0.001 ns in its session with all corners
loaded, where the single-corner report reads +0.035 ns (the output hold of
``scan_out[16]`` from ``u_regs.prdata[8]``, as the record of the flow's final
timing against sign-off's found, ``runs/2026-12-23-flow-signoff-timing.rst``)
and sign-off +0.093 ns (``scan_in[16]`` into PRDATA[14]).

The pclk tree is where the change costs most. Every leaf buffer of the tree
drove 8 sinks, the fanout limit, so each new flop has a spare buf_1 of its own
on the trunk ``_0291_``. That buffer and its 2.4 mm of wire load the trunk's
buf_4, which made every pclk register about 0.29 ns later at the slow corner,
while the new flops, one buffer from the trunk where the others are two, came
out early (``spare_000_dfrbp_1`` at 0.910 ns against a mean of 1.135 ns).
Sign-off's clocks check holds port registers within 0.6 ns of the mean and
found them within 0.225 ns; clock-pin slew is at most 86 ps at the typical
corner. At 20 ns the skew costs no path its margin. The top's worst hold is the
path of release 1.2 (``scan_in[16]`` into PRDATA[14]), which reads +0.093 ns
against +0.053 ns; we did not trace what moved it.

Mutants, counted by the design's own bench as the release bars count them:
DET 86.7% (survivors 3, 18, 19 and 29) and 95% of the control draw (98), as at
release 1.2; the top 90% (18, 26 and 29, as at release 1.2) and 95% of the
control draw, whose survivor 100 (``cut_waiting`` in the labeler) is new.

Netlist simulations and test
============================

.. list-table::
   :header-rows: 1

   * - run
     - result on the patched top
   * - reset (``make sim-reset``)
     - pass, 465 checks of 10 control outputs
   * - scan shift, 17 chains (``make sim-scan``)
     - pass, 17 chains, 18,062 flops, 64 alternating bits through each
   * - power-off (``make poweroff-sim``)
     - pass, 71,545 checks of every output and 210 strip flops, OVERFLOW kept with DET off
   * - BIST, 12 runs (``make sim-bist``)
     - pass, all 12 runs
   * - gatesim (sign-off, both levels)
     - pass

The new flops are not on a scan chain: chain 16 keeps its 208 flops, and the
strip has 210. So scan neither sets nor reads IRQ_STATUS[5] and IRQ_ENABLE[5],
and the logic in front of them is not observed by scan at all. Counted as two
stuck-at faults a pin, the change's 19 cells (17 spares and the two gates taken
over) carry 114 faults on their 57 connected pins, 1.0% of the strip's 10,958
(1,692 cells of ``build/eco/hcfar/eco.v``, ties and fill aside). Of these, 66
sit on the two flops, their next-state logic and their clock buffers and are
untested by scan. The other 48, in the read and ``irq`` terms and the status
bit's return buffer, are tested only where a pattern does not need a value
from the new flops. No ATPG ran, so these are
fault counts, not coverage figures. The bench and the power-off simulation
test the new registers functionally.

After the ECO the strip has 5 spare gates and no spare flop left, all in
``spare_001``, and DET keeps its 690 spare gates and 69 spare flops
(``hcfar_spares.txt`` of the hand-off). The top's sign-off ran the kit's extra
DRC rules too, as it does for a design under 10,000 cells, and its DRC check
passed.

What was not run or stays open
==============================

* DET's frozen layout kinds rest on ``make base``'s MD5s (tool row in
  ``signoff/pending``).
* The top's control draw of mutants keeps survivor 100 (``cut_waiting`` in the
  labeler), argued unreachable but not proved
  (``runs/2026-12-23-irq-overflow-bench.rst``).
* The spare provision of a next all-layer revision: the strip's two clusters
  stand 1,640 um apart, only their size-4 cells can drive a net between them,
  and two gates of the register file had to be taken over. A cluster beside
  the register file with more flops and size-4 drivers, and a free sink on
  some pclk leaves, would have held this change in spares alone
  (``doc/design_review.rst``, H5).
* The items open at release 1.2 stay open (README, Status).

=======================================================
Hand-off of release 1.3: the patched top in the package
=======================================================

Release 1.3 is a metal-only ECO of release 1.2's top, built by ``make base``
and ``make metal-eco`` in ``build/eco/hcfar``. ``make handoff`` still packaged
the flow's own top (``build/flow/hcfar``), so the package would have carried a
top that is not the one taped out. It now builds ``metal-eco`` and packages
``build/eco/hcfar``, adds the mask list as ``hcfar_masks.txt``, marks the
spares that the ECO used in ``hcfar_spares.txt``, and checks that DET's files
and the old GDS are release 1.2's. ``HANDOFF_TOP=flow`` keeps the flow's own
top for a next all-layer revision, without the two new checks.

All runs below were made in one build folder that started from copies of an
earlier ``flow``, ``base`` and ``eco`` build. Stages whose inputs had not
changed were kept, and only the GDS streams ran again, because their script
was newer than their output after checkout.

Package
=======

``make handoff THREADS=4`` at commit a62d35c passed all 19 checks in 3 min 1 s
(``build/handoff``, its log in ``build/logs/handoff3.log``), as it had at
872748f before the integration notes were finished. The first run, at
674711d, wrote every view and passed the first 18 checks, and then failed at
the manifest::

    /bin/bash: -c: line 3: unexpected EOF while looking for matching `"'
    make[2]: *** [mk/handoff.mk:139: handoff-checks] Error 2

The note on the patched top that the manifest header carries held a comma
inside a make conditional, which split it. The note is now kept in a variable.
The release's base checks and the new checks read::

    base: hcfar/eco.odb 274672f6110aff2aae48b67afe27f60e, release 1.2's
    base: hcfar_det/eco.v bf986f937ee87d2f7fd62cb1ee092972, release 1.2's
    det_unchanged    PASS check_handoff unchanged: PASS 4 files (hcfar_det.v, hcfar_det_fast.spef, hcfar_det_slow.spef, hcfar_det_typ.spef) with the SHA-256 of base/release-1.2/handoff.sha256
    masks            PASS check_handoff masks: PASS 34 layers, 9 of metal and via differ (...), old GDS as the release's
    hand-off in build/handoff: 19 checks passed, 0 failed

.. list-table:: Package before and after
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - release 1.2 (its package's MANIFEST)
     - release 1.3 (this run)
   * - files, checks
     - 21, 17
     - 22 (``hcfar_masks.txt`` added), 19
   * - ``hcfar.gds`` SHA-256
     - a09967fc...
     - adae5c2f..., while the base that ``make base`` rebuilds has
       a09967fc...
   * - ``hcfar_det.v``, ``hcfar_det_*.spef``
     - 02b568d6..., 709a682c...
     - the same
   * - GDS structures
     - 393
     - 394
   * - top drivers without load in the SPEF
     - 39
     - 24
   * - spares in ``hcfar_spares.txt``
     - listed
     - 17 used, 2 gates taken over, 5 gates and 0 flops left in the top,
       690 gates and 69 flops in DET

The patched top has one GDS structure more because the ECO's wires use two
Via3 variants (``Via3_XX``, ``Via3_YX``) that release 1.2's top did not. The
SPEF check's count of drivers without load fell from 39 to 24, and we did not
trace which nets make up the difference.

The list in ``base/release-1.2/handoff.sha256`` was copied from release 1.2's
package MANIFEST (``make handoff`` at fc3d56f). It also holds the release's
``hcfar.gds``, which the masks check requires as the comparison's old file.

Mask list
=========

``make masks`` compared ``build/eco/hcfar/final.gds`` with
``build/base/hcfar/final.gds`` in 93 s. Nine layers differ, all metal and via
(Metal1 112 shapes, Metal2 472, Via1 75, Via2 174, Metal3 558, Via3 101,
Metal4 242, Via4 54, Metal5 103), and ``doc/integration.rst`` has the table.
Every base and fixed layer is the same, and so are TopVia1 and TopMetal1.

ECO and sign-off figures read
=============================

``make handoff`` found the ECO stage up to date, so these figures are those
of the stage's reports in ``build/eco/hcfar/reports``. ``eco_summary.txt``
gives 57 connections, 33 spare ties cut, 2 gates taken over, 41 nets routed
again, no cell changed, setup WNS +0.241 ns at the slow corner, hold WNS
+0.001 ns at the fast corner, and no slew, capacitance, fanout, router or
antenna violation. Note that the summary also says "7 left (ties aside)",
which counts the two ``tiehi`` cells. ``hcfar_spares.txt`` counts gates and
flops only and gives 5. ``eco_slow.skew.rpt`` has the new IRQ_STATUS flop's
clock at 0.86 ns against 1.20 ns at the launching register, for 0.88 ns of
setup skew with the uncertainty.

``signoff run signoff/hcfar_eco.toml --only frozen,equiv,rtl -j 4`` (out
folder ``build/signoff-eco-partial``, ``-D build=build/eco/hcfar``) gave:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 3 s
   PASS  frozen       6 of 6 items passed, 4 s
   PASS  rtl          6 of 6 items passed, 4 s
   SIGNOFF PARTIAL hcfar (not signed off): 3 passed; not run: lock, design, ...

The frozen check read 0 changes for ports, base layers, placement, pins, pin
order and outline, with cells added, removed, resized and moved all 0 and 40
nets rerouted. Sign-off counts one net fewer than the ECO stage's 41. This is
a partial run and signs nothing off.

Netlist simulations
===================

On the patched top's netlist with DET's (``TOP_BUILD=build/eco/hcfar``, log in
``build/logs/netlist-sims.log``):

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - target
     - result
   * - ``sim-reset``
     - reset-x PASS: 465 checks of 10 control outputs
   * - ``sim-scan LEVEL=hcfar``
     - scan PASS: 17 chains, 18062 flops, chain 16 with 208 flops (the new
       flops are on no chain)
   * - ``poweroff-sim``
     - poweroff PASS: 71545 checks of every output and 210 strip flops, 1880
       with DET off, OVERFLOW kept with DET off
   * - ``sim-bist``
     - all 12 runs pass: the clean run, and each held bit, coupling fault and
       pair of aliased words ending with its macros' fail bits

Checks seen failing
===================

* ``check_handoff.py unchanged`` on a folder of links to the package's DET
  files with ``hcfar_det.v`` replaced by a copy with one cell name changed:
  ``FAIL hcfar_det.v has SHA-256 77e122796b9c56e2..., base/release-1.2/handoff.sha256 says 02b568d6711cecfe...``.
  With ``hcfar_det_typ.spef`` left out it failed with ``missing from the package``.
* ``check_handoff.py masks`` on copies of the mask list: with Activ.drawing
  reading one shape different (``FAIL Activ.drawing (1/0, base) differs by 1
  shapes``), with the verdict line set to FAIL, with the old file named as the
  patched GDS (``the old GDS ... is not the release's``), and with the base's
  GDS given as the package's (``the new GDS ... is not the package's``).
* ``scripts/handoff_spares.py`` on copies of the patch list: with the mux's S
  on ``_0862_`` (``spare_000_mux2_1 S is on _0861_, the patch list says
  _0862_``) and with ``spare_001_inv_1`` left out (``spare_001_inv_1 A is on
  eco_irq_keep5, but no patch list uses it``).

Not run
=======

``make handoff HANDOFF_TOP=flow`` was not run, because the flow's own top of
the new RTL was not built in this folder. Only ``make -n`` showed its steps.
The sign-off runs above are partial. The whole sign-off of both levels, flat
timing and the IR of the patched top belong to the release run, and none of
them is quoted here.

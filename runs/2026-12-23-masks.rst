=====================================
Mask comparison of two merged top GDS
=====================================

Release 1.3 is a metal-only change of release 1.2, so its merged top GDS
(``final.gds`` of ``hcfar``, streamed by ``scripts/def2gds.py`` with the kit's
cell and SRAM layouts and DET's own GDS) may differ from release 1.2's on
metal and via layers alone. ``scripts/compare_masks.py`` reads both files and
the kit's layer properties (``sg13g2.lyp``), writes a table of every layer
that holds shapes in either file and ends with one verdict line. The layers
that differ are the masks to order. ``make masks`` runs it on ``MASKS_OLD``
and ``MASKS_NEW`` into ``build/masks/masks.txt``.

What may differ
===============

A layer is classed by its name in the layer properties.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - class
     - layers
     - rule
   * - metal
     - Metal1 to Metal5, TopMetal1 and TopMetal2 with the purposes drawing,
       filler, slit, pin, label, text and nofill; Via1 to Via4, TopVia1 and
       TopVia2 drawing
     - may differ
   * - base
     - the front end: Activ, GatPoly, Cont, NWell, PWell, nBuLay, pSD, nSD,
       ThickGateOx, SalBlock, PolyRes, Substrate and the bipolar and
       high-voltage implant and window layers
     - must be identical
   * - fixed
     - every other named layer, for example prBoundary, DigiBnd, SRAM, TEXT,
       Recog, MIM and Vmim, and the metal purposes res, net, boundary, mask,
       OPC, noqrc, iprobe and diffprb
     - must be identical
   * - unmapped
     - a GDS layer that the layer properties do not name
     - fails whether or not it differs

Metal fill and slots are drawn on the metal's own mask, and pins, labels and
fill blockages move with the wires, so these count as metal. The resistor
purpose (res) marks a metal resistor for LVS and the others are markers that
the router never writes, so a change there is a device or kit change and
fails. MIM and Vmim lie between Metal5 and TopMetal1 but make a capacitor,
which a routing change never adds, so they are fixed too. The mask list in
the verdict names the metal and via layers whose drawing, filler or slit
purpose differs.

The instances of every cell are compared as well. An instance found in one
file alone is routing when its cell draws metal and via only (the via cells
that the DEF reader makes), and a placement difference otherwise, which fails
with the cell, its place and the file it is in.

How differences are counted
===========================

The ``differ`` column is the number of flat shapes in one file and not in the
other, counted as a multiset (boxes, paths and polygons by their outline,
texts by string, place and size). We get it without flattening the 109
million shapes of the top. Cells are matched by name (the stream is first
read for structure names, and a name written twice fails), and every cell
reached along the same instances in both files is compared for its own
shapes. Instances in one file alone bring their whole cell tree. Only these
differing parts are then placed in the top cell's coordinates and compared
flat, which gives exactly the flat count. A shape of a moved cell that lands
on an identical shape cancels, as it does flat. Beyond 2,000,000 differing
shapes the table gives the plain sum instead and says so, which can only
count more.

``--flat`` (``MASKS_FLAT=1``) also counts every layer on the fully flattened
files, shape by shape, and fails where the two counts disagree.

Cases
=====

``make masks-cases MASKS_OLD=/var/cache/rel12-build/flow/hcfar/final.gds``
writes three copies of release 1.2's top GDS with ``scripts/masks_cases.py``
and compares release 1.2 with itself and with each copy. The target fails
unless each verdict is the expected one. The run at commit ee102e3 gave:

.. code-block:: text

    masks_cases: moved.gds has sg13g2_buf_2 moved from r0 *1 163.68,3.78 to r0 *1 164.16,3.78
    masks_cases: metal2.gds has a Metal2 box added at (100,100;100.2,100.2)
    masks_cases: filler.gds has a Metal1 box added to sg13g2_fill_2 at (0.3,1.5;0.5,1.7)
    masks same: exit 0, pass: compare_masks: PASS, no layer differs, no mask to order
    masks moved: exit 1, pass: compare_masks: FAIL base layers differ: Activ.drawing, GatPoly.drawing, Cont.drawing, pSD.drawing, NWell.drawing. other layers differ: prBoundary.boundary. placement differs: 2 instances in hcfar
    masks metal2: exit 0, pass: compare_masks: PASS, metal and via only, 1 layer differs (Metal2.drawing 1), masks Metal2
    masks filler: exit 0, pass: compare_masks: PASS, metal and via only, 1 layer differs (Metal1.drawing 24702), masks Metal1

The moved buffer's report lists the two placements::

    hcfar: sg13g2_buf_2 at r0 *1 163.68,3.78 only in old
    hcfar: sg13g2_buf_2 at r0 *1 164.16,3.78 only in new

The filler case checks that a change inside a cell is counted once for each
of its 24,702 placements at both levels.

.. list-table:: Layers that differ, cell by cell and flat
   :header-rows: 1
   :widths: 16 24 12 12 12

   * - case
     - layer
     - shapes
     - differ
     - flat
   * - moved
     - Activ.drawing
     - 9,892,591
     - 8
     - 8
   * - moved
     - GatPoly.drawing
     - 7,732,919
     - 4
     - 4
   * - moved
     - Cont.drawing
     - 19,772,072
     - 42
     - 42
   * - moved
     - Metal1.drawing, .pin, .text
     - 16,258,286
     - 10, 8, 8
     - 10, 8, 8
   * - moved
     - pSD.drawing, NWell.drawing
     - 2,024,978
     - 4, 2
     - 4, 2
   * - moved
     - prBoundary.boundary
     - 319,472
     - 2
     - 2
   * - metal2
     - Metal2.drawing
     - 7,930,046 and 7,930,047
     - 1
     - 1
   * - filler
     - Metal1.drawing
     - 16,258,286 and 16,282,988
     - 24,702
     - 24,702

The flat column comes from ``--flat`` runs of the three copies (about
33 minutes each, three at once), started before the structure-name check and
some renaming went into ee102e3, which change no count. Every other layer reads 0 in both columns.
The buffer's 35 contacts give 42 differing contact shapes rather than 70,
because after the move by one site (0.48 um) 14 of them land where another
contact of the same cell stood. The first version of the script added the
differing parts without placing them and reported 70, and its flat count,
which then matched polygons as a set, gave 34. Both were wrong for a
multiset, so the differing parts are now placed and compared, and the flat
count is a multiset as well.

Checks seen failing
===================

* The moved cell fails on the base layers and the placement, as above.
* With the kit's LEF/DEF map (``sg13g2.map``) in place of the layer
  properties, release 1.2 against itself fails, because the map names no
  front-end layer::

      compare_masks: FAIL layers not in the map: 1/0, 5/0, 6/0, 8/29, 10/29, 14/0, 16/0, 25/0, 30/29, 31/0, 99/31

* A file that is not a GDS fails (``compare_masks: FAIL build/masks/junk.gds
  ends without ENDLIB``), as does a missing one.

Time
====

The comparison of release 1.2 with the moved copy took 77 s and 3.4 GB on
this machine, and each run of ``make masks-cases`` took 73 to 83 s with the
flat runs beside it (5.5 minutes for the target). Reading the two files, their
structure names and their 1.4 million instances takes most of it. A
``--flat`` run took 1,951 to 2,034 s and 9.6 GB.

Not checked
===========

Release 1.3's merged GDS did not exist yet, so ``make masks`` has run only on
the cases above. The defaults ``build/base/hcfar/final.gds`` and
``build/flow/hcfar_eco/final.gds`` are placeholders for the release builds.
No case with a cell array was run, because the merged GDS holds none.

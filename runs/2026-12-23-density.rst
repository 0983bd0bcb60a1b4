=========================================
Density of both levels, release 2.0
=========================================

Neither level has metal fill, so the kit's density rules had not been run on
either. ``make density`` now runs the kit's DRC runner in its density mode on
each level's unfilled GDS (``build/flow/LEVEL/final.gds``) and writes each
layer's figures to ``build/density/LEVEL.txt``. This record gives the method
and the figures of release 2.0's GDS, read from release 2.0's build folder
(the clean build of 723c1ad): DET's ``final.gds`` (SHA-256 ``bd08b283...``)
and the top's ``final.gds`` (``cea5029e...``), the same files as in the
development build of main.

The two files hold different things. DET's GDS has the one top cell
``hcfar_det`` and no prBoundary on 189/0, so the deck takes its extent,
3,279.36 x 2,230.20 um (7.31 mm²), as the chip area. The top's GDS is the
merged die: ``hcfar`` with the strip, the supply trunks and ``hcfar_det``
placed at (105.60, 83.16), over 3,491.04 x 2,320.92 um (8.10 mm²). The top's
figures therefore include DET's shapes.

Method
======

The target runs, for each level in ``DENSITY_LEVELS``::

    python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=GDS --topcell=LEVEL \
      --run_dir=build/density/LEVEL --density_only --density_thr=$(THREADS) --drc_json=KIT_RULES

where KIT_RULES is the kit's ``sg13g2_tech_mod.json``, the file that the
runner picks by itself. The runner exits 1 on any marker, the minimum-density
shortfalls included, and also when it fails, so its exit status decides
nothing beyond a time-out (124 after ``DENSITY_MINUTES``, 120) or a crash.
``scripts/density.py report`` then fails unless the deck's log carries its
closing line and one area and density line for each of the ten layers of its
report, the result database reads, every window marker has its window and
ratio, and the rules that the runner's console names as violated are exactly
the rules with markers in the database. It fails on any marker of a rule that
is not a minimum-density rule (AFil.g, AFil.g2, GFil.g, M1.j to M5.j, M1Fil.h
to M5Fil.h, TM1.c, TM2.c), so the maximum-density rules, the slit rules
(Slt.i) and a rule it does not know all fail.

The deck reports a window only when it violates a rule. For the lowest and
highest window of each layer, ``scripts/density.py windows`` measures Activ
and Metal1 to Metal5 in every window of the deck's grid (800 um windows at a
400 um step from the lower-left corner, plus the row and column that end on
the top and east edges), with the deck's layer derivation (drawing and filler,
less slits). Those figures are ours, so the report fails unless each layer's
windows add up to the deck's own layer area within 0.01%. They matched at both
levels, and the lowest windows agree with the deck's markers (DET's Metal2,
9.55% at (2000, 0) - (2800, 800) in both).

Runs
====

One job ran at a time with one thread. The runner was run directly in
``build/trial/rel20_det`` and ``build/trial/rel20_top`` with the options above
(``--drc_json`` left to the runner, whose log names the same file), and the
script's two steps then ran on those folders.

.. list-table:: Run time and memory, one thread
   :header-rows: 1

   * - level
     - density deck
     - peak memory
     - window figures
   * - hcfar_det
     - 1,537 s (25 min 37 s)
     - 1.83 GiB
     - 190 s, 0.70 GiB
   * - hcfar
     - 1,566 s (26 min 6 s)
     - 1.81 GiB
     - 192 s, 0.71 GiB

Most of the deck's time goes to the window rules (M2Fil.h alone took 8 minutes
on DET). The console of each run ends with the runner's verdict, for DET::

    Violated rules are : {'M4Fil.h', 'M1.j', 'M2Fil.h', 'TM2.c', 'M2.j', 'AFil.g', 'M3.j', 'TM1.c', 'M5.j', 'M4.j', 'M5Fil.h', 'M3Fil.h'}

Figures
=======

Global density is the layer's area over the chip area. The windows are the 40
windows of each level's grid.

.. list-table:: Density of release 2.0's unfilled GDS (%)
   :header-rows: 1

   * - layer
     - rule (min, max)
     - DET global
     - DET windows
     - top global
     - top windows
   * - Activ
     - 35 to 55, windows 25 to 65
     - 31.87
     - 27.58 to 36.85
     - 29.72
     - 24.95 to 35.72
   * - GatPoly
     - at least 15
     - 20.33
     -
     - 19.35
     -
   * - Metal1
     - 35 to 60, windows 25 to 75
     - 29.20
     - 25.09 to 32.49
     - 26.87
     - 21.98 to 33.17
   * - Metal2
     - 35 to 60, windows 25 to 75
     - 18.41
     - 9.55 to 26.66
     - 16.73
     - 8.73 to 27.15
   * - Metal3
     - 35 to 60, windows 25 to 75
     - 22.08
     - 13.20 to 30.33
     - 20.08
     - 11.72 to 31.00
   * - Metal4
     - 35 to 60, windows 25 to 75
     - 24.37
     - 15.53 to 34.43
     - 22.18
     - 12.68 to 34.17
   * - Metal5
     - 35 to 60, windows 25 to 75
     - 19.76
     - 5.36 to 28.57
     - 19.77
     - 7.09 to 29.76
   * - TopMetal1
     - 25 to 70
     - 24.63
     -
     - 26.50
     -
   * - TopMetal2
     - 25 to 70
     - 0.00
     -
     - 0.00
     -
   * - LBE
     - at most 20
     - 0.00
     -
     - 0.00
     -

.. list-table:: Markers by rule
   :header-rows: 1

   * - rule
     - DET
     - top
   * - AFil.g (global Activ)
     - 1
     - 1
   * - AFil.g2 (Activ window)
     - 0
     - 1, (0, 1520.92) - (800, 2320.92) at 24.95%
   * - M1.j to M5.j (global metal)
     - 1 each, M1 to M5
     - 1 each, M1 to M5
   * - M1Fil.h (Metal1 window)
     - 0
     - 2, the south-west and south-east corner windows (23.32, 21.98%)
   * - M2Fil.h to M5Fil.h (metal windows)
     - 36, 17, 16, 24
     - 36, 27, 18, 26
   * - TM1.c (global TopMetal1)
     - 1
     - 0
   * - TM2.c (global TopMetal2)
     - 1
     - 1
   * - any maximum-density or slit rule
     - 0
     - 0

No maximum-density marker was found at either level, so none lies in the
design's shapes or in the kit's memory layout, and nothing is fixed. Every
marker is a shortfall. The lowest metal windows lie in DET's south half
between x = 1600 and 2800 um (DET's coordinates), where the logic has no
macros and little Metal5 routing (Metal5 5.36% at (2000, 0) - (2800, 800)).
The top's extra shortfalls (AFil.g2 and M1Fil.h) are the die's corner windows,
which take in the strip and the empty trunk margins east and west of DET.
The memories do not cause any shortfall on Metal1 to Metal4: each macro draws
38 to 48% of its own outline on those layers and none on Metal5 or TopMetal1.
TopMetal2 is the chip's layer, so its 0% is expected at both levels.

A bad input
===========

The check was seen to fail on a 200 x 200 um GDS with a solid 180 x 180 um
Metal1 block (``build/cases/solid_metal1.gds``, written by a few lines of
``klayout.db``) and to pass on the same extent with 2 um Metal1 stripes at a
4 um pitch::

    make -f Makefile -f mk/density.mk density DENSITY_LEVELS=hcfar_det DENSITY_GDS=build/cases/solid_metal1.gds \
      DENSITY_OUT=build/cases/solid_metal1 THREADS=1

    Metal1         81.00            81.00             81.00        1
      M1.k: 1 (FAILS, 81.00 to 81.00 %)
    density: 1 markers of maximum-density or slit rules in build/cases/solid_metal1/hcfar_det/solid_metal1_hcfar_det_density.lyrdb
    make: *** [mk/density.mk:23: density-hcfar_det] Error 1

The striped case read Metal1 50.00% with minimum-density markers alone and
ended with exit 0. A copy of DET's run folder whose deck log was cut after its
first 60 lines failed with ``density: ... does not say that the density deck
ended``.

Release 3.0
===========

``make density THREADS=2`` ran on the GDS of the build of commit 4e06815
(``make signoff``'s flow, 8 threads), DET in 1,433 s and the top in 1,447 s.
No maximum-density or slit marker at either level, and every marker is a
minimum shortfall, as on release 2.0. The figures moved by under half a point
from release 2.0's.

::

    hcfar_det: chip area 7313629 um2, density run 1433 s
    
    layer       global %  lowest window %  highest window %  windows
    Activ          32.00            27.83             37.30       40
    GatPoly        20.13                -                 -        -
    Metal1         29.49            26.48             32.95       40
    Metal2         18.56             9.87             26.88       40
    Metal3         22.23            13.60             29.97       40
    Metal4         24.57            16.57             34.36       40
    Metal5         19.88             5.79             28.63       40
    TopMetal1      24.63                -                 -        -
    TopMetal2       0.00                -                 -        -
    LBE             0.00                -                 -        -
    

    hcfar: chip area 8102425 um2, density run 1447 s
    
    layer       global %  lowest window %  highest window %  windows
    Activ          29.84            25.07             36.70       40
    GatPoly        19.18                -                 -        -
    Metal1         27.13            21.63             33.07       40
    Metal2         16.86             8.59             27.27       40
    Metal3         20.21            11.71             31.11       40
    Metal4         22.36            11.46             34.30       40
    Metal5         19.88             7.35             30.00       40
    TopMetal1      26.50                -                 -        -
    TopMetal2       0.00                -                 -        -
    LBE             0.00                -                 -        -
    

Not done
========

On release 2.0, ``make density`` itself ran only on the two small cases. On release 2.0's
GDS the runner and both steps of the script ran one by one with the same
options, because a full ``make density`` takes about 58 minutes at one thread
and would not have ended in the session. The first run of the make target on
a release build should confirm these figures. The deck's own window grid gave
no marker on the small cases' windows (the extent is smaller than one window),
so the failing case rests on the global rule M1.k, and no slit rule (Slt.i) has
been seen failing. Fill was not drawn or checked, and no timing was run with
fill in place.

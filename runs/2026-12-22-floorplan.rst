DET floorplan for the die goal
==============================

The limits now hold a die goal at hcfar, ``die_area_um2`` at most 8.35e6 um2,
which is the outline that the starting utilization of 62% gives. The layout of
``runs/2026-12-21-second-pass.rst`` had a 9.98 mm2 die: the four line-buffer
tiles side by side with their 120 um gaps fixed DET at 3,638 um wide, and DET
was stretched to 2,476 um high to reach 1.5:1, at 50.6% utilization.

At 62% the cells and macros (1.91 and 2.57 mm2 after synthesis at b1f0686)
need a 7.23 mm2 core. With the strip, trunks and margins that the top adds,
a 1.5:1 die then comes out at 3,264 x 2,215 um of DET core, 3,479 x 2,320 um
of die (8.07 mm2). Every trial below used that core, so that only the macro
arrangement changed between them. Each was judged at placement, after the
clock tree and at global route (``ROUTE_STOP=global``, before the global-route
repair), on the slow corner, from synthesis at b1f0686. Overflow counts the
global router's congestion markers; the flow goes on to detailed routing
below 300.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - arrangement
     - placed WNS
     - tree WNS
     - insertion (mean)
     - overflow
     - global-route WNS
   * - fpR
     - four tiles side by side as before, gaps 82 um (outer 20 um), 1.6:1
       (core 3,424 x 2,181 um)
     - +0.473
     - -0.547
     - 2.196
     - 2,158
     - -0.605
   * - fpA
     - two tiles in each of a west and an east column (the lower one
       mirrored), statistics at the columns' feet, label store and parent
       table in the south middle
     - -3.570
     - -0.851
     - 1.681
     - 13,908
     - -4.635
   * - fpB
     - tiles two by two in the north-west, the southern pair mirrored to
       face a shared band; statistics in an east column; labeler macros south
     - -2.401
     - -0.624
     - 2.167
     - 3,493
     - -0.872
   * - fpB2
     - tiles two by two in the north-west, both pairs as planned (the
       northern pair's lanes in a 200 um band, the southern pair's in the
       south); label store, parent table and statistics in an east column
     - +0.429
     - -0.524
     - 2.289
     - 1,966
     - -0.849
   * - fpB3
     - fpB2 mirrored (tiles north-east), gaps 100 and 170 um, pin channels
       held to 50% density
     - -5.697
     - -1.702
     - 1.767
     - 14,592
     - -3.038
   * - fpB4
     - fpB2 mirrored, gaps 90 and 150 um, pin channels free
     - -0.684
     - -0.373
     - 2.029
     - 883
     - -1.841
   * - fpB5
     - fpB2 with the streams starting at x = 1,100 um, so that the clock pin
       (x = 1,908 um) stands in the open middle east of the tiles
     - +0.385
     - -0.197
     - 2.060
     - 1,433
     - -1.181
   * - fpB6
     - fpB5 with both pin channels held to 30% density
     - -4.472
     - -1.972
     - 1.578
     - 16,597
     - -3.451
   * - fpB7
     - fpB5 with the southern tiles' pin channel at 150 um
     - +0.300
     - -0.135
     - 1.582
     - 212
     - -0.966
   * - fpB8
     - fpB7 with the grid's mends taken out whole (see Grid below)
     - +0.445
     - +0.002
     - 1.787
     - 204
     - -1.149
   * - fpB9
     - fpB8 with the stream port registers held to a 90 um band along the
       south edge
     - +0.367
     - -0.120
     - 1.738
     - 445
     - -0.810
   * - fpB10
     - fpB9 with the east column 60 um in from the core's edge
     - -0.043
     - -0.360
     - 2.040
     - 348
     - -0.570
   * - fpC
     - fpB8 with the east column 260 um above the core's edge
     - +0.476
     - -0.173
     - 1.899
     - 208
     - -0.709

The old floorplan, for comparison, placed at +0.372 ns, came out of the tree
at -0.029 ns with 1.742 ns of insertion, and left 29 overflow markers at
global route (-0.692 ns before the repair there).

What the trials showed
----------------------

*Four tiles side by side cannot meet the goal.* With the gaps narrowed to
82 um the die fits 8.35 mm2 only at 1.6:1, and global routing overflowed in
exactly the three inner gaps (2,105 vertical markers there, 53 elsewhere).
The gaps carry the upper macros' read, write and mask bits of the tiles on
both sides, and 120 um was the least that routed. Serializing each tile's read
word to 32 bits a cycle, as the plan had it, would narrow them, but it would
need new RTL in every tile, with a new bench, mutant and equivalence round, for
a floorplan that is no longer needed: the two-by-two arrangement below meets
the goal with the tiles as they are. The RTL therefore keeps its 192-bit read
word, and the specification's floorplan section now says so.

*A pin channel must open on both sides.* In fpA the tiles stood against the
die's east and west edges, so every pin channel and band opened only toward
the middle. Each mouth then carried twice the wires that a two-sided channel
carries, and global routing overflowed along both columns' inner edges and at
the statistics' mouths (13,908 markers).

*The macros' own registers belong in the pin channels.* Holding the channels
to 30% or 50% density (fpB3, fpB6) pushed the read registers, write-data
registers and BIST comparators out of them, so that every one of the macros'
roughly 250 nets a macro ran out through the gaps: both runs overflowed by
about 15,000 markers and lost 4 to 6 ns at placement.

*The southern tiles' channel needs more room.* With the channels free, the
southern pair's pin channel filled to 46% where the northern pair's filled to
27%, because the southern tiles' lanes lie in the open south and the placer
draws more of their logic up into the channel. In fpB5 that channel overflowed
along its whole length (771 of the 1,433 markers lay in its 100 um under the tiles). At
150 um (fpB7) the whole layout left 212.

*The clock pin must stand where the tree can leave it.* The port budgets count
from DET's clock pin, so the tree's insertion comes out of every port path. In
fpB2 the pin stood under the tiles, the tree's first levels ran around them,
and insertion rose to 2.29 ns; the port paths then missed by up to 0.52 ns
after the tree. With the streams moved east so that the clock pin stands in the
open middle, insertion fell to 2.06 ns (fpB5) and, with the wider channel, to
1.58 ns (fpB7), below the old floorplan's.

*Holding the port registers to the south edge cost more than it gave.* After
the global-route repair fpB8 still missed by 0.341 ns, on object-record
outputs whose registers the placer had drawn about 1 mm up to the statistics'
band (``m_obj_tdata[18]`` at y = 1,021 um, its pin at x = 3,100 um). A 90 um
band for the 532 stream port registers (fpB9) doubled the overflow at the
statistics' lower band, which now carries the records down to the edge, and
opening that band on its east side too (fpB10) moved the congestion rather
than removing it. Both went back out. fpB8's floorplan goes on with the
global-route stage allowed down to -0.45 ns, since on fpB7's, with the same
paths, the router's extraction gave +0.021 ns and the ECO +0.077 ns.

*The object pins lie under the east column.* fpB8's floorplan, routed and
through the ECO (fpB11), left five drivers over their 0.30 pF limit in the
statistics bands (sign-off reads up to 0.38 pF with its 1.12 times the wire
capacitance), put ``det_rst_n``'s reset synchronizer straight on its port, and
missed the object-record output budget in sign-off by 0.104 ns on two ports
(``m_obj_tdata[15]``: register at y = 1,036 um, its wire to the port's buffer
routed round the parent table and the label store). The ECO now repairs without
size-1 buffers and puts a buffer between any input port and its loads, and the
column stands 260 um above the core's edge (fpC) so that the record wires reach
their pins below it. fpC's ECO ends at +0.090 ns setup and +0.059 ns hold on the
flow's extraction, with no capacitance violation, and sign-off's electrical
check passes on it; sign-off still reads four record outputs short, by at most
0.058 ns, and they stand in ``signoff/pending``. Two further ECO measures were
tried on these paths and dropped: a repeater halfway along each long record
wire (the wires then ran round the macros twice, -0.296 ns on the flow's
extraction) and one size up for the registers and port buffers of every output
path within 0.2 ns (129 cells, -0.695 ns).

Congestion of the line-buffer reads
-----------------------------------

The 768-bit line-buffer read beside macros that block Metal1 to Metal4 is the
known risk of the floorplan. Markers of fpB7's global route in 250 um bins
(x across, y up, DET coordinates):

.. code-block:: text

   y \ x    0  250  500  750 1000 1250 1500 1750 2000 2250 2500 2750 3000 3250
   1750     0    0    0    0    0    0    1    0    0    0    0    0    0    0
   1500     0    0    0    0    0    0    0    0    0    7    2    0    0   17
   1250     0    0    0    0    0    0    0    0    0    0    0    0    0   35
   1000     3    3    0    4    4    0    4    0    0    6   61    0    0    3
    750     1    0    0    1    1    0    1    0    0   11    5    0    0   27
    500     0    0    0    7    2    0    1    3    0    0    1    0    0    0

The tiles (x below 1,907 um, y above 657 um) leave about 35 markers in all. The rest
lie at the mouth of the statistics' lower band and along the core's east edge
beside the statistics column. fpB5's map, the same floorplan with a 100 um
southern pin channel, had 163, 88, 36, 83, 178, 44, 210 and 25 markers in the
tiles' bins of its y = 1,000 row alone.

Grid
----

The first floorplan of fpB failed the grid's connectivity check: two
statistics macros had no Metal5 strap joined to TopMetal1. pdngen had drawn
one of each macro's straps under a TopMetal1 strap as a mend across the whole
core, and the grid script, which removes such mends because their TopVia1 rows
land on the core grid's via stacks, removed the macros' strap and vias with
it. The script now takes out every Metal5 strap that reaches beyond a macro,
with its vias outside the macros, and gives a macro back its part of the strap,
with a TopVia1 array, where no strap of its own is there. The first version of
that repair, in fpB7, drew the array also where pdngen had one already and
left mends shorter than 90% of the core in place, and the detailed route of
fpB7 reported 93,576 violations, all of them TopVia1 and Via4 cuts of the
supply nets along those straps (57,030 cut spacing, 36,546 cut shorts).

DET's supply pins on the east and west edges are now only the 3 um ends of its
TopMetal1 straps, where the top's trunks join them; the straps between are
drawn metal. DET's own drop analysis then counts their resistance as the
integrated block sees it. DET's two south VSS pins are 28 um wide, under the
kit's 30 um slit width.

Not run
-------

Serialized tiles (option (a)) were weighed from fpR and not built. Every
trial used the same core; a core larger than 8.35 mm2 of die was not tried.

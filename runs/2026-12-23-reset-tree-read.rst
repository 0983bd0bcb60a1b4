==========================================
DET's reset tree against its flops' places
==========================================

DET's reset leaves the reset mux (``u_ctrl.u_rst_mux.u_mux/X``) through a
buffer tree that ``build_reset_tree`` in ``flow/scan.tcl`` builds at
placement (``runs/2026-12-22-scan-reset.rst``). The tree is built from the
flops up. ``place_groups`` halves the loads along the wider side of their box,
by count, until every group holds at most eight. Each group gets a buf_16 at
its mean place, and the new buffers are grouped the same way until one is
left, which stands beside the mux. Every net and buffer of the tree is
dont_touch.

The layout tool's repairs estimate how far switching neighbours could move
a net ahead of set or reset pins, and they flag a few of this tree's nets at
every stage. We read release 1.2's tree against the places of its 2,446 flops
to see whether its grouping follows the flops' order (netlist or chain)
rather than their places, and what a next all-layer revision could change.
Nothing changes in release 1.3, which is metal-only and keeps DET byte for
byte.

How it was read
===============

``scripts/reset_tree_read.py`` reads a DEF, the kit's cell LEF (for cell
centres) and the synthesized netlist (for the declaration order). It walks the
tree from the driver pin, traces the 16 scan chains from ``scan_in`` through
repeaters and ``SCD`` pins, and measures the box of each net's sinks. It then
groups the same flops in other ways, and builds trees again from the same
places with the flow's halving, with a bound on the flops' groups and with
fanout 4 above them. It was run on the final DET of release 1.2's
build of fc3d56f (its ``build/flow/hcfar_det``, here ``$B``) in 37 s::

    python3 scripts/reset_tree_read.py --def $B/final.def \
      --lef $KIT/sg13g2_stdcell/lef/sg13g2_stdcell.lef --netlist $B/synth.v \
      --nets reset_tree_1_2726068

Given a driver pin that has no net (``u_ctrl.u_rst_mux.u_mux/Y``), the
script stops with ``no net on u_ctrl.u_rst_mux.u_mux/Y`` and exit 1. No layout
run was made for this record.

The tree as built
=================

Level 1 drives the flops and level 4 is the buffer beside the mux. The box
is that of the net's sinks, and its size below is the half perimeter::

    Tree as built (level 1 drives the flops; box of the sinks, um; half perimeter)
       level  nets  sinks  fanout  median    p90    widest box  most wire
           5     1      1     1-1       0      0         0 x 0          -
           4     1      5     5-5    1958   1958    1410 x 548       3015
           3     5     39     7-8     895   1061   1983 x 1418       4647
           2    39    306     2-8     238    617    1288 x 945       3607
           1   306   2446     6-8      74    170     190 x 990       2097

    Widest nets of the tree (um)
                           net level sinks    sinks' box   with driver   wire  M4-M5
           reset_tree_3_026386     3     8   1983 x 1418   1983 x 1418   4647   1283
           reset_tree_2_226349     2     8    1288 x 945    1288 x 945   3607   2103
           reset_tree_4_026391     4     5    1410 x 548    1739 x 646   3015   2439
           reset_tree_2_326350     2     8    1098 x 408    1098 x 408   2805    585
          reset_tree_1_2126062     1     8     190 x 990     190 x 990   2097   1461
          reset_tree_1_1626057     1     8     167 x 971     167 x 971   1766   1299
          reset_tree_1_2726068     1     8     440 x 662     440 x 662   2046   1193

The wire is the routed length in the DEF, and M4-M5 its part on Metal4 and
Metal5. The widest level-three net of release 1.2 spans 1,983 by 1,418 um,
nearly the box that the earlier build of the reset record gave (1,972 by
1,414 um). DET is 3,279 by 2,230 um, so five level-three nets share the block
and each covers a fifth to two fifths of it.

Order or place
==============

The grouping follows the flops' places, not their order. If it had followed
the netlist, the first and last flop of a group would lie seven declarations
apart. They lie a median of 1,072 apart, and not one of the 306 groups holds
eight flops in a row. Grouping eight in a row by netlist order would make the
groups more than five times as wide::

    Level 1 grouped in other ways (half perimeter of the sinks' box in um, total in mm; spread is the rank distance between a group's first and last flop)
                            grouping groups  median   p90  widest  total  netlist spread 8 in a row  chain spread  chains
                            as built    306      74   170    1180   36.3            1072         0%            55       1
        flow's halving, final places    306      73   168    1464   36.4            1068         0%            96       1
                  k-means, at most 8    306      71   189    2150   36.0            1064         0%            76       1
           netlist order, 8 in a row    306     407  1289    3453  179.2               7        90%        200045       2
             chain order, 8 in a row    306      81   402    2748   57.6            1070         0%            10       1
                   random, 8 a group    306    2732  3804    4614  814.5            6747         0%       1100650       5

A group's flops sit a median of 55 places apart on one chain. That comes from
the chains, which are also stitched by place, not from the tree. The flow's
halving run again on the final places gives the same figures as the tree
(median 73 against 74 um, 36.4 against 36.3 mm), and a k-means grouping with
at most eight flops a group gives no better (71 um, 36.0 mm, and a worse
widest group). The upper levels, regrouped by k-means with the same buffers
and counts, do not narrow either (four seeds)::

    Upper levels, the same buffers regrouped (um, total in mm)
       level              grouping  groups  median    widest box  total
           2              as built      39     238    1288 x 945   15.4
           2    k-means, at most 8      39     235     967 x 937   16.2
           3              as built       5     895   1983 x 1418    6.8
           3    k-means, at most 8       5     941    2678 x 393    7.5

So the wide nets are not a grouping fault. The halving keeps a fixed count
of eight, so a group in a sparse part of the block spans whatever holds eight
flops there (190 by 990 um in a channel). The top levels have few buffers
over the whole block, so any grouping gives them nets of about two
millimetres.

Flagged nets
============

Release 1.2's own logs do not repeat the figures of the reset record. The
repairs' estimate there flags 3 to 5 of the tree's nets at each stage, at
0.67 to 0.68 of the supply:

.. list-table:: Crosstalk estimate on the reset tree, release 1.2's DET build
   :header-rows: 1

   * - stage
     - nets flagged
     - worst net
     - worst move
   * - placement
     - 3
     - ``reset_tree_1_2726068`` (level 1)
     - 0.68 of the supply
   * - clock tree
     - 3
     - ``reset_tree_4_026391`` (level 4)
     - 0.67
   * - routing
     - 5
     - ``reset_tree_1_2726068``
     - 0.68
   * - ECO
     - 3
     - ``reset_tree_1_2726068``
     - 0.67

The build of ``runs/2026-12-22-scan-reset.rst`` had 1 to 4 nets at 0.63 to
0.65. The worst net of release 1.2 is not its widest. ``reset_tree_1_2726068``
joins four flops of ``u_ctrl``, two valid flags of ``u_range_cfar``,
``u_object_out.stack_done`` and ``g_tile[3].u_tile.mem_ren`` over 440 by
662 um, with 2,046 um of wire. The
estimate names only the worst net and a count, so the other flagged nets are
not known.

What a next revision would change
=================================

We built trees again from the same places to see what each change gains in
span. Nets deep counts the mux's own net::

    Trees built from the same flops' places (widest half perimeter of each level's sinks, level 1 first, um; total in mm)
                                  tree nets deep  buffers  over 1000  total                   widest by level
                              as built         5      351         11   60.4               1180 2233 3400 1958
                              fanout 8         5      351         11   59.9               1464 1962 3402 1975
               fanout 8, box under 400         5      390          6   56.6                399 1624 2813 2590
        fanout 8 then 4, box under 400         7      456          7   69.1       399 1287 1732 2356 2440 756

.. list-table:: What each change gains, from the table above
   :header-rows: 1

   * - tree
     - buffers
     - nets deep
     - nets over 1,000 um
     - widest flops' group
     - widest net above it
   * - as built
     - 351
     - 5
     - 11
     - 1,180 um
     - 3,400 um
   * - flops' groups under 400 um
     - 390
     - 5
     - 6
     - 399 um
     - 2,813 um
   * - and fanout 4 above them
     - 456
     - 7
     - 7
     - 399 um
     - 2,440 um

A bound on the flops' groups takes the wide level-one nets away for 39 more
buffers (1,769 um² of buf_16), and level-one nets such as
``reset_tree_1_2726068`` are the ones the estimate named at three of the four
stages. Fanout 4 above them adds two levels and 66 buffers but leaves nets of
about two and a half millimetres, so it is not worth its depth. The top
levels stay long whatever the grouping, so a next all-layer revision should
draw them as a few routed trunks with a grounded shield beside them (or double
spacing next to quiet nets) and put repeaters along them rather than at the
groups' centres. The reset record's trials showed that the estimate does not
see a spacing rule, so that gain can only be judged by a crosstalk analysis
on the routed wires, which neither this flow nor sign-off runs.

Not done
========

* No layout was run. The trees above are built in the script from release
  1.2's final places, with buffers at the groups' means, and were neither
  placed, legalized nor routed. The crosstalk estimate was not read for any
  of them, so their gain is given in span only.
* Only release 1.2's final DEF was read. The flagged nets at each stage come
  from that build's logs.
* Sign-off does not judge crosstalk, and no noise analysis of the reset nets
  was run. A glitch on an asynchronous reset net would clear flops in
  mid-stack, so this stays an open risk of the release.

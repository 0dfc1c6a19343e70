==========================
Clock tree of ``clk``
==========================

``clk`` enters at the middle of the south edge and reaches 5,250 flops and
the eight SRAM clock pins, the farthest about 2.7 mm away. IHP's fanout limit
of 8 holds for clock nets, so the leaf clusters take 8 sinks at most. The
tree builder was tried at several distances between buffers and limits on
skew, each try on the same placement. Latency and skew are the tree builder's
own figures at the slow corner, and WNS is that after the repair that follows
the tree.

First placement
===============

.. list-table::
   :header-rows: 1

   * - distance (um)
     - skew limit (ns)
     - clock buffers
     - latency (ns)
     - skew (ns)
   * - 160
     - 0.3
     - 1,414
     - 2.20 to 2.41
     - 0.205
   * - 200
     - 0.3
     - 1,082
     - 1.96 to 2.16
     - 0.196
   * - 250
     - 0.3
     - 1,011
     - 1.78 to 2.04
     - 0.260
   * - 300
     - 0.3
     - 951
     - 2.28 to 2.58
     - 0.307
   * - 400
     - 0.3
     - 951
     - 2.22 to 2.44
     - 0.221

250 um was taken. On the next netlist the same settings gave 555 ps of skew,
and the builder reported that it had missed its limit:

.. code-block:: text

   [INFO CTS-0911] The tree is balanced: no tree with skew on purpose kept to its
   limit of 300 ps (the nearest passed it by 55 ps, with what routing may add).

The project's clock script showed the spread. The SRAM clock pins came first
(1.78 to 1.94 ns), 98% of the flops lay between 1.98 and 2.26 ns, and a few
deinterleaver flops in the east band came last at 2.34 ns. A limit of 0.2 ns
gave 296 ps and one of 0.15 ns gave 215 ps, so 0.15 ns was taken.

Placement with the pin-side keep-out
====================================

Keeping cells off the first row along the SRAM pins (the fix for the well
rule NW.b1 in the first sign-off run) moved the placement, and the same
settings then gave an insertion of 2.55 ns, too close to the 2.7 ns limit.
The distance was tried again with the 0.15 ns limit:

.. list-table::
   :header-rows: 1

   * - distance (um)
     - clock buffers
     - latency (ns)
     - skew (ns)
     - WNS (ns)
   * - 200
     - 1,596
     - 2.30 to 2.51
     - 0.219
     - 1.079
   * - 250
     - 1,115
     - 2.36 to 2.55
     - 0.197
     - 1.236
   * - 300
     - 1,354
     - 1.90 to 2.50
     - 0.601
     - 1.180
   * - 350
     - 932
     - 2.26 to 2.34
     - 0.075
     - 1.096
   * - 400
     - 927
     - 2.28 to 2.41
     - 0.129
     - 1.051
   * - 500
     - 904
     - 1.93 to 2.04
     - 0.106
     - 1.275
   * - 600
     - 1,231
     - 1.67 to 1.82
     - 0.157
     - 1.121
   * - 800
     - 875
     - 1.44 to 1.60
     - 0.157
     - 1.253

The builder's result moves by several hundred picoseconds between
neighbouring settings, but the long distances let it drive the trunk from
the south pin with its largest buffers (41 of ``sg13g2_buf_16`` at 800 um),
and these gave the shortest insertion. 800 um is in use. A limit of 0.1 ns
made the tree later (2.59 to 2.75 ns at 250 um) without less skew.

On the routed layout the clock script measures, over every register and SRAM
clock pin, 1.63 ns of insertion and 0.23 ns of skew at the slow corner and
0.70 and 0.09 ns at the fast one, in both modes. Because the builder is this
sensitive, a change of the netlist or the placement needs the clock script's
figures read again.

Tree cells of release 1.4
=========================

Release 1.4 adds the spare-cell islands to the base and changes nothing else
in its layout (run record Spare cells and the metal-only revision). The tree
of ``clk`` then came out with 991 buffers, where release 1.3 had 1,340 buffers
and inverters, and 0.24 ns more insertion. Both releases were rebuilt for
this record with ``make groute``: release 1.4 at commit dbfd55a and release
1.3 at commit 2d1a6a8 in a worktree of its own. Each rebuilt its release's
6_cts.odb byte for byte (SHA-256 9ee5072e and fbf4f3f3). The tree builder's
own lines of every run below are kept in the tools' notes (Tools, section
Tree builder's choice of cells).

What the tree builder weighed
-----------------------------

Unless it is given a cell list, the tree builder picks its cells from the
buffers and inverters of the libraries. Its log names what it weighed: a
slew of 83.6 ps at the registers with at most 8 sinks a leaf, the skew limit
of 150 ps with a reserve for routing, a trial of skew on purpose, the clock
gates reached before the last register, and the families of its cells
against the number of cells in which the ways to two registers differ. On
release 1.3 it kept both families and warned that two ways differed in 17
cells, one more than the 16 beyond which it expects a strict sign-off timer
to charge for each cell or refuse the tree. On release 1.4 it reported that
it kept to the family of ``sg13g2_buf_1`` because sign-off wants the ways to
the registers alike, and that this family adds 16% to the latency of the
tree.

The placed databases of both releases show the same clock network apart
from the ten spare flops, which are ordinary sinks of the root net. The walk
follows ``clk`` from its port through buffers, inverters and clock gates.

.. list-table::
   :header-rows: 1

   * - seen on 5_place.odb
     - release 1.3
     - release 1.4
   * - sinks of ``clk``
     - 5,616 (5,608 flops, 8 SRAMs)
     - 5,626 (5,618 flops with the 10 spare flops, 8 SRAMs)
   * - clock gates on the way
     - 27
     - 27
   * - ``dont_touch`` cells or nets on the clock network
     - none
     - none
   * - ``dont_touch`` cells and nets elsewhere
     - 192 nets
     - 669 cells (504 spare gates and 165 ties) and 357 nets
   * - buffers and inverters in the netlist
     - 3,696 and 5,437
     - 3,779 and 5,475 (29 and 58 of them spares)
   * - tree of ``clk``
     - 1,340 cells, depth 10 to 13, latency 1.674 to 1.858 ns
     - 991 buffers, depth 10 to 12, latency 1.980 to 2.110 ns

The cause
---------

Each experiment is release 1.4 with one part of the islands taken out of
``flow/scan.tcl``, run with ``make cts`` in a worktree of commit dbfd55a with
its own build folder. The count of differing cells is the tree builder's
warning on a tree built from both families, which was forced where needed by
naming the ten cells of release 1.3's tree in the trial copy's clock tree
stage (Cell lists for the tree). The last run is release 1.3 (commit 2d1a6a8) with that stage
and the five buffers named.

.. list-table::
   :header-rows: 1

   * - run
     - tree builder's choice
     - cells
     - latency (ns)
     - ways differ, both families
   * - release 1.4 as built
     - buffers, 16% later
     - 991
     - 1.980 to 2.110
     - 18 cells (``build/tree_all10``)
   * - islands without ``dont_touch``
     - buffers, the same cells and latency
     - 991
     - 1.980 to 2.110
     - not run
   * - islands without their flops
     - buffers, 27% later
     - 1,086
     - 2.034 to 2.251
     - 19 cells
   * - no islands (the loop given no sites)
     - both families, 6_cts.odb equal to release 1.3's
     - 1,340
     - 1.674 to 1.858
     - 17 cells
   * - release 1.3 with buffers named
     - buffers (named)
     - 1,003
     - 1.790 to 2.085
     - no warning

The islands alone made the difference, and neither their ``dont_touch`` nor
their flops took part. They are fixed rows of cells on a grid over the first
placement, so the global placement works round them. The flops of release
1.4 stand 14 um from their places in release 1.3 at the median and 33 um at
the 90th percentile (Manhattan distance). On that placement a tree of both
families gives two registers ways that differ in 18 cells, against 17 on
release 1.3's, and the tree builder then keeps to buffers, whose ways are
alike, at the cost of the latency. Release 1.3's tree already stood one cell over the count at which
the tree builder warns, so a small change of placement was enough to cross
the point at which it switches. That point (kept at 17, switched at 18 and
19) rests on these three placements only, because the router's help states
no limit and its debug levels printed nothing further. A cell list given to
the tree builder takes the choice away from it.

Cell lists for the tree
-----------------------

The clock tree stage passes ``cts_buffers`` to the tree builder only where
the settings set it, as the derivative's do. For these trials a working
copy also took the list, and a root and a sink cell, from the environment
(``CTS_BUFFERS``, ``CTS_ROOT_BUFFER``, ``CTS_SINK_BUFFER``). That copy is not
kept, because the stage stamps do not hold the environment, so a trial
folder could be rebuilt without its list unseen. With no list the base
rebuilt every stage database byte for byte (6_cts.odb SHA-256 9ee5072e
before and after, 9_final.odb MD5 7e587626 as in the release). Each list
below was run on release 1.4's placement (5_place.odb SHA-256 4f40a6d5 in
every folder), in its own build folder:

.. code-block:: text

   make groute BUILD=build/tree_inv CTS_BUFFERS="sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16"
   make tree-figures BUILD=build/tree_inv TREE_STAGE=6_cts
   make tree-figures BUILD=build/tree_inv TREE_STAGE=7_groute
   make finish check-clocks check-eco BUILD=build/tree_inv CTS_BUFFERS="..."
   make worst-paths-corner LAYOUT=build/tree_inv/9_final.odb SPEF=build/tree_inv/9_final_slow.spef \
     MODE=func CORNER=slow SDC=constraints/func.sdc PATHS_OUT=build/tree_inv/paths \
     TABLE=build/tree_inv/paths/table_func_slow.rst

.. list-table::
   :header-rows: 1

   * - build folder
     - cells named
     - reason
   * - ``build/dabih_teq``
     - none, the tree builder's own choice
     - release 1.4 as built, for reference
   * - ``build/tree_all10``
     - ``sg13g2_buf_1``, ``_2``, ``_4``, ``_8``, ``_16`` and ``sg13g2_inv_1``,
       ``_2``, ``_4``, ``_8``, ``_16``
     - the cells of release 1.3's tree, every size of both families
   * - ``build/tree_b3``
     - ``sg13g2_buf_4``, ``_8``, ``_16``
     - one family, which keeps the ways alike by itself, without the two
       smallest sizes that made the slowest stages of release 1.4's tree
   * - ``build/tree_bi3``
     - ``sg13g2_buf_4``, ``_8``, ``_16`` and ``sg13g2_inv_4``, ``_8``, ``_16``
     - both families at matching strength, so that a stage of either has a
       like delay
   * - ``build/tree_inv``
     - ``sg13g2_inv_2``, ``_4``, ``_8``, ``_16``
     - one family with the quicker stage, because an inverter is one stage
       where a buffer is two, and ``sg13g2_inv_2`` for lightly loaded leaves
   * - ``build/tree_inv3``
     - ``sg13g2_inv_4``, ``_8``, ``_16``
     - the same without ``sg13g2_inv_2``, to see what the smallest size costs

Two further lists stopped the clock tree stage, because the tree builder
reported that the tree did not reach its root: the four inverters with
``sg13g2_inv_1`` added (``build/tree_inv5``), and the four inverters with
``sg13g2_inv_16`` as the root cell (``build/tree_invroot``).

The stage figures come from ``make tree-figures`` on the wire estimate of
the stage and the functional constraints, without the flow's added port
margins. Insertion is the late arrival of the rising edge at every register
clock pin and SRAM ``A_CLK`` of ``clk`` at the slow corner, and skew is the
spread of the arrivals midway between early and late. The port offset is
the largest distance of a register on a port path from the mean arrival
that the port budgets count from, at the slow, typical and fast corners.
The script finds 76 such registers of ``clk`` by tracing the ports, where
the sign-off command counts 84, so its port skew below is the reading that
binds.
Power is that of the clock network at the typical corner with the
libraries' default activity, a figure to compare trees by and not the
workload's.

.. list-table:: After the tree and its repair (6_cts.odb)
   :header-rows: 1

   * - figure
     - own choice
     - tree_all10
     - tree_b3
     - tree_bi3
     - tree_inv
     - tree_inv3
   * - cells of the tree of ``clk``
     - 991
     - 1,308
     - 1,051
     - 1,120
     - 1,273
     - 1,338
   * - insertion mean / max (ns)
     - 2.146 / 2.218
     - 1.811 / 1.891
     - 2.263 / 2.335
     - 2.087 / 2.148
     - 1.685 / 1.786
     - 1.721 / 1.835
   * - skew (ns)
     - 0.132
     - 0.121
     - 0.152
     - 0.136
     - 0.182
     - 0.180
   * - setup, extrinsic in (ns)
     - 1.064
     - 1.108
     - 1.112
     - 1.297
     - 1.223
     - 1.246
   * - setup, ``llr_ready`` (ns)
     - 1.831
     - 2.120
     - 1.937
     - 1.895
     - 1.980
     - 2.113
   * - setup, worst path (ns)
     - 0.543
     - 0.766
     - 0.637
     - 0.792
     - 0.670
     - 0.828
   * - hold, fast (ns)
     - 0.118
     - 0.125
     - 0.130
     - 0.135
     - 0.150
     - 0.150
   * - port offset slow / typ / fast (ns)
     - 0.057 / 0.055 / 0.049
     - 0.044 / 0.042 / 0.041
     - 0.046 / 0.046 / 0.053
     - 0.046 / 0.036 / 0.046
     - 0.050 / 0.043 / 0.037
     - 0.051 / 0.041 / 0.047
   * - clock network power (mW)
     - 7.60
     - 7.88
     - 8.23
     - 8.22
     - 7.19
     - 7.88

.. list-table:: After global routing and its repair (7_groute.odb)
   :header-rows: 1

   * - figure
     - own choice
     - tree_all10
     - tree_b3
     - tree_bi3
     - tree_inv
     - tree_inv3
   * - insertion mean / max (ns)
     - 2.252 / 2.523
     - 1.945 / 2.239
     - 2.282 / 2.541
     - 2.250 / 2.450
     - 1.753 / 2.009
     - 1.828 / 2.111
   * - skew (ns)
     - 0.432
     - 0.413
     - 0.374
     - 0.268
     - 0.355
     - 0.403
   * - setup, extrinsic in (ns)
     - 0.558
     - 1.004
     - 0.780
     - 0.853
     - 1.159
     - 1.045
   * - setup, ``llr_ready`` (ns)
     - 1.661
     - 1.791
     - 2.034
     - 1.828
     - 1.617
     - 1.845
   * - setup, worst path (ns)
     - 0.558
     - 0.836
     - 0.563
     - 0.739
     - 0.618
     - 0.788
   * - hold, fast (ns)
     - 0.070
     - 0.114
     - 0.109
     - 0.088
     - 0.113
     - 0.128
   * - port offset slow / typ / fast (ns)
     - 0.116 / 0.083 / 0.069
     - 0.157 / 0.127 / 0.112
     - 0.232 / 0.149 / 0.113
     - 0.127 / 0.092 / 0.076
     - 0.237 / 0.170 / 0.125
     - 0.128 / 0.091 / 0.089
   * - clock network power (mW)
     - 7.81
     - 8.06
     - 8.27
     - 8.44
     - 7.37
     - 8.13

The global route estimate reads the clock wires slower than extraction does,
so its insertion and skew stand above the routed figures below. Every list
was also routed to the end. On the routed layouts, the project's clock script
gave insertion and skew, the worst-path report gave setup at the slow corner
and hold at the fast one on the flow's own extraction with the functional
constraints, and the headroom check gave
``llr_ready`` against the next stepping's 4.5 ns. The sign-off command ran
only its clocks and power checks (``--only clocks,power``), in a worktree of
the trial copy for each list whose ``make gds`` gave the build folder's
9_final.odb byte for byte. Its power is that of the workload, and its port
skew is its own reading of the port registers against the mean arrival, in
the functional mode, against its limit of 0.5 ns with macros. The clocks and
power checks passed on every list.

.. list-table:: Routed layouts
   :header-rows: 1

   * - figure
     - own choice
     - tree_all10
     - tree_b3
     - tree_bi3
     - tree_inv
     - tree_inv3
   * - insertion / skew, slow (ns)
     - 2.194 / 0.258
     - 1.946 / 0.258
     - 2.251 / 0.266
     - 2.101 / 0.162
     - 1.742 / 0.259
     - 1.764 / 0.203
   * - setup, extrinsic in (ns)
     - 0.557
     - 1.089
     - 0.668
     - 0.893
     - 1.243
     - 1.075
   * - setup, ``llr_ready`` (ns)
     - 1.716
     - 1.873
     - 1.920
     - 1.693
     - 1.675
     - 1.865
   * - setup, worst path (ns)
     - 0.557
     - 0.931
     - 0.668
     - 0.736
     - 0.517
     - 0.822
   * - hold, fast (ns)
     - 0.148
     - 0.147
     - 0.146
     - 0.146
     - 0.144
     - 0.146
   * - ``llr_ready`` headroom at 4.5 ns (ns)
     - 0.896
     - 1.064
     - 1.041
     - 0.910
     - 0.850
     - 1.040
   * - sign-off port skew slow / typ / fast (ns)
     - 0.098 / 0.075 / 0.057
     - 0.102 / 0.072 / 0.056
     - 0.079 / 0.061 / 0.049
     - 0.074 / 0.048 / 0.036
     - 0.095 / 0.074 / 0.055
     - 0.070 / 0.063 / 0.058
   * - power on the workload, clock tree (mW)
     - 26.697, 5.763
     - 27.055, 6.036
     - 27.412, 6.425
     - 27.356, 6.458
     - 26.343, 5.424
     - 27.060, 6.043
   * - standard-cell area, clock trees (um2)
     - 694,668, 17,467
     - 699,233, 18,984
     - 702,135, 18,654
     - 695,049, 17,897
     - 696,866, 17,534
     - 696,764, 19,590

``build/tree_all10`` repeats the run with inverters named that release 1.4
did not keep, figure for figure (1.946 ns, 0.931 ns, 27.055 mW). Buffers of
three sizes keep the ways alike but make the latest and most power-hungry
tree. Both families at matching strength give the least skew and port
offset, but the tree builder again warned of ways that differ in 19 cells,
and the power is 2.5% above the base's. Of the six, only the tree builder's
own choice (+0.6%) and the four inverters (-0.7%) keep the power within the
1% of release 1.3's 26.54 mW that the release allows.

The list for the derivative
---------------------------

On the base's placement the four inverters gave the shortest insertion
(1.742 against 2.194 ns) at the lowest power of all (26.343 mW, 1.3% under
the base), and they built without a warning on the ways on two other
placements, release 1.3's and release 1.4's without the spare flops
(latencies of 1.745 to 1.914 ns and 1.708 to 1.946 ns). They cost the base
0.040 ns on its worst path (the carrier loop, 0.517 ns, with the capture
clock 0.169 ns early) and 0.046 ns of ``llr_ready`` headroom, and make the
ways deeper (12 to 18 cells). The base of this release keeps the tree
builder's own choice.

The list did not carry over to the derivative. On its placement (commit
f219f69) the tree builder stopped with the same four inverters:

.. code-block:: text

   [ERROR CTS-0900] Clock clk: the tree does not reach its root.

and inverters of drive 4, 8 and 16 alone built a tree whose early arrival at
the extrinsic port flop left that input 0.210 ns, below the margin of
0.41 ns. The derivative names buffers and inverters of drive 4, 8 and 16,
which on its own placement gave the least skew (run record Dabih-TEQ4).

Not checked
-----------

- The whole sign-off on any list. Only its clocks and power checks ran, so
  slack with sign-off's extraction, electrical limits, DRC and LVS of these
  layouts are not known.
- The limit at which the tree builder leaves both families, which is
  inferred from three placements.
- Why ``sg13g2_inv_1`` in the list, or an inverter as the root cell, stops
  the tree builder.
- The shift mode in the stage figures, which time the functional mode only.

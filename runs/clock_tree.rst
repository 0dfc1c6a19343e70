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

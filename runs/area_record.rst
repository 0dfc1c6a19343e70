=========================
Area record of release 1.3
==========================

Release 1.2 routed 740,362 um2 of standard cells beside the 1,200,819 um2 of
SRAMs, 53.4% of the core of 3,634,156 um2 and above the band of 51% to 53%.
Release 1.3 keeps the outline, the SRAM placement and the pins, and must
bring the routed cells into the band with the function unchanged. This
record splits the routed base of release 1.2 by kind and by unit, gives the
change that each figure pointed at with its measured saving, and the
attempts that saved nothing.

The tables come from ``scripts/area_record.py``, run on the synthesized
netlist and on the routed netlist that the flow writes with the final
layout (``9_final.v``), with the kit's cell sizes from its LEF. Fill cells
are left out, as the floorplan check leaves them out.

How cells are sorted
====================

.. list-table::
   :header-rows: 1

   * - kind
     - cells
   * - flops
     - registers, scan twins after layout
   * - enable multiplexers
     - the one or two single-load cells between a register's D pin and a cell
       that reads the register's own Q, which hold the value while the load
       enable is low
   * - logic
     - the rest of the synthesized logic, resized or rebuilt by the repairs
   * - clock tree, clock gates
     - the tree's buffers, and the integrated clock-gating cells
   * - repair
     - buffers and inverters of the layout's repairs (rebuffer, fanout,
       load_slew, max_cap), the SRAM output buffers and the port buffers
   * - hold
     - hold padding, delay cells among it
   * - ties, antenna
     - tie cells and antenna diodes

A cell that carries no unit's name takes the unit of the nearest named
cell, counted in nets, so the split by unit of logic and buffers is an
estimate. The split by kind holds exactly. The totals by unit include the
clock gates (154 um2 in release 1.2), which have no column.

Release 1.2, synthesis against route
=====================================

Routed base of release 1.2 (commit 07b9ce4, the layout of the recording run,
``9_final.odb`` a634aa13), area in um2::

   kind           cells    area um2  share   cells    area um2     growth
                  routed                     synthesized
   flops           5657      359449  48.6%    5657      277195     +82254
   enable_mux      8236       70589   9.5%    8317       71409       -820
   logic          22745      218568  29.5%   25147      236222     -17654
   clock_tree      1297       18371   2.5%       0           0     +18371
   clock_gates        5         154   0.0%       5         154         +0
   repair          8238       59398   8.0%       0           0     +59398
   hold             352        3317   0.4%       0           0      +3317
   ties            1449       10516   1.4%      11          80     +10436
   total          47979      740362 100.0%   39137      585061    +155302

The 155,300 um2 of growth from synthesis to route are scan (82,300, the scan
twin of every flop), repair buffers (59,400), the clock tree (18,400), ties
(10,400, one for each tied SRAM pin) and hold padding (3,300), less 17,700 of
logic that the repairs sized down or rebuilt. The load-enable multiplexers
were 70,600 um2, a tenth of the routed cells, 4,610 of the 5,657 flops have a
load enable, and half of those sat in a few wide banks: the preamble
detector's sample line (1,360 flops and 136 flags), the equalizer's
feedforward window (320) and read words (120), the soft mapper's queue (180)
and read word (60).

By unit, routed, area in um2:

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - enable multiplexers
     - logic
     - clock tree
     - repair
     - hold
     - ties
     - total
   * - ``u_dfe``
     - 108,055
     - 19,674
     - 98,624
     - 5,661
     - 23,019
     - 637
     - 0
     - 255,669
   * - ``u_preamble``
     - 132,350
     - 30,199
     - 26,701
     - 5,011
     - 12,962
     - 269
     - 0
     - 207,491
   * - ``g_lane`` (two)
     - 18,293
     - 4,433
     - 27,260
     - 1,087
     - 4,277
     - 116
     - 0
     - 55,526
   * - ``u_soft_mapper``
     - 22,613
     - 5,492
     - 14,452
     - 1,274
     - 4,476
     - 15
     - 0
     - 48,321
   * - ``u_derotator``
     - 20,575
     - 1,185
     - 22,103
     - 1,201
     - 2,355
     - 94
     - 0
     - 47,514
   * - ``u_demapper``
     - 10,611
     - 2,001
     - 13,853
     - 577
     - 2,063
     - 15
     - 0
     - 29,119
   * - ``u_sample_store``
     - 5,906
     - 695
     - 486
     - 210
     - 2,179
     - 833
     - 6,125
     - 16,435
   * - ``u_ext_store``
     - 1,016
     - 200
     - 737
     - 103
     - 642
     - 51
     - 4,384
     - 7,132
   * - the other units
     - 40,031
     - 6,712
     - 14,354
     - 3,246
     - 7,424
     - 1,288
     - 7
     - 73,155

The plan that follows from it, with the saving expected before each run:

.. list-table::
   :header-rows: 1

   * - change
     - expected saving (um2)
   * - load the widest enable banks on gated clocks, through ``teq_clock_gate``
       with ``scan_en`` as test enable, in place of a multiplexer on each flop
     - about 16 a flop (``a22oi_1`` and ``inv_1``), 35,000 for the first 2,200
       flops, less 31 a gate and the enables' fanout buffers, which go too
   * - share the tie cells of each SRAM's tied pins, up to the fanout limit of 8
     - 9,000 (1,449 ties to about 190)
   * - give slack beyond the margin back to area after the repair on the global
       routes (downsizing)
     - unknown; the routed setup slack of 0.807 ns is 0.4 ns above the margin
       of 0.41 ns
   * - cut the repair buffers where they exceed what the corners need
     - unknown; tried through the repair's settings below

Changes and measured savings
============================

Each change was judged on the routed layout of the flow (about two minutes
from synthesis on eight threads), the flow's slack on its own extraction.

.. list-table::
   :header-rows: 1

   * - change (commit)
     - cells, routed (um2)
     - saving (um2)
     - utilization
     - setup slow / hold fast (ns)
   * - release 1.2 (07b9ce4)
     - 740,362
     -
     - 53.41%
     - 0.806 / 0.140
   * - 12 gates on the sample line and flags, window, read words and soft
       mapper queue and word (f4cf7dc); synthesis 33,700 less
     - 706,424
     - 33,938
     - 52.48%
     - 0.780 / 0.147
   * - shared ties at the SRAMs (6e8b955); ties 10,516 to 1,408
     - 700,066
     - 6,358
     - 52.31%
     - 0.705 / 0.134
   * - 10 gates on the issue registers, best run record, lane stages and LLR
       stages (2d41150); synthesis 12,600 less
     - 688,262
     - 11,804
     - 51.98%
     - 0.766 / 0.145

The ties saved 9,108 um2 of their own; the layout around them came out 2,750
um2 larger in that run, mostly repair buffers, which move by some thousands
of um2 from one layout to the next. On release 1.2's layout alone the shared
ties saved 12,543 um2 (ties 9,115, repair and tree 3,428).

Routed base of release 1.3 against synthesis::

   kind           cells    area um2  share   cells    area um2     growth
                  routed                     synthesized
   flops           5657      359469  52.2%    5657      277177     +82292
   enable_mux      3152       27630   4.0%    3174       27889       -259
   logic          23225      222440  32.3%   24729      232769     -10329
   clock_tree      1352       18282   2.7%       0           0     +18282
   clock_gates       27         833   0.1%      27         833         +0
   repair          7010       51204   7.4%       0           0     +51204
   hold             639        6991   1.0%       0           0      +6991
   ties             194        1408   0.2%      11          80      +1328
   antenna            1           5   0.0%       0           0         +5
   total          41257      688262 100.0%   33598      538748    +149514

Against release 1.2, the routed cells are 52,100 um2 smaller: enable
multiplexers 43,000, ties 9,100 and repair buffers 8,200 less, with 3,900 more
logic, 3,700 more hold padding behind the gated branches of the tree and 680
more in the 22 new gates. The clock tree keeps its size (18,300). The
remaining 27,600 um2 of enable multiplexers are spread over banks of 1 to 90
flops, among them the feedback history, whose entries load in three ways.

Attempts that saved nothing
===========================

Each was run on the layout with the first 12 gates, and none is in the flow.

.. list-table::
   :header-rows: 1

   * - attempt
     - routed cells (um2)
     - against the same flow without it
   * - setup repair limited to the cells of failing paths, at the tree and on
       the global routes
     - 708,471
     - 2,047 more, setup 0.658 ns
   * - timing-driven placement and repair set to spend slack on area
     - 708,520
     - 2,096 more, setup 0.631 ns
   * - placement that keeps none of its timing-driven repairs, so that repair
       after placement buffers on final places
     - 683,018 placed
     - 9,908 more at placement: the synthesized buffers stay and repair adds
       3,624
   * - power and area recovery after the repair on the global routes
       (72babf3, taken out in e973499)
     - 695,173
     - 11,251 less without the shared ties; with them it changed nothing
   * - the same recovery after the tree and on the global routes
     - 705,484
     - 940 less
   * - the same recovery after the tree alone, with the shared ties
     - 697,147
     - 2,919 less

The recovery downsizes and unbuffers off the worst paths, then repairs what
it broke. Run alone on saved global routes it gave back 15,000 um2 on one
database and nothing on databases that differed only in untouched detail:
its first downsizing step was taken back and the rest followed it. A step
that flips on such differences was not kept. Lowering the hold margin of the
tree and global-route repairs from 0.15 to 0.1 ns came to 684,501 um2 in one
run, but that run's recovery happened to succeed, and the final hold at fast
fell to 0.115 ns with 366 hold buffers added after routing; it was not kept
either.

Not run
=======

- No change to the floorplan: the preamble detector still lies in three
  clusters (run record Worst paths by group gives the nets between them).
- The remaining enable banks and the SRAM output buffers (512 of
  ``sg13g2_buf_2``, 3,700 um2), which the SRAM outputs' load limit needs, were
  not changed.

==================================
First synthesis and the lane count
==================================

Run ``make lanes-count`` at commit 1f2ee20 synthesized the full design at the
slow corner for every ``LANES`` from 2 to 6. The figures count every cell of
the netlist, ties and buffers included. Area includes the eight SRAMs
(1,200,800 um2).

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - area (um2)
     - cycles a symbol
   * - 2
     - 34,843
     - 1,731,165
     - 8
   * - 3
     - 41,733
     - 1,807,536
     - 5.33
   * - 4
     - 42,746
     - 1,822,796
     - 4
   * - 5
     - 52,868
     - 1,929,714
     - 3.2
   * - 6
     - 53,824
     - 1,949,621
     - 2.67

``LANES`` is set to 2, the value nearest the planned 31,000 cells. The
throughput goal (beat interval times ``LANES`` at most 16.016) holds at every
value, so the choice costs pass time only: a three-slot pass takes 48,900
cycles, 0.4 ms, against the burst's 80 ms.

The design is 12% above the plan even at two lanes. Three units account for
most of it, each against the plan's estimate:

.. list-table::
   :header-rows: 1

   * - unit
     - cells in unit synthesis
     - plan
     - cause
   * - ``teq_preamble``
     - 9,063
     - 4,500
     - the 68-sample history of 22-bit entries and the full-precision
       frequency sums
   * - ``teq_dfe``
     - 7,588
     - 2,500
     - tap store, 16-symbol window, feedback history and the lane input
       registers, each flop with its hold multiplexer (the kit has no flop
       with an enable)
   * - ``teq_derotator``
     - 2,532
     - 1,800
     - four 11 by 9 products in one stage each

A lane costs 3,087 cells, close to the plan's 3,200. Between three and four
lanes the count grows by only 1,000 cells, because at four lanes each lane
sees only four taps and the tap multiplexers shrink, while at three, five and
six they select among sixteen.

The locked cell ceiling of 62,000 (review finding DR-6) is met with room at
every value. The synthesis estimate met the 8.138 ns clock at every value
(0.30 ns to spare at six lanes).

Release 1.1
===========

``make lanes-count`` at commit 657b094, with the carrier loop and its
rotation stage, counted as above:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - area (um2)
     - cells in release 1.0
     - slack of the synthesis estimate (ns)
   * - 2
     - 38,218
     - 1,772,279
     - 34,843
     - 0.19
   * - 3
     - 46,913
     - 1,865,294
     - 41,733
     - 0.12
   * - 4
     - 48,362
     - 1,885,136
     - 42,746
     - 0.02
   * - 5
     - 57,729
     - 1,988,275
     - 52,868
     - 0.24
   * - 6
     - 58,807
     - 2,006,450
     - 53,824
     - 0.18

The loop adds 3,375 cells at two lanes, and 4,900 to 5,800 above, where the
rotation has a multiplier for each lane (review table, CL-2 and CL-6). Every
value stays below the ceiling of 62,000, and the estimate meets the clock at
every value, with the least spare at four lanes (0.02 ns, on the path from a
lane's product-valid flag into the equalizer's sum). The latest path at two
lanes runs from ``u_dfe.fill`` into ``u_dfe.loop_phase``. At two lanes the
design is 23% above the plan's 31,000 cells. The sign-off command's count of
the same netlist is 38,210 (run record Sign-off of release 1.1).

Release 1.2
===========

``make lanes-count`` in the working tree at commit 5d5d83f, whose RTL is
that of release 1.2, counted as above:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - area (um2)
     - cells in release 1.1
     - slack of the synthesis estimate (ns)
   * - 2
     - 39,145
     - 1,785,631
     - 38,218
     - 0.15
   * - 3
     - 48,529
     - 1,884,065
     - 46,913
     - 0.17
   * - 4
     - 49,262
     - 1,900,509
     - 48,362
     - 0.09
   * - 5
     - 58,647
     - 2,002,987
     - 57,729
     - 0.18
   * - 6
     - 59,907
     - 2,020,799
     - 58,807
     - 0.20

The acquisition adds 927 cells and 13,352 um2 at two lanes, and 900 to 1,600
cells above (review table, AQ-11). Every value stays below the ceiling of
62,000, and the estimate meets the clock at every value. The latest path at
two lanes now runs from the demapper's gain register into its product. With
the floor of the loop's gear stage
read straight from the ``ACQ_STEP`` copy, before it was registered, the
estimate gave 39,687 cells and its latest path ran from that copy into the
loop's phase. The sign-off command's count of the netlist at two lanes is
39,137 (run record Sign-off of release 1.2).

Release 1.3
===========

``make lanes-count`` in the working tree at commit 368e83d, whose RTL is
that of release 1.3, counted as above:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - area (um2)
     - cells in release 1.2
     - slack of the synthesis estimate (ns)
   * - 2
     - 33,606
     - 1,739,393
     - 39,145
     - 0.12
   * - 3
     - 42,744
     - 1,834,730
     - 48,529
     - 0.14
   * - 4
     - 43,386
     - 1,851,831
     - 49,262
     - 0.08
   * - 5
     - 52,799
     - 1,952,928
     - 58,647
     - 0.25
   * - 6
     - 52,660
     - 1,959,711
     - 59,907
     - 0.07

The gated banks take 5,500 to 7,200 cells off every lane count, since the
hold multiplexer of each gated flop goes and each gate serves a whole bank.
The estimate meets the clock at every value, with 0.07 ns to spare at six
lanes against 0.20 ns in release 1.2; the latest path at six lanes runs from
the sample store's ``rd_valid`` into the carrier loop's sine table. The
sign-off command's count of the netlist at two lanes is 33,598 (run record
Sign-off of release 1.3).

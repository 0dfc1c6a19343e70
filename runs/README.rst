====
Runs
====

Dabih-TEQ is built at two lanes on a core of 2,557 by 1,421 um, and its
derivative Dabih-TEQ4 at four lanes on a core of 2,646 by 1,470 um. The table
lists the layout runs that decided something, in order. WNS, TNS and hold are
the sign-off command's figures where a sign-off run was made, and else the
router's on its own extraction (setup at the slow corner, hold at the fast
one). Area is the standard-cell area without fill. DRC counts the router's
markers, or the kit's deck in a sign-off run.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - first synthesis at every lane count (First synthesis and the lane count)
     - synthesis
     - met by the synthesis estimate
     -
     -
     -
     -
     - 530,000 at two lanes
   * - first full pass (Global routing through the SRAM channels)
     - global route, stopped
     - 1.179 after the tree
     - 0
     - 0.100
     - 601 nets on 435 tracks
     -
     - 658,849
   * - soft blockages over the SRAM channels
     - routed
     - 0.817
     - 0
     - 0.022
     - 0
     - 0
     - 663,016
   * - first sign-off run (First sign-off run)
     - sign-off, FAIL
     - 0.842
     - 0
     - 0.063
     - 0
     - 2 (NW.b1)
     - 665,578
   * - skew limit 0.15 ns, repair after routing (Clock tree of ``clk``; Hold at the SRAM data inputs)
     - routed
     - 1.036
     - 0
     - 0.151
     - 0
     - 0
     - 667,357
   * - second sign-off run (Second sign-off run)
     - sign-off, FAIL
     - 0.673
     - 0
     - 0.129
     - 0
     - 0
     - 664,812
   * - buffers 800 um apart, port margins (Headroom for the next stepping; Third sign-off run)
     - sign-off, PASS
     - 0.823
     - 0
     - 0.083
     - 0
     - 0
     - 666,048
   * - sign-off from a clean checkout of 5df2128 (Sign-off from a clean checkout)
     - sign-off, PASS
     - 0.823
     - 0
     - 0.083
     - 0
     - 0
     - 666,048
   * - ECO of the next stepping (ECO of the next stepping)
     - ECO sign-off, 30 checks passed, record open
     - 0.823
     - 0
     - 0.083
     - 0
     - 0
     - 666,048 (31 cells moved, none added)
   * - repair and timing on sign-off's corner parasitics (Timing correlation with sign-off)
     - routed, ``signoff --only timing``
     - 1.135
     - 0
     - 0.147
     - 0
     - 0
     - 674,256
   * - closure run of the base, clean clone of 150f30e (Closure runs of the base and the ECO)
     - sign-off, PASS
     - 1.135
     - 0
     - 0.147
     - 0
     - 0
     - 674,256
   * - closure run of the ECO, from the same clone
     - ECO sign-off, FAIL (``frozen``: one moved port buffer renamed in the rebuilt base)
     - 1.135
     - 0
     - 0.146
     - 0
     - 0
     - 674,256 (24 cells moved, none added)
   * - closure run of the ECO, clean clone of 9aa0202 (Closure runs of the base and the ECO; ECO of the next stepping)
     - ECO sign-off, PASS
     - 1.135
     - 0
     - 0.146
     - 0
     - 0
     - 674,256 (24 cells moved, none added)
   * - release 1.0, clean clone of 1b562ab, base and ECO with ``--release``
     - sign-off, PASS on both (30 and 31 checks, record included)
     - 1.135
     - 0
     - 0.147 and 0.146
     - 0
     - 0
     - 674,256
   * - release 1.1 with the carrier loop, first whole sign-off in the working build
     - sign-off, FAIL (``antenna``: an SRAM address net at a ratio of 224 against 200, read as 198 by the router's checker)
     - 0.814
     - 0
     - 0.146
     - 0
     - 0
     - 720,480
   * - antenna repair of the routed nets to a 20% margin, 51 jumpers
     - routed, ``signoff --only antenna`` PASS
     - 0.812 (flow)
     - 0
     - 0.146 (flow)
     - 0
     - 0
     - 720,480
   * - recording run of release 1.1, clean clone of 657b094 (Sign-off of release 1.1)
     - sign-off, PASS on base and ECO (29 and 30 checks)
     - 0.814
     - 0
     - 0.146
     - 0
     - 0
     - 720,482 (ECO: 24 cells moved, none added)
   * - release 1.1, clean clone of b96dab4, base and ECO with ``--release``
     - sign-off, PASS on both (30 and 31 checks, record included)
     - 0.814
     - 0
     - 0.146
     - 0
     - 0
     - 720,482
   * - release 1.2 with the acquisition, first layout in the working build, gear-stage floor read straight from the ``ACQ_STEP`` copy
     - routed, flow only
     - 0.700 (flow)
     - 0
     - 0.135 (flow)
     - 0
     - 0
     - 53.6% of the core, above the band; the floor was registered
   * - the same with the floor registered (commit e02dd7f)
     - routed, flow only
     - 0.806 (flow)
     - 0
     - 0.140 (flow)
     - 0
     - 0
     - 53.4% of the core, pending
   * - first recording run of release 1.2, clean clone of 5d5d83f
     - sign-off, PASS on the base; ECO ``frozen`` FAIL (two renamed port buffers), stopped
     - 0.807
     - 0
     - 0.140
     - 0
     - 0
     - 740,362
   * - recording run of release 1.2, clean clone of 3acc04a (Sign-off of release 1.2)
     - sign-off, PASS on base and ECO (29 and 30 checks)
     - 0.807
     - 0
     - 0.140
     - 0
     - 0
     - 740,362 (ECO: 24 cells moved, none added)
   * - release 1.2, clean clone of 07b9ce4, base and ECO with ``--release``
     - sign-off, PASS on both (30 and 31 checks, record included)
     - 0.807
     - 0
     - 0.140
     - 0
     - 0
     - 740,362
   * - release 1.3, 12 banks on gated clocks (commit f4cf7dc; Area record of release 1.3)
     - routed, flow only
     - 0.780 (flow)
     - 0
     - 0.147 (flow)
     - 0
     - 0
     - 706,424; 52.5% of the core
   * - the same with the power and area recovery after the repair on global routes (72babf3)
     - routed, flow only
     - 0.677 (flow)
     - 0
     - 0.147 (flow)
     - 0
     - 0
     - 695,173; 52.2%
   * - repair limited to the cells of failing paths, instead of the recovery
     - routed, flow only
     - 0.658 (flow)
     - 0
     - 0.144 (flow)
     - 0
     - 0
     - 708,471
   * - placement and repair set to spend slack on area, instead of the recovery
     - routed, flow only
     - 0.631 (flow)
     - 0
     - 0.141 (flow)
     - 0
     - 0
     - 708,520
   * - shared ties at the SRAMs (commit 6e8b955), the recovery changing nothing, then taken out (e973499)
     - routed, flow only
     - 0.705 (flow)
     - 0
     - 0.134 (flow)
     - 0
     - 0
     - 700,066; 52.3%
   * - region for the preamble detector's registers in the west band
     - global route, GRT-0116
     -
     -
     -
     - 572 nets on 536 tracks at the sample stack
     -
     - not routed
   * - 10 more gated banks (commit 2d41150)
     - routed, flow only
     - 0.766 (flow)
     - 0
     - 0.145 (flow)
     - 0
     - 0
     - 688,262; 52.0%
   * - recording run of release 1.3, clean clone of 5a29628 (Sign-off of release 1.3)
     - sign-off, PASS on base and ECO (29 and 30 checks)
     - 0.805
     - 0
     - 0.145
     - 0
     - 0
     - 688,262 (ECO: 24 cells moved, none added)
   * - release 1.3, clean clone of 2d1a6a8, base and ECO with ``--release``
     - sign-off, PASS on both (30 and 31 checks, record included)
     - 0.805
     - 0
     - 0.145
     - 0
     - 0
     - 688,262
   * - spare islands in the base, pitches 220 and 160 um (commit 023fabc; Spare cells and the metal-only revision)
     - routed
     - 0.557
     - 0
     - 0.148
     - 0
     - 0
     - 694,668 (6,902 of spares)
   * - the same with inverters named to the tree builder, not kept (power 27.055 mW)
     - routed, power only
     - 0.931
     - 0
     - 0.147
     - 0
     - 0
     -
   * - metal-only revision on the routed base, 60 spare gates (commit 999a1fc)
     - routed
     - 0.556
     - 0
     - 0.148
     - 0
     - 0
     - 694,668 (no cell changed)
   * - recording runs of release 1.4, clean clones of 08a6c66, 2518957 and 16ea1c5 (Sign-off of release 1.4)
     - sign-off, PASS on base, ECO and revision (29, 30 and 30 checks)
     - 0.557
     - 0
     - 0.148
     - 0
     - 0
     - 694,668 (ECO: 25 cells moved, none added)
   * - revision with its new nets on Metal3 to Metal5 (commit 9ad07ad)
     - routed
     - 0.556
     - 0
     - 0.148
     - 0
     - 0
     - 694,668 (no cell changed)
   * - release 1.4, clean clones of a73ac0c (base, ECO) and 9ad07ad (revision), with ``--release``
     - sign-off, PASS on all three (30, 31 and 31 checks, record included)
     - 0.556
     - 0
     - 0.148
     - 0
     - 0
     - 694,668
   * - cell lists for the tree on release 1.4's placement, five lists routed; inverters of four sizes shown (a trial working copy that took the list from its environment, ``build/tree_inv``; Clock tree of ``clk``)
     - routed, sign-off clocks and power only (26.343 mW)
     - 0.517 (flow)
     - 0
     - 0.144 (flow)
     - 0
     - 0
     - 696,866
   * - Dabih-TEQ4, trial placement on 5,536 sites by 391 rows (commit 0ebeaad's flow; Dabih-TEQ4)
     - placed
     - -0.130 (flow, ``llr_ready`` against the next stepping's budget)
     - -0.283
     -
     -
     -
     - 778,435
   * - Dabih-TEQ4 on its own outline, the tree builder's own cells (commit 0ebeaad)
     - routed; own clock check failed (insertion 2.741 ns)
     - 0.746 (flow)
     - 0
     - 0.129 (flow)
     - 0
     - 0
     - not kept (the build folder was rebuilt)
   * - Dabih-TEQ4, six cell lists for the tree on one placement (Dabih-TEQ4)
     - routed
     - 0.209 to 0.891 (flow)
     - 0
     - 0.145 to 0.148 (flow)
     - 0
     - 0
     - 826,423 to 832,637
   * - Dabih-TEQ4, lane sum held in a box between the lane pairs
     - global route, stopped
     - 0.084 (global route)
     - 0
     -
     - 1,235 before rerouting
     -
     -
   * - Dabih-TEQ4 record run, buffers and inverters of drive 4 to 16 (commit f219f69)
     - sign-off, PASS (29 checks)
     - 0.640
     - 0
     - 0.148
     - 0
     - 0
     - 826,423
   * - release 1.5, clean clone of 6616e36, ``make signoff`` with ``--release``, four layouts side by side (Sign-off of release 1.5)
     - sign-off, PASS on all four (30, 31, 31 and 30 checks, record included)
     - 0.556 (revision), 0.640 (Dabih-TEQ4)
     - 0
     - 0.148
     - 0
     - 0
     - 694,668 and 826,423
   * - Dabih-TEQ4 for the next stepping, port flops alone in one strip at the east pins (Dabih-TEQ4, Next stepping)
     - placed
     - not timed
     -
     -
     -
     -
     -
   * - Dabih-TEQ4, two strips and a sample strip across the west band, gates free
     - placed
     - 0.631 (``llr_ready``, placement, ideal clocks)
     -
     -
     -
     -
     -
   * - Dabih-TEQ4, gates and port buffers in the strips, sample strip cut to the pins
     - routed; sign-off FAIL, ``placement`` (238 cells outside their region)
     - 0.686 (flow)
     - 0
     - 0.146 (flow)
     - 0
     -
     -
   * - Dabih-TEQ4, back region ending at the east strips
     - sign-off, PASS (29 checks)
     - 0.627
     - 0
     - 0.148
     - 0
     - 0
     - 825,340
   * - Dabih-TEQ4, port inputs' hold padded at the last repair only, strips 70 um deep; record run (commit 18dc889)
     - sign-off, PASS (29 checks)
     - 0.751
     - 0
     - 0.147
     - 0
     - 0
     - 824,039
   * - release 1.6, clean clone of 0a6cdc7, ``make signoff`` with ``--release`` (Sign-off of release 1.6)
     - sign-off, PASS on all four (30, 31, 31 and 30 checks, record included)
     - 0.556 (revision), 0.751 (Dabih-TEQ4)
     - 0
     - 0.147
     - 0
     - 0
     - 694,668 and 824,039
   * - release 1.7, ECO on the routed revision, layout of commit 2c2a6cb (run record ECO of the next stepping, On the metal-only revision)
     - sign-off, PASS (31 checks)
     - 0.556
     - 0
     - 0.148
     - 0
     - 0
     - 694,668
   * - release 1.7, Dabih-TEQ4 with the lock check, layout of commit 2c2a6cb (run record Dabih-TEQ4, Lock check)
     - sign-off, PASS (30 checks)
     - 0.731
     - 0
     - 0.143
     - 0
     - 0
     - 826,016
   * - release 1.7, clean clone of f4338b2, ``make signoff`` with ``--release`` (Sign-off of release 1.7)
     - sign-off, PASS on all four (30, 31, 31 and 30 checks, record included)
     - 0.556 (revision and ECO), 0.731 (Dabih-TEQ4)
     - 0
     - 0.143
     - 0
     - 0
     - 694,668 and 826,016
   * - Dabih-TEQ4 with its own ``ID``, release 1.7's flow with the RTL of commit 654c6da (run record Dabih-TEQ4 with its own ID)
     - sign-off, FAIL (``record``: wire length 2.04% above release 1.7's)
     - 0.648
     - 0
     - 0.146
     - 0
     - 0
     - 833,033
   * - release 1.8, Dabih-TEQ4 with the route stage's hold rule, release 1.7's RTL, layout of commit c200aed (run record Dabih-TEQ4, Port input padding)
     - sign-off, PASS (30 checks)
     - 0.750
     - 0
     - 0.106
     - 0
     - 0
     - 824,068
   * - release 1.8, Dabih-TEQ4 with its own ``ID`` and the hold rule, recording run on the files of commit d796a62 (run record Dabih-TEQ4, Port input padding)
     - sign-off with ``--record``, FAIL only on the pending row that the recording replaced
     - 0.742
     - 0
     - 0.112
     - 0
     - 0
     - 830,008
   * - release 1.8, clean clone of e1c184b, ``make signoff`` with ``--release`` (Sign-off of release 1.8)
     - sign-off, PASS on all four (30, 31, 31 and 30 checks, record included)
     - 0.556 (revision and ECO), 0.742 (Dabih-TEQ4)
     - 0
     - 0.112
     - 0
     - 0
     - 694,668 and 830,008
   * - release 1.9, revision with the tag filter from 7 spare gates, record run at commit 37c3f19 (run record Samples of other tags at the sample port)
     - sign-off with ``--record``, PASS (30 checks)
     - 0.556
     - 0
     - 0.148
     - 0
     - 0
     - 694,668
   * - release 1.9, ECO on that revision, record run at commit 37c3f19 (same record)
     - sign-off with ``--record``, PASS (30 checks)
     - 0.556
     - 0
     - 0.148
     - 0
     - 0
     - 694,668
   * - release 1.9, Dabih-TEQ4 with the tag filter, layout of commit 37c3f19 (same record)
     - sign-off, FAIL (``routing``: one Metal1 spacing fault at ``u_dfe.tap_q[2][2]``), stopped
     - 0.662 (flow)
     -
     - 0.111 (flow)
     - 0
     - 1
     - 824,097
   * - release 1.9, Dabih-TEQ4 with that net routed again from Metal2 up, commit f22ffe7 (same record)
     - sign-off with ``--record``, PASS (29 checks); own checks FAIL (``port-inputs``: three padding cells beyond the margin)
     - 0.662
     - 0
     - 0.112
     - 0
     - 0
     - 824,097
   * - release 1.9, Dabih-TEQ4 with the three cells taken down, record run at commit 47c39f5 (same record)
     - sign-off with ``--record``, PASS (29 checks); own checks passed
     - 0.662
     - 0
     - 0.112
     - 0
     - 0
     - 824,086
   * - release 1.9, clean clone of a803d7c, ``make signoff`` with ``--release`` (Sign-off of release 1.9)
     - sign-off, PASS on all four (29, 30, 30 and 29 checks, record included, ``lock`` not applicable in the clone)
     - 0.556 (revision and ECO), 0.662 (Dabih-TEQ4)
     - 0
     - 0.112
     - 0
     - 0
     - 694,668 and 824,086

A later ``signoff --only drc,lvs`` on the DEF of release 1.8's release run, streamed
without time stamps, passed both (0 markers).

Overflow counts the gcell edges whose wires exceed the free tracks after the
repair on global routes. Every routed run also had 20 to 45 edges over the
adjusted capacity, all with free tracks left.

The record Lock check gives the reference model's distances behind the lock
check of the metal-only revision at 11 to 17 dB, the echo draw behind its
acquisition condition, the cases at the limit, and that revision's bench and
synthesis.

The record Lock check at every lane count gives the revision's bench with
the lock cases on the patched RTL at ``LANES`` 2 to 6. The record Dabih-TEQ4
with its own ID gives the derivative's synthesis, layout and sign-off with
``ID`` 0x7E41.

The record First synthesis and the lane count gives the synthesis at every lane count, and
``signoff.csv`` holds the figures that the sign-off command's ``record`` check
compares against.

==========================================
Hand-off views of the base and the ECO
==========================================

Chip integration receives Dabih-TEQ as two routed databases, the base and the
ECO of the next stepping, each with a set of views that the top reads in place
of the layout. ``make views`` and ``make eco-views`` write the views into
``views/`` beside each layout, ``make check-views`` and ``make check-eco-views``
read them back as the top would, and ``make compare-pins`` compares the two pin
orders. ``make check-views-bad`` runs every check on a bad input, and
``make handoff`` runs all of these and prints the table of the timing models
against flat timing. On four threads the views of one revision take 5 s, its
checks 11 s and the whole hand-off 28 s.

The sections Views to Bad cases give release 1.0, from ``make handoff`` on
the base and ECO layouts of its passing sign-off runs (commits 150f30e and
9aa0202, base database MD5 94e21a6a, ECO d2662bed), which the working build
held byte for byte. The sections Release 1.1 to Release 1.3 give the same
run on the layouts of those releases.

Views
=====

Each view is written by a router session of its own, or copied from the
layout. ``make views`` removes any other file from the folder, so that it holds
the twelve views alone.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - written from
   * - ``dabih_teq.gds``
     - the layout
     - copy of the streamed layout
   * - ``dabih_teq.lef``
     - abstract, with pins, supply straps and obstructions
     - the database, with the TopMetal1 cover written again
   * - ``dabih_teq_slow.lib``, ``dabih_teq_fast.lib``
     - timing model of each corner
     - the database, the functional constraints without port drivers and the
       corner's SPEF, with only that corner loaded
   * - ``dabih_teq.v``, ``dabih_teq_power.v``
     - netlist without and with supply connections
     - the database
   * - ``dabih_teq_slow.spef``, ``dabih_teq_fast.spef``, ``dabih_teq_typ.spef``
     - parasitics at maximum, minimum and nominal RC
     - copies of the flow's corner extractions
   * - ``dabih_teq_func.sdc``, ``dabih_teq_shift.sdc``
     - constraints of each mode
     - written flat by the timer from the revision's constraints
   * - ``dabih_teq_pins.csv``
     - pin order: edge, pin, layer and position along the edge
     - the database

The functional constraints are the base's own for the base and the ECO's, with
its sample-in budget of 4.1 ns and LLR-out budget of 4.5 ns, for the ECO. Both
revisions share the shift constraints.

Reading back
============

.. list-table::
   :header-rows: 1

   * - check
     - reads
     - holds the views to
   * - text check
     - every view
     - The folder holds the twelve views and no other file. The GDS has one
       top cell, of the abstract's size. The pin order runs by
       edge and position and holds no supply pin. Both netlists hold the same
       instances, each on VDD and VSS in the supply netlist and on neither in
       the other. Each SDC has both clocks, the case analysis of its mode and a
       -min and -max delay on every port, and sources no file and names no
       library. The three SPEF files differ. Each model is at the voltage and
       temperature of its kit corner, and the fast model's minimum periods are
       below the slow model's.
   * - abstract
     - the abstract with the kit's technology LEF, in the router
     - Every signal pin is on the edge, layer and position of the pin order,
       and the supply pins are on TopMetal1 only. Metal1 to Metal5 are covered
       over the whole die, and TopMetal1 everywhere but over the supply pins
       and one spacing beside them. TopVia2 and TopMetal2 hold no shape.
   * - timing model
     - each model in the timer, with the netlist's port list
     - Every port has the netlist's direction. In each port group, every data
       input has setup and hold arcs and every output clock-to-output arcs. Each
       reset has a recovery arc and each clock its period and pulse width
       checks.
   * - parasitics
     - the netlist with each SPEF in the timer, at the matching library corner
     - The SPEF reader gives no message, and every driver of a loaded net is
       fully annotated.
   * - pin orders
     - the base and ECO pin orders
     - The 24 ``smp_*`` pins moved, and every other pin kept its edge, layer
       and position.

Both revisions passed every check. Some lines of the reports::

    pass TopMetal1: covered except 881969 um2 over and beside 85 supply shapes
    pass TopMetal2: no shape
    pass group sample in: input 23, output 1, each with its arcs
    pass spef slow: 43541 nets of the netlist read with dabih_teq_slow.spef, every loaded net annotated
         32 drivers without a load have no parasitics, such as sram_output7020/X
    pass lib fast: minimum periods cfg_clk 1.545 against 3.497 ns, clk 2.998 against 7.004 ns
         24 sample-in pins from the west edge on Metal3 to the north edge on Metal4
    pass pins: 24 sample-in pins moved, the other 110 pins kept edge, layer and position

The 32 unannotated drivers are SRAM output buffers on read bits that no logic
uses. They drive no load, so they were routed to nothing and have no
parasitics.

Timing model against flat timing
================================

For each port group, the models' setup and hold requirements of the inputs
and the latest and earliest clock-to-output times of the outputs are compared
with those of flat timing at each corner. Flat timing reads the routed
database with the corner's SPEF and the revision's functional constraints, one
corner a session. The model is read in a wrapper that ties each of its pins to
a port, under the clocks, derates, port drivers and loads of the hand-off
constraints. Both sides drop the clock uncertainty, which the top adds to the
model's arcs itself, and both count times from the clock edge at the clock
port, so that the port drivers enter both alike. Every port is compared, and
the check fails on a difference over 0.02 ns or a port that is timed on one
side only.

Largest difference of model and flat timing at either corner (ns), as printed
by the comparison:

======  ================  ======  ======  =======================  =========================
layout  ports             setup   hold    clock to output, latest  clock to output, earliest
======  ================  ======  ======  =======================  =========================
base    sample in         -0.001  +0.002  +0.003                   +0.002
base    LLR out           +0.002  -0.001  +0.004                   +0.003
base    extrinsic return  +0.003  -0.002  +0.003                   +0.003
base    burst control     -0.002  +0.003  +0.004                   +0.003
base    register port     -0.002  +0.002  +0.003                   +0.002
base    scan              -0.002  +0.002  +0.004                   +0.003
ECO     sample in         -0.003  +0.003  +0.004                   +0.003
ECO     LLR out           +0.002  -0.001  +0.004                   +0.003
ECO     extrinsic return  +0.003  -0.002  +0.003                   +0.003
ECO     burst control     -0.002  +0.003  +0.004                   +0.003
ECO     register port     -0.002  +0.002  +0.003                   +0.002
ECO     scan              -0.002  +0.002  +0.004                   +0.003
======  ================  ======  ======  =======================  =========================

No difference exceeds 0.004 ns. Some of the worst figures behind the table:

================  ======  =========================  ===========  ==========  ===========  ==========
ports             layout  figure                     slow, model  slow, flat  fast, model  fast, flat
================  ======  =========================  ===========  ==========  ===========  ==========
sample in         base    setup                      -0.638       -0.638      -0.274       -0.275
sample in         ECO     setup                      -0.507       -0.505      -0.238       -0.236
LLR out           base    clock to output, latest    2.988        2.985       1.204        1.202
scan              base    clock to output, earliest  1.016        1.014       0.402        0.401
================  ======  =========================  ===========  ==========  ===========  ==========

Faults of the first views
=========================

The first views timed both models on the one nominal extraction that the flow
then wrote. Against flat timing on the corner SPEFs, the slow model's
clock-to-output came out up to 0.139 ns early and the fast model's earliest
clock-to-output up to 0.053 ns late, which would show the top more hold margin
at the fast corner than the block has. Each model is now timed on its corner's
SPEF. The table gives the range of the differences over all ports, before with
the first view script run on the same layouts and the nominal SPEF, and after
with the present one.

===========================  ================  ================  ================  ================
figure                       slow, before      slow, after       fast, before      fast, after
===========================  ================  ================  ================  ================
setup                        -0.053 to +0.047  -0.003 to +0.003  -0.026 to +0.020  -0.002 to +0.002
hold                         -0.053 to +0.030  -0.002 to +0.003  -0.005 to +0.029  -0.001 to +0.002
clock to output, latest      -0.139 to -0.016  +0.003 to +0.004  +0.010 to +0.064  +0.002 to +0.003
clock to output, earliest    -0.115 to -0.015  +0.001 to +0.003  +0.008 to +0.053  +0.001 to +0.002
===========================  ================  ================  ================  ================

The base and the ECO gave the same ranges. The other faults of the first views
and their fixes:

- The abstract covered TopMetal1 over the whole die, the supply straps
  included, so the top could place no TopVia2 on the block's supply pins. The
  cover is now written as the area outside the 85 straps, 1.64 um (the
  TopMetal1 spacing) clear of them, in 256 rectangles.
- The pin order listed VDD and VSS as east-edge pins at the centre of the die,
  and gave no layer. It now holds the 134 signal pins with their layers.
- The ECO's functional constraints source the base's by a path inside this
  repository, and both source the sign-off command's procedures for the port
  budgets. The constraints of each mode are now written flat by the timer, with
  the reference register of the budgets named. The writer named the slow
  library in every port driver, which would give the top's fast corner slow
  drivers, so that name is taken out.
- The first views held no supply netlist, no shift constraints and one SPEF
  only.

A model written with the port drivers of the constraints, the clock port's
among them, was identical to one written without them at both corners, so the
router's model does not count the clock port's driving cell. The drivers are
still left out of the models' constraints. A fast model written in a session
with both corners loaded kept the same arcs but took the slow corner's minimum
periods (3.497 ns for 1.545 on ``cfg_clk`` and 7.004 ns for 2.998 on ``clk``),
so each model is written with its corner alone, and the text check fails a fast
model whose minimum periods are not below the slow model's.

Bad cases
=========

Each check failed its bad case, which a sed script of the test cases makes
from the base views (from the ECO pin order for the last).

.. list-table::
   :header-rows: 1

   * - case
     - check
     - report
   * - a port driver that names the slow library
     - text check
     - ``FAIL sdc func: a port driver names a library``
   * - TopMetal1 covered over the whole die, and a TopMetal2 obstruction
     - abstract
     - ``FAIL lef: TopMetal1 obstructions come within 1.64 um of the supply pins
       85 times`` and ``FAIL lef: 1 shapes on TopMetal2``
   * - ``llr_ready`` renamed in the slow model
     - timing model
     - ``FAIL liberty: port llr_ready of the netlist is not in the model``
   * - the first net left out of the slow SPEF
     - parasitics
     - ``FAIL spef: unannotated driver output74/X with 1 loads``
   * - the slow model given as the fast one
     - model against flat timing
     - ``FAIL liberty: slow_as_fast fast smp_valid setup: model -0.695, flat
       -0.275 ns``
   * - ``llr_data[0]`` moved along the east edge in the ECO pin order
     - pin orders
     - ``FAIL pins: llr_data[0] moved from east Metal3 734.580 to east Metal3
       1000.000``

Release 1.1
===========

``make handoff`` ran in the clean clone of the recording run of release 1.1
(commit 657b094, with the worst-path group of commit 4a16832 pulled in, which
changes no view), on its routed base and ECO. Each timing model was written
in a session of its own corner. Every check passed on both revisions, and
every bad case failed as it must. Some lines of the reports::

    pass netlist: 180449 instances, every one on VDD and VSS in dabih_teq_power.v and on none in dabih_teq.v
    pass lib fast: minimum periods cfg_clk 1.321 against 2.970 ns, clk 3.100 against 7.326 ns
    pass TopMetal1: covered except 881969 um2 over and beside 85 supply shapes
    pass TopMetal2: no shape
    pass spef slow: 47046 nets of the netlist read with dabih_teq_slow.spef, every loaded net annotated
         32 drivers without a load have no parasitics, such as sram_output7033/X
    pass pins: 24 sample-in pins moved, the other 110 pins kept edge, layer and position
    pass liberty: every port within 0.02 ns of flat timing at both corners
    FAIL liberty: slow_as_fast fast smp_valid setup: model -0.559, flat -0.231 ns   (bad case)

The ECO netlist holds 180,469 instances, 20 more than the base's, all of
them filler cells (the ECO's DEF has 20 more ``sg13g2_fill_1``, 2 more of
``fill_2`` and ``fill_4`` and 4 fewer of ``fill_8``), from the refill around
the moved port buffers. Largest difference of
model and flat timing at either corner (ns):

======  ================  ======  ======  =======================  =========================
layout  ports             setup   hold    clock to output, latest  clock to output, earliest
======  ================  ======  ======  =======================  =========================
base    sample in         +0.002  -0.001  +0.002                   +0.001
base    LLR out           +0.002  -0.001  +0.003                   +0.002
base    extrinsic return  +0.003  -0.002  +0.002                   +0.001
base    burst control     -0.001  +0.001  +0.003                   +0.002
base    register port     -0.002  +0.002  +0.003                   +0.002
base    scan              -0.001  +0.001  +0.005                   +0.002
ECO     sample in         -0.002  +0.002  +0.003                   +0.002
ECO     LLR out           +0.002  -0.001  +0.003                   +0.002
ECO     extrinsic return  +0.003  -0.002  +0.002                   +0.001
ECO     burst control     -0.001  +0.001  +0.003                   +0.002
ECO     register port     -0.002  +0.002  +0.003                   +0.002
ECO     scan              -0.001  +0.001  +0.005                   +0.002
======  ================  ======  ======  =======================  =========================

No difference exceeds 0.005 ns. Some of the worst figures behind the table:

================  ======  =========================  ===========  ==========  ===========  ==========
ports             layout  figure                     slow, model  slow, flat  fast, model  fast, flat
================  ======  =========================  ===========  ==========  ===========  ==========
sample in         base    setup                      -0.519       -0.520      -0.225       -0.226
sample in         ECO     setup                      -0.453       -0.451      -0.203       -0.202
LLR out           base    clock to output, latest    3.191        3.189       1.230        1.228
extrinsic return  base    setup                      -0.532       -0.534      -0.224       -0.226
================  ======  =========================  ===========  ==========  ===========  ==========

Release 1.2
===========

``make handoff`` ran in the working tree at commit 5d5d83f on the base and
ECO layouts that the recording run of release 1.2 built byte for byte
(commit 3acc04a; database MD5 a634aa13 and 968bb1eb). Each timing model was
written in a session of its own corner. Every check passed on both
revisions, and every bad case failed as it must. Some lines of the
reports::

    pass netlist: 181482 instances, every one on VDD and VSS in dabih_teq_power.v and on none in dabih_teq.v
    pass lib fast: minimum periods cfg_clk 1.300 against 2.901 ns, clk 3.111 against 7.332 ns
    pass TopMetal1: covered except 881969 um2 over and beside 85 supply shapes
    pass TopMetal2: no shape
    pass spef slow: 48568 nets of the netlist read with dabih_teq_slow.spef, every loaded net annotated
         32 drivers without a load have no parasitics, such as sram_output7936/X
    pass pins: 24 sample-in pins moved, the other 110 pins kept edge, layer and position
    pass liberty: every port within 0.02 ns of flat timing at both corners

The ECO netlist holds 181,495 instances, 13 more than the base's, all of
them filler cells from the refill around the moved port buffers. Largest
difference of model and flat timing at either corner (ns):

======  ================  ======  ======  =======================  =========================
layout  ports             setup   hold    clock to output, latest  clock to output, earliest
======  ================  ======  ======  =======================  =========================
base    sample in         +0.001  +0.001  +0.002                   +0.001
base    LLR out           +0.001  -0.001  +0.003                   +0.002
base    extrinsic return  +0.003  -0.002  +0.002                   +0.001
base    burst control     -0.002  +0.002  +0.003                   +0.002
base    register port     -0.002  +0.002  +0.003                   +0.002
base    scan              +0.003  +0.002  +0.004                   +0.002
ECO     sample in         -0.002  +0.002  +0.003                   +0.002
ECO     LLR out           +0.001  -0.001  +0.003                   +0.002
ECO     extrinsic return  +0.003  -0.002  +0.002                   +0.001
ECO     burst control     -0.002  +0.002  +0.003                   +0.002
ECO     register port     -0.002  +0.002  +0.003                   +0.002
ECO     scan              +0.003  +0.002  +0.004                   +0.002
======  ================  ======  ======  =======================  =========================

No difference exceeds 0.004 ns.

Release 1.3
===========

``make handoff`` ran in the working tree at commit 2d1a6a8 on the base and
ECO layouts that the recording run of release 1.3 built byte for byte
(commit 5a29628; database MD5 c9d60e54 and 4a095684), on four threads in 37
s. Each timing model was written in a session of its own corner. Every
check passed on both revisions, and every bad case failed as it must. Some
lines of the reports::

    pass netlist: 173029 instances, every one on VDD and VSS in dabih_teq_power.v and on none in dabih_teq.v
    pass lib fast: minimum periods cfg_clk 1.249 against 2.770 ns, clk 3.123 against 7.334 ns
    pass TopMetal1: covered except 881969 um2 over and beside 85 supply shapes
    pass TopMetal2: no shape
    pass spef slow: 41845 nets of the netlist read with dabih_teq_slow.spef, every loaded net annotated
         32 drivers without a load have no parasitics, such as sram_output6450/X
    pass pins: 24 sample-in pins moved, the other 110 pins kept edge, layer and position
    pass liberty: every port within 0.02 ns of flat timing at both corners

The ECO netlist holds 173,054 instances, 25 more than the base's. Largest
difference of model and flat timing at either corner (ns):

======  ================  ======  ======  =======================  =========================
layout  ports             setup   hold    clock to output, latest  clock to output, earliest
======  ================  ======  ======  =======================  =========================
base    sample in         +0.001  +0.001  +0.003                   +0.002
base    LLR out           +0.001  +0.001  +0.003                   +0.002
base    extrinsic return  +0.005  -0.003  +0.003                   +0.002
base    burst control     -0.002  +0.002  +0.004                   +0.003
base    register port     +0.001  +0.001  +0.002                   +0.001
base    scan              -0.002  +0.002  +0.004                   +0.002
ECO     sample in         -0.002  +0.003  +0.003                   +0.002
ECO     LLR out           +0.001  +0.001  +0.003                   +0.002
ECO     extrinsic return  +0.005  -0.003  +0.003                   +0.002
ECO     burst control     -0.002  +0.002  +0.004                   +0.003
ECO     register port     +0.001  +0.001  +0.002                   +0.001
ECO     scan              -0.002  +0.002  +0.004                   +0.002
======  ================  ======  ======  =======================  =========================

No difference exceeds 0.005 ns, the setup of the extrinsic return at slow
(-0.168 ns in the model against -0.169 ns flat).

Not checked
===========

- The resets ``rst_n`` and ``cfg_rst_n`` are bounded by a maximum delay from
  the port that ignores the clock latency, which a model arc against the clock
  can't express. They are left out of the comparison, and the top must keep
  that bound itself.
- ``scan_en`` and ``test_mode`` are held by case analysis in the functional
  constraints, so the models give them no arcs. No timing model of the shift
  mode is written.
- The GDS view is checked for its top cell and size only, and the abstract's
  antenna figures are not checked. The GDS is a copy of the layout that
  passed DRC and LVS in the sign-off runs; the copy itself was not run
  through them again.
- The port budgets of the constraints are listed by the text check, not held
  to the specification, which sign-off's port check does.

Release 1.4
===========

``make handoff`` wrote and read back the views of the base and the ECO of
release 1.4 and of the metal-only revision with its first routing, and
``make fix-views check-fix-views`` those of the revision at commit 9ad07ad,
on the layouts of the sign-off runs (byte for byte). Every check of the
views passed, each bad case failed as it must, and every timing model lies
within 0.005 ns of flat timing at both corners for all three layouts::

   pass liberty: every port within 0.02 ns of flat timing at both corners

Sign-off ``frozen`` holds the revision's pins and their order to the base's;
``compare-pins`` is run between the base and the ECO only, and the two LEF
views were not compared with each other.

Dabih-TEQ4 (release 1.5)
========================

``make teq4-check-views`` wrote and read back the views of the four-lane
derivative from the layout of its sign-off run (commit f219f69), at commit
fc71c59. Every check of the views passed, and every timing model lies within
0.005 ns of flat timing at both corners. The largest differences of each
group, model against flat, in ns::

   ==========  ================  ======  ======  =======================  =========================
   layout      ports             setup   hold    clock to output, latest  clock to output, earliest
   ==========  ================  ======  ======  =======================  =========================
   derivative  sample in         -0.002  +0.002  +0.004                   +0.003
   derivative  LLR out           -0.001  +0.002  +0.005                   +0.003
   derivative  extrinsic return  +0.002  -0.002  +0.004                   +0.003
   derivative  burst control     -0.003  +0.004  +0.005                   +0.004
   derivative  register port     -0.002  +0.002  +0.003                   +0.002
   derivative  scan              -0.003  +0.003  +0.004                   +0.004
   ==========  ================  ======  ======  =======================  =========================

The derivative's views carry the same file and macro names as the base's,
and its pins were not compared with the base's, since the outline differs.

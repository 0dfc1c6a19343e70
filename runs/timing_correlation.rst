==================================
Timing correlation with sign-off
==================================

The flow's last figures on the routed base of commit 52e1d58 were setup
0.924 ns at the slow corner and hold 0.151 ns at the fast corner, where the
third and fourth sign-off runs read 0.823 ns and 0.083 ns on the same layout.
The hold margin of 0.15 ns that the flow repaired to was therefore not what
sign-off saw, and the ECO took its decisions on the same figures.

Cause
=====

The flow estimated and extracted every corner with one nominal RC model.
Sign-off extracts the routed layout once with OpenROAD's extractor and the
kit's rules, and times the slow corner with that capacitance scaled by 1.12
and the fast corner with it scaled by 0.88 (the capacitance unit of its
parasitics files), resistance as extracted. The router's own extractor, which
the flow used after routing, also differs from OpenROAD's with the same rules.
Each part was measured on the old base layout, with the timer of the flow,
the libraries of one corner and the block's own constraints
(``constraints/func.sdc``):

.. list-table::
   :header-rows: 1

   * - parasitics
     - setup, slow (ns)
     - hold, fast (ns)
   * - router's extraction, nominal, both corners in one session (the old flow)
     - 0.924
     - 0.151
   * - OpenROAD's extraction, nominal
     - 1.005
     - 0.116
   * - router's extraction, scaled to each corner
     - 0.732
     - 0.109
   * - OpenROAD's extraction, scaled to each corner
     - 0.823
     - 0.083
   * - sign-off (fourth sign-off run)
     - 0.823
     - 0.083

The RC corner alone costs 0.18 ns of setup at slow and 0.03 ns of hold at
fast. The two extractors differ by up to 0.09 ns of setup in the other
direction, because the router's reads about 3% more capacitance in total and
a different resistance network. Its older extraction versions and its option
to take resistance from the LEF gave 1.7% to 3.2% more capacitance than
OpenROAD's, so no setting of the router's extractor was found that matches.
With sign-off's SPEF files, the flow's timer gives sign-off's figures to the
picosecond, in a session of one corner and in one of both, so the timer
itself is not a cause. A one-corner session on the router's nominal
extraction read hold 0.137 ns where the flow's two-corner session read
0.151 ns; that difference was not traced further, because the fixed flow
reads sign-off's figures in both kinds of session.

Fix
===

Commit 150f30e changes the flow as follows:

- Estimates at placement, after the tree and on global routes take each
  corner's capacitance (the kit's wire values, scaled by 1.12 and 0.88).
- After detailed routing and the router's own repair, the layout is written
  as DEF and extracted by OpenROAD's extractor with the kit's rules into one
  SPEF a corner (``9_final_slow.spef``, ``_fast`` and ``_typ``), the
  constraints are read again and the parasitics after them, as sign-off
  does.
- A last repair on these pads hold to 0.1 ns with ``scan_en`` free, and the
  changed nets are routed again incrementally. On the new base it inserted
  116 hold buffers and rerouted 225 nets.
- The final timing, the clock check, the ECO headroom check and the ECO's
  own repair read the same corner files, and ``make corners`` times every
  mode and corner in a session of its own.

Results
=======

Slack in ns, the flow's (``make corners``) against sign-off's timing group
(``signoff run --only timing``), both at the block's own budgets on the same
layout. Before, the flow's figure is its old reading (router's extraction,
one nominal file) and sign-off's is that of the fourth sign-off run and the
ECO's second run.

.. list-table::
   :header-rows: 1

   * - layout, mode, corner
     - before, flow
     - before, sign-off
     - after, flow
     - after, sign-off
   * - base, func, slow: setup / hold
     - 0.924 / 0.350
     - 0.823 / 0.359
     - 1.134 / 0.388
     - 1.135 / 0.388
   * - base, func, fast: setup / hold
     - 2.084 / 0.151
     - 2.118 / 0.083
     - 2.127 / 0.147
     - 2.133 / 0.147
   * - base, func, typ: setup / hold
     - not timed
     - 1.842 / 0.222
     - 1.829 / 0.247
     - 1.880 / 0.247
   * - base, shift, slow: setup / hold
     - 7.096 / 0.351
     - 7.083 / 0.359
     - 7.092 / 0.388
     - 7.092 / 0.389
   * - base, shift, fast: setup / hold
     - 7.717 / 0.151
     - 7.724 / 0.083
     - 7.728 / 0.147
     - 7.728 / 0.147
   * - ECO, func, slow: setup / hold
     - 0.924 / 0.350
     - 0.823 / 0.359
     - 1.134 / 0.370
     - 1.135 / 0.370
   * - ECO, func, fast: setup / hold
     - 2.084 / 0.151
     - 2.118 / 0.083
     - 2.111 / 0.146
     - 2.133 / 0.146
   * - ECO, func, typ: setup / hold
     - not timed
     - 1.842 / 0.222
     - 1.829 / 0.221
     - 1.880 / 0.221
   * - ECO, shift, slow: setup / hold
     - 7.096 / 0.351
     - 7.083 / 0.359
     - 7.092 / 0.370
     - 7.092 / 0.370
   * - ECO, shift, fast: setup / hold
     - 7.717 / 0.151
     - 7.724 / 0.083
     - 7.728 / 0.146
     - 7.728 / 0.146

Every hold figure and the setup figures at slow now agree within 0.001 ns.
Setup of the functional mode at typ (both layouts, 0.051 ns) and at fast on
the ECO layout (0.022 ns) still differ. In both the worst path is a port path
(``ext_ready`` out at typ, its budget 5.3 ns), and the difference lies in the
clock of the register that the port budget counts from. The constraints take
that register from the sign-off command's procedure for mean clock arrival, which the SDC
sources and which has a branch of its own for the router's timer. The
router's timer then takes the reference clock early, with credit for the part
of the tree that it shares with the port register, where sign-off's timer
takes it late with none. At typ the two also land on different registers
(``u_dfe.y0_i[4]`` and ``u_dfe.y0_i[7]``, 0.05 ns apart). Internal paths and
every worst path at slow are not affected, and the differing paths have
1.8 ns of slack. The run record Worst paths by group gives the same offset on
each output group.

Sign-off's worst hold after the fix (0.146 ns and 0.147 ns) lies above the
0.1 ns the last repair aims at, because hold repair pads an endpoint past its
margin. The 0.1 ns margin is what the flow holds at sign-off's parasitics,
where before its 0.15 ns on the router's extraction became 0.083 ns.

The ECO was taken again from the new base with the correlated figures. Hold
is repaired only where it fails at sign-off's parasitics, and no endpoint did
(worst 0.146 ns), so no cell was added or resized. The 24 sample-in port cells
moved with their pins; the seven antenna diodes of the old base are no
longer on those nets.

.. list-table::
   :header-rows: 1

   * - ECO ports, at the next stepping's budgets
     - setup (ns)
     - hold (ns)
   * - sample-in inputs
     - 2.583
     - 0.147
   * - ``smp_ready``
     - 2.761
     - 0.164
   * - ``llr_ready``
     - 1.452
     - 0.161
   * - LLR outputs
     - 2.023
     - 0.224

Release 1.1
===========

The flow was not changed for release 1.1. In the clean clone of its
recording run (commit 657b094, run record Sign-off of release 1.1), ``make
corners`` timed the routed base in every mode and corner, and the same
script, run by ``make corner-slack`` with the ECO's layout and functional
constraints, timed the ECO. Slack in ns, flow against sign-off's ``slack``
check of the same run:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - base, flow: setup / hold
     - base, sign-off: setup / hold
     - ECO, flow: setup / hold
     - ECO, sign-off: setup / hold
   * - func, slow
     - 0.812 / 0.429
     - 0.814 / 0.430
     - 0.812 / 0.429
     - 0.814 / 0.430
   * - func, fast
     - 2.044 / 0.146
     - 2.044 / 0.146
     - 2.044 / 0.146
     - 2.044 / 0.146
   * - func, typ
     - 1.746 / 0.245
     - 1.746 / 0.245
     - 1.746 / 0.245
     - 1.746 / 0.245
   * - shift, slow
     - 6.855 / 0.429
     - 6.855 / 0.430
     - 6.855 / 0.429
     - 6.855 / 0.430
   * - shift, fast
     - 7.643 / 0.146
     - 7.643 / 0.146
     - 7.643 / 0.146
     - 7.643 / 0.146
   * - shift, typ
     - 7.363 / 0.245
     - 7.363 / 0.245
     - 7.363 / 0.245
     - 7.363 / 0.245

Every figure agrees within 0.002 ns, inside the 0.02 ns that the project
allows. The largest difference is the setup at slow, on the carrier loop's
path from ``u_dfe.error_q[4][11]`` to ``u_dfe.loop_phase[26]``, 0.812 ns
against 0.81394 ns; it was not traced. The worst setup paths at typ and fast
now start at the extrinsic input ``ext_llr[2]``, and the output-port offset
of release 1.0 at typ no longer sets a worst figure, but it still stands on
the output paths themselves (run record Worst paths by group, Agreement with
sign-off).

Release 1.2
===========

The flow was not changed for release 1.2. In the working tree at commit
5d5d83f, on the layouts that the recording run of release 1.2 built byte for
byte (commit 3acc04a, run record Sign-off of release 1.2), ``make corners``
timed the routed base in every mode and corner, and ``make corner-slack``
with the ECO's layout and functional constraints timed the ECO. Slack in
ns, flow against sign-off's ``slack`` check of the recording run:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - base, flow: setup / hold
     - base, sign-off: setup / hold
     - ECO, flow: setup / hold
     - ECO, sign-off: setup / hold
   * - func, slow
     - 0.806 / 0.416
     - 0.807 / 0.417
     - 0.806 / 0.413
     - 0.807 / 0.413
   * - func, fast
     - 2.072 / 0.140
     - 2.072 / 0.140
     - 2.072 / 0.140
     - 2.072 / 0.140
   * - func, typ
     - 1.774 / 0.251
     - 1.774 / 0.251
     - 1.774 / 0.243
     - 1.774 / 0.244
   * - shift, slow
     - 6.994 / 0.416
     - 6.994 / 0.417
     - 6.994 / 0.413
     - 6.994 / 0.413
   * - shift, fast
     - 7.697 / 0.140
     - 7.697 / 0.140
     - 7.697 / 0.140
     - 7.697 / 0.140
   * - shift, typ
     - 7.440 / 0.251
     - 7.440 / 0.251
     - 7.440 / 0.243
     - 7.440 / 0.244

Every figure agrees within 0.0015 ns, inside the 0.02 ns that the project
allows. The largest difference is the setup at slow on the carrier loop's
path, 0.806 ns against 0.80735 ns, and the hold at slow and typ differs by
1 ps or less; neither was traced.

Release 1.3
===========

The flow gained the shared ties at placement for release 1.3 and nothing
else that times the layout. In the working tree at commit 2d1a6a8, on the
layouts that the recording run of release 1.3 built byte for byte (commit
5a29628, run record Sign-off of release 1.3), ``make corners`` timed the
routed base in every mode and corner, and the same target with the ECO's
build folder and functional constraints timed the ECO. Slack in ns, flow
against sign-off's ``slack`` check of the recording run, the same on both
layouts:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - flow, base and ECO: setup / hold
     - sign-off, base and ECO: setup / hold
   * - func, slow
     - 0.804 / 0.359
     - 0.805 / 0.359
   * - func, fast
     - 1.930 / 0.144
     - 1.930 / 0.145
   * - func, typ
     - 1.564 / 0.239
     - 1.564 / 0.239
   * - shift, slow
     - 7.080 / 0.359
     - 7.080 / 0.359
   * - shift, fast
     - 7.723 / 0.144
     - 7.723 / 0.145
   * - shift, typ
     - 7.485 / 0.239
     - 7.486 / 0.239

Every figure agrees within 0.001 ns (sign-off's unrounded setup at slow is
0.80468 ns and hold at fast 0.14498 ns), inside the 0.02 ns that the
project allows.

Not covered
===========

The estimates before routing were not correlated against sign-off, since
sign-off only times the routed layout. The router's own repair rounds after
detailed routing still read its own extraction, and the last repair on
OpenROAD's extraction corrects what they leave. The typ corner is timed by
``make corners`` but repaired at no stage.

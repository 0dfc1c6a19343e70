# Dabih-TEQ

Dabih-TEQ is the receive equalizer of a VDES shore-station baseband
processor: the timing, frequency and turbo-equalization block of the VDE-TER
16QAM burst receiver, between the channelizer and the turbo decoder. It finds
a burst's preamble, corrects timing and carrier frequency, stores up to three
slots (6,144 symbols) in four SRAMs, and runs up to four passes of a
16-tap soft-cancellation decision-feedback equalizer with a decision-directed
carrier loop and a frequency acquisition ahead of the first pass, alternating
with the decoder, whose extrinsic LLRs come back
through a bit deinterleaver into four more SRAMs. It is one flat hard macro
in IHP SG13G2 at 122.88 MHz, with eight 512x64 SRAMs and two equalizer
lanes.

![Routed layout](runs/layout.png)

The routed block of release 1.3, 2,577 by 1,444 um, at 1.5 um a pixel: the
sample store (left) and the extrinsic store (right) stacked from the north
edge, the lanes and the decision-feedback core between them, the front end in
the west band and the decoder interface in the east band.

![Placed cells by unit](runs/layout_units.png)

The same layout with the cells coloured by unit (`make picture`): preamble
detector green, derotator yellow, interpolator blue, sample port red and
sample store orange in the west; the equalizer with its carrier loop purple
and the two lanes cyan in the centre, with the pass control navy, the
registers olive and the register port pale orange at its south end; soft
mapper magenta, extrinsic input lime, deinterleaver teal, extrinsic store
brown and demapper maroon in the east. SRAMs are dark grey.

## Targets and results

Release 1.3 brings the routed utilization back into its band with the
function unchanged at the ports: the widest register banks that hold on a
load enable now load on gated clocks, and the SRAMs' tied pins share their
tie cells (run record Area record of release 1.3). The figures are those of
`make signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit 5a29628,
which rebuilt both revisions from the 1.3 RTL (run record Sign-off of
release 1.3). The sign-off command gave SIGNOFF PASS on the base (29 checks
passed; frozen, rebuilt, levels, faults and record had nothing to judge) and
on the ECO of the next stepping (30 checks passed; rebuilt, levels, faults
and record had nothing to judge). The project's own checks passed on both
layouts. The 1.2 column gives release 1.2's base.

| target | limit | 1.2 base | 1.3 base | 1.3 ECO |
|---|---|---|---|---|
| clock `clk`, slow corner 1.08 V 125 C, 5% OCV, 250 ps uncertainty | 8.138 ns | setup +0.807 ns, hold +0.140 ns | setup +0.805 ns, hold +0.145 ns | setup +0.805 ns, hold +0.145 ns |
| margins kept by this release | setup at least 0.41 ns at slow, hold at least 0.10 ns at fast | | met | met |
| port budgets: sample in 3.3 ns (ECO 4.1), LLR out 3.7 ns (ECO 4.5), extrinsic 5.3 ns, burst and register 40% | met in every mode and corner | met | met (sign-off `slack`, `sdc`) | met |
| clock insertion and skew over every register and SRAM clock pin, slow | 2.7 ns, 0.6 ns | 1.694 ns, 0.204 ns | 1.953 ns, 0.233 ns (own check) | 1.953 ns, 0.233 ns |
| sample-in and LLR-out slack kept for the ECO (DR-8), at the base budgets and at the next stepping's | 1.3 ns and 0.5 ns | 2.167 ns and 1.367 ns at the least (`llr_ready`) | 2.028 ns and 1.228 ns at the least (`llr_ready`) | |
| changes of the ECO | 4% of the cells added or moved, no flop added, no clock cell touched | 0 added, 24 moved | | 0 added, 24 moved (4% allows 1,650), no flop added, no clock cell moved |
| outline | about 1.8:1, long edges north and south | core 2,556.96 by 1,421.28 um (1.80) | same | same |
| die area | 3,610,000 to 3,750,000 um2 | 3,721,258 um2 | same | same |
| utilization, routed | 52% (51% to 53%) | 53.4%, pending | 52.0% (688,262 um2 of cells) | 52.0% |
| signal layers | Metal1 to Metal5 | same, nothing on TopMetal2 | same | same |
| static IR drop per rail | 3% | 0.10% | 0.05% | 0.05% |
| DRC, LVS, antennas | none | none | none | none |
| pass cycles per symbol times lanes | at most 16.016 | 8 x 2 = 16 | 8 x 2 = 16 | |
| last extrinsic to first LLR of the next pass | at most 32 cycles | 20 cycles | 20 cycles | |
| cells | about 31,000 (ceiling 62,000) | 39,137 synthesized at two lanes | 33,598 synthesized at two lanes (52,660 in the synthesis log at six) | |
| RTL coverage, lines and branches | 90% | 99.75%, 99.27% | 99.75%, 99.27% | |
| mutants caught, all and control | 85%, 70% | 86.7% (26 of 30), 95% (19 of 20) | 90% (27 of 30), 95% (19 of 20) | |
| power on the workload, clock tree's share | at most release 1.2's 30.7 mW | 30.7 mW, tree 6.8 mW | 26.5 mW, tree 5.7 mW | 26.6 mW |

Slack of release 1.3 in every mode and corner, sign-off's figures, setup /
hold in ns; the base and the ECO read the same:

| mode | slow 1.08 V 125 C | typ 1.20 V 25 C | fast 1.32 V -40 C |
|---|---|---|---|
| func, base and ECO | 0.805 / 0.359 | 1.564 / 0.239 | 1.930 / 0.145 |
| shift, base and ECO | 7.080 / 0.359 | 7.486 / 0.239 | 7.723 / 0.145 |

The flow's own slack (`make corners`) is within 0.001 ns of sign-off's in
every mode and corner on both layouts (run record Timing correlation with
sign-off). The worst setup path is still the carrier loop's phase update;
the run record Worst paths by group gives the worst path of each group,
with a group for the clock-gate enables (worst 1.987 ns).

Routed standard-cell area by kind, release 1.2 against 1.3 (um2; run record
Area record of release 1.3):

| kind | 1.2 | 1.3 |
|---|---|---|
| flops (scan) | 359,449 | 359,469 |
| load-enable multiplexers | 70,589 | 27,630 |
| logic | 218,568 | 222,440 |
| clock tree and clock gates | 18,525 | 19,115 |
| repair buffers | 59,398 | 51,204 |
| hold padding | 3,317 | 6,991 |
| ties and antenna diodes | 10,516 | 1,413 |
| total | 740,362 | 688,262 |

Carrier tracking is that of release 1.2, whose acceptance draw at 13 dB and
17 dB passed (seeds 60000 to 60199; run record Carrier acceptance draw); the
function is unchanged at the ports.

## Status

Release 1.3 (release notes in `doc/`) is commit 2d1a6a8, the RTL,
flow and record of the runs above; later commits change documents only.
`make signoff SIGNOFF_FLAGS=--release` in a clean checkout of 2d1a6a8
gave SIGNOFF PASS on the base (30 checks) and the ECO (31 checks) under the
release bars, with the record check holding the figures above, and the
project's own checks passed; it rebuilt both layouts byte for byte.
Releases 1.0, 1.1 and 1.2 stay buildable from commits c4f1a3f, b96dab4 and
07b9ce4.

Closed:

- Specification, interface description and review table (`doc/`), with the
  carrier loop and its acquisition, the registers `LOOP_KP`, `LOOP_KI`,
  `MU_PASS`, `ACQ_STEP` and the readable `FREQ`, the gated register banks,
  and their reviews (CL-1 to CL-14, AQ-1 to AQ-11, CG-1 to CG-5).
- Bit-accurate reference model and its cases (`model/`, `tests/cases/`),
  with the carrier acceptance draw and its shorter draw in CI.
- RTL of every unit, at every `LANES` from 2 to 6 (`make lanes-check`: 5
  lane counts, 0 failed runs on the 1.3 RTL).
- Testbench of twelve runs, locked at its release 1.2 content together with
  its cases, coverage and mutants (`tb/`); the surviving mutants are listed
  in `tb/pending` with their reasons.
- Equivalence of the 1.3 netlist with the 1.2 RTL, clock gates read as the
  enables they replace (`make equivalence-release`, passed in 36 s).
- Synthesis, floorplan, power grid, scan, placement with shared ties at the
  SRAMs, clock tree, routing with antenna repair on the routed nets, fill
  and GDS, with the last repair and all final timing on sign-off's corner
  parasitics.
- Whole sign-off runs with SIGNOFF PASS of the base and of the ECO of the
  next stepping, and the project's own checks on both: clock insertion and
  skew, layout targets with no TopMetal2 and the utilization band (a core
  filled above the band fails the check, `make check-floorplan-bad`), ECO
  headroom and change budget, the four-state reset simulation with a
  `test_mode` change in reset, and the scan shift simulation (`make
  signoff`).
- Hand-off views of both revisions, read back and compared with flat timing
  (`make handoff`, every model within 0.005 ns), and the integration notes.
- Worst paths of each group at both corners (`make worst-paths`). Its
  output-port slack on the `clk` outputs reads 0.12 to 0.14 ns below
  sign-off's because its timer takes the reference register's clock early
  with the common-tree credit and sign-off takes it late; traced line by
  line in the run record Worst paths by group.
- The clock check now says that clock slew went unchecked where the
  constraints set no slew limit on clock paths, in place of a pass.

Open:

- The first-pass slips at 13 dB, the later-pass hand-on of a false lock
  (CL-1), the high-gain case of the acquisition (AQ-6), the missing case of
  equal slicer distances (AQ-7), the mean criterion that does not separate
  releases, the lack of a multipath draw and the bias of the preamble
  estimate are unchanged from release 1.2 (release notes, Known
  limitations).
- The preamble detector is placed in three clusters, joined by 78 nets and
  54.9 mm of wire; the paths between them have over 1.1 ns more slack than
  the block's worst. A region that held the unit's registers together in
  the west band overflowed global routing, and the floorplan was kept (run
  record Worst paths by group).
- The bad case of `make equivalence-release`, the preamble line's flags
  loaded on every edge, ends in a difference (exit 1 after a minute), and no
  answer now fails the target. Wrong enables that only the equalizer's pass
  reaches gave no answer (the widened read-buffer enable in 31 minutes, two
  more in 15), so the check is not shown to find such a fault (run record
  Sign-off of release 1.3). A paired comparison of registers gave no answer.
  The check is not part of CI.
- An area recovery on the global routes gave 11,000 to 15,000 um2 on some
  databases and nothing on others that differed only in untouched detail,
  and is not in the flow (run record Area record of release 1.3).
- The sign-off `rtl` check leaves 450 of 19,297 compare points, next states
  of arithmetic registers, to random cycles.
- Not checked: metal density (the block has no metal fill), the insides of
  the SRAMs (black boxes to DRC and LVS), and scan beyond a flush of every
  chain. The reset simulation cannot show the glitch of the `test_mode`
  selection itself. Four mutants survive the locked bench, all 12, 15 and 31
  and control 110 (`tb/pending`); 31 is equivalent by arithmetic, 110 is
  taken as equivalent on bench runs without a proof.
- The slack that release 1.3 lost against release 1.2 is traced (run record
  Worst paths by group, Release 1.3 against release 1.2), and none of it was
  recovered. The gated banks deepen the clock tree, and the mean clock
  arrival, from which the port budgets count, is 0.247 ns later. The
  extrinsic input (0.912 ns, 0.34 ns lost) also has a hold delay cell as the
  input buffer of `ext_valid`, sized on the estimates before routing, and its
  paths now keep about 0.2 ns more hold than the last repair asks for. The
  ECO headroom on `llr_ready` (2.028 and 1.228 ns, 0.14 ns lost) loses 0.07
  ns to the tree, 0.05 ns to a longer select and 0.01 ns of setup time. The
  SRAM read (0.69 ns lost) has no load multiplexer in front of the word
  register any more, so the bank select's slow edge reaches its D pin. The
  decision-feedback loop (0.17 ns lost) loses it in routing, where its nets
  read 13% heavier than the router's estimate, for reasons not traced.
- The design is 33,598 cells at two lanes, 8% above the plan's 31,000 (52,660
  at six lanes, under the ceiling of 62,000).

RTL freeze: the RTL of release 1.3 is frozen as of commit 2d41150, the last
RTL change, which gated the lane, issue and LLR stages. Later RTL changes
need a reason from a report, a review or a failing test. The outline is
kept from release 1.0: the core 2,556.96 by 1,421.28 um and the die
2,577.12 by 1,443.96 um (3,721,258 um2), with the routed cell area at
688,262 um2.

## Building and testing

The project needs the installed tools named in `tools/README.rst` (synthesis,
the router, the simulator and equivalence checking), OpenROAD, KLayout,
Verilator, the IHP SG13G2 kit at `$PDK_ROOT`, and the sign-off command
`signoff`, which is the project's sign-off. `build/` may be a link to a
cache folder.

The test command, which CI runs:

    make ci

It runs the model's tests, the sign-off bench with coverage and mutants,
the flow through global placement with a check of the placed design, the
floorplan check, equivalence of the placed netlist with the RTL and the
early sign-off run, each with its bad input where the check is the
project's own.

`make signoff` rebuilds everything from a clean checkout to GDS, runs the
sign-off command and the project's own checks, and then builds and signs
off the ECO of the next stepping on the routed base. `make corners` times
every mode and corner of the base as sign-off does. `make handoff` writes
the hand-off views of the base and the ECO layout and reads them back,
`make worst-paths` reports the worst path of each group, `make path-detail`
gives every stage and both clock trees of the worst paths that were traced
between releases, and `make lanes-check` runs the bench at every `LANES`.

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | reference model and case generator |
| `tests/` | cases, bad inputs of the own checks, and the netlist simulations |
| `constraints/` | `func` and `shift` constraints |
| `flow/` | layout stages |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration, locked limits |
| `tools/` | tool command lines and versions |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `runs/` | run records and the table of runs |

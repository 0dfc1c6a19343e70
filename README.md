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

The routed block of release 1.2, 2,577 by 1,444 um, at 1.5 um a pixel: the
sample store (left) and the extrinsic store (right) stacked from the north
edge, the lanes and the decision-feedback core between them, the front end in
the west band and the decoder interface in the east band.

![Placed cells by unit](runs/layout_units.png)

The same layout with the cells coloured by unit (`make picture`): preamble
detector green, derotator yellow, interpolator blue, sample port red and
sample store orange in the west; the equalizer with its carrier loop purple
and the two lanes cyan in the centre, with the pass control navy, the
registers olive and the register port pale orange at its south end; soft
mapper magenta, deinterleaver teal, extrinsic store brown and demapper maroon
in the east. SRAMs are dark grey.

## Targets and results

Release 1.2 adds a frequency acquisition ahead of the first pass: the
figures are those of `make signoff SIGNOFF_FLAGS=--record` in a clean
checkout of commit 3acc04a, which rebuilt both revisions from the 1.2 RTL
(run record Sign-off of release 1.2, in `runs/`). The sign-off command gave
SIGNOFF PASS on the base (29 checks passed; frozen, rebuilt, levels, faults
and record had nothing to judge) and on the ECO of the next stepping (30
checks passed; rebuilt, levels, faults and record had nothing to judge). The
project's own checks passed on both layouts, with the routed utilization
reported as pending. The 1.1 column gives release 1.1's base.

| target | limit | 1.1 base | 1.2 base | 1.2 ECO |
|---|---|---|---|---|
| clock `clk`, slow corner 1.08 V 125 C, 5% OCV, 250 ps uncertainty | 8.138 ns | setup +0.814 ns, hold +0.146 ns | setup +0.807 ns, hold +0.140 ns | setup +0.807 ns, hold +0.140 ns |
| port budgets: sample in 3.3 ns (ECO 4.1), LLR out 3.7 ns (ECO 4.5), extrinsic 5.3 ns, burst and register 40% | met in every mode and corner | met | met (sign-off `slack`, `sdc`) | met |
| clock insertion and skew over every register and SRAM clock pin, slow | 2.7 ns, 0.6 ns | 1.952 ns, 0.186 ns | 1.694 ns, 0.204 ns (own check) | 1.694 ns, 0.204 ns |
| sample-in and LLR-out slack kept for the ECO (DR-8), at the base budgets and at the next stepping's | 1.3 ns and 0.5 ns | 2.101 ns and 1.301 ns at the least (`llr_ready`) | 2.167 ns and 1.367 ns at the least (`llr_ready`) | |
| changes of the ECO | 4% of the cells added or moved, no flop added, no clock cell touched | | | 0 added, 24 moved (4% allows 1,919), no flop added, no clock cell moved |
| outline | about 1.8:1, long edges north and south | core 2,556.96 by 1,421.28 um (1.80) | same | same |
| die area | 3,610,000 to 3,750,000 um2 | 3,721,258 um2 | same | same |
| utilization, routed | 52% (51% to 53%) | 52.9% | 53.4%, pending (above the band) | 53.4%, pending |
| signal layers | Metal1 to Metal5 | Metal1 to Metal5 | same, nothing on TopMetal2 | same |
| static IR drop per rail | 3% | 0.06% | 0.10% | 0.10% |
| DRC, LVS, antennas | none | none | none | none |
| pass cycles per symbol times lanes | at most 16.016 | 8 x 2 = 16 | 8 x 2 = 16 | |
| last extrinsic to first LLR of the next pass | at most 32 cycles | 20 | 20 cycles | |
| cells | about 31,000 (ceiling 62,000) | 38,210 | 39,137 synthesized at two lanes | |
| RTL coverage, lines and branches | 90% | 99.7%, 99.2% | 99.75%, 99.27% | |
| mutants caught, all and control | 85%, 70% | 86.7%, 95% | 86.7% (26 of 30), 95% (19 of 20) | |
| power on the workload | | 29.9 mW | 30.7 mW | 30.7 mW |

Slack of release 1.2 in every mode and corner, sign-off's figures, setup /
hold in ns:

| mode | slow 1.08 V 125 C | typ 1.20 V 25 C | fast 1.32 V -40 C |
|---|---|---|---|
| func, base | 0.807 / 0.417 | 1.774 / 0.251 | 2.072 / 0.140 |
| shift, base | 6.994 / 0.417 | 7.440 / 0.251 | 7.697 / 0.140 |
| func, ECO | 0.807 / 0.413 | 1.774 / 0.244 | 2.072 / 0.140 |
| shift, ECO | 6.994 / 0.413 | 7.440 / 0.244 | 7.697 / 0.140 |

The flow's own slack (`make corners`) is within 0.0015 ns of sign-off's in
every mode and corner on both layouts (run record Timing correlation with
sign-off). The worst setup path is still the carrier loop's phase update;
the run record Worst paths by group gives the worst path of each group.

Carrier tracking, from the reference model on 200 three-slot bursts at each
signal-to-noise ratio with offsets over +-0.001 cycles a sample (seeds 60000
to 60199, the acceptance draw of release 1.2, run once on its final
settings; run record Carrier acceptance draw):

| release, SNR | lost | slipped | first pass above 0.05 | mean bit error rate | ratio to the twins without offset | verdict |
|---|---|---|---|---|---|---|
| 1.0, 13 dB | 0 | 7 | 144 | 0.3251 | 0.992 | FAIL |
| 1.1, 13 dB | 0 | 1 | 3 | 0.0181 | 0.906 | FAIL (one slip) |
| 1.2, 13 dB | 0 | 0 | 0 | 0.0114 | 0.999 | PASS |
| 1.0, 17 dB | 0 | 10 | 66 | 0.1409 | 1.076 | FAIL |
| 1.1, 17 dB | 0 | 0 | 0 | 0.00032 | 1.056 | PASS |
| 1.2, 17 dB | 0 | 0 | 0 | 0.00031 | 1.025 | PASS |

Release 1.2 also passes the two earlier draws (seeds 10000 to 10199 and
30000 to 30199), on which release 1.1 slipped one and three bursts at 13 dB.

## Status

Release 1.2 (release notes in `doc/`) is commit 07b9ce4, the RTL, flow and
record of the runs above; later commits change documents only.
`make signoff SIGNOFF_FLAGS=--release` in a clean checkout of 07b9ce4 gave
SIGNOFF PASS on the base (30 checks) and the ECO (31 checks) under the
release bars, with the record check holding the figures above, and the
project's own checks passed, with the utilization pending; it rebuilt both
layouts byte for byte. Releases 1.0 and 1.1 stay buildable from commits
c4f1a3f and b96dab4.

Closed:

- Specification, interface description and review table (`doc/`), with the
  carrier loop and its acquisition, the registers `LOOP_KP`, `LOOP_KI`,
  `MU_PASS`, `ACQ_STEP` and the readable `FREQ`, and their reviews (CL-1 to
  CL-14, AQ-1 to AQ-11).
- Bit-accurate reference model and its cases (`model/`, `tests/cases/`),
  with the carrier acceptance draw and its shorter draw in CI, which passes
  on 1.2 and fails with the loop and the acquisition off (release 1.0's
  equalizer).
- RTL of every unit, at every `LANES` from 2 to 6 (`make lanes-check`).
- Testbench of twelve runs, the carrier cases at 13 dB with offsets near the
  range's ends and the acquisition cases among them, coverage and mutants
  (`tb/`).
- Synthesis, floorplan, power grid, scan, placement, clock tree, routing
  with antenna repair on the routed nets, fill and GDS, with the last repair
  and all final timing on sign-off's corner parasitics.
- Whole sign-off runs with SIGNOFF PASS of the base and of the ECO of the
  next stepping, and the project's own checks on both: clock insertion and
  skew, layout targets with no TopMetal2, ECO headroom and change budget,
  the four-state reset simulation with a `test_mode` change in reset, and
  the scan shift simulation (`make signoff`).
- Hand-off views of both revisions, read back and compared with flat timing
  (`make handoff`, run record Hand-off views of the base and the ECO), and
  the integration notes with the new register (`doc/`).
- Worst paths of each group at both corners, the carrier loop's among them
  (`make worst-paths`, run record Worst paths by group).
- The ECO headroom of review finding DR-8: 2.167 ns at the base budgets and
  1.367 ns at the next stepping's, on `llr_ready`. Release 1.1's record had
  read its second figure against the first limit as 1 ps to spare; both of
  its figures (2.101 and 1.301 ns) met their limits.

Open:

- The routed utilization is 53.4% (740,362 um2 of cells in the core of
  3,634,156 um2), above the band of 51% to 53%, because the acquisition's
  cells were added in the outline of release 1.1, as the change asked. It is
  pending; the floorplan check reports it as such up to 54% and fails beyond
  (design review, AQ-3).
- The rate of first-pass slips at 13 dB is not zero: one burst in 8,000 on
  the model's tuning and review seeds, with a residual of the preamble
  estimate beyond the acquisition's reach of about 100 phase units a symbol
  (run record Carrier acceptance draw).
- A later pass still starts from the frequency that the pass before it
  ended with, unchecked, so a false lock in a later pass is handed on
  (design review, CL-1, open for the later passes). The model test of this
  item, run with the acquisition off, marks seeds 1058 and 3141 as expected
  failures.
- With loop gains far above their reset values the acquisition runs barely
  move and can hand a wrong frequency to every pass (bench case
  `carrier_round`, design review AQ-6); the integration notes say to turn
  the acquisition off then. The bench has no case with equal slicer
  distances (AQ-7).
- The acceptance criterion on the mean bit error rate compares each burst
  with its twin without offset. Both carry the same residual of the preamble
  estimate, so release 1.0 passes that criterion at 13 dB although 144 of
  its 200 bursts are above 0.05; only the slip criterion fails it. The draws
  use a single path, and no draw measures the loss over multipath channels.
- The preamble estimate carries a bias of -2.7 phase units a sample on
  average that depends on the timing phase, because the correlator's signs
  leave the timing offset at half a sample in about 60% of bursts. It was not
  changed, since at 13 dB the noise sets most of the residual.
- The sign-off `rtl` check leaves 462 of 19,297 compare points, next states
  of arithmetic registers, to random cycles. The project's equivalence job
  proves the outputs and SRAM pins with registers free, not these points
  one by one.
- The output-port slack of `make worst-paths` reads 0.112 ns below
  sign-off's on the `clk` outputs of the base (run record Worst paths by
  group); the cause was not traced again.
- Not checked: metal density (the block has no metal fill), the insides of
  the SRAMs (black boxes to DRC and LVS), and scan beyond a flush of every
  chain. The reset simulation cannot show the glitch of the `test_mode`
  selection itself, only that the required sequence keeps the outputs known.
  Five mutants survive, four that change nothing at the ports and control
  110, taken as equivalent on bench runs at two and six lanes without a
  proof (`tb/README.rst`).
- The design is 39,137 cells at two lanes, 26% above the plan's 31,000; the
  preamble history, the equalizer's tap and window storage, the carrier loop
  and now the acquisition (927 cells) are the main causes (run record First
  synthesis and the lane count).

RTL freeze: the RTL of release 1.2 is frozen as of commit e02dd7f, the last
RTL change, which registered the gear-stage floor for timing. Later RTL
changes need a reason from a report, a review or a failing test. The outline
is kept from release 1.0: the core 2,556.96 by 1,421.28 um and the die
2,577.12 by 1,443.96 um (3,721,258 um2), with the routed cell area at
740,362 um2.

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
`make worst-paths` reports the worst path of each group, and
`make lanes-check` runs the bench at every `LANES`.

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

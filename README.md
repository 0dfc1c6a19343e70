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

Release 1.4 puts spare cells into the base and makes the first metal-only
revision of it, which adds a lock check to the carrier loop (review CL-1).
Three layouts are built and signed off: the base, the ECO of the next
stepping on the base, and the metal-only revision of the base.

![Routed layout](runs/layout.png)

The routed base of release 1.4, 2,577 by 1,444 um, at 1.5 um a pixel: the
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
brown and demapper maroon in the east. The 29 islands of spare cells are
the black bars. SRAMs are dark grey.

## Targets and results

The figures of the base and the ECO are those of `make signoff
SIGNOFF_FLAGS=--record`, run in pieces in clean checkouts of commit 08a6c66
(base) and 2518957 (ECO, its frozen list corrected after a first run). The
revision's record run, at commit 16ea1c5, routed the new nets on Metal1 to
Metal5; the revision of this release keeps them on Metal3 to Metal5 (commit
9ad07ad), and its figures are those of its release run, which the record
check held within 2% of the recorded ones. Every run rebuilt the base layout
byte for byte (run record Sign-off of release 1.4). The sign-off command gave
SIGNOFF PASS on the base (29 checks passed), on the ECO of the next stepping
(30 checks) and on the metal-only revision (30 checks, 31 under the release
bars), and the project's own checks passed on all three. The 1.3 column gives
release 1.3's base.

| target | limit | 1.3 base | 1.4 base | 1.4 ECO | 1.4 revision |
|---|---|---|---|---|---|
| clock `clk`, slow corner 1.08 V 125 C, 5% OCV, 250 ps uncertainty | 8.138 ns | setup +0.805 ns, hold +0.145 ns | setup +0.557 ns, hold +0.148 ns | setup +0.557 ns, hold +0.148 ns | setup +0.556 ns, hold +0.148 ns |
| margins kept by this release | setup at least 0.41 ns at slow, hold at least 0.10 ns at fast | | met | met | met |
| port budgets: sample in 3.3 ns (ECO 4.1), LLR out 3.7 ns (ECO 4.5), extrinsic 5.3 ns, burst and register 40% | met in every mode and corner | met | met (sign-off `slack`, `sdc`) | met | met |
| clock insertion and skew over every register and SRAM clock pin, slow | 2.7 ns, 0.6 ns | 1.953 ns, 0.233 ns | 2.194 ns, 0.258 ns (own check) | 2.194 ns, 0.258 ns | 2.201 ns, 0.261 ns |
| sample-in and LLR-out slack kept for the ECO (DR-8), at the base budgets and at the next stepping's | 1.3 ns and 0.5 ns | 2.028 ns and 1.228 ns at the least (`llr_ready`) | 1.696 ns and 0.896 ns at the least (`llr_ready`) | | 1.694 ns and 0.894 ns at the least (`llr_ready`) |
| changes of the ECO | 4% of the cells added or moved, no flop added, no clock cell touched | 0 added, 24 moved | | 0 added, 25 moved (4% allows 1,669), no flop added, no clock cell moved | |
| changes of the metal-only revision | no cell added, removed, moved or resized; base layers, pins, pin order and outline kept | | | | none; 60 spare gates rewired, their nets on Metal3 to Metal5, 450 nets rerouted in all (sign-off `frozen`) |
| outline | about 1.8:1, long edges north and south | core 2,556.96 by 1,421.28 um (1.80) | same | same | same |
| die area | 3,610,000 to 3,750,000 um2 | 3,721,258 um2 | same | same | same |
| utilization, routed, spares included | 52% (51% to 53%) | 52.0% (688,262 um2) | 52.2% (694,668 um2, 6,902 of spares) | 52.2% | 52.2% |
| signal layers | Metal1 to Metal5 | same, nothing on TopMetal2 | same | same | same |
| static IR drop per rail | 3% | 0.05% | 0.05% | 0.05% | 0.05% |
| DRC, LVS, antennas | none | none | none | none | none |
| pass cycles per symbol times lanes | at most 16.016 | 8 x 2 = 16 | 8 x 2 = 16 | | 8 x 2 = 16 |
| last extrinsic to first LLR of the next pass | at most 32 cycles | 20 cycles | 20 cycles | | 20 cycles |
| cells | about 31,000 (ceiling 62,000) | 33,598 synthesized at two lanes | 33,598 synthesized, 679 spare cells placed | | 33,812 resynthesized from the patched RTL |
| RTL coverage, lines and branches | 90% | 99.75%, 99.27% | 99.75%, 99.27% | | 99.75%, 99.27% |
| mutants caught, all and control | 85%, 70% | 90% (27 of 30), 95% (19 of 20) | 90% (27 of 30), 95% (19 of 20) | | 90% (27 of 30), 100% (20 of 20) |
| power on the workload, clock tree's share | within 1% of release 1.3's 26.54 mW | 26.54 mW, tree 5.68 mW | 26.70 mW (+0.6%), tree 5.76 mW (21.6%) | 26.72 mW, tree 5.76 mW | 26.68 mW (+0.5%), tree 5.77 mW (21.6%) |

Slack of release 1.4 in every mode and corner, sign-off's figures, setup /
hold in ns:

| mode | slow 1.08 V 125 C | typ 1.20 V 25 C | fast 1.32 V -40 C |
|---|---|---|---|
| func, base | 0.557 / 0.364 | 1.327 / 0.228 | 1.767 / 0.148 |
| func, ECO | 0.557 / 0.364 | 1.327 / 0.228 | 1.767 / 0.148 |
| func, revision | 0.556 / 0.376 | 1.326 / 0.240 | 1.767 / 0.148 |
| shift, base | 7.028 / 0.364 | 7.458 / 0.228 | 7.709 / 0.148 |
| shift, ECO | 7.028 / 0.364 | 7.458 / 0.228 | 7.709 / 0.148 |
| shift, revision | 7.028 / 0.376 | 7.458 / 0.240 | 7.709 / 0.148 |

The worst setup path of the base is now the extrinsic input (`ext_valid` to
`ext_ready`), 0.557 ns, in place of the carrier loop's phase update (0.80
ns). With the islands fixed in the logic, the tree builder kept the tree to
buffers alone, which added 0.24 ns of insertion; the port budgets count from
the mean register arrival, so the extrinsic input lost 0.35 ns and the
`llr_ready` headroom 0.33 ns. A tree with inverters as well recovered that
slack but raised the power 1.9% above release 1.3's, against the 1% allowed,
and was not kept (run record Spare cells and the metal-only revision).

Routed standard-cell area of the base by kind, release 1.3 against 1.4 (um2;
run record Spare cells and the metal-only revision):

| kind | 1.3 | 1.4 |
|---|---|---|
| flops (scan) | 359,469 | 359,502 |
| load-enable multiplexers | 27,630 | 27,463 |
| logic | 222,440 | 221,836 |
| clock tree and clock gates | 19,115 | 18,300 |
| repair buffers | 51,204 | 51,366 |
| hold padding | 6,991 | 7,876 |
| ties and antenna diodes | 1,413 | 1,424 |
| spare cells with their ties | | 6,902 |
| total | 688,262 | 694,668 |

The lock check of the revision (specification, Equalizer, Lock check) hands
the next pass the acquisition's frequency where a pass ends with a slicer
distance of 114,688 or more over its symbols 1,527 to 2,038, the acquisition
is on, and the run that the acquisition kept was below that limit. It fired
on no pass in lock at 13 and 12 dB (run record Lock check). The base and the
ECO keep the carrier tracking of release 1.2.

## Status

Release 1.4 (release notes in `doc/`) is commit 9ad07ad, the RTL patch,
flow and record of the runs above; later commits change documents only.
`make signoff SIGNOFF_FLAGS=--release`, run in pieces in clean checkouts,
gave SIGNOFF PASS under the release bars on the base (30 checks) and the ECO
(31 checks) at commit a73ac0c, whose base and ECO inputs 9ad07ad does not
change, and on the metal-only revision (31 checks) at commit 9ad07ad, with
the record check holding the figures above; the project's own checks passed
on all three, and both checkouts rebuilt the base byte for byte. The next
stepping's ECO is built on the base as specified, with its RTL frozen, so it
does not carry the lock check in this release. Releases 1.0 to 1.3 stay
buildable from commits c4f1a3f, b96dab4, 07b9ce4 and 2d1a6a8.

Closed:

- Specification, interface description, integration notes and review table
  (`doc/`), with the carrier loop and its acquisition, the registers, the
  gated register banks, the spare cells and the lock check, and their
  reviews (CL-1 to CL-14, AQ-1 to AQ-11, CG-1 to CG-5, LC-1 to LC-3, SP-1 to
  SP-3).
- Bit-accurate reference model and its cases (`model/`, `tests/cases/`),
  with the carrier acceptance draw and its shorter draw in CI, and the lock
  check as the setting `hand_on`, which keeps release 1.3's behaviour when
  off.
- RTL of every unit, at every `LANES` from 2 to 6, frozen as of release
  1.3; the lock check as a patch of the RTL in `eco/` that make applies to a
  copy, with the revision's cases in `eco/cases` (`make fix-bench`, in CI).
- Testbench of twelve runs with its cases, coverage and mutants (`tb/`); the
  surviving mutants are listed in `tb/pending` with their reasons. The SRAM
  pin check (`tb/sram_pins.sv`, `make sram-pins`, in CI) catches all 15 on a
  copy of the RTL (`make sram-pins-bad`), outside the sign-off bench.
- Equivalence of the 1.3 netlist with the 1.2 RTL, clock gates read as the
  enables they replace (`make equivalence-release`), whose bad case, the
  preamble line's flags loaded on every edge, now ends in a difference
  (exit 1 after about a minute); no answer fails that target.
- Spare cells in the base: 29 islands, 679 cells with their ties, 10 scan
  flops on the chains, 6,902 um2 (specification, Spare cells).
- The metal-only revision as a scripted stage on the routed base (`make
  fix`): 60 spare gates rewired, their nets on Metal3 to Metal5, no cell of the base added, removed, moved
  or resized, the base layers, pins, pin order, outline, clock tree and
  TopMetal1 and TopMetal2 frozen, and sign-off's `equiv` against the
  resynthesized patched RTL.
- Synthesis, floorplan, power grid, scan, placement with the spare islands
  and shared ties at the SRAMs, clock tree, routing with antenna repair on
  the routed nets, fill and GDS, with the last repair and all final timing
  on sign-off's corner parasitics.
- Whole sign-off runs with SIGNOFF PASS of all three layouts and the
  project's own checks on each: clock insertion and skew, layout targets
  with no TopMetal2 and the utilization band (a core filled above the band
  fails the check, `make check-floorplan-bad`), ECO headroom and change
  budget, the four-state reset simulation with a `test_mode` change in
  reset, and the scan shift simulation (`make signoff`).
- Hand-off views of the three layouts, read back and compared with flat
  timing (`make handoff`), and the integration notes.
- The slack that release 1.3 lost against release 1.2 is traced to its
  causes, path line by path line (run record Worst paths by group, Release
  1.3 against release 1.2; `make path-detail`).

Open:

- With the acquisition off, the later-pass hand-on of a false lock (CL-1)
  stays: no frequency known to the block rescues seeds 1058 and 3141, whose
  second pass on zero extrinsics repeats the first from either its start
  or its end frequency, so `test_pass_after_a_slip_starts_without_it` keeps
  them as strict expected failures with and without the lock check (run
  record Lock check). The issue's example, the preamble estimate handed on
  with the acquisition off, was measured worse than the end frequency and
  is not used.
- The lock check fires on passes in lock from about 11 dB down (10 of 350
  at 11 dB), gives up two recoveries on the misled echo draw (seeds 7014
  and 7039), and the bench cannot tell a limit between 108,393 and 114,916
  from the right one (run record Lock check). Its CL-1 case rests on one
  echo burst at 17 dB.
- The revision lengthens the carrier loop's phase update by 0.014 ns (0.786
  against 0.800 ns at slow), although no cell was added on it: the new wires
  add capacitance beside its nets. The rule was that the fix must not
  lengthen it. Three attempts gave 0.781 ns (a double-spacing rule on the
  touched nets), 0.786 ns (the touched nets kept on Metal3 to Metal5, which
  the revision uses) and 0.558 ns (both); the first routing gave 0.778 ns
  (run record Spare cells and the metal-only revision). The block's worst
  path, the extrinsic input, is unchanged.
- The spare multiplexers near `loop_freq` are used up by the revision: 4
  remain within 300 um (review SP-1). Five bins that qualify for an island
  got none (SP-3).
- The first-pass slips at 13 dB, the high-gain case of the acquisition
  (AQ-6), the missing case of equal slicer distances (AQ-7), the mean
  criterion that does not separate releases, the lack of a multipath draw
  and the bias of the preamble estimate are unchanged from release 1.2
  (release notes, Known limitations).
- The release equivalence check is not shown to find a wrong enable in a
  bank that only the equalizer's pass reaches (three such cases gave no
  answer), and it is not part of CI. A paired comparison of registers gave
  no answer.
- Three mutants survive the sign-off bench besides all 31, which is
  equivalent by arithmetic: all 12 (a reset with the clock stopped), all 15
  (caught by the SRAM pin check, which the sign-off bench cannot carry,
  because its design check fails a bench that reaches inside the design),
  and control 110, which the bench catches at three lanes but not at two,
  where two equivalence runs ended without an answer (`tb/pending`).
- The preamble detector is placed in three clusters (run record Worst paths
  by group). An area recovery on the global routes is not in the flow (run
  record Area record of release 1.3). None of the slack lost between
  releases 1.2 and 1.3 was recovered.
- The sign-off `rtl` check leaves 451 of 19,297 compare points, next states
  of arithmetic registers, to random cycles.
- Not checked: metal density (the block has no metal fill), the insides of
  the SRAMs (black boxes to DRC and LVS), and scan beyond a flush of every
  chain. The reset simulation cannot show the glitch of the `test_mode`
  selection itself. The spare cells are not simulated beyond the netlist
  simulations of the whole block.
- The design is 33,598 cells at two lanes, 8% above the plan's 31,000 (52,660
  at six lanes, under the ceiling of 62,000), with 679 spare cells on top.

RTL freeze: the RTL of release 1.3 is frozen as of commit 2d41150, the last
RTL change; the lock check stands as a patch in `eco/` and reaches the
layout only in the metal-only revision. The outline is kept from release
1.0: the core 2,556.96 by 1,421.28 um and the die 2,577.12 by 1,443.96 um
(3,721,258 um2), with the routed cell area of the base at 694,668 um2.

## Building and testing

The project needs the installed tools named in `tools/README.rst` (synthesis,
the router, the simulator and equivalence checking), OpenROAD, KLayout,
Verilator, the IHP SG13G2 kit at `$PDK_ROOT`, and the sign-off command
`signoff`, which is the project's sign-off. `build/` may be a link to a
cache folder.

The test command, which CI runs:

    make ci

It runs the model's tests, the sign-off bench with coverage and mutants, the
bench of the metal-only revision on the patched copy (`make fix-bench`), the
SRAM pin check, the flow through global placement with a check of the placed
design, the floorplan check, equivalence of the placed netlist with the RTL
and the early sign-off run, each with its bad input where the check is the
project's own.

`make signoff` rebuilds everything from a clean checkout to GDS, runs the
sign-off command and the project's own checks, and then builds and signs
off the ECO of the next stepping and the metal-only revision, each on the
routed base (`make eco-signoff`, `make fix-signoff`). `make corners` and
`make fix-corners` time every mode and corner of the base and the revision
as sign-off does. `make handoff` writes the hand-off views of the three
layouts and reads them back,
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
| `eco/` | RTL and bench patch of the metal-only revision, and its cases |
| `constraints/` | `func` and `shift` constraints |
| `flow/` | layout stages |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration, locked limits |
| `tools/` | tool command lines and versions |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `runs/` | run records and the table of runs |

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
lanes, or four in its derivative Dabih-TEQ4.

Release 1.5 adds Dabih-TEQ4, a second block built from the same frozen RTL
with four lanes, which halves the equalizer's cycles a pass. Four layouts
are built and signed off: the base, the ECO of the next stepping on the
base, the metal-only revision of the base with its lock check (review
CL-1), and the four-lane derivative. The base, the ECO and the revision are
those of release 1.4, rebuilt byte for byte.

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

![Routed derivative](runs/dabih_teq4_layout.png)

![Derivative cells by unit](runs/dabih_teq4_units.png)

Dabih-TEQ4, 2,666 by 1,493 um, in the same colours (`make teq4-picture`):
the four lanes (cyan) fill the south band under the centre column and the
west end of the extrinsic stack, with the lane sum and slicer at their east
end, and 38 islands of spare cells (specification, Four-lane derivative).

## Targets and results

The base, the ECO and the revision are release 1.4's layouts, rebuilt byte
for byte, and their figures are those of release 1.4's record runs of the
base (commit 08a6c66) and the ECO (2518957) and of the revision's release
run (9ad07ad), which the release run of this release held within 2%
(Status). The derivative's figures are those
of its record run at commit f219f69, which the release run held as well.
Every figure was read again from the release run at commit 6616e36.
The sign-off command gave SIGNOFF PASS on all four, and the project's own
checks passed on each.

| target | limit | 1.4 base | 1.4 ECO | 1.4 revision | 1.5 Dabih-TEQ4 |
|---|---|---|---|---|---|
| clock `clk`, slow corner 1.08 V 125 C, 5% OCV, 250 ps uncertainty | 8.138 ns | setup +0.557 ns, hold +0.148 ns | setup +0.557 ns, hold +0.148 ns | setup +0.556 ns, hold +0.148 ns | setup +0.640 ns, hold +0.148 ns |
| margins kept by the releases | setup at least 0.41 ns at slow, hold at least 0.10 ns at fast | met | met | met | met |
| port budgets: sample in 3.3 ns (ECO 4.1), LLR out 3.7 ns (ECO 4.5), extrinsic 5.3 ns, burst and register 40% | met in every mode and corner | met (sign-off `slack`, `sdc`) | met | met | met, the base's budgets |
| clock insertion and skew over every register and SRAM clock pin, slow | 2.7 ns, 0.6 ns | 2.194 ns, 0.258 ns (own check) | 2.194 ns, 0.258 ns | 2.201 ns, 0.261 ns | 2.283 ns, 0.251 ns |
| sample-in and LLR-out slack kept for the ECO (DR-8), at the base budgets and at the next stepping's | 1.3 ns and 0.5 ns | 1.696 ns and 0.896 ns at the least (`llr_ready`) | | 1.694 ns and 0.894 ns at the least (`llr_ready`) | not held; the derivative takes no ECO |
| changes of the ECO | 4% of the cells added or moved, no flop added, no clock cell touched | | 0 added; 25 moved by the project's count, 24 by sign-off's `cells_moved`, which does not count the antenna diode on `smp_q[6]`; 4% allows 1,669; no flop added, no clock cell moved | | |
| changes of the metal-only revision | no cell added, removed, moved or resized; base layers, pins, pin order and outline kept | | | none; 60 spare gates rewired, their nets on Metal3 to Metal5, 450 nets rerouted in all (sign-off `frozen`) | |
| outline | about 1.8:1, long edges north and south | core 2,556.96 by 1,421.28 um (1.80) | same | same | core 2,646.24 by 1,470.42 um (1.80) |
| die area | base 3,610,000 to 3,750,000 um2; derivative from its first placement | 3,721,258 um2 | same | same | 3,981,202 um2 |
| utilization, routed, spares included | 52% (51% to 53%) | 52.2% (694,668 um2, 6,902 of spares) | 52.2% | 52.2% | 52.1% (826,423 um2, 9,825 of spares) |
| signal layers | Metal1 to Metal5 | same, nothing on TopMetal2 | same | same | same |
| static IR drop per rail | 3% | 0.05% | 0.05% | 0.05% | 0.06% |
| DRC, LVS, antennas | none | none | none | none | none |
| pass cycles per symbol times lanes | at most 16.016 (derivative: at most 4.004 a symbol at four lanes) | 8 x 2 = 16 | | 8 x 2 = 16 | 4 x 4 = 16 |
| last extrinsic to first LLR of the next pass | at most 32 cycles | 20 cycles | | 20 cycles | 19 cycles |
| cells | about 31,000 (ceiling 62,000) | 33,598 synthesized, 41,741 placed with 679 spare cells | | 33,812 resynthesized from the patched RTL | 43,378 synthesized, 52,955 placed with 931 spare cells |
| RTL coverage, lines and branches | 90% | 99.75%, 99.27% | | 99.75%, 99.27% | 99.75%, 99.26% |
| mutants caught, all and control | 85%, 70% | 90% (27 of 30), 95% (19 of 20) | | 90% (27 of 30), 100% (20 of 20) | 90% (27 of 30), 95% (19 of 20) |
| power on the workload, clock tree's share | base within 1% of release 1.3's 26.54 mW | 26.70 mW (+0.6%), tree 5.76 mW (21.6%) | 26.72 mW, tree 5.76 mW | 26.68 mW (+0.5%), tree 5.77 mW (21.6%) | 34.38 mW, tree 7.12 mW (20.7%) |
| energy of the workload's burst (three slots, four passes) | | 68.94 uJ in 2.582 ms | 68.99 uJ | 68.90 uJ | 56.96 uJ in 1.657 ms (-17.4%) |

Slack in every mode and corner, sign-off's figures, setup / hold in ns:

| mode | slow 1.08 V 125 C | typ 1.20 V 25 C | fast 1.32 V -40 C |
|---|---|---|---|
| func, base | 0.557 / 0.364 | 1.327 / 0.228 | 1.767 / 0.148 |
| func, ECO | 0.557 / 0.364 | 1.327 / 0.228 | 1.767 / 0.148 |
| func, revision | 0.556 / 0.376 | 1.326 / 0.240 | 1.767 / 0.148 |
| func, Dabih-TEQ4 | 0.640 / 0.403 | 1.720 / 0.246 | 2.034 / 0.148 |
| shift, base | 7.028 / 0.364 | 7.458 / 0.228 | 7.709 / 0.148 |
| shift, ECO | 7.028 / 0.364 | 7.458 / 0.228 | 7.709 / 0.148 |
| shift, revision | 7.028 / 0.376 | 7.458 / 0.240 | 7.709 / 0.148 |
| shift, Dabih-TEQ4 | 6.764 / 0.403 | 7.313 / 0.246 | 7.626 / 0.148 |

The derivative's worst path is the lane sum, from lane 0's product register
to the sum's register (0.640 ns), which adds four products a cycle where the
base adds two. Its clock tree is built from buffers and inverters of drive
4, 8 and 16, named in its settings. Left to its own choice the tree builder
kept to buffers and gave 2.741 ns of insertion, over the limit, with 0.455
ns of skew. A tree of the two largest buffers alone would give 0.25 ns more
setup slack at 19% more tree power (run record Dabih-TEQ4). The base's tree
changed in release 1.4 because the islands moved the placement enough that
a tree of both families would have given two registers clock paths that
differ in 18 cells, one more than on release 1.3's placement, and the tree
builder then keeps to buffers (run record Clock tree of `clk`, Tree cells of
release 1.4). The base is not rebuilt with a cell list in this release.

The derivative's energy for the workload's burst is 17% below the base's:
its power is 29% higher, but the burst's run is 36% shorter, because every
pass takes half the cycles while the sample capture and the decoder's
phases keep their pace.

The worst setup path of the base and the revision is the extrinsic input
(`ext_valid` to `ext_ready`), 0.557 ns, since release 1.4's tree of buffers
added 0.24 ns of insertion and the port budgets count from the mean
register arrival.

Routed standard-cell area by kind, the base of release 1.4 against the
derivative (um2; `scripts/area_record.py` on the routed netlists, run
records Spare cells and the metal-only revision and Dabih-TEQ4):

| kind | 1.4 base | Dabih-TEQ4 |
|---|---|---|
| flops (scan) | 359,502 | 387,344 |
| load-enable multiplexers | 27,463 | 27,080 |
| logic | 221,836 | 309,134 |
| clock tree and clock gates | 18,300 | 20,100 |
| repair buffers | 51,366 | 60,405 |
| hold padding | 7,876 | 11,128 |
| ties and antenna diodes | 1,424 | 1,408 |
| spare cells with their ties | 6,902 | 9,825 |
| total | 694,668 | 826,423 |

The lock check of the revision (specification, Equalizer, Lock check) hands
the next pass the acquisition's frequency where a pass ends with a slicer
distance of 114,688 or more over its symbols 1,527 to 2,038, the acquisition
is on, and the run that the acquisition kept was below that limit. It fired
on no pass in lock at 13 and 12 dB (run record Lock check). The base and the
ECO keep the carrier tracking of release 1.2.

## Status

Release 1.5 (release notes in `doc/`) is commit 6616e36: the derivative's
flow settings, sign-off configuration and records, with the base, the ECO
and the revision of release 1.4 unchanged. Later commits change documents
only. `make signoff SIGNOFF_FLAGS=--release` in a clean checkout of that
commit built the four layouts, rebuilt the base byte for byte
(`9_final.odb` MD5 7e587626), the ECO (cf2edc2e) and the revision
(67734320) as released, and gave SIGNOFF PASS under the release bars on all
four (30, 31, 31 and 30 checks for the base, the ECO, the revision and the
derivative), with the record check holding the figures above. The
project's own checks passed on all four. The whole run took 27.5 minutes
(1,652 s) on 15 cores, the four sign-off runs side by side on four cores
each (run record Sign-off of release 1.5). The next stepping's ECO is built
on the base, not on the revision or the derivative. Releases 1.0 to 1.4
stay buildable from commits c4f1a3f, b96dab4, 07b9ce4, 2d1a6a8 and 9ad07ad.

Closed:

- Specification, interface description, integration notes and review table
  (`doc/`), with the carrier loop and its acquisition, the registers, the
  gated register banks, the spare cells, the lock check and the four-lane
  derivative, and their reviews (CL-1 to CL-14, AQ-1 to AQ-11, CG-1 to
  CG-5, LC-1 to LC-3, SP-1 to SP-3, DQ-1 to DQ-12).
- Bit-accurate reference model and its cases (`model/`, `tests/cases/`),
  with the carrier acceptance draw and its shorter draw in CI, and the lock
  check as the setting `hand_on`, which keeps release 1.3's behaviour when
  off.
- RTL of every unit, at every `LANES` from 2 to 6, frozen as of release
  1.3; the lock check as a patch of the RTL in `eco/` that make applies to a
  copy, with the revision's cases in `eco/cases` (`make fix-bench`, in CI).
- Testbench of twelve runs with its cases, coverage and mutants (`tb/`), run
  at two lanes for the base and at four for the derivative (`make
  teq4-bench`, in CI); the surviving mutants are listed in `tb/pending` with
  their reasons. The SRAM pin check (`tb/sram_pins.sv`, `make sram-pins`, in
  CI) catches all 15 on a copy of the RTL (`make sram-pins-bad`), outside
  the sign-off bench. Mutant 19 of the revision's draw is proved to change
  nothing (`make fix-carry-proof`, with its bad case, in CI).
- Equivalence of the 1.3 netlist with the 1.2 RTL, clock gates read as the
  enables they replace (`make equivalence-release`), whose bad case ends in
  a difference; no answer fails that target.
- Spare cells in the base (29 islands, 679 cells, 6,902 um2) and in the
  derivative (38 islands, 931 cells, 9,825 um2), with their scan flops on
  the chains (specification, Spare cells and Four-lane derivative).
- The metal-only revision as a scripted stage on the routed base (`make
  fix`): 60 spare gates rewired, their nets on Metal3 to Metal5, no cell of
  the base added, removed, moved or resized, and sign-off's `equiv` against
  the resynthesized patched RTL.
- Dabih-TEQ4 as a setting of the same flow (`flow/dabih_teq4.tcl`, `make
  teq4`, build folder `build/dabih_teq4`): its outline from its first
  placement, its plan along the data flow and its review, a designed cell
  list for its clock tree, its own checks, pictures, worst paths and
  hand-off views, and its figures against the base (run record Dabih-TEQ4).
- Synthesis, floorplan, power grid, scan, placement with the spare islands
  and shared ties at the SRAMs, clock tree, routing with antenna repair on
  the routed nets, fill and GDS, with the last repair and all final timing
  on sign-off's corner parasitics.
- Whole sign-off runs with SIGNOFF PASS of all four layouts and the
  project's own checks on each: clock insertion and skew, layout targets
  with no TopMetal2 and the utilization band (a core filled above the band
  fails the check, `make check-floorplan-bad`), ECO headroom and change
  budget of the base and the ECO, the four-state reset simulation with a
  `test_mode` change in reset, and the scan shift simulation (`make
  signoff`).
- Hand-off views of the four layouts, read back and compared with flat
  timing (`make handoff`), and the integration notes.
- The cause of release 1.4's tree of buffers is traced: the islands moved
  the placement enough that a tree of both families would have given two
  registers clock paths 18 cells apart, one more than on release 1.3's, and
  the tree builder then keeps to buffers (run record Clock tree of `clk`).
- Worst paths by group of release 1.4's base and revision and of the
  derivative (run record Worst paths by group).

Open:

- With the acquisition off, the later-pass hand-on of a false lock (CL-1)
  stays: no frequency known to the block rescues seeds 1058 and 3141, whose
  second pass on zero extrinsics repeats the first from either its start
  or its end frequency, so `test_pass_after_a_slip_starts_without_it` keeps
  them as strict expected failures with and without the lock check (run
  record Lock check). Handing on the preamble estimate with the acquisition
  off was measured worse than the end frequency and is not used.
- The lock check fires on passes in lock from about 11 dB down (10 of 350
  at 11 dB), gives up two recoveries on the misled echo draw (seeds 7014
  and 7039), and the bench cannot tell a limit between 108,393 and 114,916
  from the right one (run record Lock check). Its CL-1 case rests on one
  echo burst at 17 dB.
- The revision lengthens the carrier loop's phase update by 0.014 ns (0.786
  against 0.800 ns at slow), although no cell was added on it: the new wires
  add capacitance beside its nets. The rule was that the fix must not
  lengthen it. Two attempts whose phase update was read gave 0.781 ns (a
  double-spacing rule on the touched nets) and 0.786 ns (the touched nets
  kept on Metal3 to Metal5, which the revision uses); the 0.558 ns recorded
  for both together is the block's worst path, not the phase update's. It
  also lengthens the rotation stage by 0.130 ns (0.786 to 0.656 ns), through
  a spare gate's load on `fill[12]` (run records Spare cells and the
  metal-only revision, and Worst paths by group).
- The spare multiplexers near `loop_freq` are used up by the revision: 4
  remain within 300 um (review SP-1). Five bins that qualify for an island
  got none in the base (SP-3), ten in the derivative, whose east band has
  no island below y = 998 um (DQ-11).
- The derivative: its locked limits hold no die area, so its outline is held
  only by the floorplan check's aspect and utilization band (DQ-5); it
  serves the current stepping, with no ECO for the next one (DQ-7); it does
  not carry the lock check; its extrinsic port flops stand 320 to 350 um
  from their pins (DQ-12); the base is not rebuilt with a designed cell list
  for its tree.
- The first-pass slips at 13 dB, the high-gain case of the acquisition
  (AQ-6), the missing case of equal slicer distances (AQ-7), the mean
  criterion that does not separate releases, the lack of a multipath draw
  and the bias of the preamble estimate are unchanged from release 1.2
  (release notes, Known limitations).
- The release equivalence check is not shown to find a wrong enable in a
  bank that only the equalizer's pass reaches (three such cases gave no
  answer), and it is not part of CI. A paired comparison of registers gave
  no answer.
- Mutants that survive the sign-off bench (`tb/pending`): at two lanes all
  12 (a reset with the clock stopped), all 15 (caught by the SRAM pin check,
  which the sign-off bench cannot carry), all 31 (equivalent by
  arithmetic) and control 110, which the bench catches at three lanes but
  not at two or four; at four lanes all 3, a bit of the soft mapper that only
  scan mode shows, which the two-lane draw sets aside as all 4 but whose
  analysis gave no answer at four lanes, besides 12, 15 and 110; in the revision's draw
  19, which the project's proof shows changes nothing but sign-off's own
  proof leaves undecided.
- The preamble detector is placed in three clusters (run record Worst paths
  by group). An area recovery on the global routes is not in the flow (run
  record Area record of release 1.3). None of the slack lost between
  releases 1.2 and 1.3 was recovered.
- The sign-off `rtl` check leaves 451 of 19,297 compare points of the base,
  next states of arithmetic registers, to random cycles.
- Not checked: metal density (the blocks have no metal fill), the insides of
  the SRAMs (black boxes to DRC and LVS), and scan beyond a flush of every
  chain. The reset simulation cannot show the glitch of the `test_mode`
  selection itself. The spare cells are not simulated beyond the netlist
  simulations of the whole block.
- The design is 33,598 cells at two lanes, 8% above the plan's 31,000
  (43,378 at four lanes and 52,660 at six, under the ceiling of 62,000),
  with 679 spare cells on top.

RTL freeze: the RTL of release 1.3 is frozen as of commit 2d41150, the last
RTL change; the lock check stands as a patch in `eco/` and reaches the
layout only in the metal-only revision, and the derivative takes the same
RTL with `LANES` set to 4 in a copy of the package. The base's outline is
kept from release 1.0: the core 2,556.96 by 1,421.28 um and the die 2,577.12
by 1,443.96 um (3,721,258 um2). The derivative's core is 2,646.24 by 1,470.42
um and its die 2,666.40 by 1,493.10 um (3,981,202 um2).

## Building and testing

The project needs the installed tools named in `tools/README.rst` (synthesis,
the router, the simulator and equivalence checking), OpenROAD, KLayout,
Verilator, the IHP SG13G2 kit at `$PDK_ROOT`, and the sign-off command
`signoff`, which is the project's sign-off. `build/` may be a link to a
cache folder.

The test command, which CI runs:

    make ci

It runs the model's tests, the sign-off bench with coverage and mutants, the
bench of the metal-only revision on the patched copy (`make fix-bench`) and
the proof that its mutant 19 changes nothing, the SRAM pin check, the flow
through global placement with a check of the placed design, the floorplan
check, equivalence of the placed netlist with the RTL and the early
sign-off run, and for the derivative its bench at four lanes, its placement
with the floorplan check and its early sign-off run, each with its bad
input where the check is the project's own.

`make signoff` rebuilds everything from a clean checkout to GDS: the base,
the ECO of the next stepping and the metal-only revision on the routed base,
and the derivative. It then runs the sign-off command on the four side by
side, four cores each (`SIGNOFF_CPUS`, one set a layout), and the
project's own checks on each; a log of each sign-off run stands in
`build/signoff/NAME.log`. `make base-signoff`, `make eco-signoff`, `make
fix-signoff` and `make teq4-signoff` sign off one layout. `make teq4` builds
the derivative alone, `make teq4-picture` draws it, and `make corners` and
`make fix-corners` time every mode and corner of the base and the revision
as sign-off does. `make handoff` writes the hand-off views of the four
layouts and reads them back, `make worst-paths` (and `make
teq4-worst-paths`) reports the worst path of each group, `make path-detail`
gives every stage and both clock trees of the worst paths that were traced
between releases, `make tree-figures` gives the clock tree's figures of a
stage database, and `make lanes-check` runs the bench at every `LANES`.

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | reference model and case generator |
| `tests/` | cases, bad inputs of the own checks, and the netlist simulations |
| `eco/` | RTL and bench patch of the metal-only revision, and its cases |
| `constraints/` | `func` and `shift` constraints |
| `flow/` | layout stages, the base's settings and the derivative's (`dabih_teq4.tcl`) |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration, locked limits |
| `tools/` | tool command lines and versions |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `runs/` | run records and the table of runs |

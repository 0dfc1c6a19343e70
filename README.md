# Dabih-TEQ

Dabih-TEQ is the receive equalizer of a VDES shore-station baseband
processor: the timing, frequency and turbo-equalization block of the VDE-TER
16QAM burst receiver, between the channelizer and the turbo decoder. It finds
a burst's preamble, corrects timing and carrier frequency, stores up to three
slots (6,144 symbols) in four SRAMs, and runs up to four passes of a 16-tap
soft-cancellation decision-feedback equalizer with a decision-directed
carrier loop and a frequency acquisition ahead of the first pass. The passes
alternate with the decoder, whose extrinsic LLRs come back through a bit
deinterleaver into four more SRAMs. It is one flat hard macro in IHP SG13G2
at 122.88 MHz with eight 512x64 SRAMs. The base has two equalizer lanes. Its
derivative Dabih-TEQ4 is built from the same frozen RTL with four lanes,
which halves the equalizer's cycles a pass, and is laid out for the next
stepping's top.

![Routed base](runs/layout.png)

The routed base of release 1.4, 2,577 by 1,444 um at 1.5 um a pixel, with
the sample store (left) and the extrinsic store (right) stacked from the
north edge, the lanes and the decision-feedback core between them, the front
end in the west band and the decoder interface in the east band.

## Targets and results

Four layouts are built and signed off: the base, the ECO of the next
stepping on the base, the metal-only revision of the base with its lock
check (review CL-1), and Dabih-TEQ4. The base, the ECO and the revision are
release 1.4's layouts, rebuilt byte for byte, and their figures are those of
release 1.4's record runs of the base (commit 08a6c66) and the ECO (2518957)
and of the revision's release run (9ad07ad). The derivative's figures are
those of its record run at commit 18dc889. The release run at commit 0a6cdc7
held all of them within 2% (Status).

| target | limit | 1.4 base | 1.4 ECO | 1.4 revision | 1.6 Dabih-TEQ4 |
|---|---|---|---|---|---|
| `clk` setup (slow) and hold (fast), 5% OCV, 250 ps uncertainty | 8.138 ns period | +0.557, +0.148 ns | +0.557, +0.148 ns | +0.556, +0.148 ns | +0.751, +0.147 ns |
| margins kept by the releases | setup at least 0.41 ns at slow, hold at least 0.10 ns at fast | met | met | met | met |
| port budgets in every mode and corner | sample in 3.3 ns (ECO and derivative 4.1), LLR 3.7 ns (ECO and derivative 4.5), extrinsic 5.3 ns, burst and register 40% | met (`slack`, `sdc`) | met | met | met; `llr_ready` +1.501, extrinsic +1.249, sample in +2.271 ns |
| port flops at their pins (sample, LLR, extrinsic), farthest flop | in the port's strip (derivative) | 443, 416, 417 um, not held | | | 158, 144, 88 um, each in its strip |
| clock insertion and skew at slow, every register and SRAM clock pin (own check) | 2.7 ns, 0.6 ns | 2.194, 0.258 ns | 2.194, 0.258 ns | 2.201, 0.261 ns | 2.005, 0.215 ns |
| sample-in and LLR-out slack kept for the ECO (DR-8), base and next stepping's budgets | 1.3 ns, 0.5 ns | 1.696, 0.896 ns, least at `llr_ready` | | 1.694, 0.894 ns, least at `llr_ready` | not held; its constraints are the next stepping's budgets |
| changes of the ECO | 4% of cells added or moved (1,669), no flop added, no clock cell touched | | 0 added, 25 moved (24 by sign-off's count), no flop added, no clock cell moved | | |
| changes of the revision | no cell added, removed, moved or resized, and base layers, pins, pin order and outline kept | | | none, 60 spare gates rewired on Metal3 to Metal5, 450 nets rerouted (`frozen`) | |
| outline | about 1.8:1, long edges north and south | core 2,556.96 by 1,421.28 um (1.80) | same | same | core 2,646.24 by 1,470.42 um (1.80) |
| die area | base 3,610,000 to 3,750,000 um2, derivative 3,900,000 to 4,060,000 um2 | 3,721,258 um2 | same | same | 3,981,202 um2 |
| routed utilization, spares included | 52% (51% to 53%) | 52.2% (694,668 um2, 6,902 of spares) | 52.2% | 52.2% | 52.0% (824,039 um2, 8,201 of spares) |
| signal layers | Metal1 to Metal5 | same, nothing on TopMetal2 | same | same | same |
| static IR drop per rail | 3% | 0.05% | 0.05% | 0.05% | 0.05% |
| DRC, LVS, antennas | none | none | none | none | none |
| pass cycles a symbol times lanes | at most 16.016 (derivative at most 4.004 a symbol at four lanes) | 8 x 2 = 16 | | 8 x 2 = 16 | 4 x 4 = 16 |
| last extrinsic to first LLR of the next pass | at most 32 cycles | 20 cycles | | 20 cycles | 19 cycles |
| cells | about 31,000 (ceiling 62,000) | 33,598 synthesized, 41,741 placed with 679 spares | | 33,812 resynthesized from the patched RTL | 43,378 synthesized, 52,442 placed with 791 spare cells |
| RTL coverage, lines and branches | 90% | 99.75%, 99.27% | | 99.75%, 99.27% | 99.75%, 99.26% |
| mutants caught, all and control | 85%, 70% | 90% (27 of 30), 95% (19 of 20) | | 90% (27 of 30), 100% (20 of 20) | 90% (27 of 30), 95% (19 of 20) |
| power on the workload, clock tree | base within 1% of release 1.3's 26.54 mW | 26.70 mW (+0.6%), tree 5.76 mW (21.6%) | 26.72 mW, tree 5.76 mW | 26.68 mW (+0.5%), tree 5.77 mW (21.6%) | 33.96 mW, tree 6.83 mW (20.1%) |
| energy of the workload's burst (three slots, four passes) | | 68.94 uJ in 2.582 ms | 68.99 uJ | 68.90 uJ | 56.26 uJ in 1.657 ms (-18.4%) |

Setup and hold slack in ns, sign-off's figures, at the slow (1.08 V, 125 C),
typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners:

| layout | func slow | func typ | func fast | shift slow | shift typ | shift fast |
|---|---|---|---|---|---|---|
| base and ECO | 0.557 / 0.364 | 1.327 / 0.228 | 1.767 / 0.148 | 7.028 / 0.364 | 7.458 / 0.228 | 7.709 / 0.148 |
| revision | 0.556 / 0.376 | 1.326 / 0.240 | 1.767 / 0.148 | 7.028 / 0.376 | 7.458 / 0.240 | 7.709 / 0.148 |
| Dabih-TEQ4 | 0.751 / 0.402 | 1.745 / 0.246 | 2.039 / 0.147 | 6.804 / 0.403 | 7.341 / 0.246 | 7.635 / 0.147 |

The worst setup path is the extrinsic input (`ext_valid` to `ext_ready`) in
the base and the revision, and the lane sum in the derivative. The
derivative's sample-in pins stand on the north edge at the ECO's positions,
its port flops and their gates in strips at their pins (specification,
Four-lane derivative, Ports).

## Status

Release 1.6 is commit 0a6cdc7, and later commits change documents only. It
lays Dabih-TEQ4 out again for the next stepping's top, and keeps the base,
the ECO and the revision of release 1.4. `make signoff SIGNOFF_FLAGS=--release` in a new clone of
that commit, with no build folder, built the four layouts, rebuilt the base,
the ECO and the revision byte for byte as released and the derivative as in
its record run, and gave SIGNOFF PASS under the release bars on all four
(30, 31, 31 and 30 checks for the base, the ECO, the revision and the
derivative), with the record check holding the figures above and the
project's own checks passing on each. The run took 25.0 minutes (1,499 s)
on 15 cores (run record Sign-off of release 1.6). Release 1.5's run of 27.5
minutes also began in a new clone with an empty build folder; a clean run
elsewhere took 45.1 minutes, and the records here do not show why. The RTL is frozen as of
commit 2d41150 of release 1.3. The next stepping's ECO is built on the base
and does not carry the lock check, and neither does the derivative. Releases
1.0 to 1.5 stay buildable from commits c4f1a3f, b96dab4, 07b9ce4, 2d1a6a8,
9ad07ad and 6616e36.

Closed:

- Specification, interface description, integration notes and the review
  table (`doc/`), with the findings of every review (CL, AQ, CG, LC, SP, DQ).
- Reference model and cases (`model/`, `tests/cases/`), with the carrier
  acceptance draw (a short one in CI) and the lock check as setting `hand_on`.
- RTL of every unit at `LANES` 2 to 6, frozen, and the lock check as an RTL
  patch in `eco/` with its own cases (`make fix-bench`).
- Testbench of twelve runs with coverage and mutants (`tb/`) at two and four
  lanes, the SRAM pin check, and the proof that mutant 19 changes nothing.
- Equivalence of release 1.3's netlist with release 1.2's RTL, clock gates
  read as enables (`make equivalence-release`), its bad case a difference.
- The flow from synthesis to GDS with spare islands, the revision as a stage
  on the routed base, and the derivative as settings of the same flow, with
  its sample-in pins north, its port flops in strips at their pins and its
  outline in its limits (DQ-5, DQ-7, DQ-12).
- Sign-off of the four layouts with the own checks (clock, layout targets,
  pin sides, port flops, ECO headroom and budget, reset and scan
  simulations), and hand-off views.

Open (release notes, Known limitations of releases 1.6, 1.5 and 1.4):

- CL-1 with the acquisition off: seeds 1058 and 3141 fail their second pass.
- Lock check: false alarms from about 11 dB down, two echo recoveries given
  up, and a bench that passes any limit from 108,393 to 114,916.
- The revision lengthens the phase update by 0.014 ns and the rotation stage
  by 0.130 ns, and leaves 4 spare multiplexers near `loop_freq` (SP-1).
- Bins without a spare island: five in the base (SP-3), ten in the derivative.
- The base's port flops stay 280 to 440 um from their pins; the derivative's
  port inputs need hold padding at their pins; its burst port flops are not
  held at their pins; it has no lock check.
- Carrier tracking as in release 1.2: first-pass slips at 13 dB, AQ-6, AQ-7,
  the mean criterion, no multipath draw, the preamble estimate's bias.
- Checks: surviving mutants (`tb/pending`), the release equivalence behind
  the pass, the `rtl` check's random points, no metal density check.
- 33,598 cells at two lanes, 8% above the planned 31,000, plus 679 spares.

## Building and testing

The project needs the installed tools named in `tools/README.rst` (synthesis,
the router, the simulator and equivalence checking), OpenROAD, KLayout,
Verilator, the IHP SG13G2 kit at `$PDK_ROOT`, and the sign-off command
`signoff`, which is the project's sign-off. `build/` may be a link to a
cache folder. The test command, which CI runs, is `make ci`. It runs the
model's tests, the sign-off bench with coverage and mutants, the revision's
bench and proof, the SRAM pin check, the flow through global placement with
its checks, equivalence with the RTL and the early sign-off run, and the
derivative's bench, floorplan and port-flop checks and early sign-off run,
each own check with its bad input. `make signoff` rebuilds the four layouts
from a clean checkout to GDS, the base with its ECO and revision on CPUs 0
to 7 and the derivative beside them on CPUs 8 to 14, signs them off side by
side on four cores each (`SIGNOFF_CPUS`), runs the project's own checks,
and leaves a log of each sign-off run in `build/signoff/NAME.log`.

| make target | builds or checks |
|---|---|
| `gds`, `eco`, `fix`, `teq4` | the base, the ECO and the revision on the routed base, the derivative |
| `base-signoff`, `eco-signoff`, `fix-signoff`, `teq4-signoff` | sign-off of one layout |
| `corners`, `fix-corners` | every mode and corner of the base and the revision, as sign-off times them |
| `handoff` | hand-off views of the four layouts, read back, and the derivative's sample-in pins against the ECO's |
| `port-flops` | distance of each port flop from its pin (for the derivative, each in its strip) |
| `worst-paths`, `teq4-worst-paths`, `path-detail`, `tree-figures` | worst path of each group, every stage and both clock trees of the paths traced between releases, and the clock tree's figures of a stage database |
| `picture`, `teq4-picture` | pictures of the base and the derivative |
| `lanes-check` | the bench at every `LANES` from 2 to 6 |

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

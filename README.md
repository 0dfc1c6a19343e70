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
which halves the equalizer's cycles a pass, with the lock check and the
sample port's tag filter of the base's metal-only revision and its own `ID`,
and is laid out for the next stepping's top.

![Routed base](runs/layout.png)

The routed base of release 1.4, 2,577 by 1,444 um at 1.5 um a pixel, with
the sample store (left) and the extrinsic store (right) stacked from the
north edge, the lanes and the decision-feedback core between them, the front
end in the west band and the decoder interface in the east band.

## Targets and results

Four layouts are built and signed off, each from its own RTL, which its
hand-off views carry (`views/rtl`):

| layout | built from | `ID` |
|---|---|---|
| base | `rtl/`, frozen in release 1.3, two lanes | 0x7E01 |
| metal-only revision | the routed base, spare cells rewired to `rtl/` with the lock check (`eco/lock_check.patch`, review CL-1) and the sample port's tag filter (`eco/other_tags.patch`, review TF-1) | 0x7E01 |
| ECO of the next stepping | the routed revision, so the revision's RTL; sample-in pins moved north | 0x7E01 |
| Dabih-TEQ4 | `rtl/` with the lock check, tag filter and `ID` patches (`eco/teq4_id.patch`), `LANES` = 4, laid out for the next stepping | 0x7E41 |

The base is release 1.4's layout, rebuilt byte for byte, and its figures
are those of release 1.4's record run (commit 08a6c66). The figures of the
revision and the ECO are those of their record runs at commit 37c3f19, and
Dabih-TEQ4's those of its record run at commit 47c39f5 (release 1.9). The
release run at commit a803d7c held all of them within 2% (Status).

| target | limit | 1.4 base | 1.9 ECO | 1.9 revision | 1.9 Dabih-TEQ4 |
|---|---|---|---|---|---|
| `clk` setup (slow) and hold (fast), 5% OCV, 250 ps uncertainty | 8.138 ns period | +0.557, +0.148 ns | +0.556, +0.148 ns | +0.556, +0.148 ns | +0.662, +0.112 ns |
| margins kept by the releases | setup at least 0.41 ns at slow, hold at least 0.10 ns at fast | met | met | met | met |
| port budgets in every mode and corner | sample in 3.3 ns (ECO and derivative 4.1), LLR 3.7 ns (ECO and derivative 4.5), extrinsic 5.3 ns, burst and register 40% | met (`slack`, `sdc`) | met; sample in +0.857, `llr_ready` +0.915 ns | met | met; `llr_ready` +1.461, extrinsic +1.532, sample in +2.130 ns |
| port flops at their pins (sample, LLR, extrinsic), farthest flop | in the port's strip (derivative) | 443, 416, 417 um, not held | | | 174, 143, 89 um, each in its strip |
| clock insertion and skew at slow, every register and SRAM clock pin (own check) | 2.7 ns, 0.6 ns | 2.194, 0.258 ns | 2.201, 0.261 ns | 2.201, 0.261 ns | 2.226, 0.283 ns |
| sample-in and LLR-out slack kept for the ECO (DR-8), base and next stepping's budgets | 1.3 ns, 0.5 ns | 1.696, 0.896 ns, least at `llr_ready` | | 1.694, 0.894 ns, least at `llr_ready` | not held; its constraints are the next stepping's budgets |
| changes of the ECO, against the revision | 4% of cells added or moved (1,669), no flop added, no clock cell touched | | 0 added, 25 moved (24 by sign-off's count), no flop added, no clock cell moved | | |
| changes of the revision | no cell added, removed, moved or resized, and base layers, pins, pin order and outline kept | | | none, 67 spare gates rewired on Metal3 to Metal5, 570 nets rerouted (`frozen`) | |
| outline | about 1.8:1, long edges north and south | core 2,556.96 by 1,421.28 um (1.80) | same | same | core 2,646.24 by 1,470.42 um (1.80) |
| die area | base 3,610,000 to 3,750,000 um2, derivative 3,900,000 to 4,060,000 um2 | 3,721,258 um2 | same | same | 3,981,202 um2 |
| routed utilization, spares included | 52% (51% to 53%) | 52.2% (694,668 um2, 6,902 of spares) | 52.2% | 52.2% | 52.0% (824,086 um2, 9,633 of spares) |
| signal layers | Metal1 to Metal5 | same, nothing on TopMetal2 | same | same | same |
| static IR drop per rail | 3% | 0.05% | 0.05% | 0.05% | 0.04% |
| DRC, LVS, antennas | none | none | none | none | none |
| pass cycles a symbol times lanes | at most 16.016 (derivative at most 4.004 a symbol at four lanes) | 8 x 2 = 16 | | 8 x 2 = 16 | 4 x 4 = 16 |
| last extrinsic to first LLR of the next pass | at most 32 cycles | 20 cycles | | 20 cycles | 19 cycles |
| cells | about 31,000 (ceiling 62,000) | 33,598 synthesized, 41,741 placed with 679 spares | the revision's 33,754, 41,741 placed | 33,754 resynthesized from the patched RTL | 42,918 synthesized, 52,462 placed with 910 spare cells |
| RTL coverage, lines and branches | 90% | 99.75%, 99.27% | 99.75%, 99.27% | 99.75%, 99.27% | 99.75%, 99.26% |
| mutants caught, all and control | 85%, 70% | 90% (27 of 30), 95% (19 of 20) | 87% (26 of 30), 100% (20 of 20) | 87% (26 of 30), 100% (20 of 20) | 90% (27 of 30), 100% (20 of 20) |
| power on the workload, clock tree | base within 1% of release 1.3's 26.54 mW | 26.70 mW (+0.6%), tree 5.76 mW (21.6%) | 26.71 mW, tree 5.77 mW (21.6%) | 26.69 mW (+0.6%), tree 5.77 mW (21.6%) | 33.77 mW, tree 6.70 mW (19.8%) |
| energy of the workload's burst (three slots, four passes) | | 68.94 uJ in 2.582 ms | 68.97 uJ | 68.91 uJ | 55.95 uJ in 1.657 ms (-18.8%) |

Setup and hold slack in ns, sign-off's figures, at the slow (1.08 V, 125 C),
typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners:

| layout | func slow | func typ | func fast | shift slow | shift typ | shift fast |
|---|---|---|---|---|---|---|
| base | 0.557 / 0.364 | 1.327 / 0.228 | 1.767 / 0.148 | 7.028 / 0.364 | 7.458 / 0.228 | 7.709 / 0.148 |
| revision | 0.556 / 0.376 | 1.326 / 0.240 | 1.767 / 0.148 | 7.028 / 0.376 | 7.458 / 0.240 | 7.709 / 0.148 |
| ECO | 0.556 / 0.376 | 1.326 / 0.240 | 1.767 / 0.148 | 7.028 / 0.376 | 7.458 / 0.240 | 7.709 / 0.148 |
| Dabih-TEQ4 | 0.662 / 0.303 | 1.926 / 0.189 | 2.162 / 0.112 | 6.638 / 0.303 | 7.242 / 0.189 | 7.572 / 0.112 |

The worst setup path is the extrinsic input (`ext_valid` to `ext_ready`) in
the base, the revision and the ECO, and the lane sum in the derivative,
whose worst hold path is its burst input `bst_start`. Every data input
of the derivative is padded for hold only to the 0.10 ns margin on
sign-off's parasitics (`make port-inputs`). The
derivative's sample-in pins stand on the north edge at the ECO's positions,
its port flops and their gates in strips at their pins (specification,
Four-lane derivative, Ports).

## Status

Release 1.9 is commit a803d7c, and later commits change documents only. It
mends the sample port: in the metal-only revision, the ECO and Dabih-TEQ4 a
sample of another tag than the open burst's waits at most one cycle, where
it waited up to 119 cycles while the front end estimated (review TF-1). The
revision takes the mend from seven spare gates, the ECO is built again on
it, and Dabih-TEQ4 is laid out again, with two fixes of its routed database
in the finish stage. The base is delivered as it is and keeps the fault.
`make signoff SIGNOFF_FLAGS=--release` in a new clone of that commit, with
no build folder, built the four layouts byte for byte as their record runs,
wrote and read back the hand-off views of all four with their RTL, and gave
SIGNOFF PASS under the release bars on all four (29, 30, 30 and 29 checks
for the base, the ECO, the revision and the derivative), with the record
check holding the figures above and the project's own checks passing on
each. The run took 43.5 minutes (2,612 s) on this machine's 15 cores (run
record Sign-off of release 1.9). Its `lock` check had nothing to compare in
the clone, and passed on all four in the working checkout. The RTL of the
base is frozen as of commit 2d41150 of release 1.3; the other layouts take
the revision's lock check and tag filter, and the derivative its own `ID`,
as patches after the freeze (release notes, Releases 1.7 to 1.9). Releases
1.0 to 1.8 stay buildable from commits c4f1a3f, b96dab4, 07b9ce4, 2d1a6a8,
9ad07ad, 6616e36, 0a6cdc7, f4338b2 and e1c184b.

Closed:

- Specification, interface description, integration notes and the review
  table (`doc/`), with the findings of every review (CL, AQ, CG, LC, SP, DQ,
  HR, RV, ID, TF).
- Reference model and cases (`model/`, `tests/cases/`), with the carrier
  acceptance draw (a short one in CI) and the lock check as setting `hand_on`.
- RTL of every unit at `LANES` 2 to 6, frozen, and the lock check and the
  sample port's tag filter as RTL patches in `eco/` with their cases,
  carried by the revision, the ECO and Dabih-TEQ4, and Dabih-TEQ4's `ID` as
  a patch of its copy; the revision's bench with the lock cases and the
  samples of other tags passes on the patched RTL at every `LANES` from 2 to
  6 (`make lanes-check-patched`).
- Testbench of twelve runs with coverage and mutants (`tb/`) at two and four
  lanes, the lock cases also under LLR back-pressure, the `ID` read after
  reset, with `test_mode` high and after bursts, the wait of samples of
  other tags in every run of the revision's bench with its bad case (`make
  fix-other-tags-bad`), the SRAM pin check, and the proof that mutant 19
  changes nothing.
- Equivalence of release 1.3's netlist with release 1.2's RTL, clock gates
  read as enables (`make equivalence-release`), its bad case a difference.
- The flow from synthesis to GDS with spare islands, the revision as a stage
  on the routed base, the ECO as a stage on the routed revision, and the
  derivative as settings of the same flow, with its sample-in pins north,
  its port flops in strips at their pins, its port inputs padded only to
  the hold margin, its outline in its limits, and the named cells and nets
  that its finish stage resizes and routes again on the routed database.
- Sign-off of the four layouts with the own checks (clock, layout targets,
  pin sides from the specification's table, port flops, the derivative's
  port-input padding, ECO headroom and budget, reset and scan simulations),
  and hand-off views with each layout's RTL written and read back in `make
  signoff`.

Open (release notes, Known limitations of releases 1.9, 1.8, 1.7, 1.6, 1.5 and 1.4):

- The base keeps the sample port's fault (TF-1): during the estimation
  samples of other tags wait with the burst's, up to 119 cycles a burst. In
  the other layouts a channelizer that offers a sample of the burst's tag
  in that time holds its own stream behind it (TF-2).

- CL-1 with the acquisition off: seeds 1058 and 3141 fail their second pass.
- Lock check: false alarms from about 11 dB down, two echo recoveries given
  up, and a bench that passes any limit from 108,393 to 114,916.
- The revision, and with it the ECO, lengthens the phase update by 0.014 ns
  and the rotation stage by 0.130 ns, and leaves 4 spare multiplexers near
  `loop_freq` (SP-1).
- The base and the ECO pad their port inputs beyond the hold margin, and
  their extrinsic input keeps 0.557 and 0.556 ns; the derivative's rule is
  the reason for the next base build (DQ-25). The SRAM inputs' padding is
  counted and not held (203 of the derivative's 224 cells beyond the
  margin). The ECO's sample inputs keep 0.857 ns at 4.1 ns, 1.40 ns less
  than before the tag filter.
- `ID` cannot tell the base from the revision or the ECO, although their
  sample ports differ, and its lane code is a constant of the four-lane
  patch (DQ-33, ID-1). `rtl/` models the base
  only; the other layouts' RTL is written by their builds and carried in
  their views (DQ-24).
- Dabih-TEQ4's data inputs keep the hold margin with 0.012 ns to spare at
  the least; its burst port flops are not held at their pins, and its
  finish stage names the cells and the net that it mends on the routed
  database, so a new layout must name its own.
- Bins without a spare island: five in the base (SP-3), eight in the
  derivative. The base's port flops stay 280 to 440 um from their pins.
- Carrier tracking as in release 1.2: first-pass slips at 13 dB, AQ-6, AQ-7,
  the mean criterion, no multipath draw, the preamble estimate's bias.
- Checks: surviving mutants (`tb/pending`; the revision's and the ECO's
  draws catch 26 of 30, the bar's least), the release equivalence behind
  the pass, the `rtl` check's random points, no metal density check.
- 33,598 cells at two lanes, 8% above the planned 31,000, plus 679 spares.

## Building and testing

The project needs the installed tools named in `tools/README.rst` (synthesis,
the router, the simulator and equivalence checking), OpenROAD, KLayout,
Verilator, the IHP SG13G2 kit at `$PDK_ROOT`, and the sign-off command
`signoff`, which is the project's sign-off. `build/` may be a link to a
cache folder. The test command, which CI runs, is `make ci`. It runs the
model's tests, the sign-off bench with coverage and mutants, the revision's
bench, its run on the RTL without the tag filter and its proof, the SRAM pin
check, the flow through global placement with
its checks, equivalence with the RTL and the early sign-off run, and the
derivative's bench, floorplan and port-flop checks, bad bench copies and
early sign-off run, each own check with its bad input. `make signoff`
rebuilds the four layouts from a clean checkout to GDS, the base with its
revision and ECO on CPUs 0 to 7 and the derivative beside them on CPUs 8 to
14, signs them off side by side on four cores each (`SIGNOFF_CPUS`) while
`make handoff` writes and reads back the views, runs the project's own
checks, and leaves a log of each sign-off run in `build/signoff/NAME.log`.

| make target | builds or checks |
|---|---|
| `gds`, `fix`, `eco`, `teq4` | the base, the revision on the routed base, the ECO on the routed revision, the derivative |
| `base-signoff`, `eco-signoff`, `fix-signoff`, `teq4-signoff` | sign-off of one layout |
| `corners`, `fix-corners` | every mode and corner of the base and the revision, as sign-off times them |
| `handoff` | hand-off views of the four layouts with their RTL, read back, and the derivative's sample-in pins against the ECO's |
| `port-flops` | distance of each port flop from its pin (for the derivative, each in its strip) |
| `worst-paths`, `teq4-worst-paths`, `lock-check-paths`, `path-detail`, `tree-figures` | worst path of each group, the carrier loop's paths that the lock check touches, every stage and both clock trees of the paths traced between releases, and the clock tree's figures of a stage database |
| `picture`, `teq4-picture` | pictures of the base and the derivative |
| `lanes-check`, `lanes-check-patched` | the bench at every `LANES` from 2 to 6, on the frozen RTL and on the revision's patched copy with the lock cases |
| `port-inputs`, `teq4-port-inputs-bad` | hold padding of every data input against the margin, and its bad case |
| `fix-other-tags-bad` | the revision's bench on the RTL without the tag filter, which must fail its wait check |

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | reference model and case generator |
| `tests/` | cases, bad inputs of the own checks, and the netlist simulations |
| `eco/` | lock check, tag filter and bench patches of the revision, which the ECO and the derivative take too, their cases, and the derivative's `ID` patches |
| `constraints/` | `func` and `shift` constraints |
| `flow/` | layout stages, the base's settings and the derivative's (`dabih_teq4.tcl`) |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration, locked limits |
| `tools/` | tool command lines and versions |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `runs/` | run records and the table of runs |

# Dabih-TEQ

Dabih-TEQ is the receive equalizer of a VDES shore-station baseband
processor: the timing, frequency and turbo-equalization block of the VDE-TER
16QAM burst receiver, between the channelizer and the turbo decoder. It finds
a burst's preamble, corrects timing and carrier frequency, stores up to three
slots (6,144 symbols) in four SRAMs, and runs up to four passes of a
16-tap soft-cancellation decision-feedback equalizer, alternating with the
decoder, whose extrinsic LLRs come back through a bit deinterleaver into four
more SRAMs. It is one flat hard macro in IHP SG13G2 at 122.88 MHz, with
eight 512x64 SRAMs and two equalizer lanes.

![Routed layout](runs/layout.png)

The routed block, 2,577 by 1,444 um: the sample store (left) and the
extrinsic store (right) stacked from the north edge, the lanes and the
decision-feedback core between them, the front end in the west band and
the decoder interface in the east band.

## Targets and results

Figures from `make signoff` in a clean checkout of commit 5df2128 (the run
record Sign-off from a clean checkout, in `runs/`), where the sign-off
command gave SIGNOFF PASS (29 checks passed; frozen, rebuilt, levels, faults
and record had nothing to judge), and the project's own checks passed on
the same layout.

| target | limit | measured |
|---|---|---|
| clock `clk`, slow corner 1.08 V 125 C, 5% OCV, 250 ps uncertainty | 8.138 ns | setup slack +0.823 ns (func), hold slack +0.083 ns (fast) |
| port budgets: sample in 3.3 ns, LLR out 3.7 ns, extrinsic 5.3 ns, burst and register 40% | met in every mode and corner | met (sign-off `slack`, `sdc`) |
| clock insertion and skew over every register and SRAM clock pin | 2.7 ns, 0.6 ns | 1.731 ns, 0.192 ns at slow (own check) |
| sample-in and LLR-out slack kept for the ECO (DR-8) | 1.3 ns | 2.295 ns at the least (`llr_ready`) |
| outline | about 1.8:1, long edges north and south | core 2,556.96 by 1,421.28 um (1.80) |
| utilization, routed | 52% | 51.4% |
| signal layers | Metal1 to Metal5 | Metal1 to Metal5, nothing above |
| static IR drop per rail | 3% | 0.06% |
| DRC, LVS, antennas | none | none |
| pass cycles per symbol times lanes | at most 16.016 | 8 x 2 = 16 |
| last extrinsic to first LLR of the next pass | at most 32 cycles | 20 cycles |
| cells | about 31,000 (ceiling 62,000) | 34,824 synthesized at two lanes |
| RTL coverage, lines and branches | 90% | 99.7%, 98.9% |
| mutants caught, all and control | 85%, 70% | 86.7% (26 of 30), 95% (19 of 20) |
| power on the workload | | 27.8 mW |

## Status

Closed:

- Specification, interface description and review table (`doc/`).
- Bit-accurate reference model and its cases (`model/`, `tests/cases/`).
- RTL of every unit, at every `LANES` from 2 to 6 (`make lanes-check`).
- Testbench of eleven runs, coverage and mutants (`tb/`).
- Synthesis, floorplan, power grid, scan, placement, clock tree, routing,
  fill, GDS and the hand-off views (`make views`).
- A whole sign-off run with SIGNOFF PASS and the project's own checks:
  clock insertion and skew, layout targets, ECO headroom, the four-state
  reset simulation and the scan shift simulation (`make signoff`).

Open:

- The ECO of the next stepping is built (`make eco`, `make eco-signoff`,
  run record ECO of the next stepping): the 24 sample-in pins moved to the
  north edge, 31 cells moved and none added (4% allows 1,687), no flop
  added, the moved ports at 2.402 ns of slack under the 4.1 ns budget and
  `llr_ready` at 1.495 ns under 4.5 ns. Its whole sign-off runs passed 30 checks; the
  record check, which now holds the ECO's rows, awaits one more run, so the
  ECO is not yet signed off (run record ECO of the next stepping).
- The outline has not yet joined the locked limits.
- The receiver loses bursts whose frequency residual after the preamble
  estimate exceeds about 12 phase units a sample, because only the taps
  track it (model evaluation, `model/README.rst`).
- Hold at the fast corner has 83 ps, thin against a top-level clock that
  differs from this block's.
- Not checked: metal density (the block has no metal fill), the insides of
  the SRAMs (black boxes to DRC and LVS), and scan beyond a flush of every
  chain. Four mutants survive that change nothing at the ports
  (`tb/README.rst`).
- The design is 34,824 cells at two lanes, 12% above the plan's 31,000; the
  preamble history and the equalizer's tap and window storage are the main
  causes (run record First synthesis and the lane count).

RTL freeze: the RTL is frozen as of commit ecce171, the last RTL change,
which the testbench's check of the register interface called for. Later RTL
changes need a reason from a report, a review or a failing test. The
routed cell area is 666,048 um2, the core 2,556.96 by 1,421.28 um and the
die 2,577.12 by 1,443.96 um (3,721,258 um2).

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
off the ECO of the next stepping on the routed base. `make views` and `make eco-views` write
the hand-off views of the base and the ECO layout, and `make lanes-check`
runs the bench at every `LANES`.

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
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run records and the table of runs |

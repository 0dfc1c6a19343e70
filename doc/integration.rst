=================
Integration notes
=================

Dabih-TEQ is delivered as one flat hard macro. This document gives what the
top level needs to place, connect, time and verify it. The function and the
port behaviour are in the specification and the interface description.

Views
=====

``make views`` writes the hand-off set into ``build/dabih_teq/views`` from
the routed base database, and ``make eco-views`` writes the same set of the
next stepping's ECO into ``build/dabih_teq_eco/views``. ``make fix-views``
writes the set of the metal-only revision into ``build/dabih_teq_fix/views``,
and ``make teq4-views`` that of Dabih-TEQ4 into ``build/dabih_teq4/views``.
``make handoff`` writes all four, reads every view back, compares each
timing model with flat timing of the layout and the derivative's sample-in
pins with the ECO's (run record Hand-off views of the base and the ECO).
``make signoff`` runs it beside the sign-off runs.

RTL of each layout
==================

Each layout is built from its own RTL, and a top that simulates the block
at RTL must take the one of the part that it holds:

.. list-table::
   :header-rows: 1

   * - layout
     - RTL
     - where the build writes it
   * - base (``dabih_teq``)
     - ``rtl/`` as frozen, two lanes
     - ``rtl/`` itself
   * - metal-only revision (``dabih_teq_fix``)
     - ``rtl/`` with the lock check (``eco/lock_check.patch``)
     - ``build/dabih_teq_fix/src/rtl``, by ``make fix``
   * - ECO of the next stepping (``dabih_teq_eco``)
     - the revision's
     - ``build/dabih_teq_fix/src/rtl``, by ``make eco``
   * - Dabih-TEQ4 (``dabih_teq4``)
     - ``rtl/`` with the lock check, ``LANES`` = 4
     - ``build/dabih_teq4/src/rtl``, by ``make teq4``

``rtl/`` alone models the base. On the revision's lock cases it differs
from the other three parts: on ``lock_handed_on`` at four lanes it gives
2,015 of the 2,016 LLR beats of the third pass and all 16 taps otherwise
than the derivative (``make teq4-no-check-bad``).

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``dabih_teq.gds``
     - layout, standard cells and SRAMs merged, pins on their pin datatype
   * - ``dabih_teq.lef``
     - abstract: outline, pins, Metal1 to Metal5 blocked over the die, and
       TopMetal1 blocked but over and beside the supply straps
   * - ``dabih_teq_slow.lib``, ``dabih_teq_fast.lib``
     - timing models, each written in a session with only its own corner and
       that corner's parasitics, from the block's functional constraints
       without the port drivers
   * - ``dabih_teq.v``, ``dabih_teq_power.v``
     - routed netlist, without and with supply connections
   * - ``dabih_teq_slow.spef``, ``dabih_teq_fast.spef``, ``dabih_teq_typ.spef``
     - parasitics at maximum, minimum and nominal RC, as sign-off extracts them
   * - ``dabih_teq_func.sdc``, ``dabih_teq_shift.sdc``
     - constraints of each mode, written flat (the ECO's ``func`` with the
       next stepping's budgets)
   * - ``dabih_teq_pins.csv``
     - pin order: edge, pin, layer and position along the edge

Outline and pins
================

The die is 2,577.12 by 1,443.96 um, long edges north and south. The supply
pins ``VDD`` and ``VSS`` are vertical TopMetal1 straps over the full height.
TopMetal2 is free for the top. Signal pins stand on Metal3 on the east and
west edges and on Metal4 on the south edge.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west, north end
     - sample in (``smp_*``, 24 pins)
   * - east
     - LLR out (``llr_*``) and extrinsic return (``ext_*``)
   * - south
     - burst control, register port, clocks and resets (``clk`` at the
       middle), test
   * - north
     - none in the base; the ECO of the next stepping moves the 24 sample-in
       pins to the north edge above the west band, on Metal4 at a 4.8 um
       pitch from x = 109.92 to 220.32 um, in the base order

Clocks and budgets
==================

Port budgets count from the mean clock arrival at the port registers, so the
top must deliver ``clk`` and ``cfg_clk`` with the block's own insertion delay
in mind; the timing views carry it. The block expects a driver no weaker than
``sg13g2_buf_2`` and at most 20 fF of load on every port.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input and output budget
   * - sample in
     - ``clk``
     - 3.3 ns (4.1 ns after the ECO, with the pins on the north edge)
   * - LLR out
     - ``clk``
     - 3.7 ns (4.5 ns after the ECO)
   * - extrinsic return
     - ``clk``
     - 5.3 ns
   * - burst control
     - ``clk``
     - 40% of 8.138 ns
   * - register port
     - ``cfg_clk``
     - 40% of 40 ns
   * - resets
     - none
     - asynchronous, at least 160 ns low

``llr_ready`` acts on the LLR port flops in the cycle in which it is driven,
so its budget holds for a combinational path of a few gates inside the block.
Every other ready is driven from a flop.

Registers
=========

Release 1.1 adds three settings and one read-only register for the carrier
loop, and the acquisition ahead of the first pass adds ``ACQ_STEP``
(specification, sections Carrier loop and Registers). Their reset values are
the operating settings, and the host needs to write none of them.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - reset
     - use
   * - 0x0D
     - ``LOOP_KP``
     - 2
     - proportional share of the loop; 15 turns it off
   * - 0x0E
     - ``LOOP_KI``
     - 8
     - integral share of the loop; 15 turns it off
   * - 0x0F
     - ``MU_PASS``
     - 9
     - feedforward step of the taps in a pass; ``MU_FF`` stays the training's
   * - 0x10
     - ``FREQ``
     - 0
     - loop frequency, 1/256 phase unit a symbol, signed
   * - 0x11
     - ``ACQ_STEP``
     - 50
     - frequency step of the acquisition ahead of the first pass; 0 turns it
       off

``LOOP_KP`` and ``LOOP_KI`` at 15 with ``MU_PASS`` equal to ``MU_FF``, and
``ACQ_STEP`` at 0, give the equalizer of release 1.0. The acquisition delays
the first pass of every burst (specification, section Schedule and
throughput). After ``bst_done``, ``FREQ`` holds the frequency that the last
pass ended with: the offset that the preamble estimate left, ``FREQ / 512``
phase units a sample at 65,536 to a cycle. In the metal-only revision, a last pass
whose lock check fires leaves the frequency that the acquisition kept
(specification, Equalizer, Lock check). Like every setting, the loop
registers are copied when a burst starts. The acquisition relies on loop
gains that acquire within 1,024 symbols: with ``LOOP_KP`` or ``LOOP_KI`` far
above their reset values, set ``ACQ_STEP`` to 0 (design review, AQ-6).

Test
====

Scan uses ``scan_en``, ``test_mode``, ``scan_in[8:0]`` and ``scan_out[8:0]``.
Chains 0 to 7 run on ``clk`` and chain 8 on ``cfg_clk``; the shift mode runs
both clocks at 25 MHz. ``test_mode`` bypasses the reset synchronizers.
``scan_en`` is also the test enable of the block's 27 clock gates, so every
flop shifts while it is high, whatever the gates' functional enables hold.

In each reset synchronizer, ``test_mode`` selects between the synchronized
reset and the reset pin in an ordinary multiplexer cell, which is not
glitch-free. A change of ``test_mode`` while a reset is released can
therefore pulse the internal reset and clear part of the block, or leave
flops metastable. One ``test_mode`` drives both synchronizers, so the top
must keep this sequence:

#. Assert ``rst_n`` and ``cfg_rst_n`` for at least their minimum length.
#. Change ``test_mode``.
#. Release both resets.

While both resets are asserted, both inputs of each multiplexer are low, and
the internal resets stay asserted through the change. The four-state reset
simulation of the routed netlist changes ``test_mode`` from 0 to 1 and back
in this way and finds every control output known throughout.

Spare cells and the metal-only revision
=======================================

From release 1.4 the base holds 679 spare cells in 29 islands, ten of them
flops (specification, Spare cells). Their inputs are tied and their outputs
open, so they change nothing at the ports. The spare flops are clocked by
``clk``, take ``scan_en`` and stand in the scan chains, which therefore hold
ten more flops than in release 1.3; the chain count, the ports and the shift
mode are unchanged.

The metal-only revision of the base rewires 60 of the spare gates in Metal1
to Metal5 and changes nothing else that the top sees:

.. list-table::
   :header-rows: 1

   * - item
     - in the revision against the base
   * - outline, pins, pin order, supply straps, TopMetal1 and TopMetal2
     - unchanged (sign-off ``frozen``)
   * - ports, budgets, clocks, resets and scan
     - unchanged
   * - registers and their addresses
     - unchanged; ``FREQ`` reads differently after a pass whose lock check
       fires (Registers)
   * - function at the ports
     - the lock check and hand-on of the specification's Lock check; every
       case of the base gives the same LLRs and registers
   * - timing models
     - written from the revision's own layout; the worst setup path of the
       block is the same as the base's

Releases 1.4 to 1.6 built the next stepping's ECO on the base, without the
lock check. From release 1.7 the ECO is built on the routed revision and has
its function, lock check included. It keeps the revision's wired spare gates
and moves the 24 sample-in pins with the same 25 cells as before, so against
the revision it differs only in the sample-in pins, their port cells and
budgets (Pins and Clocks and budgets). Its timing models are written from
its own layout: the block's worst setup path is the extrinsic input
(0.556 ns at slow), as on the revision. A later metal-only fix of the ECO
has only the spare gates that the revision left: 4 multiplexers within
300 um of ``loop_freq`` (specification, Spare cells).

Dabih-TEQ4
==========

Dabih-TEQ4 is the same design at four lanes (specification, Four-lane
derivative). Release 1.6 laid it out for the top of the next stepping, in
place of release 1.5's layout for the current one, and release 1.7 lays it
out again from its RTL with the lock check, on the same outline, pins and
port strips. A top takes it in place
of the base where the equalizer must finish a burst's passes in half the
cycles. Its views are written by ``make teq4-views`` into ``build/dabih_teq4/views`` under the same
file names as the base's, and ``make handoff`` reads them back with the
others. The module and the LEF macro are named ``dabih_teq`` as the base's,
so a top holds one of the two, not both.

.. list-table::
   :header-rows: 1

   * - item
     - Dabih-TEQ4 against the base
   * - die
     - 2,666.40 by 1,493.10 um (3,981,202 um2), against 2,577.12 by
       1,443.96 um; long edges north and south
   * - pins
     - the sample-in pins on the north edge, as after the base's ECO: on
       Metal4 at a 4.8 um pitch from x = 109.92 (``smp_valid``) to 220.32 um
       (``smp_tag[1]``), y = 1,492.74 um, the ECO's positions from the
       north-west corner. The other pins keep the base's edges, layers,
       order and pitches: extrinsic pins from y = 742.56 down to 713.16 um
       and LLR pins from 750.96 up to 860.16 um on the east edge, and ``clk``
       at x = 1,333.44 um on the south edge with the other south pins from
       1,194.24 to 1,549.44 um
   * - supply straps
     - TopMetal1 at the base's 60 um pitch over the wider die; TopMetal2 free
   * - ports, budgets, clocks, resets, registers
     - the ports, clocks, resets and registers are the base's; the budgets
       are the next stepping's, sample in 4.1 ns and LLR 4.5 ns, with the
       extrinsic 5.3 ns and the burst and register ports at 40%, as for the
       base after its ECO. The port flops of the sample, extrinsic and LLR
       ports stand in strips at their pins, at most 158 um from them. At
       slow the block keeps 2.293 ns on the sample-in input, 1.503 ns on
       ``llr_ready`` and 0.912 ns on the extrinsic input at these budgets
       (release 1.7's layout)
   * - pass time
     - 4 cycles a symbol against 8; the testbench's workload run, a three-slot burst
       of four passes, lasts 1.657 ms against 2.582 ms, and the first LLR of a pass
       leaves 19 cycles after the last extrinsic (20 at two lanes)
   * - power on the workload
     - 34.11 mW (clock tree 6.80 mW) against 26.70 mW, and 56,512 nJ for the
       workload's burst against 68,937 nJ
   * - test
     - the same scan ports; chains 0 to 7 hold 756 or 757 flops, 13 of them
       spares, and ``scan_en`` is the test enable of 33 clock gates
   * - lock check
     - from release 1.7, the revision's lock check and hand-on, with its
       limit: ``FREQ`` and the later passes behave as in the revision and
       the ECO (specification, Lock check)
   * - identification
     - the ``ID`` register reads 0x7E01 as in the base, the revision and the
       ECO, so software cannot tell the four parts apart by it (design
       review, DQ-33)

Power
=====

The static IR drop limit of 3% applies to this block alone. A top that adds
its own drop must share the limit between the levels.

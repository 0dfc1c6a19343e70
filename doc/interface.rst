=========================
Dabih-TEQ interface
=========================

This document gives what is seen at the ports and registers of ``dabih_teq``,
fully enough to verify the block from its pins. The function behind the
ports, bit for bit, is in the specification.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - main clock, 122.88 MHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - south
     - reset of the ``clk`` domain, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - south
     - register port clock, 25 MHz
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - reset of the ``cfg_clk`` domain, active low
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - west
     - a sample is offered
   * - ``smp_ready``
     - out
     - 1
     - ``clk``
     - west
     - the block takes a sample
   * - ``smp_i``, ``smp_q``
     - in
     - 10 each
     - ``clk``
     - west
     - in-phase and quadrature parts, signed
   * - ``smp_tag``
     - in
     - 2
     - ``clk``
     - west
     - channel tag of the sample
   * - ``bst_start``
     - in
     - 1
     - ``clk``
     - south
     - arms a burst
   * - ``bst_slots``
     - in
     - 2
     - ``clk``
     - south
     - slots of the burst, 1 to 3
   * - ``bst_tag``
     - in
     - 2
     - ``clk``
     - south
     - channel tag of the burst
   * - ``bst_busy``
     - out
     - 1
     - ``clk``
     - south
     - a burst is open, or the domain is in reset
   * - ``bst_done``
     - out
     - 1
     - ``clk``
     - south
     - one-cycle pulse: the burst's last pass is complete
   * - ``bst_lost``
     - out
     - 1
     - ``clk``
     - south
     - one-cycle pulse: no preamble was found
   * - ``llr_valid``
     - out
     - 1
     - ``clk``
     - east
     - an LLR beat is offered
   * - ``llr_ready``
     - in
     - 1
     - ``clk``
     - east
     - the decoder takes the beat
   * - ``llr_data``
     - out
     - 24
     - ``clk``
     - east
     - four 6-bit LLRs ``{L3, L2, L1, L0}`` of one data symbol
   * - ``llr_last``
     - out
     - 1
     - ``clk``
     - east
     - the beat is the last of its pass
   * - ``ext_valid``
     - in
     - 1
     - ``clk``
     - east
     - an extrinsic LLR is offered
   * - ``ext_ready``
     - out
     - 1
     - ``clk``
     - east
     - the block takes the extrinsic
   * - ``ext_llr``
     - in
     - 5
     - ``clk``
     - east
     - extrinsic LLR, signed
   * - ``ext_last``
     - in
     - 1
     - ``clk``
     - east
     - the extrinsic is the last of its phase
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - south
     - register request
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - south
     - register acknowledge
   * - ``cfg_we``
     - in
     - 1
     - ``cfg_clk``
     - south
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 8
     - ``cfg_clk``
     - south
     - register address
   * - ``cfg_wdata``
     - in
     - 16
     - ``cfg_clk``
     - south
     - write data
   * - ``cfg_rdata``
     - out
     - 16
     - ``cfg_clk``
     - south
     - read data
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, 0 in function
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - test mode, 0 in function
   * - ``scan_in``
     - in
     - 9
     -
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 9
     -
     - south
     - scan chain outputs

Every output comes from a flop. All ``clk`` ports are sampled and driven on the
rising edge of ``clk``, and the register port on the rising edge of
``cfg_clk``.

Streams
=======

The sample, LLR and extrinsic ports are valid/ready streams. A beat moves in
every cycle where valid and ready are both high. A source must hold a beat and
its valid until it moves. A ready may fall without a beat having moved.

Sample port
-----------

``smp_ready`` is low while the ``clk`` domain is in reset. After that it is
high, except while the front end estimates timing and frequency after a
preamble has been detected (up to about 120 cycles a burst, and only for
samples of the burst's tag). A sample of the burst's tag taken at the edge that
samples ``bst_start`` or at the next edge is not counted, and every one taken
from the second edge after it on is. Samples are taken in order.
Samples of another tag than the open burst's, samples while no burst is open,
and samples that arrive after a burst has stored its last symbol are taken and
dropped, and a sample of another tag waits at most one cycle, so during the
estimation samples of other tags move at one every second cycle. Only a
sample of the burst's tag waits for the estimation to end. Because an offered
sample is held until it is taken, a channelizer that offers one in that time
holds the samples of its other channels behind it (integration notes, Sample
port).

The base is the exception. It drops samples of other tags behind its skid
buffer, so during the estimation they queue behind a waiting sample of the
burst's tag, and ``smp_ready`` falls for every tag once two samples wait, for
up to 119 cycles a burst. The metal-only revision, the ECO of the next stepping and Dabih-TEQ4
drop them at the port (design review, TF-1).

Burst control
-------------

``bst_start`` is sampled on every rising edge. It is accepted where
``bst_busy`` is low, no ``bst_start`` was accepted at the edge before, and
``bst_slots`` is 1, 2 or 3. The burst
then takes ``bst_slots`` and ``bst_tag`` of that edge and a copy of the
registers, and ``bst_busy`` rises two cycles later. A ``bst_start`` that
comes while a burst is open, including in the cycle before ``bst_busy``
rises, is ignored, as is one with ``bst_slots`` of 0.

``bst_busy`` is high while the ``clk`` domain is in reset, until its
internal reset has been released (at most three cycles after ``rst_n``
rises), and while a burst is open. A burst closes with exactly
one of two pulses, each one cycle long:

- ``bst_lost`` where the search window ends without a peak,
- ``bst_done`` once the last LLR beat of the last pass has moved.

``bst_busy`` is low in the cycle of the pulse. A ``bst_start`` in that cycle
or any later one is accepted.

LLR port
--------

Each pass sends one beat per data symbol, in symbol order, ``D`` beats in all,
with ``llr_last`` on the last. The acquisition ahead of the first pass
(specification, section Carrier loop) sends no beat. ``llr_valid``,
``llr_data`` and ``llr_last`` change only after a beat has moved or while
``llr_valid`` is low. ``llr_ready`` acts in the cycle in which it is driven:
the port flops load the next beat at the edge that ends a cycle where the
current one moved. A pass
waits while ``llr_ready`` is low, with no loss, repeat or reordering of
beats. With ``llr_ready`` held high a pass sends a beat every ``16 / LANES``
cycles on average.

Extrinsic port
--------------

After each pass but the last, the block opens a decoder phase and raises
``ext_ready``. The decoder returns ``4 D`` extrinsic LLRs in interleaved
order, one a beat. The phase ends with the beat that carries ``ext_last`` or
with beat ``4 D``, whichever is first, and ``ext_ready`` falls at the next
edge, so no beat of a later phase is taken.

.. list-table:: Extrinsic cases
   :header-rows: 1

   * - case
     - outcome
   * - a beat offered before its phase opens
     - it waits, with ``ext_ready`` low, and is the first beat of the next
       phase
   * - fewer than ``4 D`` beats, the last with ``ext_last``
     - the phase ends there, and the LLRs not delivered keep their earlier
       values (zero in the burst's first phase)
   * - more than ``4 D`` beats, with no ``ext_last``
     - the phase ends with beat ``4 D``; the rest wait for the next phase, or
       after the last pass stay unanswered
   * - ``ext_last`` on beat ``4 D``
     - the normal end of a phase
   * - beats late, or with gaps
     - the next pass waits until the phase has ended

The next pass starts once the phase's last beat has been written. Its first
LLR beat leaves within 32 cycles of the cycle in which that extrinsic moved,
without back-pressure. A phase that ends sooner than the equalizer's training
counts from the end of the training instead. The next pass's first LLR beat
then leaves 1,633 cycles after the previous pass's last LLR beat at two
lanes and the reset settings, 720 at four lanes and 552 at six, without
back-pressure. The specification gives the training's length in ``LANES``
and ``TRAIN_ROUNDS`` (Schedule and throughput).

Register port
=============

A transfer follows a four-phase handshake:

1. The requester drives ``cfg_we``, ``cfg_addr`` and, for a write,
   ``cfg_wdata``, and raises ``cfg_req``. It holds them until ``cfg_ack``
   rises.
2. The block carries out the access in the ``clk`` domain and raises
   ``cfg_ack``. A read takes the register as it stands at one ``clk`` edge
   after ``cfg_req`` rises and at least two ``cfg_clk`` periods before
   ``cfg_ack`` rises, so a change within those last two periods is not
   seen. For a read, ``cfg_rdata`` is valid while ``cfg_ack`` is high.
   ``cfg_rdata`` changes only at the edge where ``cfg_ack`` rises for a read,
   and holds until the next read's acknowledge. ``cfg_rst_n`` clears it to
   zero.
3. The requester lowers ``cfg_req``.
4. The block lowers ``cfg_ack``. The next transfer may begin once
   ``cfg_ack`` is low.

With ``clk`` at 122.88 MHz and ``cfg_clk`` at 25 MHz, ``cfg_ack`` rises at the
fourth or fifth rising edge of ``cfg_clk`` after ``cfg_req`` rises, and falls
at the fourth edge after ``cfg_req`` falls. A requester clocked by
``cfg_clk`` that lowers ``cfg_req`` at the first edge that sees ``cfg_ack``
high sees ``cfg_ack`` low at the tenth or eleventh edge after it raised
``cfg_req``, and can raise the next request at that edge. A request raised in
the first ``cfg_clk`` cycle after ``cfg_rst_n`` rises is acknowledged at the
eighth or ninth edge after the release, and one raised in the first cycle
after ``rst_n`` rises alone by the eighth edge after that release.

``cfg_clk`` may stop while ``cfg_rst_n`` is low or while no transfer is open.
The ``clk`` domain runs without it, on the register values that it holds.
The register map is in the specification, section Registers.

.. list-table:: Register cases
   :header-rows: 1

   * - case
     - outcome
   * - a write during a burst
     - the register changes at once, and the burst keeps the copy it took at
       its start
   * - a write carried out in the cycle of an accepted ``bst_start``
     - the burst takes the value from before the write
   * - a read of a tap during a pass
     - the tap as it stands in the cycle of the access
   * - a read of a tap after ``rst_n``
     - zero, until the next burst's training begins
   * - a read of ``FREQ`` during a burst
     - the carrier loop frequency as it stands: the start frequency of the
       run in progress during a training, and the tracked frequency in a pass
       or an acquisition run
   * - a read of ``FREQ`` during capture, or after a lost burst
     - the previous burst's final frequency, or 0 after ``rst_n``
   * - a read of ``FREQ`` in the trainings of the acquisition
     - 0, then ``ACQ_STEP * 256`` and ``-ACQ_STEP * 256``, in this order
   * - ``ACQ_STEP`` at 0 when a burst starts
     - no acquisition: the training of the first pass follows capture, and
       ``FREQ`` reads 0 from its start
   * - a read of ``FREQ`` after a pass whose lock check fires, in the
       metal-only revision, the ECO of the next stepping and, from release
       1.7, Dabih-TEQ4
     - the frequency that the acquisition kept, from the pass's drain on
       (specification, Equalizer, Lock check), also after ``bst_done``
   * - a write to a read-only or unmapped address
     - ignored, and acknowledged
   * - a read of an unmapped address
     - zero
   * - ``cfg_req`` raised again before ``cfg_ack`` has fallen
     - no new access starts until ``cfg_req`` has been seen low

Identification
--------------

``ID`` (0x00) is read-only and holds a constant of each part, the same after
either reset, with ``test_mode`` high and after any traffic.

.. list-table:: ID fields
   :header-rows: 1

   * - bits
     - field
     - value
   * - 15:8
     - block
     - 0x7E
   * - 7:4
     - lane code
     - 0 for two lanes, 4 for four lanes
   * - 3:0
     - register map issue
     - 1

.. list-table:: ID of each part
   :header-rows: 1

   * - part
     - ``ID``
   * - base, metal-only revision, ECO of the next stepping
     - 0x7E01
   * - Dabih-TEQ4
     - 0x7E41

Two lanes are coded as 0, because the base had these bits at zero before the
field was defined. Host software can tell Dabih-TEQ4 from the two-lane parts
by ``ID``, but not the base from the revision or the ECO, although the lock
check of those two changes ``FREQ`` and the later passes, and their tag
filter the waits at the sample port (design review, DQ-33). That difference
stays open.

Resets
======

Each reset is asynchronous, must stay low for at least 160 ns, and is
released synchronously inside the block.

.. list-table:: Reset cases
   :header-rows: 1

   * - case
     - outcome at the ports
   * - ``rst_n`` alone, at any time
     - ``smp_ready``, ``ext_ready``, ``llr_valid``, ``bst_done`` and
       ``bst_lost`` fall and ``bst_busy`` rises at once. An open burst is
       abandoned. From the third ``cfg_clk`` edge after ``rst_n`` falls until
       the ``clk`` domain leaves reset, ``cfg_ack`` is low.
       At most three cycles after ``rst_n`` rises ``bst_busy`` falls, and
       from that cycle on the block accepts a burst.
   * - ``rst_n`` during a register transfer
     - an access that the ``clk`` side had carried out before ``rst_n`` fell
       may still be acknowledged within two ``cfg_clk`` edges, with its own
       read data. Otherwise the transfer is not acknowledged while the
       ``clk`` domain is in reset. If ``cfg_req`` is still high when the
       domain leaves reset, the access is carried out then, against the reset
       registers, and acknowledged.
   * - ``cfg_rst_n`` alone, at any time
     - ``cfg_ack`` falls at once. Bursts, streams and registers of the
       ``clk`` domain go on. An access that the ``clk`` side had not yet begun
       is dropped, and one that it had begun completes there. After release
       the port accepts a new transfer.
   * - both together
     - both of the above; after both are released the block is idle with
       reset registers
   * - an access in the first cycle after a reset ends
     - carried out normally: a ``bst_start`` in the first cycle with
       ``bst_busy`` low is accepted, and a ``cfg_req`` raised in the first
       ``cfg_clk`` cycle after either reset rises is acknowledged, at the edge
       that Register port gives

Test
====

In function ``scan_en`` and ``test_mode`` are low. In the ``shift`` mode both
clocks run at 25 MHz with both high; ``test_mode`` bypasses the reset
synchronizers, so the resets act directly.

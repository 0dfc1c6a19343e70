=============
Design review
=============

The plan was reviewed against the requirements before design work began, and
a second set of cases was raised against the plan later. Each finding below
was shown by a failing case. The table gives its severity, the fix or the
reason for none, and the test or run that covers it.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - DR-1
     - The first cell estimates chose three lanes (5.33 cycles a symbol
       against a goal of 4), and a pass timed from its start counts the
       pipeline fill.
     - serious
     - Estimates revised, the RTL works at every ``LANES`` from 2 to 6, and
       the goal is the mean beat interval times ``LANES``, at most 16.016.
     - first synthesis counted at each ``LANES`` (runs/); the workload's
       ``FIGURE`` lines
   * - DR-2
     - With a registered ``llr_ready`` and one output register, the ready
       pattern 1, 0, 1 drops or repeats a beat.
     - serious
     - Two-entry output stage; the port flops load on the unregistered
       ``llr_ready`` (see R2-1).
     - bench run ``backpressure``, every beat checked against the model
   * - DR-3
     - A transfer completes against logic in reset: an acknowledge already in
       flight when ``rst_n`` falls, or a request acted on after
       ``cfg_rst_n`` cleared its address and data.
     - serious
     - Each reset reaches the other side of the handshake through a
       synchronizer; ``rst_n`` holds ``cfg_ack`` low, ``cfg_rst_n`` clears
       the request side.
     - bench runs ``reset_cfg`` and ``reset_both``, each reset at every cycle
       of a transfer
   * - DR-4
     - A history of exactly the preamble length has dropped the samples of
       the first symbol by the time the peak is known.
     - serious
     - The history holds 66 samples: the preamble span, the interpolator, the
       detection delay and one in flight.
     - model cases ``phase_sweep_0`` to ``_3`` and the bench run
       ``phase_sweep``
   * - DR-5
     - An ECO configuration that includes the base limits binds the base port
       budgets.
     - serious
     - The ECO configuration includes its own limits file with the ECO's
       budgets.
     - the ECO's sign-off run, on its own limits file (record ECO of the
       next stepping)
   * - DR-6
     - ``cells = 62000`` read as three times the planned size.
     - none
     - No change. The figure is a ceiling, and the size is set by ``LANES``
       at the first synthesis.
     - run record of the first synthesis
   * - DR-7
     - A core sized from synthesized area ends above 54% once scan, the tree
       and repair are added.
     - serious
     - The core is sized from the routed cell area.
     - the project's layout check on the routed layout (51.4%, third
       sign-off run)
   * - DR-8
     - 0.9 ns of base slack on the sample and LLR ports leaves nothing for the
       ECO's budget rise and the wire to the moved pins.
     - minor
     - 1.3 ns of base slack on those paths, and the routed base timed once
       against the ECO's budgets.
     - the headroom check on the routed base (least base slack 2.295 ns,
       third sign-off run)
   * - DR-9
     - ``bst_done`` tied to the fourth pass never pulses at a pass count of 2.
     - minor
     - ``bst_done`` follows the last pass, and no decoder phase follows it.
     - bench run ``passes`` at pass counts 1 and 4
   * - DR-10
     - A ``bst_start`` in the first cycle after reset is lost while the
       domain is still held in reset.
     - minor
     - ``bst_busy`` is high in reset and until the internal reset releases; a
       start while busy is ignored.
     - bench runs ``reset_clk`` and ``bursts``
   * - DR-11
     - At six lanes a feedback decision is one cycle late for one symbol in
       three.
     - minor
     - Feedback taps issue after the feedforward taps of their symbol, and
       assertions check every decision's latency.
     - ``make lanes-check``, every bench run at each ``LANES`` from 2 to 6,
       outside the sign-off bench; all pass
   * - DR-12
     - The sign-off clock figures leave out the SRAM clock pins.
     - none
     - No change to the limits; the project's own script measures insertion
       and skew over every register and SRAM clock pin.
     - that script, on the routed layout (1.73 and 0.19 ns at the slow
       corner, third sign-off run)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R2-1
     - A registered ``llr_ready`` cannot tell the output flops whether the
       current beat moved, so a beat is repeated or lost at the pins, whatever
       stands behind them.
     - serious
     - ``llr_ready`` drives the load of the LLR port flops and the stage's
       occupancy directly, by a short path at the east pins (3.39 ns remain
       after the ECO's budget).
     - bench run ``backpressure`` with ready patterns 1, 0, 1
   * - R2-2
     - An asynchronous clear from the other domain's reset lands inside the
       setup window of flops that are still running.
     - serious
     - The foreign reset is synchronized for assertion and release and acts
       as a synchronous clear; the held address and data have no reset. The
       minimum reset length of 160 ns covers the synchronizer.
     - bench runs ``reset_cfg`` and ``reset_both``; the crossing check of
       sign-off
   * - R2-3
     - Passes after the first start at the burst's beginning with taps
       adapted to its end, 180 degrees off after a long burst with residual
       offset, and the slicer does not notice.
     - serious
     - Every pass starts from the trained taps; the equalizer trains again
       during each decoder phase.
     - the model test of later passes with residual offset; the bench's
       multi-pass cases
   * - R2-4
     - The plan did not say where soft means and variances enter the
       equalizer, so units could follow different readings.
     - serious
     - The specification gives the operand of each tap in each run and the
       use of the variance (soft feedback where it is below a threshold).
     - the model and the bench cases with later passes
   * - R2-5
     - With LLRs for the preamble the decoder's codeword is offset, and
       starting a pass at symbol 0 breaks the 32-cycle turnaround.
     - serious
     - Passes start at the first data symbol, with LLRs and extrinsics for
       data symbols only; the counts are given per slot count, and the first
       symbol's window and history are loaded during the decoder phase.
     - the workload's ``FIGURE turnaround_cycles``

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

Carrier loop (release 1.1)
==========================

The carrier loop, its registers and the rotation stage were checked against
the specification, the model and the bench at two and six lanes. The
synthesis estimates below come from the project's synthesis script at the
slow corner, for this release and for release 1.0 (c4f1a3f) at the same
``LANES``. The false-lock figures come from the model on the 13 dB seeds of
the carrier acceptance draw and its tuning seeds (1000 to 1299, 2000 to 2199,
3000 to 3199 and 10000 to 10199), with every later pass on zero extrinsics.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - CL-1
     - A first pass that fails at 13 dB locks to a false frequency rather
       than slipping once, and the next pass starts from it. Of 900
       three-slot bursts, 7 first passes are above 0.05. Six of them end at
       least 25% away from the residual, two with the wrong sign, and four
       also fail the second pass. Seed 3141 has a residual of +61.7 phase
       units a symbol, and its passes end at -25.4, -56.7 and -24.3, all
       near 0.42. Seed 10134, the slip of the acceptance record, ends its
       first pass at -37.2 against -62.1, with its decisions turning through
       all four quarters, and recovers in the second pass. The specification
       (Carrier loop, Ambiguity) says that a slip keeps the frequency, so
       that the next pass starts without it.
     - serious
     - Release 1.2's acquisition (AQ-1 to AQ-11) keeps the first pass of
       seeds 10134, 1058 and 3141 in lock, so no false frequency is handed
       on from them. The metal-only revision of release 1.4 adds the lock
       check (specification, Lock check): with the acquisition on, a pass
       that ends out of lock hands on the acquired frequency. The base and
       the next stepping keep release 1.2's behaviour, and with the
       acquisition off no frequency known to the block rescues seeds 1058
       and 3141 (run record Lock check).
     - model tests ``test_acquisition_keeps_the_slip_seeds_in_lock``, and
       ``test_pass_after_a_slip_starts_without_it`` with the acquisition
       off: seed 10134 passes, seeds 1058 and 3141 fail and are marked as
       expected failures, with and without the lock check; the revision's
       case ``lock_handed_on`` in ``make fix-bench``
   * - CL-2
     - At six lanes the synthesis estimate misses the 8.138 ns clock by
       0.13 ns, where release 1.0 met it with 0.30 ns to spare. The latest
       path runs from ``fill`` to ``g_turn_parallel.sine``, which ``fill``
       reaches through the gear stage, the shifted integral step, the
       frequency saturation, the phase sum and the loop table. At two lanes
       a path from ``fill`` into ``loop_phase`` is now the latest, with
       0.19 ns to spare.
     - serious
     - Above two lanes both steps are registered in the cycle before the
       closing, when the error of ``s - 4`` already stands in its entry
       (``a_loop_error_ready``), so that the closing adds only the frequency,
       the kick and the table. The estimate at six lanes then meets the clock
       with 0.18 ns to spare (58,807 cells). Two lanes keep the direct steps,
       whose path has 0.81 ns of slack in the routed layout.
     - synthesis estimate of ``make lanes-count`` at ``LANES`` 6, which
       reports a miss but does not fail. A timing miss cannot be shown by a
       bench or model test.
   * - CL-3
     - No case drives the RTL frequency to its positive limit. The
       ``extremes`` case ends at -2^23, so the saturation to 2^23 - 1 and
       ``FREQ`` 0x7FFF are never run. The saturation code is symmetric, so
       this is a risk only.
     - minor
     - New case with the registers of ``extremes``, seed 152 and a carrier
       offset of -0.0001 cycles a sample. The model ends its passes at
       -6,627,329 and 8,388,607, with ``FREQ`` 0x7FFF.
     - case ``carrier_limit`` in bench run ``carrier``, and model test
       ``test_loop_frequency_saturates``
   * - CL-4
     - The rounding of a loop step is never run in the RTL. Only a
       ``LOOP_KI`` of 13 or 14 after symbol 1,024 of a pass shifts by more
       than 16 bits, and no case has one. A step that is truncated instead of
       rounded passes every bench run.
     - minor
     - New case with the signal of ``carrier_high`` (seed 170, one slot, two
       passes), ``LOOP_KP`` 14 and ``LOOP_KI`` 13. The model gives ``FREQ``
       -3,428. With truncated steps it gives -3,424 and 273 different LLR
       beats in the second pass.
     - case ``carrier_round`` in bench run ``carrier``, and model test
       ``test_loop_step_rounds_like_rsh``
   * - CL-5
     - The training and window load take longer than
       ``(train_rounds + 1) * 32 * 16 / LANES`` cycles. On the workload case
       they take 1,613 cycles at two lanes against 1,024, and 533 at six
       lanes against 341, because each load shift waits for the rotated
       front.
     - minor
     - The specification (Schedule and throughput) gives about 1,600
       cycles at two lanes. A decoder phase of 8,064 beats still covers the
       training, and the turnaround stays at 20 cycles at two lanes and 19
       at six.
     - the workload's ``FIGURE turnaround_cycles``. The training length was
       read from ``core_train`` and ``core_ready`` in a copy of the bench,
       because the bench sees only the ports.
   * - CL-6
     - The loop costs 3,386 cells at two lanes (34,832 to 38,218) and 6,804
       at six (53,663 to 60,467) before the two changes of CL-2 and the
       one-multiplier rotation at two lanes; after them, 38,218 at two lanes
       and 58,807 at six, below the 62,000-cell ceiling.
     - minor
     - None at the chosen two lanes. The first synthesis record should be
       updated with the figures of this release.
     - ``make lanes-count``
   * - CL-7
     - The interface's register cases do not give ``FREQ`` during capture,
       where it still reads the previous burst's final frequency, or 0 after
       ``rst_n``.
     - minor
     - The interface description (register cases) gives it.
     - none. The bench compares ``FREQ`` only after a burst and after a lost
       one.
   * - CL-8
     - A ``bst_start`` accepted during a burst would clear the loop's resume
       flag and the copied settings, and the next pass would train from
       frequency 0. A copy of the RTL that passes a busy ``bst_start`` to
       ``teq_dfe`` gives 3,385 LLR mismatches in the second pass of
       ``two_slot``.
     - none
     - A start is accepted only while the burst control is idle.
     - bench run ``bursts``, with starts in capture, in a pass and in the
       training of the decoder phase
   * - CL-9
     - ``rst_n`` at any point of a run, the rotation included. Every flop of
       the loop and the rotation stage (phase, frequency, resume flag, step,
       error history) is cleared by ``rst_n``, and ``cfg_rst_n`` does not
       reach them.
     - none
     - No change.
     - bench runs ``reset_clk`` (in the first pass, where the two-lane
       rotation is busy six cycles in eight, and in the training of a decoder
       phase at a nonzero start frequency), ``reset_both`` and ``reset_cfg``,
       each followed by a bit-exact burst with its ``FREQ``
   * - CL-10
     - ``LOOP_KP``, ``LOOP_KI`` or ``MU_PASS`` written during a burst. They
       are copied at the burst's start with the other settings, and the
       feedforward step is registered from the copies.
     - none
     - No change.
     - bench run ``registers``
   * - CL-11
     - A lost burst after a completed one. The frequency changes only at the
       start of a run or at a shift, and a lost burst reaches neither.
     - none
     - No change.
     - bench run ``bursts`` (``FREQ`` f079 after ``window_short``)
   * - CL-12
     - Phase wrap, the error clamp and the negative frequency limit. The
       phase wraps in every carrier case, and ``extremes`` clamps the error
       and ends at -2^23.
     - none
     - No change.
     - bench runs ``registers`` and ``carrier``. Model tests
       ``test_loop_error_examples`` and ``test_loop_frequency_saturates``.
   * - CL-13
     - The window's front passes the burst's last symbol at the end of each
       pass. The RTL rotates zero there, as the model does with its margin,
       and the errors of the last four symbols are used by neither.
     - none
     - No change.
     - every bench case
   * - CL-14
     - Budgets. A pass takes 8.0000 cycles a symbol at two lanes and 2.6667
       at six, 16.0 times ``LANES``. The rotation lies between the sample
       fetch and the window, so the slicer, level select and subtract gain
       no stage. The registers ``y_r`` and ``y_i`` now also feed the error
       product; in the routed layout of release 1.1 the decision-feedback
       group has 1.296 ns of setup slack, against 1.480 ns in release 1.0
       (run record Worst paths by group). The sample store is
       still read at most every other cycle with two words held, and the
       rotation only delays their use.
     - none
     - No change.
     - the workload's ``FIGURE`` lines at two and six lanes. Assertions
       ``a_turn_hold``, ``a_loop_table`` and ``a_loop_error_ready`` at every
       ``LANES``; ``a_loop_table`` stands in the rotation of three lanes and
       more, ``a_turn_hold`` in that of two.

Frequency acquisition (release 1.2)
===================================

The acquisition was read against the specification and the model, and
worked through on the model with seeds of 50000 and above, none of them in
an acceptance draw. The cell figures come from the project's synthesis
script at two lanes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - AQ-1
     - The first pass restarts the loop in gear stage 0 from a frequency
       that the acquisition has already found, and at 13 dB the wide stage
       lets noise slip it. Seeds 50228, 50507, 51263 and 52901 acquired
       within 2 phase units a symbol of the residual and still ended their
       first pass near 0.43, 4 slips in 4,000 bursts, so a draw of 200 would
       pass only about four times in five.
     - serious
     - Behind an acquisition every pass starts in stage 1 (specification,
       Carrier loop, Update). The four seeds then decode below 0.05.
     - model test ``test_first_pass_keeps_the_acquired_frequency``, which
       fails on all four seeds with the stage floor taken out;
       ``test_passes_behind_an_acquisition_skip_the_first_stage``; every
       bench case at the reset settings
   * - AQ-2
     - The model's default left the acquisition off, so the draws and the
       cases did not run it, and the bench checked 0x11 as unmapped.
     - serious
     - The model's default is the reset value 50. Every case carries
       ``ACQ_STEP`` in its parameters, and the bench writes it where it
       differs. Cases at 0 (``carrier_off``), 77 (``registers``), 100
       (``carrier_limit``) and 127 (``extremes``); the run from 0 is kept in
       nine cases, from ``+S`` in two and from ``-S`` in eight.
     - ``test_committed_cases_are_current``, ``test_cases_cover_the_settings``,
       bench runs ``registers`` and ``carrier``
   * - AQ-3
     - At least 88 added flops, each 63.5 to 68.9 um2 with scan, exceed the
       4,821 um2 left below 53% utilization in the outline of release 1.1.
     - serious
     - The change keeps the outline. The routed utilization of release 1.2
       is 53.4% (740,362 um2 of cells), above the band, and was listed as
       pending (run record Sign-off of release 1.2). Release 1.3 gates the
       widest enable banks and shares the SRAMs' ties, which brings it to
       52.0% (688,262 um2); the floorplan check fails above the band again
       (run record Area record of release 1.3).
     - the layout check of ``make signoff``
   * - AQ-4
     - A later pass still starts from the frequency that the pass before it
       ended with, unchecked, so a false lock in a later pass is handed on
       (CL-1). Seed 51022 needs -105.8 phase units a symbol, beyond the
       three runs' reach: none locks (distances near 130,000) and the choice
       among them is chance.
     - minor
     - With every pass in stage 1 behind the acquisition, 600 four-pass
       bursts at 13 dB (seeds 55000 to 55599, zero extrinsics) had no pass
       above 0.05. Residuals beyond about 100 phase units a symbol are
       outside the acquisition's design range. CL-1 stays open for the
       later passes.
     - model tests ``test_pass_after_a_slip_starts_without_it`` (acquisition
       off) and ``test_acquisition_keeps_the_slip_seeds_in_lock``
   * - AQ-5
     - Text and model slips: the specification gave the distance bound as
       2^24 from 8,959 a part, where the largest part is 7,424 (``y`` at
       -8192 decided as -3); the interface did not give ``FREQ`` in the
       acquisition; the model took ``ACQ_STEP`` above 127 unmasked, where
       the register keeps 7 bits.
     - minor
     - Bound corrected to 2^23, the interface gives ``FREQ`` in the
       acquisition, and the model masks the step to 7 bits.
     - ``test_slicer_distance_examples``,
       ``test_passes_behind_an_acquisition_skip_the_first_stage`` with a
       step of 128
   * - AQ-6
     - Very weak loop gains. In ``carrier_round`` (``LOOP_KP`` 14,
       ``LOOP_KI`` 13) the acquisition runs barely move, the run from ``-S``
       is kept by chance, and both passes inherit its frequency: 0.41 and
       0.42 against 0.26 and 0.0096 with the acquisition off.
     - minor
     - The acquisition relies on gains that acquire within 1,024 symbols.
       The integration notes tell to set ``ACQ_STEP`` to 0 with such gains.
     - case ``carrier_round``, bit for bit
   * - AQ-7
     - Equal distances keep the earliest run. In the model, all-zero data
       symbols give three equal distances (59,795) and the run from 0 is
       kept; no bench case has a tie.
     - minor
     - No change. The tie rule is a strict comparison in the RTL.
     - model only; the bench does not run a tie
   * - AQ-8
     - Residuals forced from -120 to +120 phase units a symbol, eight seeds
       a point, at 13 dB and without noise: nothing fails up to 100, and two
       of eight fail at +120 at 13 dB. At ``ACQ_STEP`` 127 the start
       frequencies fit, and ``w`` saturates cleanly.
     - none
     - No change.
     - model probe
   * - AQ-9
     - Budgets. The acquisition adds about 29,400 cycles ahead of the first
       pass at two lanes (31,071 cycles from the end of capture to the first
       LLR, against 1,632 with ``ACQ_STEP`` 0). It lies outside the passes,
       so the 16 cycles a symbol and the 32-cycle turnaround are unchanged,
       at 8.0000 and 20 cycles at two lanes, 2.6667 and 19 at six. The
       distance is summed from registered copies of ``y`` and the decision,
       off the one-cycle feedback. The bench's limit on cycles without
       progress at the ports rose from 30,000 to 40,000.
     - none
     - No change.
     - the workload's ``FIGURE`` lines at two and six lanes; assertion
       ``a_acquire_quiet``
   * - AQ-10
     - Multipath at 13 dB, 200 three-slot bursts a channel (seeds 54000 to
       54199): with the final settings the acquisition lowers the first
       passes above 0.05 from 14 to 4 on the bench's multipath channel and
       from 26 to 1 on a two-path channel with a second path of 0.5j at two
       samples. Before AQ-1 the review found seed 54145 of the two-path
       channel failing with the acquisition (0.430) and decoding without it
       (0.024), although its kept run had the right frequency.
     - minor
     - No change; no acceptance draw covers multipath.
     - model probe
   * - AQ-11
     - Cells. The acquisition adds 927 cells at two lanes in the synthesis
       estimate (38,218 to 39,145, 140 of them registers), and 900 to 1,600
       at three to six lanes (59,907 at six).
     - minor
     - The ceiling of 62,000 cells holds.
     - ``make lanes-count``; run record First synthesis and the lane count

Clock gating and shared ties (release 1.3)
==========================================

The gated banks and the shared ties were read against the specification and
the sign-off limits, and worked through on the routed layout of the flow.
Slack figures are the flow's on its own extraction at the slow and fast
corners.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - CG-1
     - A gate that takes ``llr_ready`` into its enable moves the port's
       capture point from the LLR port flops to the gate, whose clock arrives
       about 0.68 ns earlier than the flops' (1.17 against 1.85 ns at the
       best-run gate). The ECO headroom of ``llr_ready`` (2.167 ns at the
       base budgets and 1.367 at the next stepping's in release 1.2, limits
       1.3 and 0.5) would fall by that much.
     - serious
     - The LLR port flops and the stall flag keep their load multiplexer;
       only the input, product, LLR and spare stages of the demapper are
       gated, on registered enables. Release 1.3 keeps 2.028 and 1.228 ns.
     - ECO headroom check of the sign-off runs (DR-8)
   * - CG-2
     - A gated branch of the tree ends at other times than the free branch
       beside it. With 22 more gated branches, hold padding rose from 352
       cells (3,317 um2) to 639 (6,991 um2); which paths took the added
       padding was not traced.
     - minor
     - No change; the area stays in the band and hold at fast holds 0.1 ns.
     - sign-off ``slack`` at fast, ``clocks`` (skew at the port registers);
       own clock check (insertion and skew over every register and SRAM
       clock pin)
   * - CG-3
     - The enable of the best-run gate holds a 24-bit compare of the
       distances, the longest enable path, into a gate clocked earlier than
       the registers it loads.
     - minor
     - No change; that enable has 1.99 ns of setup slack at slow, against
       0.80 ns on the block's worst path.
     - worst-paths group ``clock-gate enables``; sign-off ``slack``
   * - CG-4
     - The shared tie nets are ``dont_touch``, so no later repair splits a
       tie whose load or wire grows. The longest reaches eight SRAM pins over
       88 um of wire.
     - minor
     - No change; a tie has no timing, and the fanout limit of 8 holds.
     - sign-off ``electrical`` (fanout, capacitance and slew of every net)
   * - CG-5
     - A change of clocking in RTL that the bench does not reach: a bank
       whose enable is wrong only in a state that no case visits.
     - serious
     - The enable of each gate is the condition under which the bank's
       always block assigned it in release 1.2. The locked bench passes at
       every ``LANES`` from 2 to 6, and the equivalence tool compares the
       RTL with release 1.2's.
     - ``make lanes-check``; ``make equivalence-release``, whose bad case (the
       preamble flag bank's enable stuck high) ends in a difference; a wrong
       enable in a bank that only a pass reaches was not decided within 900 s

Spare cells and the lock check (release 1.4)
============================================

The spare cells of the base, the lock check and hand-on of the metal-only
revision, and the revision's wiring on the routed base were reviewed with the
requirements, the specification and the change alone, and worked through on
the reference model and the routed layouts.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - LC-1
     - Where the acquisition itself keeps a false frequency, the first pass
       fails and the hand-on starts the next pass from that same frequency,
       which with zero extrinsics repeats the failed pass bit for bit, while
       the base's hand-on of the end frequency often recovers. On the echo
       channel at 17 dB (one slot, seeds 7000 to 7039, zero deliveries) the
       last pass decoded 13 bursts in the base and 10 in the revision; seeds
       7002, 7003 and 7034 were lost, and their kept acquisition runs had
       distances of 124,592 to 126,679, above the limit.
     - serious
     - The hand-on also requires the kept acquisition run's distance
       (``best_distance``) below the limit, ten more spare gates in the
       revision.
     - model test on echo seed 7003; cases of the fixed revision;
       ``make fix-bench``; sign-off ``equiv`` of the revision
   * - LC-2
     - Passes in lock reach the limit from about 12 dB down: at 12 dB the
       highest in-lock distance is 114,082 (seed 60053), and at 11 dB 8 of 80
       passes in lock reach it.
     - minor
     - No change of the limit; the Lock check section states the low-SNR
       tail. A false alarm where the acquisition kept a run in lock hands on
       the acquired frequency.
     - run record Lock check (draws at 13, 12 and 11 dB)
   * - LC-3
     - No bench case lies near the limit. The cases where the check must not
       fire stay near 68,000 and those where it must fire above 127,000, so
       an RTL limit anywhere between passes the bench.
     - minor
     - A pair of cases just below and just above 114,688 in the fixed
       revision's bench.
     - ``make fix-bench`` with the pair; a copy with a wrong limit bit fails it
   * - SP-1
     - The revision took 24 of the 28 multiplexers within about 260 um of
       ``loop_freq``, so a second fix of a 24-bit loop register that needs a
       multiplexer a bit must reach islands 380 to 470 um away.
     - moderate
     - No change of the base; the Spare cells section records what the
       revision leaves near the loop and how a further fix can be built.
     - run record Spare cells and the metal-only revision
   * - SP-2
     - The next stepping's ECO starts from the base and not from the
       revision, so its database has no lock check.
     - moderate
     - As specified for release 1.4: the next stepping keeps its frozen RTL,
       and the README and release notes say that it does not carry the fix.
     - ECO sign-off, whose ``[frozen]`` start is the base
   * - SP-3
     - Five bins that qualify for an island get none, because their centres
       lie on an SRAM's clearance and no nearby row is clear, at the south
       ends of the stacks and on the west stack's edge.
     - minor
     - No change; the Spare cells section lists the five points and the
       distance to the nearest islands.
     - the layout log of the scan stage (``no room`` lines)

Four-lane derivative (release 1.5)
==================================

The plan of Dabih-TEQ4 (specification, Four-lane derivative) was read
against the requirements and the specification, and its claims were checked
on the routed layout of its sign-off run at commit f219f69 with the unit
centres, the clock check and the router's timing.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - DQ-1
     - The plan cited a run record that did not yet exist, so the builder's
       own tree (2.74 ns), the comparison of cell lists and the region that
       held the lane sum had no run behind them.
     - moderate
     - Run record Dabih-TEQ4, with the seven trees on one placement and the
       region trial to global route.
     - run record Dabih-TEQ4
   * - DQ-2
     - The placement table protected the operand fan-out, which the
       synthesis estimate named, while the routed layout binds on the lane
       sum (0.640 ns from lane 0) and keeps 0.851 ns or more on the fan-out
       from the equalizer to the lanes (group lane operands). The synthesis
       timing report itself puts the error sign to the tap update first.
     - moderate
     - The table and the text now name the lane sum as the path that binds
       and give the fan-out's slack.
     - worst paths of the derivative (``make teq4-worst-paths``)
   * - DQ-3
     - The chosen cell list costs 0.25 ns of the worst slack against a tree
       of ``buf_8`` and ``buf_16`` (0.640 against 0.891 ns), and the trade
       was not stated.
     - moderate
     - Stated: the large-buffer tree takes 19% more tree power and 38% more
       tree area and gives 0.08 to 0.09 ns less on the extrinsic and
       ``llr_ready`` inputs. The mixed list is kept, 0.23 ns above the
       margin.
     - run record Dabih-TEQ4, table of cell lists
   * - DQ-4
     - CI did not build or check the derivative, so a change of the base's
       settings could break its floorplan unseen.
     - moderate
     - CI runs the derivative's bench (``make teq4-bench``), its placement
       with the floorplan check and its early sign-off.
     - ``make ci``
   * - DQ-5
     - The derivative's locked limits hold no die area, so sign-off would
       pass any outline.
     - moderate
     - Closed in release 1.6: the locked limits hold a die area of
       3,900,000 to 4,060,000 um2, release 1.5's outline within 2%. Until
       then the floorplan check's aspect and utilization band stood in.
     - sign-off's ``goals`` (``die_area_um2``), ``make teq4-floorplan-check``
       in CI
   * - DQ-6
     - The integration notes did not cover the derivative, whose pins all
       move with the larger die, and whose module, macro and GDS cell carry
       the base's name. The base's Floorplan section still gave the tree
       figures of release 1.0.
     - moderate
     - Integration notes section Dabih-TEQ4 (die, pin positions, power, pass
       time, one of the two blocks in a top); the Floorplan section gives
       release 1.4's insertion and skew.
     - ``make teq4-check-views`` (the GDS against the abstract's size)
   * - DQ-7
     - The next stepping moves the sample-in pins to the north edge, and
       the derivative has no ECO for it.
     - moderate
     - Closed in release 1.6: the derivative is laid out again for the next
       stepping, its sample-in pins on the north edge at the ECO's
       positions and its constraints the next stepping's budgets; release
       1.5 stated that it served the current stepping.
     - sign-off's ``slack`` at the locked budgets, ``make
       teq4-floorplan-check`` and its bad case in CI
   * - DQ-8
     - The region and placement tables did not describe the layout: lanes 2
       and 3 lie under the extrinsic stack, lane 2 is 622 um from the
       operand registers, the tap store and operand registers lie in the
       south band, and the pass control and burst port flops in the centre
       column, 650 to 700 um from their pins.
     - minor
     - Tables restated from the routed layout.
     - ``scripts/unit_centres.py`` on the routed DEF
   * - DQ-9
     - Ten bins that qualify get no island, not nine, and the closer box of
       the pass control and registers is twice the base's, which doubles
       the closer islands.
     - minor
     - Count, points and the reason given in the Spare cells and clock tree
       subsection.
     - island lines of the scan stage's log
   * - DQ-10
     - The die area was given as 3,981,182 um2 (2,666.40 by 1,493.10 is
       3,981,202), and the 43,386 cells of synthesis include the eight
       SRAMs.
     - minor
     - Corrected to 3,981,202 um2 and 43,378 cells without the SRAMs.
     - sign-off figures ``die_area_um2`` and ``synth_cells``
   * - DQ-11
     - The east band has no spare island below y = 998 um, so the
       extrinsic capture flops are 296 um from the nearest one. The base
       has the same gap, because the back region fills its bins at about
       10%, at the rule's limit.
     - minor
     - No change of the rule, which is the base's. In release 1.6 the
       derivative's first placement gives the east band islands at y = 340,
       779 and 998 um, the nearest 88 um from the extrinsic port flops.
     - island lines of the scan stage's log
   * - DQ-12
     - The extrinsic port flops stand 320 to 350 um from their pins, not at
       them, on the input that the requirements name as the risk.
     - minor
     - Closed in release 1.6: the extrinsic port flops and the ready flop
       stand in a strip at their pins, at most 88 um from them, and the
       input keeps 1.249 ns (1.161 ns in release 1.5).
     - ``make port-flops`` in ``make teq4-checks``, ``make
       teq4-port-flops-placed`` and its bad case in CI

Dabih-TEQ4 for the next stepping (release 1.6)
==============================================

The changed plan of Dabih-TEQ4 (specification, Four-lane derivative: the
sample-in pins on the north edge, the port strips, the next stepping's
budgets) was read against the requirements and the specification, and its
claims were worked on the routed layout of a trial of this release (the
back region ending at the east strips, before the hold change of DQ-13)
with the port slacks at slow and fast on the flow's parasitics, the port-flop
report, the unit centres, the region fill and the legality check.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DQ-13
     - With the port flops at their pins and a 0 ns minimum input delay,
       the tree stage's hold repair made the buffers of ``llr_ready`` and
       the extrinsic inputs into delay cells (0.616 and 0.675 ns at slow),
       which left 0.332 and 0.239 ns of hold at fast against a margin of
       0.10 ns. The extrinsic input fell from 1.161 to 0.986 ns although
       its flops moved 300 um closer to the pins.
     - moderate
     - The tree and global-route stages time these inputs' hold from
       0.25 ns, and the last repair on sign-off's parasitics pads them to
       the margin. Routed, ``llr_ready`` keeps 1.501 ns and the extrinsic
       input 1.249 ns.
     - worst paths of the derivative, groups LLR in and extrinsic in; run
       record Dabih-TEQ4, Next stepping
   * - DQ-14
     - The placement table and the binding path of the specification were
       release 1.5's: lane 2 stood 724 um from the operand registers
       against "about 620 um", the products of lanes 0 and 1 travelled 733
       to 859 um to the sum against 600 to 710 um, and the worst path of
       that trial was the rotation stage (0.626 ns), not the lane sum.
     - moderate
     - The table, the unit centres and the binding path are restated from
       release 1.6's routed layout, in which the lane sum binds again
       (0.750 ns).
     - ``scripts/unit_centres.py`` on the routed DEF, ``make
       teq4-worst-paths``
   * - DQ-15
     - The rows of DQ-5, DQ-7 and DQ-12 were closed on a sign-off run that
       had not finished, and quoted the flow's own parasitics.
     - moderate
     - They close on the derivative's record run at commit 18dc889 and the
       release run of this release, with their figures.
     - ``make signoff SIGNOFF_FLAGS=--release``
   * - DQ-16
     - The port-flop check's reach of 200 um did not fit the strips: a
       legal flop at the far end of the sample strip could stand 214 um
       from ``smp_valid``, and a flop 106 um inside the back region passed.
       The bad case moved a flop 1,000 um.
     - minor
     - The check holds each port flop in its strip, and its bad case puts
       the ``ext_ready`` flop 120 um west of its strip.
     - ``make teq4-port-flops-placed``, ``make teq4-port-flops-bad`` in CI,
       ``make teq4-checks``
   * - DQ-17
     - Nothing held the sample-in pins to the ECO's positions: the pin
       check tests the edge and the west band only, so a reversed order or
       another pitch would pass.
     - minor
     - The derivative's pin list is compared with the ECO's for the
       ``smp_*`` pins (edge, layer, position), and two swapped pins fail.
     - ``make teq4-compare-pins`` in ``make handoff``
   * - DQ-18
     - The LLR strip, 50 um deep, held 4,766 um2 of cells in 6,670 um2,
       71.5%, above the placer's density of 0.7, with 57 hold buffers of
       the LLR outputs beside the output stage.
     - minor
     - The strips are 70 um deep; the LLR strip is filled to about 49%.
     - run record Dabih-TEQ4, Trials
   * - DQ-19
     - The sample-in path was described as running south along the west
       band, while 461 of the preamble detector's 2,084 flops stood between
       the stacks and one path from the skid buffer ran about 3.2 mm.
     - minor
     - The text gives where the preamble detector's flops stand (464 in
       the centre column in release 1.6). The paths after the port flops
       are whole cycles and keep 2 ns or more; the clusters are listed as
       in the base.
     - worst paths of the derivative
   * - DQ-20
     - The derivative's hand-off views predated the layout and put the
       sample-in pins on the west edge.
     - minor
     - The views are written again from this release's layout and read
       back.
     - ``make teq4-check-views``, ``make teq4-compare-pins``
   * - DQ-21
     - The specification quoted the ports' slack of a trial whose layout
       failed sign-off's placement check, and its budget left out the
       capture clock's offset and the scan flop's setup time.
     - minor
     - The released placement's and the routed figures are given with the
       whole arithmetic.
     - worst paths of the derivative, group LLR in
   * - DQ-22
     - The integration notes gave 19 spare flops and release 1.5's power,
       and the README listed DQ-5 and DQ-7 as open.
     - minor
     - Updated from this release's record run.
     - the derivative's record run


The next stepping with the lock check (release 1.7)
===================================================

Release 1.7 starts the next stepping's ECO from the routed metal-only
revision and builds Dabih-TEQ4 from a copy of the RTL with the revision's
lock check patched in. The changed plan (specification, sections Lock check,
ECO of the next stepping, Four-lane derivative and Timing budgets), the
integration notes, the make rules of the ECO, the revision and the
derivative, the ECO and revision stages, both patches, the three sign-off
configurations and the revision's run record were read against the
requirements. The claims were worked on the data of this release. A script
compared the cells, connections and routes of the routed DEFs of the base,
the revision and the ECO with each other and with release 1.6's ECO. The
revision's database was read for the ``dont_touch`` of its rewired spares.
The sign-off runs of the ECO and the derivative (SIGNOFF PASS, 31 and 30
checks) were read for their bench, gate-level simulation, ``frozen``,
``equiv``, mutants and timing tables. The derivative's worst paths were
timed at slow and fast on its sign-off parasitics, and ``make
lock-check-paths`` was run on release 1.6's ECO for comparison. The
revision's bench ran in the simulator on copies of the derivative's RTL at
four lanes, and at three, five and six, with a monitor of the pass distance
and the hand-on, and on a copy with a wrong distance sum under back-pressure.
The patch in the build keeps the base and the revision byte for byte, as
planned. Its risks are DQ-24, DQ-30 and DQ-35. The hand-off views of release
1.7 had not been written, so no timing model was compared.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DQ-23
     - The lock check sums the slicer distance of a pass while the LLR port
       may stall, which the acquisition's sum never had to do. No case fires
       or nears the limit under back-pressure. A copy of the four-lane RTL
       that adds a symbol's distance in every stalled cycle (``y_valid`` in
       place of ``y_write`` at the score stage) scored 866 to 1,077 symbols
       a pass and nearly doubled ``D`` (38,572 against 21,312 on
       ``passes_4``), yet passed both back-pressure runs, ``carrier``,
       ``ext_cases``, ``passes`` and ``workload``. Behind a slow decoder
       such a sum would put a pass in lock at 13 dB (median about 88,000)
       far above the limit and hand on falsely. The RTL itself is right:
       ``passes_4`` gives the same four distances of 512 symbols with and
       without back-pressure.
     - moderate
     - Fixed: the back-pressure run of the revision's bench takes
       ``lock_limit_below``, whose pass must not hand on, and
       ``lock_handed_on``, whose pass must, under random ``llr_ready``
       (``eco/bench.patch``). The copy above (``tests/cases/stalled_distance.patch``)
       then fails on ``FREQ`` after ``lock_limit_below``. The bench serves
       the revision, the ECO and Dabih-TEQ4 alike.
     - ``make teq4-stalled-distance-bad`` in CI; the back-pressure runs of
       ``make fix-bench`` and ``make teq4-bench``
   * - DQ-24
     - Both parts of the next stepping carry the lock check, but their RTL
       exists only in build folders (``build/dabih_teq_fix/src`` at two
       lanes for the ECO, ``build/dabih_teq4/src`` at four lanes for the
       derivative), and ``rtl/`` has none of it. A top that simulates the
       next stepping from ``rtl/`` differs from both parts. On
       ``lock_handed_on`` its third pass gives 2,015 of 2,016 LLR beats and
       all 16 taps wrong (``make teq4-no-check-bad``, which runs that very
       copy at four lanes). The integration notes list no RTL among the
       views and do not say which RTL models which layout.
     - moderate
     - Fixed: the integration notes name the RTL of each layout and the
       make target that writes it (RTL of each layout), and the hand-off set
       of each layout carries that RTL in ``views/rtl`` with a header that
       gives its source, patches and lane count. ``make handoff`` holds each
       set to the design description of the layout's sign-off and to the
       input hashes of its sign-off run where one is recorded.
     - ``make teq4-no-check-bad`` in CI shows the difference; ``make
       handoff``, with eight bad sets (``check-rtl-views-bad``), among them
       the base's RTL as Dabih-TEQ4's and the revision's without the lock
       check
   * - DQ-25
     - Laid out again with the check, the derivative keeps 0.912 ns on the
       extrinsic input at slow (``ext_valid`` to ``u_ext_in.ext_ready``),
       against the 1.249 ns of release 1.6 that the Ports subsection and the
       integration notes still give. The last repair made the port buffer
       ``input39`` a ``sg13g2_dlygate4sd3_1`` of 0.602 ns, where release 1.6
       had a ``sg13g2_dlygate4sd2_1`` of 0.301 ns. The input's hold at fast
       is 0.263 ns against the margin of 0.10 ns (0.170 ns in release 1.6).
       The requirements name this input as a known risk, and DQ-13 removed
       the same kind of padding.
     - moderate
     - Fixed in release 1.8 for the derivative. Both repairs of the route
       stage padded it: the router's repair, which did not read the raised
       port hold, made ``input39`` a ``sg13g2_dlygate4sd2_1``, and the last
       repair, which also pads ends that meet its margin, made it a
       ``sg13g2_dlygate4sd3_1`` at 0.150 ns of hold. The derivative's
       router repair now reads the raised start, which covers every data
       input, and its last repair pads only ends that miss the margin. The
       extrinsic input keeps 1.306 ns at slow with 0.112 ns of hold (run
       record Dabih-TEQ4, Port input padding). The base and the ECO keep
       the same fault (84 and 85 padding cells beyond the margin, the
       extrinsic input at 0.557 and 0.556 ns), which is the reason for the
       next base build and not changed in the released layouts. The SRAM
       inputs' padding from the earlier stages is counted and left open.
     - ``make port-inputs`` in ``make teq4-checks``, which fails
       ``make teq4-port-inputs-bad``; ``make teq4-worst-paths``; sign-off
       ``slack``
   * - DQ-26
     - The integration notes are release 1.6's. The section Spare cells and
       the metal-only revision says that the ECO is built on the base and
       does not carry the lock check. The Dabih-TEQ4 table gives the lock
       check as not carried, the layout as release 1.6's, 14 spare flops in
       the chains (13 now, in 36 islands of 847 cells), release 1.6's port
       slacks (DQ-25) and its power (33.96 mW, now 34.11 mW). The section
       Registers, and the ``FREQ`` row of the interface description, give
       the hand-on for the metal-only revision alone. The section Views
       says that ``make handoff`` writes three sets, where it writes and
       reads back four and ``make signoff`` now runs it. Missing is that a
       metal fix of the ECO finds the revision's leftovers (4 multiplexers
       within 300 um of ``loop_freq``, SP-1), while the derivative's 847
       spare cells are all free.
     - moderate
     - Fixed: the integration notes (Views, RTL of each layout, the
       revision and the ECO, Dabih-TEQ4) and the interface description's
       ``FREQ`` row restated for release 1.7.
     - the derivative's and the ECO's sign-off runs of this release
   * - DQ-27
     - The specification still says the opposite of release 1.7 in places.
       Four-lane derivative opens with a block built from the same RTL with
       ``LANES`` set to 4 and nothing else changed. Carrier loop (Ambiguity)
       and Pass sequence name the metal-only revision alone as checking a
       later pass. ECO of the next stepping keeps the revision's wiring but
       does not say that the ECO inherits its timing. On sign-off's
       parasitics at slow the ECO keeps 0.786 ns on the phase update,
       0.754 ns on the ``loop_freq`` D pins and 0.655 ns on the rotation
       stage, against 0.800, 1.928 and 0.785 ns on release 1.6's ECO. The
       first is the revision's open item, which now goes to the top with
       the ECO.
     - minor
     - Fixed: the sentences restated, and the ECO's inherited figures and
       spare cells added to its section.
     - ``make lock-check-paths`` on the ECO
   * - DQ-28
     - The derivative's subsections describe release 1.6's layout, which
       release 1.7 replaces. Synthesis now gives 43,163 cells without the
       SRAMs (43,378 in Outline). The first placement holds 36 islands, 13
       of them closer, with 847 cells, 13 flops and 8,646 um2, and seven
       bins get no island (33, 14, 791, 14, 8,201 um2 and ten in Spare
       cells and clock tree). The lane sum binds at 0.731 ns (0.750), the
       lane operands keep 0.972 ns (1.009) and the sample-in input
       2.293 ns (2.271).
     - minor
     - Fixed: the subsection The layout of release 1.7 gives them with
       their run; the figures of the other subsections name release 1.6.
     - ``spares:`` lines of the derivative's scan-stage log; sign-off
       ``synth_cells``; ``make teq4-worst-paths``
   * - DQ-29
     - The revision's stage releases ``dont_touch`` on every spare that it
       wires and every net that it touches. In the revision's database none
       of the 60 rewired gates and none of the 60 ``fix_*`` nets is
       protected, while the 609 unused spare gates and ties are. The ECO's
       ``repair_design`` and ``repair_timing`` may therefore resize, buffer
       or move the lock check's gates. In release 1.7 the repair found
       nothing to fix, so the ECO keeps them by outcome, and only sign-off's
       ``frozen`` check would see a change, after the layout is built.
     - minor
     - Fixed: the ECO stage sets ``dont_touch`` on every spare gate and
       every ``fix_*`` net before its repair.
     - sign-off ``frozen`` of the ECO (logic, 0 changes); the stage's log
       line of the kept nets
   * - DQ-30
     - The Four-lane derivative section says that both builds stop when a
       later change of the lines that the patch touches keeps it from
       applying. Both apply ``eco/lock_check.patch`` with ``patch -s``,
       which takes a hunk with fuzz and says nothing. With the line
       ``info_next.data``, two lines above the score term, edited in a
       copy, the score hunk applied at fuzz 2 and ``patch -s`` returned 0.
       With ``--fuzz=0`` it failed.
     - minor
     - Fixed: both patches are applied with ``--fuzz=0`` in the revision's
       and the derivative's rules.
     - the source rules of ``make fix`` and ``make teq4``; no bad case runs
       a shifted patch
   * - DQ-31
     - The mutant draws of the ECO and the derivative now run on the
       patched RTL, and ``tb/pending`` does not follow. Both leave mutant 19
       (``u_preamble.finish_carry``) as a survivor, as the revision does,
       where the pending row and the revision's record say that the command
       proves it equivalent in every draw of the ECO. The derivative's
       mutant 3 no longer survives, but its row stands, and no row names
       mutant 19 of the ECO or the derivative. Both draws catch 90% (27 of
       30, survivors 12, 15 and 19).
     - minor
     - Fixed: the row of mutant 19 covers the ECO's and the derivative's
       draws with the proof of ``make fix-carry-proof``. The row of mutant 3
       stays, restated: the command now sets it aside, and no case catches
       it.
     - mutants check of the ECO's and the derivative's sign-off runs;
       ``make fix-carry-proof``
   * - DQ-32
     - The floorplan check now takes pin sides from its own table, which
       holds the base, the revision and the derivative but not the ECO, and
       no target runs it on the ECO's layout. On that layout it stops with
       no pin sides for ``dabih_teq_eco``, and read as the base it fails the
       24 north pins. The ECO's north edge is held only through the
       derivative's pin comparison.
     - minor
     - Fixed: the table holds the ECO with the sample-in pins north (no
       setting places them there, so the setting is not compared), and
       ``make eco-checks`` runs the layout check on the ECO.
     - ``make eco-checks`` in ``make signoff``
   * - DQ-33
     - ``ID`` reads 0x7E01 in the base, the revision, the ECO and the
       derivative, so host software cannot tell a part with the lock check
       from the base, nor four lanes from two. ``FREQ`` and the next pass's
       LLRs differ after a pass whose check fires (``lock_handed_on``).
     - minor
     - Fixed for four lanes. Dabih-TEQ4's copy takes ``eco/teq4_id.patch``
       after the revision's patches and reads 0x7E41, lane code 4
       (interface description, Identification), and its bench copy expects
       it (``eco/teq4_bench.patch``). Open for the two-lane parts. The base,
       the revision and the ECO all read 0x7E01, because a distinct ``ID``
       for the revision would be a further RTL change after the freeze,
       which the revision and the ECO could take only from spare cells.
     - ``make teq4-bench`` (``ID`` after power-on, in the reset sweeps,
       after both resets, with ``test_mode`` high and after the register
       run's bursts) and ``make teq4-id-bad`` in CI; sign-off ``gatesim``
       and ``equiv`` of the layout with the new ``ID`` (run record
       Dabih-TEQ4 with its own ID); none for the two-lane parts
   * - DQ-34
     - Confirmed on the DEFs. The ECO moves the same 25 cells as release
       1.6's ECO to the same places and adds none. It reroutes 48 nets, the
       24 port nets and the 24 on the far side of the moved cells, none of
       which the revision touched, and changes no rewired spare, ``fix_*`` net or
       connection. The nearest rewired spare (``spare_19_13``) lies
       1,596 um and the nearest net that the revision rerouted 940 um from
       the extent of the rerouted wires (Manhattan distance). The ECO starts from the DEF that the revision's
       sign-off passed (same SHA-256), and the base and the revision rebuild
       byte for byte (DEF and netlist as release 1.6's by MD5).
     - minor
     - None needed. The frozen list is rightly release 1.6's, now counted
       against the revision. ``frozen`` finds no change outside it,
       ``equiv`` proves the routed netlist equal to the revision's
       synthesized netlist, and the gate-level simulation of the ECO's
       netlist passes all 48 runs, the lock cases among them.
     - sign-off of the ECO (``frozen``, ``equiv``, ``gatesim``); ``make
       eco-budget``
   * - DQ-35
     - Confirmed at four lanes. The patch reads its window off the fill
       count, which is ``s + 9`` at every closing whatever the lane count,
       compares constants, and decodes the drain, whose end waits for the
       last summed distance. In the monitored runs every pass scored 512
       symbols with the model's distance, the hand-on fired on
       ``lock_handed_on`` (second pass, 127,557) and ``lock_limit_above``
       (last pass, 114,916, so ``FREQ`` keeps the acquired frequency), and
       held back on ``lock_false_acquisition`` and ``lock_limit_below``. The
       revision's cases hold as expected values at four lanes because the
       model has no lane count. The same runs pass at three, five and six
       lanes, which no target repeats.
     - minor
     - None needed. ``make lanes-check-patched`` runs the revision's bench
       with the lock cases on the revision's patched copy at every
       ``LANES`` from 2 to 6, and all 60 runs passed on the files of commit b3dc350 (run
       record Lock check at every lane count). The derivative's ``ID``
       patch is left out there, so the runs expect 0x7E01.
     - ``make teq4-bench`` and ``make teq4-no-check-bad`` in CI; the
       derivative's sign-off ``bench`` and ``gatesim`` (48 of 48 runs);
       ``make lanes-check-patched`` outside CI, which fails on the stalled
       distance copy (``make lanes-check-patched-bad``)


The next stepping's hand-off (release 1.8)
==========================================

Release 1.8 changes the derivative's route stage so that no repair pads a port
input beyond the margin that sign-off's parasitics ask, puts each layout's RTL
into its hand-off views, and gives Dabih-TEQ4 its own ``ID``. The
specification, the interface description and the integration notes, the
changed flow, constraints and settings, the port-input and RTL-view checks
with their bad cases, both new patches and the bench change were read
against the requirements. The derivative laid out from the release's RTL and
flow was read from its build folder: the route log, the port-input reports,
the routed DEF for the fan-out of ``llr_ready`` and ``cfg_req``, and the
delay cells' Liberty delays. The RTL views of all four layouts were checked
against the sign-off records in the build. No timing session, bench or
sign-off was run for the review, so the branch slack behind HR-2 is an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - HR-1
     - The port-input check's allowance of 0.02 ns lets the largest delay
       cell stand on an extrinsic input. Made a ``sg13g2_dlygate4sd3_1``,
       the delay cell of ``ext_llr[3]`` (``hold20443``) is tried as the
       ``sd2`` of the layout, which keeps 0.112 ns, below 0.12 ns, so the
       check passes a cell that costs the input about 0.28 ns of setup.
       The committed bad case failed only because ``ext_valid`` keeps 0.127
       ns as ``sd2``. Nothing measured the allowance.
     - moderate
     - Fixed. The allowance is 0.01 ns, twice the largest change of an
       input's hold (0.006 ns) that the routes after the last repair made,
       and the bad case also makes ``hold20443`` the largest delay cell.
     - ``make teq4-port-inputs-bad`` in ``make teq4-checks``
   * - HR-2
     - The check tried only the padding cells on a port's worst hold path.
       ``llr_ready`` splits after its input buffer, and its hold buffer
       ``hold20598`` lies on one branch: made a large delay cell, it moves
       the worst path to the other branch and is never tried.
     - moderate
     - Fixed. Every delay cell and hold buffer in a port input's fan-out to
       the first registers is tried, on the worst path through it. The bad
       case makes ``hold20598`` the largest delay cell, and it fails.
     - ``make teq4-port-inputs-bad``
   * - HR-3
     - The specification's Ports subsection still said that only the
       sample, extrinsic and LLR inputs start from 0.25 ns and that the
       router's repair pads the port inputs.
     - minor
     - Fixed: the subsection gives the new rule and the check.
     - reading
   * - HR-4
     - The SRAM half of the port-input check can never fail, and it counted
       cell and endpoint pairs (586) beside endpoints (517), so the figures
       did not say how many cells pad beyond the margin (106 on 391
       endpoints, one of them ``hold15170``, a ``sd3`` before 38 SRAM data
       pins that keeps 0.679 ns as ``sd2``).
     - minor
     - The check now counts distinct cells (152, 93 of them beyond the
       margin, with the fan-out rule) and says that the SRAM inputs are
       counted and not held. Their padding stays as the earlier stages'
       margin of 0.15 ns left it, open (run record Dabih-TEQ4, Port input
       padding).
     - ``make port-inputs``
   * - HR-5
     - A padding cell shared between a port input and an internal path was
       judged from the port alone, so a cell that the internal path needs
       could be called beyond the margin.
     - minor
     - Fixed with HR-2: each cell is tried on the worst path through it,
       from any start.
     - ``make port-inputs``
   * - HR-6
     - The derivative's sign-off run that first showed the flow change
       (SIGNOFF PASS, hold 0.106 ns at fast) had no record.
     - minor
     - Fixed: the run record gives it (Dabih-TEQ4, Port input padding).
     - reading
   * - RV-1
     - A missing sign-off record was only a note, also in ``make
       signoff``'s check after its runs.
     - minor
     - Fixed: that check requires each run's ``report.json``.
     - bad set ``no_record`` in ``make handoff``
   * - RV-2
     - The record check asked only whether each listed file was read. A
       record with an RTL file more under the description's folder, or of
       another design description, passed.
     - minor
     - Fixed: the record must hold the design description with its hash,
       and no RTL file of the description's folders that it does not list.
     - bad set ``extra_record`` in ``make handoff``
   * - ID-1
     - The lane code is a constant of the patch, so a copy at three, five
       or six lanes with the patch would read 4, and the lane-count run of
       the patched RTL leaves the ``ID`` patch out.
     - minor
     - Open. Only the four-lane copy takes the patch, which the
       specification and the interface description state. A derivative at
       another lane count needs its own value.
     - none
   * - ID-2
     - Four run records and the specification cited commits of a working
       copy that are not on ``main``.
     - minor
     - Fixed: the records name the files and commits that the runs used.
     - reading

The sample port's tag filter (release 1.9)
==========================================

Release 1.9 drops samples of other tags at the sample port in the metal-only
revision, the ECO of the next stepping and Dabih-TEQ4, and wires that filter
from spare cells in the revision. The RTL patch, the revision's spare gates
and their netlist, the bench patch and its case, the build files and the
documents were read against the requirements and the interface description.
``teq_sample_in`` with the patch was proved by k-induction with any consumer
and the stream rules as assumptions: a sample of another tag at a low
``smp_ready`` sees ``smp_ready`` high in the next cycle, and the skid buffer
never overflows while the burst's tag changes only with the buffer empty.
The ``smp_ready`` and ``port_valid`` cones of the revision's, the ECO's and
Dabih-TEQ4's routed netlists were evaluated at every input combination
against the patch. Single bench runs were made in the four-state simulator,
one with a counter of the cycles in which no sample of another tag moved.
No layout or sign-off run was made for the review, and the proofs and
counters were not kept in the project.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - TF-1
     - Two lanes, ``PASS_COUNT``, ``TRAIN_ROUNDS`` and ``ACQ_STEP`` at 0, a
       one-slot burst on tag 0, and from the start's edge a sample at every
       edge in the order tag 0, 1, 2 (case ``other_tags``, peak at
       ``p = 578``). At edge 1,749 after ``bst_start`` ``smp_ready`` falls
       and holds a sample of tag 2 for 116 cycles, until the estimation
       ends. Over six bursts with other tags in 70% of the offers, samples
       of other tags waited up to 119 cycles. The tag filter sat in the
       preamble, behind the two-entry skid buffer, whose head held a sample
       of the burst's tag.
     - moderate
     - Fixed in the revision, the ECO and Dabih-TEQ4 by
       ``eco/other_tags.patch``: samples of other tags are kept out of the
       port flops' valid, and ``smp_ready`` rises for one cycle where one
       waits. The revision wires it from 7 spare gates. The base keeps the
       fault, because the requirements deliver it as is, and the interface
       description states it.
     - the wait check of every run of the revision's bench and the
       ``other_tags`` part of its bursts run; ``make fix-other-tags-bad``
       (116 cycles from edge 1,749 on the base's RTL)
   * - TF-2
     - With the filter, in the directed case of TF-1, a sample of tag 0
       offered at edge 1,755 meets a low ``smp_ready`` and must be held
       until edge 1,865. Behind it no sample of tags 1 or 2 can move for
       112 cycles (117 without the filter), which the wait check does not
       see, because it counts only cycles with a sample of another tag at
       the port. The interface description still said that the channelizer
       is never held by a burst on another channel. A channelizer can't
       see the cycle of raised ``smp_ready`` coming within its port budget.
     - serious
     - The interface description now says that only a sample of the
       burst's tag waits for the estimation, and that a channelizer that
       offers one in that time holds its stream behind it. The integration
       notes give when that happens: at one sample a channel in 800 cycles
       fewer than two samples of the burst's tag arrive in the estimation,
       so ``smp_ready`` never falls. No change of the RTL, because a
       valid/ready port must hold an offered sample until it is taken.
     - interface description, Sample port; integration notes, Sample port
   * - TF-3
     - During the estimation ``smp_ready`` goes low and high in turn while
       samples of other tags are offered, so they move at one every second
       cycle (57 samples in the directed case), a rate that no document
       gave.
     - minor
     - The interface description gives it, as the consequence of the wait
       of at most one cycle.
     - the wait check, which fails any longer wait
   * - TF-4
     - The integration notes' RTL table and the README listed the
       revision's RTL as ``rtl/`` with the lock check, the README and the
       specification counted 60 spare gates, and the README gave the ECO's
       sample-in slack and Dabih-TEQ4's setup slack of the earlier layouts.
     - moderate
     - Fixed: the tables name the tag filter's patch, 67 spare gates, and
       the figures of this release's sign-off runs.
     - ``make handoff`` RTL views against the sign-off records; reading

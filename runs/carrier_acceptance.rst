==========================
Carrier acceptance draw
==========================

Release 1.0 lost most three-slot bursts at the operating signal-to-noise
ratio, because only the sign-LMS taps followed the frequency residual that
the preamble estimate leaves. Release 1.1 adds the carrier loop of the
specification (Equalizer, Carrier loop). This record gives both releases'
figures on one draw, from the reference model.

Draw
====

``model/acceptance.py`` draws three-slot bursts on a single path with a
carrier offset uniform over +-0.001 cycles a sample (+-65.5 phase units), a
carrier phase uniform over a cycle and a start uniform over samples 40 to
42, at a per-sample SNR of 13 dB (noise 0.50 a part in levels) and 17 dB
(0.31). Every burst is sent twice with the same bits, start, phase and
noise, once with its offset and once without, and only the first pass runs.
A burst slips where its first-pass bit error rate exceeds both 0.05 and five
times that of its twin without offset. The draw passes when no burst is
lost, none slips and the mean bit error rate is at most 1.25 times the
twins' mean. Two further figures are recorded for comparison: each burst
with the true frequency and phase put in place of the preamble estimate
(``known``), and, for a burst above 0.05, a second pass with every extrinsic
zero, so without decoder information (``second``).

The draw of this record, seeds 10000 to 10199 at both SNRs, was run once on
the final settings. The loop's settings were chosen on other seeds (1000 to
1299, 2000 to 2199 and 3000 to 3199 at 13 dB, 2000 to 2199 at 17 dB).

The model tests run a short draw of 24 bursts at each SNR (seeds 20000 to
20047) that must pass, with no first pass above 0.05 either, and must fail
with the loop off and ``MU_PASS`` at ``MU_FF``, which is release 1.0's
equalizer. On this draw the loop-off run has 12 bursts above 0.05 at 13 dB
and 4 at 17 dB, and the default settings none.

::

    python3 model/acceptance.py --snr 13 --count 200 --seed 10000 --jobs 8 --known --second
    python3 model/acceptance.py --snr 13 --count 200 --seed 10000 --jobs 8 --known --model DIR

with ``DIR`` holding ``model/teq_model.py`` and ``model/channel.py`` of
release 1.0 (commit c4f1a3f), and the same at 17 dB. The per-burst lines are
in ``runs/carrier_acceptance/``.

Results
=======

.. list-table:: First pass, 200 three-slot bursts a row
   :header-rows: 1

   * - release, SNR
     - lost
     - slipped
     - above 0.05
     - mean bit error rate
     - twins without offset
     - ratio
     - with the true frequency
     - verdict
   * - 1.0, 13 dB
     - 0
     - 10
     - 138
     - 0.3129
     - 0.3128
     - 1.000
     - 0.0169
     - FAIL
   * - 1.1, 13 dB
     - 0
     - 1
     - 1
     - 0.0124
     - 0.0121
     - 1.018
     - 0.0101
     - FAIL
   * - 1.0, 17 dB
     - 0
     - 10
     - 53
     - 0.1076
     - 0.1014
     - 1.060
     - 0.00080
     - FAIL
   * - 1.1, 17 dB
     - 0
     - 0
     - 0
     - 0.00024
     - 0.00025
     - 0.981
     - 0.00024
     - PASS

Release 1.0 fails both draws by its slips. Its twins without offset fail
as often as the bursts with offset, because the preamble estimate's
residual comes from the noise, not from the offset: the residual's
deviation is 12.5 phase units a sample at 13 dB and 8.8 at 17 dB, and its
largest magnitude 40.3 and 26.3. The slip criterion therefore counts only
the bursts where the offset happened to matter, and the mean criterion
passes release 1.0 at 13 dB although 138 of its 200 bursts are lost. The
column with the true frequency shows what the taps alone do without a
residual.

Release 1.1 brings the mean at 13 dB to 0.0124, within 23% of its own mean
with the true frequency, and passes at 17 dB. At 13 dB it fails by one
burst::

    seed 10134 offset +0.000381 residual  +31.0 ber 0.45509 no_offset 0.01677 known 0.01796 second 0.01763 SLIP

The preamble estimate of that burst was 31 phase units a sample off, and
the loop did not acquire: it ended its first pass at -37.2 phase units a
symbol against the -62.1 needed, with its decisions turning through all four
quarters. A second pass without decoder information, which starts from that
frequency, still decoded the burst at 0.018, so in the turbo loop the burst
survives from its second pass on, but the first-pass criterion is missed.
Not every such burst recovers: in the model, a first pass that fails at
13 dB can hand a false frequency to the next pass, which then fails too
(design review, CL-1).

Open
====

- The 13 dB draw fails by one slip in 200. The same class, a failed
  acquisition from a residual near 30 phase units a sample or more, was
  seen on the tuning seeds at about one burst in 200.
- A first pass that fails can lock to a false frequency, and the next pass
  starts from it (design review, CL-1). A run of the loop over
  the first data symbols before the first pass, whose final frequency the
  first pass would start from, removed some of these on the tuning seeds
  but not a rarer class in which the loop acquires a false frequency. It was
  not built.
- The preamble estimate is at the noise limit of its half-sum method; adding
  the samples between the symbols lowered its deviation only from 12.0 to
  11.3 phase units a sample in a model probe, so it was not changed.
- The draw uses a single path. The multipath and timing cases of the
  testbench run the loop bit for bit, but no draw measures the loss over
  multipath channels.

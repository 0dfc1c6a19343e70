==========================
Carrier acceptance draw
==========================

Release 1.0 lost most three-slot bursts at the operating signal-to-noise
ratio, because only the sign-LMS taps followed the frequency residual that
the preamble estimate leaves. Release 1.1 added the carrier loop of the
specification (Equalizer, Carrier loop), and still slipped about one burst
in 200 at 13 dB where the loop failed to acquire a large residual. Release
1.2 adds the acquisition of the same section, three short loop runs from
different start frequencies ahead of the first pass. This record gives the
three releases' figures from the reference model.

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

There are three draws, each of seeds at 13 and 17 dB. The first, seeds
10000 to 10199, was held out for release 1.1 and run once on its final
settings, which were chosen on seeds 1000 to 1299, 2000 to 2199 and 3000 to
3199 at 13 dB and 2000 to 2199 at 17 dB. It showed the slip of seed 10134.
The acquisition's length, scoring and step were then chosen on seeds 1000
to 4999 at 13 dB, 1000 to 1999 at 17 dB and 5000 to 5055 with the residual
shifted on purpose. The second draw, seeds 30000 to 30199, was run on that
first version of the acquisition and passed. The review of the acquisition
then found, on seeds from 50000, first passes that slipped by noise after a
correct acquisition (design review, AQ-1), and every pass behind an
acquisition now starts in the loop's second gear stage. The third draw,
seeds 60000 to 60199, was run once on these final settings, for all three
releases, and is the acceptance draw of release 1.2. The first two draws
are reported again on the final settings.

The model tests run a short draw of 24 bursts at each SNR (seeds 20000 to
20047) that must pass, with no first pass above 0.05 either, and must fail
with the loop off and ``MU_PASS`` at ``MU_FF``, which is release 1.0's
equalizer. On this draw the loop-off run has 12 bursts above 0.05 at 13 dB
and 4 at 17 dB, and the default settings none.

::

    python3 model/acceptance.py --snr 13 --count 200 --seed 60000 --jobs 7 --known --second
    python3 model/acceptance.py --snr 13 --count 200 --seed 60000 --jobs 7 --known --second --model DIR

with ``DIR`` holding ``model/teq_model.py`` and ``model/channel.py`` of
release 1.0 (commit c4f1a3f) or 1.1 (commit b96dab4), and the same at
17 dB. The per-burst lines are in ``runs/carrier_acceptance/``, named by
draw and release (``d60000_v12_13.txt`` is the third draw, release 1.2,
13 dB; the files without a draw prefix belong to the first draw). The
column with the true frequency runs each release's own first pass, so for
release 1.2 it starts in the second gear stage.

Results
=======

.. list-table:: First pass, third draw (seeds 60000 to 60199), 200 three-slot bursts a row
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
     - 7
     - 144
     - 0.3251
     - 0.3279
     - 0.992
     - 0.0207
     - FAIL
   * - 1.1, 13 dB
     - 0
     - 1
     - 3
     - 0.0181
     - 0.0200
     - 0.906
     - 0.0138
     - FAIL
   * - 1.2, 13 dB
     - 0
     - 0
     - 0
     - 0.0114
     - 0.0114
     - 0.999
     - 0.0114
     - PASS
   * - 1.0, 17 dB
     - 0
     - 10
     - 66
     - 0.1409
     - 0.1309
     - 1.076
     - 0.00100
     - FAIL
   * - 1.1, 17 dB
     - 0
     - 0
     - 0
     - 0.00032
     - 0.00031
     - 1.056
     - 0.00032
     - PASS
   * - 1.2, 17 dB
     - 0
     - 0
     - 0
     - 0.00031
     - 0.00030
     - 1.025
     - 0.00032
     - PASS

.. list-table:: First pass, second draw (seeds 30000 to 30199), 200 three-slot bursts a row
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
     - 17
     - 146
     - 0.3196
     - 0.3105
     - 1.029
     - 0.0178
     - FAIL
   * - 1.1, 13 dB
     - 0
     - 3
     - 4
     - 0.0185
     - 0.0213
     - 0.872
     - 0.0103
     - FAIL
   * - 1.2, 13 dB
     - 0
     - 0
     - 0
     - 0.0101
     - 0.0102
     - 0.997
     - 0.0101
     - PASS
   * - 1.0, 17 dB
     - 0
     - 3
     - 45
     - 0.1007
     - 0.1048
     - 0.962
     - 0.00086
     - FAIL
   * - 1.1, 17 dB
     - 0
     - 0
     - 0
     - 0.00028
     - 0.00026
     - 1.071
     - 0.00027
     - PASS
   * - 1.2, 17 dB
     - 0
     - 0
     - 0
     - 0.00025
     - 0.00024
     - 1.047
     - 0.00025
     - PASS

.. list-table:: First pass, first draw (seeds 10000 to 10199), 200 three-slot bursts a row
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
   * - 1.2, 13 dB
     - 0
     - 0
     - 0
     - 0.0100
     - 0.0100
     - 1.001
     - 0.0100
     - PASS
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
   * - 1.2, 17 dB
     - 0
     - 0
     - 0
     - 0.00023
     - 0.00022
     - 1.024
     - 0.00022
     - PASS

Release 1.0 fails every row by its slips. Its twins without offset fail
as often as the bursts with offset, because the preamble estimate's
residual comes from the noise, not from the offset: the residual's
deviation is 12.5 phase units a sample at 13 dB and 8.8 at 17 dB, and its
largest magnitude 40.3 and 26.3 (first draw). The slip criterion therefore counts only
the bursts where the offset happened to matter, and the mean criterion
passes release 1.0 at 13 dB although 138 and 146 of its 200 bursts are
lost. The
column with the true frequency shows what the taps alone do without a
residual.

Release 1.1 fails at 13 dB by one slip in the first draw, three in the
second and one in the third. In each, the loop did not acquire the residual and ended its first
pass at a frequency between 0 and the one needed, with its decisions turning
through all four quarters. Seed 10134 of the first draw::

    seed 10134 offset +0.000381 residual  +31.0 ber 0.45509 no_offset 0.01677 known 0.01796 second 0.01763 SLIP

ended at -37.2 phase units a symbol against the -62.1 needed. Its twin
without offset has nearly the same residual and acquired, so whether a
residual of 25 to 45 phase units a sample is acquired is a matter of chance
at 13 dB. Seed 30102 of the second draw also fails its second pass, which
starts from the false frequency (design review, CL-1).

Release 1.2 passes every row of the three draws, with no first pass above
0.05, and its mean at 13 dB equals the mean with the true frequency. Seed
10134 now decodes at 0.0177 in its first pass, and seed 60006, the slip of
release 1.1 in the third draw, at 0.0071.

Choice of the acquisition
=========================

The loop's gains were kept. A wider first gear stage (``LOOP_KI`` 7) acquires
larger residuals but slips by noise at small ones, and weighting the error by
the decision's confidence or using corner symbols only acquired less. A
residual shifted on purpose showed the limit: the loop acquires up to about
80 phase units a symbol without noise and about 50 at 13 dB. Runs ahead of
the first pass were compared on seeds 1000 to 2999 at 13 dB (2,000 three-slot
bursts, slips as in the acceptance criterion):

.. list-table::
   :header-rows: 1

   * - first pass starts from
     - slips
   * - 0 (release 1.1)
     - 11
   * - the end of one loop run over 512 data symbols from 0
     - 5
   * - the end of four such runs of 256, each from the last
     - 4
   * - the best of three runs of 256 from 0 and +-40 phase units a symbol
     - 3
   * - the best of three runs of 512 from 0 and +-50
     - 1
   * - the best of three runs of 1024 from 0 and +-50 (first version)
     - 0

With the first version, seeds 3000 to 4999 at 13 dB gave one slip (seed
4309, residual -2.5 phase units a symbol, a slip by noise in the first pass
after an acquisition at 0), and the review found four more on seeds from
50000 (design review, AQ-1). With every pass starting in the second gear
stage, seeds 1000 to 4999 and 50000 to 53999 at 13 dB gave one slip in
8,000 (seed 51022, whose residual of -105.8 phase units a symbol lies beyond
the three runs), and seeds 1000 to 1999 at 17 dB none. The best run is the
one with the smallest slicer distance in its second half, where a run that
has not locked turns its decisions through the quarters.

Open
====

- The rate of first-pass slips at 13 dB is not zero: one in 8,000 on the
  tuning and review seeds, a residual beyond the acquisition's reach of
  about 100 phase units a symbol.
- A later pass still starts from the frequency that the pass before it ended
  with, with no check, so a false lock in a later pass passes on (design
  review, CL-1).
- The preamble estimate carries a bias that depends on the timing phase:
  without noise its residual has a mean of -2.7 and a deviation of 5.7 phase
  units a sample, because the correlator's signs give the same magnitude at
  neighbouring samples and the timing offset then stops at half a sample in
  about 60% of bursts. With the true timing the deviation without noise falls
  to 1.3, but at 13 dB only from 12.3 to 11.8, so it was not changed.
- The draws use a single path. The multipath and timing cases of the
  testbench run the loop and the acquisition bit for bit, but no draw
  measures the loss over multipath channels.

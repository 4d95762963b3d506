.. ============================================================================
.. settings_sweep.rst : supported spreading codes and loop gains
.. ============================================================================

=========================================================
Run settings-sweep: Supported Spreading Codes and Gains
=========================================================

1 What was run
==============

The reference model, unchanged since release 1.3, ran every case of
``scripts/settings_sweep.py`` on 12 processes, seed 30, in 422 s:

.. code-block:: text

   python3 scripts/settings_sweep.py --jobs 12 --list full.txt

Each run builds its stream with ``Case`` and ``Stream`` of the case
generator, steps ``Receiver`` cycle by cycle and decodes each frame as
``run()`` does. A frame counts as received when exactly one status word
has its data start within the frame's window, and that word reports the
sent L with ``crc_ok`` and no other flag. The decoded bits are also
compared with the sent bits. The model raises when a finger's tap leaves 0
to 12 (0 to 11 for finger 0), which the script reports as off the line.
After every cycle the script also reads each finger's tap, so a run whose
tap reached 0 or its top end without leaving is counted as at the end. Each
run's stream is seeded from its sweep name and index, so every run repeats.

Every frame has 560 symbols of preamble and one path. ``smp_cs`` rises 6
to 185 cycles ahead of the frame's first chip, two search periods at SF 16,
so the preamble can begin at any point of a search. Where a drift is given,
the carrier offset is locked to it (20 ppm of 4.48 GHz, 1.68e-4 cycles per
chip), as in the bench's ``drift_pos`` and ``drift_neg``.

The code runs send six frames of L = 32 to 48 per code at the thresholds
of the interface specification, section 3 (128, 240 and 480 at SF 4, 8 and
16). Frame 1 has no offset and phase 0, frame 2 a random phase, frames 3
and 4 +20 and −20 ppm, frames 5 and 6 a random drift within ±20 ppm, frame
6 from phase 0. The sub-chip timing is uniform over a cycle. The code
groups are run in three ways:

* With noise: σ = 2 and 5 LSB on alternate codes, over the whole window,
  and a chip amplitude drawn from 14 to 20 per code.
* Without noise, rule met: clean frames at amplitude 18 for the codes that
  meet the noiseless rule. Noise of σ = 5 fills only the cycles ahead of
  each frame, because the searcher correlates exact zeros with the code's
  own chip sum and places fingers on them.
* Without noise, rule not met: a quarter of the supported codes that fail
  the rule, each frame without offset at a grid point where the rule fails
  for that code (sub-chip timing, carrier phase and amplitude), drawn from
  the code's own points.

The codes are:

* SF 4: all 16 codes. The eight supported codes run 16 times with noise.
* SF 8: all 256 codes.
* SF 16, supported: the 24,320 codes fall into 760 classes under cyclic
  shift and inversion, and two members of every class were drawn at random
  (1,520 codes).
* SF 16, others: the ten codes 0x48B3, 0xE59A, 0x0FE8, 0xC8CA, 0x1E61,
  0xF5B5, 0xEBE9, 0x5745, 0x3DC4 and 0x253D, and one member of every eighth
  of the other 1,308 classes (174 codes), with noise.

A class stands for its members in distribution, not bit for bit. A cyclic
shift of the code by r chips sends the chips of the unshifted code r chips
later, with the bits moved to the shifted symbol edges and the π/2
rotation turned by a multiple of 90°. The searcher tries every code phase
and derives the taps and the symbol offset from the phase it finds, and the
arrival time is uniform, so the shift changes only which of these the
receiver lands on. An inversion is a carrier phase of 180°, except for the
rounding of the quantizer and of the sign at zero.

The gain runs send one frame of L = 512 at SF 4, 8 and 16 with codes 0x8,
0x08 and 0x1308, the same thresholds, noise of σ = 5 and a random phase, at
+20 and −20 ppm. The groups are listed in the following table.

============================= ======================================================== ===========
Group                         Gains (t_kp, t_ki, c_kp, c_ki)                           Amplitude
============================= ======================================================== ===========
Timing                        every t_kp and t_ki, with c_kp 2 and c_ki 4              14 and 20
Edge, repeated                (t_kp, t_kp − 1) for t_kp 1 to 7 and (1, 0 to 7),        14 and 20
                              two more runs each
Carrier, strong timing        (1, 0) with every c_kp and c_ki                          20
Carrier, weak timing          (7, 6) with every c_kp and c_ki                          14
Random                        150 draws within the supported set, random SF, drift     14 to 20
                              within ±20 ppm and carrier offset within ±1.68e-4
                              cycles per chip, drawn apart
============================= ======================================================== ===========

2 Results
=========

The script's table follows. A lost run lost at least one frame with every tap
on the line, and the tap columns cover the runs that stayed on it.

.. code-block:: text

   Sweep                                 runs frames   good  lost   off   tap   tap    at
                                                                   line   low  high   end
   codes SF 4, supported                  128    768    764     4     0     4    11     0
   codes SF 4, others                       8     48     39     3     0     2     9     0
   codes SF 4, supported, no noise          8     48     48     0     0     4     9     0
   codes SF 8, supported                  224   1344   1344     0     0     4    10     0
   codes SF 8, others                      32    192    149    22     0     0    11     2
   codes SF 8, no noise, rule met          32    192    192     0     0     4     9     0
   codes SF 8, no noise, rule not met      48    288    266    15     0     2    10     0
   codes SF 16, supported                1520   9120   9120     0     0     3    10     0
   codes SF 16, no noise, rule met        618   3708   3708     0     0     3    10     0
   codes SF 16, no noise, rule not met    226   1356   1323    29     0     3    11     0
   codes SF 16, side lobes 8              134    804    794    10     0     3     9     0
   codes SF 16, side lobes 12              33    198    185     9     0     3     9     0
   codes SF 16, side lobes 16               7     42     21     5     1     4     9     0
   timing gains, supported                420    420    420     0     0     1    12    22
   timing gains, others                   348    348    266    18    64     0    12    21
   timing gains, edge, repeated           360    360    360     0     0     1    12    11
   carrier gains, strong timing           384    384    384     0     0     1    12    27
   carrier gains, weak timing             384    384    383     0     1     1    12     7
   random gains, supported                150    150    150     0     0     2    12     1
   5064 runs in 422 s with 12 processes, seed 30
   LOST  SF  4 code 0x0008 gains 7 6 5 1    off line, taps 0 to 7, default gains lost 1, SF 4 acquisition
   ...
   every supported run received every frame with every tap on the line

The script exits with 0. The SF 4 code runs and the groups of codes
outside the supported set are counted and not held to the result, and a
gain run at SF 4 whose frame the default gains also lose is counted as an
acquisition loss (section 5). The quick sweep (``--quick``, 449 runs, 40 s
on 12 processes) also exits with 0.

3 Codes with noise
==================

With noise of σ = 2 or 5 LSB, every supported code at SF 8 and 16 received
every frame (1,344 and 9,120 frames), among them the four SF 16 codes
0x26E0, 0xF72B, 0x33BE and 0x91DE that had lost a clean frame each at the
earlier threshold of 400. Codes outside the autocorrelation condition lost
frames as before (the table counts runs, the figures here frames): 43 of
192 at SF 8 with side lobes of 8, and 10 of 804, 13 of 198 and 21 of 42
at SF 16 with side lobes of 8, 12 and 16. The SF 8
threshold rose from 220 to 240, because an SF 8 frame of the earlier sweep
was lost to fingers placed on noise that summed to 222.

4 Codes without noise
=====================

A noiseless preamble repeats every SF chips, so each code phase sums the
same energy at every line advance. ``scripts/code_check.py`` computes these
energies from the chip pulse, the quantizer and the hard limiter, on a grid
of 64 sub-chip timings, 128 carrier phases and amplitudes 14, 16, 18 and
20. Its ``--validate`` option builds random noiseless preambles in the
model and compares the searcher's energies at each line advance with the
formula. All 200 matched, and with the formula's timing moved by 0.1 chip
(``--skew 0.1``) 8 of 20 did not:

.. code-block:: text

   python3 scripts/code_check.py --validate 200
   200 of 200 noiseless preambles match the model's searcher energies
   python3 scripts/code_check.py --validate 20 --skew 0.1
   12 of 20 noiseless preambles match the model's searcher energies

A phase within one chip of the sampled one is a near phase, and the others
are far phases. Without noise, the parts of a chip near zero round to 0,
take the sign +, and otherwise follow the neighbouring chips, so the far
phases are not bounded by the side lobes. The script's survey at the
supported thresholds follows (classes, with their codes in parentheses):

.. code-block:: text

   python3 scripts/code_check.py 8
   side lobe         classes     margin > 0      far < thr       rule met
   4              14 (  224)      2 (   32)     14 (  224)      2 (   32)
   8               6 (   32)      0 (    0)      6 (   32)      0 (    0)
   python3 scripts/code_check.py 16
   side lobe         classes     margin > 0      far < thr       rule met
   4             760 (24320)    535 (17120)    309 ( 9888)    309 ( 9888)
   8            1076 (34432)    316 (10112)     24 (  768)      0 (    0)
   12            196 ( 6272)     20 (  640)      0 (    0)      0 (    0)
   16             36 (  512)      0 (    0)      0 (    0)      0 (    0)
   python3 scripts/code_check.py 16 0x1308 0x0b3c 0x26e0
   SF 16 code 0x1308: side lobe 4, near phases at least 16, far phases at most 18 per advance, margin 0: a far phase ties or beats the near phases, far phases reach 576 in a pass
   SF 16 code 0x0b3c: side lobe 4, near phases at least 16, far phases at most 14 per advance, margin 4: meets the rule at threshold 480
   SF 16 code 0x26e0: side lobe 4, near phases at least 16, far phases at most 16 per advance, margin 4: far phases reach 512 in a pass

The near phases sum to at least SF per advance for every code. At SF 4 no
class meets the rule, and the default code meets it at no SF (0x08 at SF 8
has a margin of 0 with far phases of 12). The codes that meet the rule
received all 192 and 3,708 clean frames at SF 8 and 16. The codes that fail
it lost 22 of 288 and 33 of 1,356 frames at their own failing points, so
the rule separates the two groups in the model.

The two ways of failing are seen in traces of lost frames (section 7). A
tie between a far phase and the right one goes to the lower hypothesis,
which places the fingers at the wrong phase even when the search lies
wholly in the preamble. At SF 16 a far phase whose 32 advances reach the
threshold wins when the other pass, which holds the right phase, began
ahead of the preamble.

5 SF 4
======

At SF 4 the near phases of a noiseless preamble sum to only 128 in a pass
at some timings, near half a chip among them, for every code and whatever
the amplitude. The hard-limited noise ahead of a frame sums to 96 on
average (3 per advance) and reached 128 in the gain run described below. No
threshold lies between the two. With noise on the frame and a threshold of 128, the supported codes
lost 4 of 768 frames, 3 of 384 at σ = 2 and 1 of 384 at σ = 5. The gain
runs at SF 4 lost one frame of 563 this way (carrier, weak timing, gains 7,
6, 5, 1 at +20 ppm). Its search ended 6 cycles before the preamble began
and placed the fingers on noise that summed to exactly 128. Finger 0 then
left the low end of the line during the frame, at cycle 3,264. The default
gains lose the frame on the same stream, and at a threshold of 136 it is
received.

The bench's SF 4 cases use a threshold of 136. The group ``--only sf4``
runs the supported codes at 128 and 136 on streams of their own, 768
frames each:

.. code-block:: text

   python3 scripts/settings_sweep.py --only sf4 --jobs 12
   codes SF 4, threshold 128              128    768    768     0     0     3     9     0
   codes SF 4, threshold 136              128    768    741    26     0     4     9     0

At 136 all 27 lost frames had noise of σ = 2, which flips few of the
preamble's signs, so that its sums stay near the noiseless 128. In the
traced frame below, at a carrier phase of 0 and a timing of 0.3 chip,
every search of the preamble summed to 128 to 134 until one reached 136
near its end, too late for the SFD:

.. code-block:: text

   python3 scripts/settings_trace.py code4t136r0 1 --frames 0
   frame 0: LOST L 33 ppm +0.00 phase 0.000 cs rises 300 preamble word 328 (lead 28, frac 7.405) status length 63820 length_error
        362 search_start    (pass 0 from advance 363 = preamble word +35)
        418 search_done found 0 h* 3 Emax 132
        ...
        875 search_start    (pass 0 from advance 876 = preamble word +548)
        931 search_done found 1 h* 0 Emax 136 f0 4 on f1 0 off f2 0 off o 0
        1445 len_valid 63820

At 128, 4 of 1,536 frames were lost over both runs. These SF 4
losses are open. They come from the specified search, 32 line advances of
hard-limited sums, and not from the codes or the loops.

6 Loop gains
============

The failures of the gain runs by SF and by the distance of ``t_ki`` below
``t_kp`` are given in the following table (failed runs of all runs, then
those off the line).

====== ===================== ===================== ===================== =====================
SF     t_kp ≥ 1,             t_ki = t_kp − 2       t_ki ≤ t_kp − 3       t_kp = 0
       t_ki ≥ t_kp − 1
====== ===================== ===================== ===================== =====================
4      1 of 563, 1 off,      0 of 24               58 of 60, 42 off      1 of 32
       acquisition
8      0 of 566              0 of 24               22 of 60, 21 off      0 of 32
16     0 of 569              0 of 24               0 of 60               1 of 32, 1 off
====== ===================== ===================== ===================== =====================

Below ``t_ki`` = ``t_kp`` − 2 the timing loop rings, and most of the
failed runs lost a tap off the line. At SF 4 this held for every ``t_kp``
from 3 up, at SF 8 for ``t_kp`` 5 to 7, and at SF 16 it was not seen. The
diagonal ``t_ki`` = ``t_kp`` − 2 lost no frame in this sweep, but an earlier
sweep with ``t_ki`` claimed down to ``t_kp`` − 2 lost one SF 4 frame there,
(2, 0) at amplitude 20 with a bad CRC, which the default gains received on
the same stream, so the diagonal stays outside the supported set. At
``t_kp`` = 0 the SF 16 loop moved finger 2 to tap 13 near the end of the
frame. The carrier gains lost no frame over their whole range at either
timing corner.

In these runs the supported gains kept every tap on the line, apart from
the SF 4 acquisition loss above, but at SF 16 a finger reached tap 0 or its
top end in 68 of 569 runs (12%). The four chips of room that the
specification, section 5.8, sets against 2.7 chips of drift are therefore
nearly used up at SF 16. At SF 4 and 8 the taps stayed at least one chip
from the ends.

With ``t_ki`` claimed down to ``t_kp`` − 7, the quick sweep of the gains
exits with 1:

.. code-block:: text

   python3 scripts/settings_sweep.py --quick --only gains --t-ki-slack 7 --jobs 12
   timing gains, supported                144    144    126     8    10     1    12    13
   carrier gains, weak timing              54     54     29    11    14     0    12     4
   LOST  SF  4 code 0x0008 gains 4 5 2 4    lost 1, taps 4 to 9, default gains lost 1, SF 4 acquisition
   FAIL  SF  4 code 0x0008 gains 4 0 2 4    off line, taps 3 to 12, default gains ok
   FAIL  SF  8 code 0x0008 gains 7 0 2 4    lost 1, taps 2 to 7, default gains ok
   ...
   0 runs raised, 42 supported runs failed

A run that raises in the model is printed with its traceback and also ends
the script with 1.

7 Traces of the lost frames
===========================

``scripts/settings_trace.py`` rebuilds one run of the sweep from its
sweep name and index with the same random draws, records every
hypothesis's energy at each search advance without changing the
receiver, and can change the code, the threshold or one frame's
``smp_cs`` lead. Two runs of the group without noise that fails the rule
show the two ways of failing, at the supported threshold of 480:

.. code-block:: text

   python3 scripts/settings_trace.py code16w 606 --frames 0
   frame 0: LOST L 42 ppm +0.00 phase 0.834 cs rises 300 preamble word 334 (lead 34, frac 3.016) status -
        394 search_start    (pass 0 from advance 395 = preamble word +61)
        482 search_done found 1 h* 2 Emax 512 f0 6 on f1 4 on f2 0 off o 2
        3831 len_valid 0
      search from 394: 64 advances 395..458
        E_h as searched (own pass): [256, 0, 512, 0, 0, 128, 256, 128, 128, 256, 128, 256, 512, 512, 512, 256]

   python3 scripts/settings_trace.py code16w 16502 --frames 5
   frame 5: LOST L 43 ppm +0.00 phase 3.829 cs rises 29793 preamble word 29897 (lead 104, frac 5.078) status -
        29887 search_start    (pass 0 from advance 29888 = preamble word -9)
        29975 search_done found 1 h* 11 Emax 512 f0 7 on f1 6 on f2 8 on o 0
        33394 len_valid 0
      search from 29887: 64 advances 29888..29951
        E_h as searched (own pass): [208, 188, 212, 220, 448, 284, 216, 196, 128, 128, 256, 512, 256, 256, 256, 256]

In the first (code 0x025E), a search wholly in the preamble gave 512 to
hypotheses 12 to 14, around the right phase, and to hypothesis 2, ten chips
away. The tie went to hypothesis 2, and the length was read as 0. In the
second (code 0x4076, whose margin is 4 but whose far phases reach 16 per
advance), the first pass began 9 cycles ahead of the preamble, so the
right phase, hypothesis 4, summed to 448, under the threshold. Hypothesis
11, seven chips away, summed to 512 over the second pass, which lay
wholly in the preamble, and placed the fingers.

The earlier sweep at threshold 400 traced a clean 0xF72B frame lost the
second way, with a far phase of 448 (14 per advance). Such a frame is
received at 480, and 0xF72B fails the noiseless rule by a tie.

8 RTL
=====

``scripts/settings_rtl.py`` writes sweep runs as the bench's ``sf16``
case, with the model's words as the expected output, and runs the bench
binary of ``make sim`` on each, built from the RTL of release 1.3. Its
fixed list of 25 runs holds the lost frames traced above, lost frames at
SF 4 and 8 without and with noise, received runs of every code group and
gain runs at each SF. The bench matched the model in all 25, the lost
frames included, and with one expected word changed in each run
(``--corrupt``) it failed both runs tried:

.. code-block:: text

   python3 scripts/settings_rtl.py
   PASS  code16w      606    SF 16 code 0x025e, 60 words, 7 status words
   PASS  code16w      16502  SF 16 code 0x4076, 62 words, 7 status words
   PASS  code4t136r0  1      SF  4 code 0x0001, 55 words, 6 status words
   ...
   0 of 25 runs differ from the model or failed on the bench
   python3 scripts/settings_rtl.py --corrupt code16w:606 code4r0:1
   2 of 2 runs differ from the model or failed on the bench

9 Not covered
=============

* The RTL ran 25 runs of the 5,064 (section 8). The other results hold for
  the model, which the locked bench and the case bench hold the RTL to.
* One path only, chip amplitude 14 to 20, noise of σ = 2 or 5 LSB or none,
  and the loop gains only at L = 512 and the codes only at L = 32 to 48.
  Noise between 0 and 2 LSB, where the signs of small parts are only partly
  random, was not run, and neither was noise above 5 LSB.
* At SF 16, two of the 32 members of each supported class were run,
  1,520 of 24,320 codes, and of those failing the noiseless rule, a quarter.
* The noiseless rule is evaluated on a grid. A failing point between grid
  points, at a timing, phase or amplitude where a rounding changes, is not
  seen by it. Drift and carrier offset move a frame across the grid during
  a search and were run only in the random frames, not at the failing
  points.
* ``NUM_FINGERS`` = 3, capture off, the default soft shift, and one
  threshold per SF. Thresholds other than 128, 240 and 480 were not run
  in the sweep.
* The SF 4 acquisition losses of section 5 are open.

.. ============================================================================
.. settings_sweep.rst : supported spreading codes and loop gains
.. ============================================================================

=========================================================
Run settings-sweep: Supported Spreading Codes and Gains
=========================================================

1 What was run
==============

The reference model of commit afd95ab ran every case of
``scripts/settings_sweep.py`` on three processes, seed 30, in 1,310 s:

.. code-block:: text

   python3 scripts/settings_sweep.py --list /tmp/i30/final2.txt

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
so the preamble can begin at any point of a search. The sub-chip timing is
uniform over a cycle. Where a drift is given, the carrier offset is locked
to it (20 ppm of 4.48 GHz, 1.68e-4 cycles per chip), as in the bench's
``drift_pos`` and ``drift_neg``.

The code runs send six frames of L = 32 to 48 per code at chip amplitude 18
and the default gains. Frame 1 has no offset and phase 0, frame 2 a random
phase, frames 3 and 4 +20 and −20 ppm, frames 5 and 6 a random drift within
±20 ppm, frame 6 from phase 0. The frames are clean at SF 8 and 16
(thresholds 220 and 400), and noise of σ = 5 fills only the cycles ahead of
each frame, because the searcher correlates exact zeros with the code's own
chip sum and places fingers on them. At SF 4 the frames carry noise of σ = 5
(threshold 136), and clean frames (threshold 100) are a separate group. The
codes are:

* SF 4: all 16 codes, SF 8: all 256 codes.
* SF 16, supported: the 24,320 codes fall into 760 classes under cyclic
  shift and inversion, and two members of every class were drawn at random
  (1,520 codes).
* SF 16, others: the ten codes 0x48B3, 0xE59A, 0x0FE8, 0xC8CA, 0x1E61,
  0xF5B5, 0xEBE9, 0x5745, 0x3DC4 and 0x253D, and one member of every eighth
  of the other 1,308 classes (174 codes).

A class stands for its members in distribution, not bit for bit. A cyclic
shift of the code by r chips sends the chips of the unshifted code r chips
later, with the bits moved to the shifted symbol edges and the π/2
rotation turned by a multiple of 90°. The searcher tries every code phase
and derives the taps and the symbol offset from the phase it finds, and the
arrival time is uniform, so the shift changes only which of these the
receiver lands on. An inversion is a carrier phase of 180°, except for the
rounding of the quantizer and of the sign at zero.

The gain runs send one frame of L = 512 at SF 4, 8 and 16 with codes 0x8,
0x08 and 0x1308, thresholds 136, 220 and 480, noise of σ = 5 and a random
phase, at +20 and −20 ppm. The groups are listed in the following table.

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

   Sweep                             runs frames   good  lost   off   tap   tap    at
                                                               line   low  high   end
   codes SF 4, supported                8     48     48     0     0     4     9     0
   codes SF 4, others                   8     48     42     4     0     2     9     0
   codes SF 4, supported, clean         8     48     40     6     0     2    10     0
   codes SF 8, supported              224   1344   1344     0     0     3    10     0
   codes SF 8, others                  32    192    143    24     1     0    11     2
   codes SF 16, supported            1520   9120   9116     4     0     3    10     0
   codes SF 16, side lobes 8          134    804    773    27     0     3    10     0
   codes SF 16, side lobes 12          33    198    170    16     0     4    10     0
   codes SF 16, side lobes 16           7     42     19     6     1     4     9     0
   timing gains, supported            420    420    420     0     0     1    12    22
   timing gains, others               348    348    267    15    66     0    12    21
   timing gains, edge, repeated       360    360    360     0     0     1    12    11
   carrier gains, strong timing       384    384    384     0     0     1    12    27
   carrier gains, weak timing         384    384    384     0     0     1    12     7
   random gains, supported            150    150    149     1     0     2    12     1
   4020 runs in 1310 s with 3 processes, seed 30
   ...
   FAIL  SF 16 code 0x26e0                  lost 1, taps 4 to 9
   FAIL  SF 16 code 0xf72b                  lost 1, taps 3 to 9
   FAIL  SF 16 code 0x33be                  lost 1, taps 4 to 9
   FAIL  SF 16 code 0x91de                  lost 1, taps 4 to 8
   FAIL  SF  8 code 0x0008 gains 4 3 1 0    lost 1, taps 4 to 9, default gains lost 1
   0 runs raised, 5 supported runs failed

The script exits with 1 on these five runs. An earlier run of the same
script, with ``t_ki`` supported down to ``t_kp`` − 2, gave the same code
results and is the source of the figures on that diagonal below. The quick
sweep (``--quick``, 430 runs, 120 s) exits with 0.

3 Codes
=======

The frames lost per group are given in the following table.

============================ ======= ============= ==================
Group                        Codes   Codes losing  Frames lost
============================ ======= ============= ==================
SF 8, side lobes 4 or less   224     0             0 of 1,344
SF 8, side lobes 8           32      25            49 of 192
SF 16, side lobes 4 or less  1,520   4             4 of 9,120
SF 16, side lobes 8          134     27            31 of 804
SF 16, side lobes 12         33      16            28 of 198
SF 16, side lobes 16         7       7             23 of 42
============================ ======= ============= ==================

Of the ten codes above, 0xE59A, 0xC8CA, 0x1E61, 0xF5B5 and 0x253D lost one
or two frames of six, and the others none. The limit of 4 therefore cuts
the losses at SF 16 by two orders of magnitude, but not to zero. The four
frames lost with supported codes (0x26E0, 0xF72B, 0x33BE, 0x91DE) are three
from phase 0 and one from a random phase, with ``smp_cs`` 15 to 116 cycles
ahead of the preamble. One of them was traced (0xF72B, frame 1): the first
search, whose first pass began 13 cycles ahead of the preamble, placed the
fingers with Emax 448, the SFD was found and the length read as 0. The
others were not traced.

At SF 4 the eight supported codes are one class. With noise they lost no
frame, and clean they lost 8 of 48, over five of the six kinds of frame.
This comes from the clean channel at SF 4 and not from the code, and it is
open: a clean frame at phase 0 gave Emax of 128 to 150 against the
bench's threshold of 136, and at threshold 100 decoded frames still failed
their CRC.

4 Loop gains
============

The failures of the gain runs by SF and by the distance of ``t_ki`` below
``t_kp`` are given in the following table (failed runs of all runs, then
those off the line).

====== ===================== ===================== ===================== =====================
SF     t_kp ≥ 1,             t_ki = t_kp − 2       t_ki ≤ t_kp − 3       t_kp = 0
       t_ki ≥ t_kp − 1
====== ===================== ===================== ===================== =====================
4      0 of 563              1 of 204 earlier,     57 of 60, 44 off      1 of 32
                             0 of 24
8      1 of 566, search      1 of 208 earlier,     22 of 60, 21 off      0 of 32
                             search, 0 of 24
16     0 of 569              0 of 207 earlier,     0 of 60               1 of 32, 1 off
                             0 of 24
====== ===================== ===================== ===================== =====================

"Earlier" is the run with ``t_ki`` supported down to ``t_kp`` − 2, whose
edge group repeated that diagonal, and "search" marks a loss to the search
(below). Below ``t_ki`` = ``t_kp`` − 2 the timing loop rings, and most of
the failed runs lost a tap off the line. At SF 4 this held for every
``t_kp`` from 3 up (57 of 60), at SF 8 for ``t_kp`` 5 to 7 (22 of 48), and
at SF 16 it was not seen.
The diagonal ``t_ki`` = ``t_kp`` − 2 lost one SF 4 frame, (2, 0) at
amplitude 20 with a bad CRC, which the default gains receive on the same
stream, so the diagonal is left outside the supported set. At ``t_kp`` = 0
the SF 16 loop moved finger 2 to tap 13 near the end of the frame, here in
1 of 32 runs and in an exploratory check at SF 16 in 4 of 64 (at ``t_ki``
1, 3, 5 and 7). The carrier gains lost no frame over their whole range at
either timing corner.

The supported gain run that lost its frame lost it to the search, not to
the loops. Random draw 53 (SF 8, gains 4, 3, 1, 0, 4.1 ppm) placed its
fingers on noise with Emax 222 against the threshold of 220, 29 cycles
before the preamble began, and found the SFD inverted with a length of
38,153. The same stream lost the frame with the default gains and with
three other sets. The earlier run's SF 8 draw (4, 2, 7, 7) on the diagonal
was lost with the default gains as well.

In these runs the supported gains kept every tap on the line, but at SF 16
a finger reached tap 0 or its top end in 68 of 569 runs (12%). The four
chips of room that the specification, section 5.8, sets against 2.7 chips
of drift are therefore nearly used up at SF 16. At SF 4 the taps stayed at
least two chips and at SF 8 at least one chip from the ends.

5 Outside the supported set
===========================

With ``t_ki`` claimed down to ``t_kp`` − 7, the quick sweep of the gains
exits with 1:

.. code-block:: text

   python3 scripts/settings_sweep.py --quick --only gains --t-ki-slack 7
   timing gains, supported            144    144    127     7    10     1    12    12
   carrier gains, weak timing          54     54     28    12    14     0    12     4
   FAIL  SF  4 code 0x0008 gains 4 0 2 4    off line, taps 3 to 12
   FAIL  SF  4 code 0x0008 gains 7 0 2 4    off line, taps 0 to 7
   FAIL  SF  8 code 0x0008 gains 7 2 2 4    lost 1, taps 3 to 10, default gains ok
   ...
   0 runs raised, 43 supported runs failed

A run that raises in the model is printed with its traceback and also ends
the script with 1.

6 Traces of the lost frames
===========================

``scripts/settings_trace.py`` rebuilds one run of the sweep from its
sweep name and index with the same random draws, records every
hypothesis's energy at each search advance without changing the
receiver, and can change the code, the threshold or one frame's
``smp_cs`` lead. It reproduces the traced 0xF72B frame:

.. code-block:: text

   python3 scripts/settings_trace.py code16 0xf72b --frames 0
   302 search_start    (pass 0 from advance 303 = preamble word -12)
   393 search_done found 1 h* 10 Emax 448 f0 6 on f1 8 on f2 4 on o 0
   E_h as searched (own pass): [158, 210, 246, 398, 270, 270, 126, 206, 192, 192, 448, 192, 448, 320, 192, 192]

The four SF 16 losses have one cause. The placing search started 13 to
22 cycles before the preamble. At SF 16 the hypotheses 0 to 7 are summed
in the first pass and 8 to 15 in the second (specification, section
5.2), so when the true phase is one of 0 to 7 its sum takes in 9 to 21
advances ahead of the preamble and stays under the threshold (200 to
398). A phase 7 to 11 chips from the true one, summed in the second pass
wholly over the preamble, reached 412 or 448 against the threshold of
400 and placed the fingers. The SFD was then found at the right time and
the data despread at the wrong phase, which gave a length error (0xF72B,
0x33BE, 0x91DE) or a bad CRC (0x26E0).

The wrong phase scores 14 per advance on these four codes, although
their side lobes are at most 4. On 0x91DE the real part gives 16 at the
true phase and at most 4 elsewhere, but the hard-limited imaginary part,
which is not noise on a clean channel, gives 10 at both phases. The side
lobe rule bounds the real part only. Across the searches that lay wholly
in the preamble, the best phase at least two chips from the true one
scored 448 with the four codes and at most 384 with 0x1308, 0x0B3C and
0x6C2B.

The loss depends on the code and on the search timing together. The
same four frames with 0x1308, 0x0B3C or 0x6C2B were all received (0 of
12 lost), and each failing code received the other three frames. With
one frame's lead shifted by −8 to +8 cycles, the failing codes lost 0, 5,
6 and 5 of 16 frames, repeating every 4 cycles of shift, and the three
other codes 0 of 192. With the register's default threshold of 480, the
four original runs received every frame, since the next search, wholly
in the preamble, placed correctly.

The clean SF 4 losses come from the threshold. The first search ends 61
cycles after ``smp_cs`` rises and the preamble starts 129 to 173 cycles
after it, so that search sees only the noise ahead of the frame. Its
Emax of 100 to 116 passes the clean threshold of 100 and places the
fingers on noise, which gave a false SFD and a length error in 5 frames
and a bad CRC in 3. At 136 every search of the clean preamble at phase 0
gives exactly 128, under the threshold. At 120 the eight supported codes
received 48 of 48, with the largest noise Emax 116 against 128, one
sample only.

7 Not covered
=============

* The RTL and the bench were not run. The results hold for the model.
* One path only, chip amplitude 14 to 20 (18 for codes), noise of σ = 5 or
  none, and the loop gains only at L = 512 and the codes only at L = 32 to
  48.
* At SF 16, two of the 32 members of each supported class were run,
  1,520 of 24,320 codes.
* ``NUM_FINGERS`` = 3, capture off, the default soft shift, and one
  threshold per SF.
* Carrier offsets beyond 1.68e-4 cycles per chip, and drift beyond 20 ppm.
* The losses to the search in sections 3, 4 and 6 are open: at SF 16 a
  search that straddles the preamble's start with a code whose
  hard-limited imaginary part correlates at a wrong phase, at SF 8 a
  threshold near the sums of noise, and at SF 4 a clean channel with no
  threshold between noise and preamble in these runs. No rule on the code
  that bounds the imaginary part was derived or run.
* The traces of section 6 were run on single frames; the full sweep was
  not run again with other thresholds or seeds.

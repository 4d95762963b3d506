.. ============================================================================
.. settings_sweep.rst : supported spreading codes, levels and gains
.. ============================================================================

==============================================================
Run settings-sweep: Supported Spreading Codes, Levels and Gains
==============================================================

1 What was run
==============

The reference model with the SFD hunt limited to 47 symbols after a
preamble window (specification, section 2.2), in the commit after 2f21cf2
that holds this record, ran every case of ``scripts/settings_sweep.py`` on 4
processes, seed 30, in 2,323 s beside two other model processes:

.. code-block:: text

   python3 scripts/settings_sweep.py --jobs 4 --list sweep_full.txt

Each run builds its stream with ``Case`` and ``Stream`` of the case
generator, steps ``Receiver`` cycle by cycle and decodes each frame as
``run()`` does. A frame counts as received when exactly one status word
has its data start within the frame's window, and that word reports the
sent L with ``crc_ok`` and no other flag. The decoded bits are also
compared with the sent bits. The model raises when a finger's tap leaves 0
to 12 (0 to 11 for finger 0), which the script reports as off the line. A
run whose tap reached 0 or its top end without leaving is counted as at
the end. Each run's stream is seeded from its sweep name and index, so
every run repeats.

Every frame has 560 symbols of preamble. ``smp_cs`` rises 2 to 401 cycles
ahead of the frame's first chip, more than two search periods at SF 16, and
the samples ahead of the frame carry the run's noise or are 0. Where a
drift is given, the carrier offset is locked to it (20 ppm of 4.48 GHz,
1.68e-4 cycles per chip).

The code runs send six frames of L = 32 to 48 per code at a chip amplitude
drawn from 14 to 20 LSB. Frame 1 has no offset and phase 0, frame 2 a
random phase, frames 3 and 4 +20 and −20 ppm, frames 5 and 6 a random drift
within ±20 ppm, frame 6 from phase 0. The codes take the noise levels 0, 2
and 5 LSB rms in turn, and both ends of the supported thresholds (128 and
144 at SF 4, 200 and 240 at SF 8, 400 and 480 at SF 16) in turn. Each group
runs three ways:

* at a sub-chip timing uniform over a cycle,
* within 0.1 chip of half a chip from the peaks (half chip),
* with a second path of 0.2 to 0.42 of the first at a random phase and a
  delay of 1, 1.5, 2 or 3 chips (two paths).

The codes are:

* SF 4: the eight supported codes, each three times a group, 16 times
  over, and the eight others once.
* SF 8: the 224 supported codes and the 32 others.
* SF 16: two members of each of the 760 classes of supported codes under
  cyclic shift and inversion (1,520 codes; every second one in the half
  chip and two-path groups), and 174 codes outside the set with side lobes
  of 8, 12 and 16, among them the ten codes 0x48B3 to 0x253D.

The gain runs send one frame of L = 512 at SF 4, 8 and 16 with codes 0x8,
0x08 and 0x1308, thresholds 128, 240 and 480, noise of 5 LSB rms and a
random phase, at +20 and −20 ppm. The groups are listed in the following
table.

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
                              cycles per chip
============================= ======================================================== ===========

2 Results
=========

The script's table follows. A lost run lost at least one frame with every
tap on the line, and the tap columns cover the runs that stayed on it.

.. code-block:: text

   Sweep                                 runs frames   good  lost   off   tap   tap    at
                                                                   line   low  high   end
   codes SF 4, supported                  384   2304   2304     0     0     4     9     0
   codes SF 8, supported                  224   1344   1344     0     0     4     9     0
   codes SF 16, supported                1520   9120   9120     0     0     3     9     0
   codes SF 4, supported, half chip       384   2304   2304     0     0     4     9     0
   codes SF 8, supported, half chip       224   1344   1344     0     0     4     9     0
   codes SF 16, supported, half chip      760   4560   4560     0     0     3     9     0
   codes SF 4, supported, two paths       384   2304   2304     0     0     4     9     0
   codes SF 8, supported, two paths       224   1344   1344     0     0     4     9     0
   codes SF 16, supported, two paths      760   4560   4560     0     0     4    10     0
   codes SF 4, others                       8     48     39     4     0     3    11     1
   codes SF 8, others                      32    192    156    19     0     1    11     0
   codes SF 16, side lobes 8              134    804    804     0     0     4     9     0
   codes SF 16, side lobes 12              33    198    198     0     0     4     9     0
   codes SF 16, side lobes 16               7     42     24     6     1     4     9     0
   timing gains, supported                420    420    420     0     0     1    12    11
   timing gains, others                   348    348    260    24    64     0    12    20
   timing gains, edge, repeated           360    360    360     0     0     1    12    10
   carrier gains, strong timing           384    384    384     0     0     1    12    18
   carrier gains, weak timing             384    384    384     0     0     1    12     6
   random gains, supported                150    150    150     0     0     2    11     0
   7124 runs in 2323 s with 4 processes, seed 30
   every supported run received every frame with every tap on the line

The script exits with 0: all 30,882 frames of supported settings were
received. Codes outside the autocorrelation condition lost frames as
before: 9 of 48 at SF 4, 36 of 192 at SF 8, and at SF 16 none of the 1,002
frames with side lobes of 8 and 12 and 18 of 42 with side lobes of 16.

3 Codes
=======

Without noise, with silence ahead of each frame, half a chip from the
peaks and with a second path, every supported code received every frame.
The model of release 1.4 lost frame 6 of run ``code4mr15`` 14: code
0x000D, threshold 128, noise of 5 LSB rms, chip amplitude 18.6, −8.2 ppm,
and a second path of −0.38 − 0.16j at 3 chips. At SF 4 a path 3 chips after
the first also lies at the phase one chip before it, and the confirming
search made that phase h* by 2%. Finger 0 took tap 4 and the first path's
main phase no finger. With finger 0 at tap 8 and the later paths below it
(specification, section 5.2) the frame is received:

.. code-block:: text

   python3 scripts/settings_trace.py code4mr15 14 --frames 5
   frame 5: OK   L 46 ppm -8.23 phase 0.000 cs rises 9616 preamble word 9805 (lead 189, frac 0.790) status length 46 crc_ok
      search from 9849: 32 advances 9850..9881
        E_h as searched (own pass): [376, 116, 348, 368]
        rule on searched sums : h* 0 Emax 376 taps [8, 7, 6] o 0

Release 1.4's placement gave taps 4, 6 and 5 for the same sums. At SF 8 and
16 the placements are unchanged, and a second path more than h* mod 4
chips after the first takes no finger. Those frames were received on the
first path. Run record trial-14, "SF 4 placement", gives the cause in full.

The earlier version of this record ran release 1.3's hard-limited searcher.
It lost 4 of 768 SF 4 frames with noise, and without noise it supported no
SF 4 code and not the default code at SF 8 or 16.

4 Loop gains
============

The failures of the gain runs by SF and by the distance of ``t_ki`` below
``t_kp`` are given in the following table (failed runs of all runs, then
those off the line).

====== ===================== ===================== ===================== =====================
SF     t_kp ≥ 1,             t_ki = t_kp − 2       t_ki ≤ t_kp − 3       t_kp = 0
       t_ki ≥ t_kp − 1
====== ===================== ===================== ===================== =====================
4      0 of 563              2 of 24               60 of 60, 46 off      3 of 32
8      0 of 566              0 of 24               22 of 60, 17 off      0 of 32
16     0 of 569              0 of 24               0 of 60               1 of 32, 1 off
====== ===================== ===================== ===================== =====================

The supported gains received every frame. Below ``t_ki`` = ``t_kp`` − 2 the
timing loop rings at SF 4 and 8, as before. In the sweep of 121ca05 the
unsupported gains at SF 4 lost 5 runs more than on release 1.4's model (1
at ``t_ki`` ≤ ``t_kp`` − 3, 2 at ``t_kp`` − 2 and 2 at ``t_kp`` = 0). Finger
0 at tap 8 has a chip less of room above it there, but these runs were not
traced. At SF 16 a finger reached tap 0 or its top end in 45 of 569
supported runs (8%), so the four chips of room of the specification,
section 5.8, are nearly used up there.

Against the model of 121ca05, one more unsupported run failed and one
failed run moved a tap off the line. Run ``timingx20`` 0 (SF 4,
``t_kp`` = ``t_ki`` = 0, +20 ppm) lost its frame, which that model
received. Without a proportional term the timing loop left weak symbols
in the preamble, so that its last preamble window lay 60 counted symbols
before the SFD's last symbol. The SFD completed on symbol 76 of the count,
after the hunt had closed, where the model of 121ca05 took it. The track
ended on symbol 1,024, and a later track gave a length-error word.

A first version of the mend held a move back for 255 updates after a move.
Its sweep on the same runs lost 5 and moved 7 taps off the line among the
420 supported timing-gain runs, and lost 59 of 384 frames in the carrier
runs at ``t_kp`` = 1 (run record trial-13, "Timing moves").

5 On the RTL
============

``scripts/settings_rtl.py`` writes a sweep run as the bench's ``sf16`` case
and runs it on the bench binary of ``make sim``. On the RTL with the SFD
hunt limit, 22 runs at every SF, with and without noise, at half a chip,
with a second path and with gains matched the model's words, and so did
``code4mr15`` 14, ``code4mr0`` 3 and ``timingx20`` 0, whose frame is lost
(a length-error word alone). The script's pool was held to one process:

.. code-block:: text

   python3 scripts/settings_rtl.py
   python3 scripts/settings_rtl.py timingx20:0 code4mr15:14 code4mr0:3

6 What was not run
==================

* Noise between 0 and 2 LSB rms, other chip pulses than the raised cosine
  of roll-off 0.5, and second paths at other delays.
* Frames of other lengths than 32 to 48 bytes in the code groups.
* The rate at which noise alone passes the threshold, which was estimated
  in the design review record, finding J2, and not run here.

.. ============================================================================
.. interface.rst : BBRX ports, packets and outcomes
.. ============================================================================

==================================
BBRX Baseband Receiver: Interface
==================================

1 Ports
=======

The block's ports are listed in the following table. Every input is sampled
and every output is driven on the rising edge of the clock given.

================= ===== ====== ========== =========================================================
Port              Dir   Width  Clock      Function
================= ===== ====== ========== =========================================================
``clk_core``      in    1      -          core clock, 7.52 ns
``rst_core_n``    in    1      async      core reset, active low
``smp_data``      in    96     clk_core   eight complex samples, 6-bit I and Q each
``smp_valid``     in    1      clk_core   ``smp_data`` holds a sample word
``smp_cs``        in    1      clk_core   carrier sense of the front end
``clk_mac``       in    1      -          MAC clock, 10.0 ns
``rst_mac_n``     in    1      async      MAC reset, active low
``dout_tdata``    out   32     clk_mac    payload, capture or status word
``dout_tvalid``   out   1      clk_mac    AXI4-Stream valid
``dout_tready``   in    1      clk_mac    AXI4-Stream ready
``dout_tlast``    out   1      clk_mac    last word of a frame (the status word)
``dout_tuser``    out   1      clk_mac    the word is a status word
``cfg_tdata``     in    32     clk_mac    configuration packet word
``cfg_tvalid``    in    1      clk_mac    AXI4-Stream valid
``cfg_tready``    out   1      clk_mac    AXI4-Stream ready
``cfg_tlast``     in    1      clk_mac    last word of a packet
``scan_en``       in    1      -          scan shift enable
``test_mode``     in    1      -          test mode, bypasses the reset synchronizers
``scan_in``       in    8      both       scan chain inputs
``scan_out``      out   8      both       scan chain outputs
================= ===== ====== ========== =========================================================

Sample k of a word (0 earliest) is ``smp_data[12k+5:12k]`` for I and
``smp_data[12k+11:12k+6]`` for Q. Both streams follow AXI4-Stream: a word
moves in a cycle with valid and ready both high, and a word that is presented
stays unchanged until it moves. ``scan_out`` is low in functional mode.

2 Output stream
===============

Each frame leaves as its payload words (or capture words), then one status
word with ``dout_tuser`` and ``dout_tlast`` high. ``dout_tuser`` and
``dout_tlast`` are low on every other word. Outside capture mode, a frame
with a length error is a status word alone, and so is the core-reset word,
0x0008_0000. Its ``dropped`` field is 0, and drops not yet reported are lost
with the core reset.

3 Configuration packet
======================

A packet is three words, the last with ``cfg_tlast`` high. A packet with
``cfg_tlast`` on another word, or without it on the third, is discarded
through its ``cfg_tlast``. The fields are listed in the following table.
Reserved bits are ignored.

====== ======== ================== ========= =================================================
Word   Bits     Field              Default   Meaning
====== ======== ================== ========= =================================================
0      1:0      ``sf_sel``         2         spreading factor 4, 8, 16 for 0, 1, 2; 3 is out of range
0      2        ``capture``        0         soft decisions in place of payload
0      31:16    ``code``           0x1308    spreading code, bit i for chip i
1      2:0      ``t_kp``           3         timing loop proportional shift, supported from 1 to 7
1      6:4      ``t_ki``           4         timing loop integral shift, supported from ``t_kp`` − 1 to 7
1      10:8     ``c_kp``           2         carrier loop proportional shift, supported from 0 to 7
1      14:12    ``c_ki``           4         carrier loop integral shift, supported from 0 to 7
1      19:16    ``soft_shift``     8         combiner scale S, 6 to 13; others are out of range
2      16:0     ``threshold``      480       least 2·Emax / 3 of a search that finds a path, supported values below
====== ======== ================== ========= =================================================

A set with a field out of range is discarded whole. Any other set is pending
in the core from the fifth ``clk_core`` cycle after the one that holds its
last beat (specification, section 8). The reset values are the defaults.
``cfg_tready`` comes straight from a register. It is low from the last word
of a packet until the core has copied it, during a MAC reset, and from the
third ``clk_mac`` edge after ``rst_core_n`` falls until the core has left
reset, because the MAC side sees ``rst_core_n`` through two flops and then
clears the register. A beat can still be taken at the first three edges, and
a core reset discards every set that it has not applied, among them a packet
completed at those edges.

The searcher sums levels of the chip parts (specification, section 5.2).
The codes and thresholds below are supported for a chip amplitude of 14 to
20 LSB and noise of up to 5 LSB rms on each part, none included, at any
sub-chip timing and carrier phase, with a second path of up to 0.42 of the
first at 1 to 3 chips, and with ``smp_cs`` rising any number of cycles ahead
of a frame. The model's chip pulse, a raised cosine of roll-off 0.5, is the
only one that was run.

A code is supported when its periodic autocorrelation over SF chips,
R(s) = Σ over i = 0 … SF − 1 of cᵢ·c[(i + s) mod SF], with
cᵢ = 1 − 2·``code[i]``, stays below SF and at most 4 in magnitude at every
shift s = 1 to SF − 1. The magnitude counts because the searcher's energies
do not see the sign. At SF 4 the condition leaves R(s) = 0. It holds for 224
of the 256 codes at SF 8, for 24,320 of the 65,536 codes at SF 16 and for the
default code at every SF. A code whose chips repeat within a symbol, such as
0x312A at SF 4 (period two chips), fails it and has no unique code phase.

The supported thresholds are 128 to 144 at SF 4, 200 to 240 at SF 8 and 400
to 480 at SF 16, where the reset value lies. The upper ends stay below the
sums of a preamble at 14 LSB sampled half a chip from its peaks. Noise of
5 LSB rms alone reaches the lower ends in about 1.5 of 100,000 searches at
SF 4 and 1 of 100,000 at SF 8 (an estimate on a copy of the searcher). A
placement on noise needs two such searches in a row, and its track ends on
symbol 1,024. In the model's settings sweep (run record settings-sweep) the
supported codes received every frame at every SF at both ends of these
ranges, with noise of 0, 2 and 5 LSB rms, at random sub-chip timing, within
0.1 chip of half a chip and with a second path. At SF 8 and 16 a second
path more than h* mod 4 chips after the first takes no finger
(specification, section 5.2), and those frames were received on the first
path.

Between bursts the samples may be 0, now and then ±1, or noise of up to
5 LSB rms. A burst that brings no frame holds the track for 1,024 symbols
after its preamble at most, and the receiver then searches again. The SFD
is hunted only in the 47 symbols after the burst's last preamble window
(specification, section 2.2). A false SFD there gives a length-error status
word, or, with a length of 32 to 512, a false frame that holds the receiver
in data for up to 8,300 symbols and can lose the frame behind it. The model
was run on 6,000 such bursts at SF 4, 8 and 16 with the default code,
thresholds of 136, 220 and 480, a chip amplitude of 14 to 20 LSB, noise of
0 to 5 LSB rms on every sample, up to ±15 ppm and a random carrier offset,
and ``smp_cs`` high throughout. Each burst was a 560-symbol preamble, alone
or followed by 16 symbols three bits from the SFD and the coded stream of a
frame of L = 32 to 64, and 1,100 symbols of noise alone followed it. The
results are listed in the following table.

=================================== ======= ================= ============
Burst                               Bursts  Length-error word False frame
=================================== ======= ================= ============
Preamble alone                      3,000   427 (14.2%)       0
Preamble, 16 symbols, coded stream  3,000   179 (6.0%)        0
=================================== ======= ================= ============

After a preamble alone every false SFD read length 0. The lengths read
from coded streams were spread over all 16 bits, so about one such burst
in 2,300 is expected to give a false frame (6.0% times 481 of 65,536
lengths).

Other codes and thresholds, and loop gains outside the ranges in the table,
are not supported. With such gains the timing loop can move a finger's tap
off the delay line (specification, section 5.8) or lose the frame.

4 Status word
=============

The status word closes each frame. Its fields are listed in the following
table.

======== =================== ======================================================================
Bits     Field               Meaning
======== =================== ======================================================================
15:0     ``length``          received length L in bytes (0 in the core-reset word)
16       ``crc_ok``          the CRC matched
17       ``length_error``    L was outside 32 to 512
18       ``overflow``        the buffer filled and the frame was cut
19       ``core_reset``      the core was reset; unread words were discarded
20       ``carrier_loss``    the frame's decoded bits ended before bit 54 + 8·L
23:21    reserved            0
31:24    ``dropped``         frames dropped since the last status word, saturating at 255
======== =================== ======================================================================

5 Outcomes where requests meet
==============================

The outcomes where two events can meet on one resource are listed in the
following table.

============================================ ==========================================================================
Case                                         Outcome
============================================ ==========================================================================
Packet during a frame's data                 copied and checked at once; applied after the frame's data, before the
                                             next search
Packet during search or track                applied at once; the search restarts with the new settings
Second packet while one is pending           the later set replaces the pending one
Packet with a field out of range             discarded; the configuration in force is kept
Buffer holds fewer than two free words at a  the frame is dropped whole and counted
frame's first decoded bit (first coded
symbol in capture mode)
Buffer reaches its last free word            the frame is closed with ``overflow``; its remaining bits are dropped
Length outside 32 to 512                     a status word with ``length_error``; the receiver searches again
CRC mismatch                                 payload and a status word with ``crc_ok`` low
``smp_cs`` falls in data                     the line is drained; a frame still short after 24 cycles ends there
                                             (``carrier_loss`` as in section 4) and the receiver goes to idle
``smp_cs`` falls in search or track          the receiver goes to idle; nothing is written
SFD within 400 cycles of a frame end         ignored, and no SFD is taken before the next preamble, so the frame behind
                                             it is lost (specification, section 2.2)
``rst_core_n`` alone                         see the specification, section 9.2
``rst_mac_n`` alone                          see the specification, section 9.2
Both resets: ``rst_mac_n`` falls before      both domains restart; no status word. A MAC reset that comes later may
``rst_core_n``, or within three ``clk_mac``  follow the core-reset word
cycles after it
Access in the first cycle after a reset      ``cfg_tready`` is low until the handshake logic has left reset, so the
                                             word waits; samples are taken, in idle, from the cycle after the second
                                             rising edge of ``clk_core`` after ``rst_core_n`` rises
============================================ ==========================================================================

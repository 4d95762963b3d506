.. ============================================================================
.. spec.rst : BBRX block specification
.. ============================================================================

=====================================
BBRX Baseband Receiver: Specification
=====================================

1 Design
========

BBRX is the DSSS π/2-BPSK baseband receiver of a 4.48 GHz touch-transfer
transceiver, built as one hard macro on IHP SG13G2. Each cycle of
``clk_core`` (133 MHz, 7.52 ns) it takes eight complex samples, two per chip,
from the ADC, which is a 532 Mcps chip stream. A linear interpolator and a
carrier derotator feed a rake receiver with a preamble searcher and
``NUM_FINGERS`` fingers. The combined soft decisions go to a rate-1/2,
constraint-length-7 Viterbi decoder, and the decoded payload is checked with
CRC-32 and handed to the MAC over AXI4-Stream on ``clk_mac`` (100 MHz,
asynchronous). Configuration arrives in-band on a second AXI4-Stream from the
MAC.

At spreading factor 4 the receiver despreads one symbol per cycle, which is
66.5 Mb/s of decoded data. All arithmetic is two's complement. Results are
bit-exact against the reference model in ``model/bbrx_model.py``.

The block is implemented flat as one level, ``bbrx``. The units and their
modules are listed in the following table.

==================== ================================================================ ==========================
Unit                 Modules                                                          Instance
==================== ================================================================ ==========================
Timing interpolator  ``interp``, ``timing_loop``                                      ``u_fe``
Carrier derotator    ``derot``, ``nco``, ``carrier_loop``                             ``u_fe``
Rake                 ``delay_line``, ``searcher``, ``finger``, ``early_late``,        ``u_rake``
                     ``combiner``, ``phase_det``
Viterbi decoder      ``vit_fifo``, ``vit_bmu``, ``vit_acs``, ``acs_unit``,            ``u_vit``
                     ``vit_traceback``
Output stage         ``crc32``, ``out_pack``, ``out_buffer``, ``dout_axis``           ``u_out``
Control, config      ``rx_ctrl``, ``cfg_rx``, ``cfg_regs``                            ``u_ctrl``, ``u_cfg_rx``,
                                                                                      ``u_cfg_regs``
Wrappers             ``surv_ram``, ``out_ram``, ``clock_gate``, ``sync_2ff``,
                     ``reset_sync``
==================== ================================================================ ==========================

The unit tops ``front_end``, ``rake``, ``viterbi`` and ``out_stage`` only
connect their modules. ``NUM_FINGERS`` is a parameter of ``bbrx`` (range 3 to
5). Its value is set in section 14 from the first synthesis.

2 Operation
===========

2.1 Frame format
----------------

A frame is a preamble, a 16-symbol start-of-frame delimiter (SFD) and one
coded stream, all at one spreading factor SF (4, 8 or 16). A symbol carries
one bit b as the value 1 − 2b. Each symbol is spread by the configured code,
where chip i of every symbol (i = 0 to SF − 1) is multiplied by
1 − 2·``code[i]``. Chip n of the frame is then rotated by jⁿ (π/2-BPSK).

=============== ============================================================
Field           Content
=============== ============================================================
Preamble        at least 512 symbols of bit 0
SFD             16 symbols, the bits of 0x0F59 from bit 15 to bit 0
Coded stream    the convolutional code of the bits below, two symbols a bit
=============== ============================================================

The bits under the code are sent in this order:

=============== =========== ==================================================
Field           Bits        Order
=============== =========== ==================================================
Length          16          payload length L in bytes, bit 0 first
Payload         8·L         byte 0 first, each byte bit 0 first
CRC             32          CRC-32 of length and payload, bit 0 first
Tail            6           zero
=============== =========== ==================================================

A frame therefore has 54 + 8·L trellis steps and 108 + 16·L coded symbols.
L must lie between 32 and 512. The CRC is the IEEE 802.3 CRC-32 (reflected
polynomial 0xEDB88320, initial value 0xFFFFFFFF, final inversion) over the two
length bytes and the payload, each byte taken bit 0 first.

The encoder is the rate-1/2 code with generators 171 and 133 (octal). The
encoder state s holds the last six input bits, the newest in bit 5. For input
bit b the register r = (b << 6) | s gives the two coded bits
``parity(r & 0o171)`` and ``parity(r & 0o133)``, sent in that order, and the
next state is (b << 5) | (s >> 1). The encoder starts in state 0.

2.2 Receiver states
-------------------

The receiver control ``rx_ctrl`` has the states idle, search, track and data.
The decoder flushes the end of a frame on its own (section 6.2) while the
receiver searches and tracks again. After a bad length the rest of the frame
is still on the air and no preamble comes ahead of the next SFD, so the
receiver also waits in idle for 256 cycles.

======== ===================================================================== =================================================
State    Action                                                                Leaves for
======== ===================================================================== =================================================
idle     armed, waiting for ``smp_cs``; searcher and fingers stopped           search when ``smp_cs`` is high
search   searcher runs its passes, then places the fingers                     track when two searches in a row find a path,
                                                                               search again if not, idle when ``smp_cs`` falls
track    fingers, channel estimates and both loops run; SFD is hunted          data on the SFD, search on symbol 1,024 of the
                                                                               track count, idle when ``smp_cs`` falls
data     soft decisions go to the decoder and, in capture mode, to the         search at the frame's end, idle on a bad length
         output stage                                                          or after a carrier loss
======== ===================================================================== =================================================

A configuration set is pending five cycles after its packet's last beat
(section 8), and a pending set is applied at the next entry to search
(section 2.3). In idle it waits for ``smp_cs``. In search and track it
restarts the search with the new settings at once. In data it waits for the
end of the frame, and is applied before the next search starts. Each entry
to search clears both loops (section 5.9), the quarter-turn index and the
searcher's sums.

In track, each combined symbol's hard decision (1 when Re Z < 0) is shifted
into a 16-bit register, newest in bit 0. A track symbol is strong when Re Z
lies outside −64 to 63. From the sixteenth symbol of track onwards, a
symbol that completes no SFD, leaves the register at 0x0000 or 0xFFFF
(sixteen equal decisions, the preamble in either polarity) and is the
sixteenth strong symbol in a row is a preamble window. It sets the track
count back to 16, so the receiver tracks a preamble of any length. A
preamble at the supported amplitudes gives strong symbols once the channel
estimates have settled, while silence and noise of up to 5 LSB rms alone
give weak ones, so they do not hold the count. Without the SFD, the
receiver returns to search on symbol 1,024 of this count.

The SFD is hunted from the symbol after the track's first preamble window up
to symbol 63 of the count, that is, within 47 symbols of the last window. It
is found when the register differs from 0x0F59 in at most two bits, and
found inverted when it differs from 0x0F59 ^ 0xFFFF in at most two bits. An
inverted SFD sets the flip flag, which negates every soft decision of the
frame (−(−8) saturates to 7). The symbol after the SFD's last symbol is the
frame's first coded symbol. The SFD begins with four symbols of the
preamble's value, so with correct decisions its last preamble window is its
fourth symbol, and it completes on symbol 28 of the count. If weak symbols
late in the preamble leave the last window more than 47 symbols before the
SFD's last symbol, the SFD is missed. A track that has made no window, on
noise or on the coded stream of a burst whose own SFD was missed, takes no
SFD, and neither does the rest of a coded stream once the hunt has closed.

An SFD found within 400 cycles of a frame end is ignored, so that the next
frame's first coded symbol cannot reach the decoder or the output stage before
the last frame's status word is written (section 6.2). Such an SFD is an
ordinary track symbol for the count, and no SFD is taken after it until the
next preamble window, because the ignored frame's coded data follows it.

In data, ``rx_ctrl`` counts coded symbols. Once the output stage reports the
length L (section 7), the frame ends with coded symbol 108 + 16·L. A length
outside 32 to 512 ends the frame at once. Either way, a frame always ends
after an even number of symbols: an odd count is completed with one erasure
(soft value 0). Because a frame can end between two symbols, ``rx_ctrl``
holds each coded symbol until the next one arrives or the frame ends, and the
symbol or erasure that leaves last carries ``dsym_last``.

When ``smp_cs`` is low in data, the input register injects a zero sample
word, marked valid, in each of the next six cycles in which ``smp_valid`` is
low. This drains the delay line and fingers of the last symbols, since a
front end may lower ``smp_valid`` and ``smp_cs`` right after the last chip.
If the frame has not ended 24 cycles after ``smp_cs`` was first seen low, it
ends there as a carrier loss and the receiver goes to idle.

2.3 Control timing
------------------

``rx_ctrl`` registers ``smp_cs`` in every cycle, so the value on the port in
cycle t is seen in cycle t + 1. The state is a register, and each transition
below takes effect at the end of the cycle named.

* Entry to search: in the last cycle of the old state, a pending set is
  applied (``cfg_apply``), so the new fields hold from the next cycle. The
  first cycle of search carries ``search_start`` and ``loop_clear``. This
  holds for every entry: from idle when ``smp_cs`` is seen high, after a
  search without a path or one whose search before it found none (from the
  cycle of ``search_done``), on a pending set
  in search or track, on symbol 1,024 of the track count without the SFD
  (from the cycle of that symbol), at the end of a frame (from the cycle of
  its last symbol), and 256 cycles after a bad length (from cycle b + 256,
  where b is the cycle in which the length is reported, if ``smp_cs`` is
  seen high then, else when it is).
* Entry to idle: in search or track, the cycle in which ``smp_cs`` is seen
  low, and in data the cycle in which a bad length is reported. The first
  cycle of idle carries ``rake_stop``.
* In search and track, ``smp_cs`` seen low takes precedence over a pending
  set, and a pending set over ``search_done`` and the SFD.
* Track starts after the cycle of ``search_done`` of a search that found a
  path after a search that found one. A flag set at each entry to search
  from a search that found a path, and cleared at every other change of
  state, tells the second search from the first. Its
  symbols are counted from 1, and the preamble window check begins with
  symbol 16. The SFD check begins with the symbol after the track's first
  window and ends with symbol 63 of the count. The SFD takes precedence
  over the restart of the count to 16, and the restart over the return to
  search.
* Flush: a frame end in cycle e loads a 9-bit counter with 399. An SFD
  found in cycles e + 1 to e + 399 is ignored, and one found from cycle
  e + 400 on is taken. The frame end is the cycle of the last coded symbol
  for an end by count, the cycle in which a bad length is reported, or
  cycle D + 24 for a carrier loss. A core reset clears the counter.
* Data starts after the cycle of the symbol that completes the SFD.
* Drain: the cycle in data in which ``smp_cs`` is first seen low is cycle D.
  From D + 1, ``drain`` is high until six zero words have been injected,
  whatever the state by then. If
  the frame has not ended by cycle D + 24, it ends there as a carrier loss,
  and idle follows.
* ``loop_enable`` is high in track and data, read from the state register.

The searcher clears its sums and k at the end of the cycle with
``search_start``. The placement and ``search_done`` fall in the same cycle,
24 cycles after the last line advance of the last pass. Both ``search_start``
and ``rake_stop`` turn the fingers off at the end of their cycle. A symbol
already complete by then still leaves the pipeline, and ``rx_ctrl`` ignores
symbols outside track and data.

3 Sample input and interpolation
=================================

3.1 Sample bus
--------------

Sample k of a cycle (k = 0 to 7, 0 earliest) is ``smp_data[12k+5:12k]`` (I)
and ``smp_data[12k+11:12k+6]`` (Q), 6-bit signed. The samples form the
stream s[m], m = 8t + k, of half-chip samples, counted over valid cycles t
only. The input register loads the bus in every cycle with ``smp_valid``
high, and holds otherwise.

3.2 Interpolator
----------------

The timing phase τ is 6 bits: h = τ[5] and μ = τ[4:0]. The interpolator
produces, for lane c = 0 to 3 of valid cycle t, the on-time sample y and the
mid-chip sample z of receiver chip n = 4t + c:

* y[n] = lerp(s[8t + 2c + h − 2], s[8t + 2c + h − 1], μ)
* z[n] = lerp(s[8t + 2c + h − 1], s[8t + 2c + h], μ)
* lerp(a, b, μ) = a + ((μ·(b − a) + 16) >> 5)

where >> is an arithmetic shift. The samples with negative index within the
cycle are the last two of the previous valid cycle (zero after reset). The
result always fits 6 bits signed. τ is taken from the timing loop's fraction
register (section 5.9) in the cycle in which the input register holds the
samples.

4 Carrier derotation
====================

The derotator removes the π/2 rotation from both lanes and the NCO phase
from the on-time lane.

* π/2: a chip value v of receiver chip n becomes v·j^(−(n + q)) mod 4, where
  q is the 2-bit quarter-turn index. The mid-chip sample z[n] is rotated by
  the same power as chip n. Multiplying by −j maps (I, Q) to (Q, −I); −32
  negated stays 6 bits only as +32, so the rotated samples are 7 bits signed.
* NCO: the on-time sample u = (uI, uQ) after the π/2 step is multiplied by
  e^(−jθ), where θ is the 6-bit index θ[15:10] of a 16-bit phase, with
  S[i] = floor(127·sin(2πi/64) + 0.5) and C[i] = S[(i + 16) mod 64]:

  - oI = sat7((uI·C + uQ·S + 64) >> 7)
  - oQ = sat7((uQ·C − uI·S + 64) >> 7)

  where sat7 saturates to −64 to 63. This is round half up.

The mid-chip samples leave the derotator as 7-bit signed values after the
π/2 step alone. The on-time chip of lane c uses the phase
θc = acc + c·inc (16 bits, wrapping), where acc and inc are the NCO
registers of section 5.9 in the cycle in which the derotator's first stage
reads the lane.

The derotator forms the two sums in its first stage with the π/2 step
folded into the table index, because S[i + 32] = −S[i] for every entry, so
that a quarter turn only swaps and negates C and S. Only bits 13 to 6 of
each sum are registered, since bits 5 to 0 never reach the rounded value.
The mid-chip lanes are registered as they arrive and take their π/2 step in
the second stage.

5 Rake
======

5.1 Delay line
--------------

The delay line holds the last 16 derotated on-time chips and the last 16
mid-chip samples, in four rows of four chips. Each valid cycle from the
derotator writes one row, in turn, so a row is loaded once in four cycles.
The chip age a counts back from the newest chip (a = 0) in the line. After a
row write the four new chips have ages 3, 2, 1, 0 for lanes 0 to 3. A line
advance is a cycle that follows a row write. Every reader below evaluates
once per line advance, on the line's content in that cycle, and the chunk
counter k advances by one (modulo SF/4) after each line advance. k is cleared
on entry to search.

The code value of index i is cᵢ = 1 − 2·``code[i]``.

5.2 Searcher
------------

The searcher has eight correlators. Each part v of an on-time chip enters
as a 4-bit level λ(v) = sat4((v + 2) >> 2), −8 to 7. For hypothesis h
(0 ≤ h < SF), the correlation at a line advance with chunk counter k is

  C_h = Σ over i = 0 … SF−1 of c[(i + h + 4k) mod SF] · λ(x(age SF − 1 − i))

taken separately on the real and imaginary parts, and its energy is
\|Re C_h\| + \|Im C_h\| (9 bits, at most 256). A pass adds this energy, for
eight hypotheses h = 8p + j (j = 0 to 7, only h < SF), over 32 line advances
into 14-bit sums E_h. SF 4 and 8 take one pass (p = 0), and SF 16 two
(p = 0, then p = 1). A pass starts at the first line advance after the cycle
of ``search_start`` or after the previous pass. Its first SF/4 − 1 line
advances are not added, and the 32 after them are.

While a row stays in the line, k and the row's age step together, so each
correlator gives the row's chips the same code values for the whole pass.
The RTL therefore forms each row's sum once, when the row is the newest, and
keeps it for as long as the row is in the window. The line advances that a
pass does not add load the sums of the window's older rows.

The levels follow the chip amplitude, so a silent line sums to 0, a weaker
path sums less than a stronger one, and a band-limited chip pulse adds only
its small overlap with the neighbouring chips. The threshold is compared
with 2·Emax / 3, so that the supported thresholds lie between the sums of
noise and those of a weak preamble sampled half a chip from its peaks
(interface specification, section 3).

The placement follows the last pass:

1. h* is the hypothesis with the largest E_h (the lowest h on a tie), and
   Emax its sum. If 2·Emax is below three times the configured threshold,
   the search has found no path.
2. Finger 0's tap is d0 = 4 + (h* mod 4), or 8 when h* mod 4 = 0 at SF 4.
3. Every other hypothesis h is a candidate with δ = (h* − h) mod SF
   (0 < δ < SF), a path δ chips after h*, and tap d0 − δ. Where that tap
   lies below 4, the candidate takes tap d0 − δ + SF, a path SF − δ chips
   before h*. It qualifies when 4·E_h ≥ Emax and its tap is at most 8.
4. Fingers 1 to NUM_FINGERS − 1 take the qualifying candidates in order of
   falling E_h (the lowest h on a tie). Fingers left over are off.
5. The symbol offset is o = ((h* − d0 − 4) / 4) mod (SF/4), which is
   (floor(h*/4) − 2) mod (SF/4) at SF 8 and 16, and 0 at SF 4.

A second path arrives after the first, so the taps below finger 0 are kept
for later paths. A tap SF chips away reads the same hypothesis one symbol
apart, and at SF 4 taps 4 and 8 therefore compete for one hypothesis, which
the lower tap takes. At SF 4 a path 3 chips after the first also lies at
the phase one chip before it. When noise makes that phase h*, finger 0 at
tap 8 (h* mod 4 = 0) leaves the taps below it to the first path, and the
timing loop later moves the fingers a chip down together. A path δ chips
after h* has a tap only when d0 ≥ 4 + δ. At SF 8 and 16 finger 0 keeps the
room of section 5.8, so a path more than h* mod 4 chips after h* takes no
finger there.

A search that finds a path places the fingers only when the search before
it also found one (section 2.2), and otherwise the search starts again. At
SF 16 the two passes see different stretches of the signal, and a search
whose first pass lies ahead of the preamble can find a far phase on its side
lobes in the second pass. The search after it lies inside the preamble.

The placement takes effect 24 cycles after the last line advance of the last
pass, whatever the implementation needs. The fingers are on from the cycle
after ``search_done``, and each starts at the first line advance from then on
whose chunk j = (k + o) mod (SF/4) is 0. A ``search_start`` cancels a
placement that falls in its own cycle.

5.3 Fingers
-----------

A finger with tap d reads the four chips of ages d + 3, d + 2, d + 1, d (slots
0 to 3, oldest first) at each line advance, and multiplies slot i by
c[4j + i], where j is the chunk above. Over the SF/4 line advances of a symbol
it sums these into y (11 bits signed per component). After the chunk
j = SF/4 − 1 the symbol is complete, and y is scaled to 8 bits:

  y8 = sat8((y + 2^(s−1)) >> s), with s = 1, 2 and 3 at SF 4, 8 and 16.

5.4 Channel estimate and combiner
---------------------------------

Each finger f keeps a channel estimate H_f (12 bits signed per component,
cleared at placement), with h_f = H_f >> 4. For each symbol:

* p_f = conj(h_f)·y8_f, that is Re = hI·yI + hQ·yQ and Im = hI·yQ − hQ·yI,
  with h_f as it stood before this symbol's update.
* Z = Σ p_f over the fingers that are on (20 bits signed per component).
* soft = sat4((Re Z + 2^(S−1)) >> S), where S is the configured soft shift;
  sat4 saturates to −8 to 7.
* The decision is d = −1 when Re Z < 0 and +1 otherwise.
* H_f ← sat12(H_f + d·y8_f − (H_f >> 4)), per component.

At SF 4 a symbol can follow in the next cycle, so the product, the sum over
the fingers, the decision and the update of H share one cycle. The RTL holds
H_f as the two values that the previous decision can give it, and the
combiner forms Re Z for both in two carry-save trees. The previous decision
then only selects one of the two signs. The decision is held until the next
symbol, so between symbols the same select gives the chosen H_f.

5.5 Early-late pair
-------------------

Finger 0 also despreads the mid-chip lane. Its late sum L uses the mid-chip
samples of ages d + 3 … d (as the on-time slots) and its early sum E those of
ages d + 4 … d + 1, with the same code values. Over the symbol:

* eL = \|Re L\| + \|Im L\|, eE = \|Re E\| + \|Im E\| (11 bits unsigned),
* err = eE − eL (12 bits signed).

err > 0 means that the on-time sample is late.

5.6 Phase detector
------------------

e = sat8(Re Z < 0 ? −r : r), with r = (Im Z + 2^(S−1)) >> S and the soft
shift S. The rounding keeps the detector free of bias, which the carrier
integrator would otherwise turn into a standing frequency error.

5.7 Loop filters
----------------

Both loops update only in track and data, once per symbol: an ``err`` or ``e``
is taken only in a cycle with ``loop_enable`` high, and stages already loaded
complete. All shifts are arithmetic. The configured gains are shift counts
(section 8).

Timing loop, from err:

* tint ← sat16(tint + ((err << 4) >> t_ki))
* step = sat16(((err << 6) >> t_kp) + (tint >> 4)), with the updated tint
* τacc ← τacc − step, an 18-bit register, with a whole-chip move as below
* τ = bits 15:10 of τacc limited to 0 to 65,535

The left shifts set the loop gain, because err is only about 150 per chip
of timing error at SF 4 (600 at SF 16, chip amplitude 18) while one chip is
65,536 in τacc. τacc may run up to 8,192, an eighth of a chip, past either
end of the chip. A result of 73,728 or more is a forward whole-chip move and
one below −8,192 a backward move, and 65,536 is taken off or added. A loop
at rest near the wrap point would otherwise move the line back and forth on
its error noise, and each move spoils one symbol and that symbol's err,
which drives the next move. With the margin, a move back needs a quarter of
a chip of travel, and the sampling point lies at most an eighth of a chip
from τacc.

Carrier loop, from e:

* cint ← sat16(cint + ((e << 4) >> c_ki))
* kick = (e << 8) >> c_kp (16 bits)
* inc ← cint >> 4 (12 bits signed), with the updated cint
* acc ← acc + 4·inc + kick (wrapping), on the update; in every other cycle
  in which the derotator's first stage takes a valid row, acc ← acc + 4·inc.

On entry to search, tint, τacc, cint, inc, acc and q are cleared, together
with both loops' pipeline stages and a move that the interpolator has not yet
taken. A row interpolated before the clear keeps the q that it was
interpolated with.

5.8 Whole-chip moves
--------------------

A forward move means the interpolator has sampled one chip twice, and a
backward move that it has skipped one. The quarter-turn index q steps by −1 on
a forward move and by +1 on a backward move (modulo 4), together with τacc.
The interpolator takes q with τ, so the first cycle interpolated with the new
τ is the first with the new q. That cycle's row carries the move with it
through the derotator into the delay line, so its lane 0 chip is the first
chip derotated with the new index. Every finger changes its tap by −1
on a forward move and +1 on a backward move. It reads with the new tap from
the first line advance at which its window, with the old tap, would hold that
chip (its newest slot has age d ≤ 3 + 4·m, m line advances after the row
write, m = 0 for the first line advance after it). Two moves close together
apply in order, each to the tap that the move before it left. The chunk
counter is not affected. The four chips of room at both ends of a tap range 4
to 8 absorb the longest frame's drift, 2.7 chips at 20 ppm. Finger 0 at tap
8 (SF 4 only) has three chips of room against a drift of at most 0.7 chips
at SF 4. A tap outside 0 to 12 (0 to 11 for finger 0, whose early sum reads
one chip older) is not supported. Timing loop gains outside the supported
ranges (interface specification, section 3) can move a tap outside it.

5.9 Pipeline schedule
---------------------

Cycle t is the cycle in which a sample word is on ``smp_data`` with
``smp_valid`` high. The registers below hold its results in the cycle given,
when every cycle is valid. In a cycle with ``smp_valid`` low and no drain
word, the stages from the input register to the row write load nothing and
hold, and a valid word still reaches each of them in the cycle given. The
stages after a line advance keep the latencies of the table, counted from that
line advance. Both loop budgets are counted from the last chip of a symbol
that reaches the oldest slot of the largest tap, 12.

=============================================== ======= =========== ===========
Register                                        Cycle   Carrier     Timing
=============================================== ======= =========== ===========
Input register                                  t+1     1           1
Interpolator product                            t+2
Interpolator output y, z                        t+3     3           3
Derotator NCO sums                              t+4
Derotator output, row write                     t+5     5           5
Finger window read (tap 12: age 12 to 15)       t+9     9           9
Despread sum y, finger window register          t+10    10          10
MRC product / early and late sums' energies     t+12    12          12
Z, soft decision / err                          t+13    13          13
Phase detector e                                t+14    14
Loop filter first stage (cint, kick / tint)     t+15    15          14
Loop filter second stage (inc / step)           t+16    16          15
NCO acc / fraction register τacc                t+17    17          16
Limit                                                   20          18
=============================================== ======= =========== ===========

The timing loop's first stage registers tint and err >> t_kp in t+14, its
second stage the step in t+15, and τacc holds the new value in t+16, so the
sample word of cycle t + 15 is the first interpolated with it. The carrier
loop's first stage registers cint and kick in t+15, its second stage inc and
kick in t+16, and acc holds the new phase in t+17, so the derotator's first
stage uses it for the word of cycle t + 14. The reference model carries these
latencies cycle by cycle.

Clock-gate enables and isolation controls come from registered valid bits of
the stage ahead, never from a loop's own logic, so they add no cycles.

6 Viterbi decoder
=================

6.1 Branch metrics and add-compare-select
-----------------------------------------

Two consecutive coded symbols (a, b) form one trellis step. For an expected
bit x the distance is bm(x, v) = 7 − v for x = 0 and v + 8 for x = 1, so a
step's branch metric is bm(x0, a) + bm(x1, b), 0 to 30.

The 64 path metrics are 10 bits and wrap. For new state n with input bit
b = n >> 5, the predecessors are pⱼ = ((n & 31) << 1) | j, j = 0 or 1, with
the coded bits of the branch from pⱼ. The candidates are
mⱼ = PM[pⱼ] + BMⱼ (modulo 1,024). The decision is 1 when (m1 − m0) modulo
1,024, read as a signed 10-bit number, is negative, and PM[n] takes the
chosen candidate. At a frame's first step PM[0] = 0 and every other metric is
256.

The update is a two-stage pipeline: the additions in the first cycle, the
compare and select in the second. One step takes two cycles and two soft
decisions, so at SF 4 each stage loads in every second cycle and is gated and
isolated in the other. A four-symbol FIFO ahead of the branch-metric unit
absorbs the pairing. The new path metrics reach the adders in the cycle after
the selection. At SF 8 and 16 that cycle holds no step, and the adders then
hold until the next step.

6.2 Survivor memory and traceback
---------------------------------

The 64 decisions of step m are one row, row m mod 64 of bank
(m div 64) mod 4, with the decision of state n in bit n. A frame's first step
is step 0 of a new bank. During bank period P (the 64 steps written to bank
P mod 4), the traceback reads bank P − 1 from row 63 to row 0, starting in
state 0 (merge), then bank P − 2 from row 63 to row 0 (decode), one row per
cycle. From state n, with decision x read from the row, the traceback moves to
((n & 31) << 1) | x and the decoded bit of that step is n >> 5. The 64 bits of
a decoded bank are reversed in a 64-bit buffer and leave in step order, one
per cycle. SRAM read data is registered before the state multiplexer.

After a frame's last step the decoder writes pad steps, with both soft
decisions +7, to the end of the bank that holds the last step and through one
more bank. It then runs that period's traceback on its own, so the last bank
is decoded. Only bits of the frame's own steps are passed on. The next frame
starts in the bank after the pad, and the FIFO is not read during the pad
steps. After a core reset the pad is a single step, written to the last row
of bank 0, whose restart sets the start metrics, and the first frame starts
in bank 1.

The flush after a frame end in cycle e (section 2.3) is longest when the
frame's last step lands on row 0 of a bank. The last coded symbol enters the
FIFO by cycle e + 3. A last step on row r below 63 is followed by 127 − r pad
steps of two cycles each (64 steps on row 63), the traceback of the last
period takes 128 cycles, and the reversal buffer then passes on the r + 1
bits of the last bank, one a cycle. A bank with more frame steps therefore
needs fewer pad cycles, and the last decoded bit leaves the decoder in cycle
e + 394 at the latest (r = 0). The output stage writes the status word three
cycles later, by cycle e + 397. Because an SFD is taken only from cycle
e + 400, the next frame's first coded symbol reaches the decoder and the
output stage in cycle e + 403 at the earliest, so no frame starts before the
previous one has closed.

7 Output stage
==============

The output stage takes the decoded bits of each frame. The first 16 bits give
L, which is reported to ``rx_ctrl`` 155 cycles after the cycle in which the
frame's 257th coded symbol reaches ``rx_ctrl``, at every SF. A length outside
32 to 512 closes the frame at its sixteenth bit with a status word that has
the length error set and ``carrier_loss`` low, even if the carrier was lost,
and the rest of the frame's bits are ignored. Otherwise the payload bytes are
packed four to a word, byte 4w + i in bits 8i + 7:8i of word w, and the last
word is padded with zeros. The CRC of length and payload is compared with the
received 32 bits. The frame closes with its status word (interface
specification, section 4).

A frame whose decoded bits end before bit 54 + 8·L (a carrier loss) closes
with the payload words of the bits it has, the last one padded with zeros,
and a status word with ``carrier_loss`` set and ``crc_ok`` low. If it ends
before its sixteenth bit, the status word comes alone with length 0. A frame
that the erasure completes has all its bits and is not a carrier loss, and
its ``crc_ok`` comes from the check.

In capture mode the payload words are replaced by the frame's soft decisions,
eight to a word, the first in bits 3:0, after the flip. The frame's coded
symbols all go into the capture, with the erasure that completes an odd
count as a soft decision of 0 and the last word padded with zeros, and the
status word follows as usual. This holds for a frame with a length error
too.

The buffer is two 256x32 two-port SRAMs, used as one 512-word buffer, with
address bit 8 selecting the macro. Port A writes on ``clk_core`` and port B
reads on ``clk_mac``. The 10-bit write and read pointers cross in Gray code. A
frame is accepted when at least two words are free at its first decoded bit
(its first coded symbol in capture mode), otherwise it is dropped whole. The
writer keeps the last free word for the frame's status word: when only one
word is free and a payload word is due, the frame is closed with the overflow
status and its remaining bits are dropped. The status word of a frame closed
by an overflow has ``crc_ok`` and ``carrier_loss`` low and gives the length
decoded so far, or 0 if the length field has not been decoded yet, which can
happen in capture mode only. Frames that are dropped are counted, and the next
status word written carries the count and clears it.

A flag per buffer word, written with the word, marks the status words. Read
data is registered on ``clk_mac`` before ``dout_tdata``. Up to three words are
read from the SRAMs ahead of the stream, into the output register and two skid
entries on ``clk_mac``, so the block holds up to 515 unread words. A frame
that ends before its first coded symbol produces no output.

8 Configuration
===============

Configuration packets arrive on the ``cfg_*`` stream (interface
specification, section 3). The MAC side writes a complete packet into staging
registers, which have no reset, and toggles a request. The core side copies
the staging registers on the synchronized request, checks each field's range,
and toggles an acknowledge. A set that fails the range check is discarded. A
set that passes is pending until ``rx_ctrl`` applies it (section 2.2); a later
set replaces a pending one. ``cfg_tready`` is low from the packet's last beat
until the acknowledge returns.

Let cycle b be the ``clk_core`` cycle that holds the ``clk_mac`` edge of the
packet's last beat, on which the request toggles. The request passes the
three synchronizer flops at the ends of cycles b, b + 1 and b + 2, is found
changed and checked in cycle b + 3, and the copy in cycle b + 4 loads the
pending set. The set is pending (``cfg_pending`` high) from cycle b + 5, and
an entry to search in that cycle applies it. The model and the testbench use
this latency of five cycles, which holds whenever the ``clk_mac`` edge is
clear of the ``clk_core`` edges. In silicon the first synchronizer flop can
resolve one edge later, and the set is then pending from cycle b + 6.

9 Clocks, resets and crossings
==============================

9.1 Clocks
----------

``clk_core`` runs at 7.52 ns and ``clk_mac`` at 10.0 ns, asynchronous to each
other. In scan shift both run at 40 ns.

9.2 Resets
----------

Each reset port is active low, asserted asynchronously and released
synchronously by a reset synchronizer in its own domain. Each reset must be
held low for at least 16 cycles of ``clk_mac`` and 16 cycles of ``clk_core``,
160 ns at the nominal clocks, so that both domains' synchronizers and the
handshakes between them are cleared.

Each reset also acts in the other domain through a synchronizer that
synchronizes both its assertion and its release, and is used there as a
synchronous clear. It clears that domain's pointer and handshake logic, with
the affected clock gates held open. The pointer and toggle synchronizers are
three flops deep and these reset synchronizers two, so a foreign reset is
always seen no later than the pointer or toggle change that it causes.

A domain's own reset synchronizer is two flops deep, so the domain leaves
reset at the second rising edge of its clock after its reset pin rises. In
test mode (``test_mode`` high) the synchronizers are bypassed, and each domain
leaves reset with its pin.

================== ================================================================ ================================================================
Event              Core side                                                        MAC side
================== ================================================================ ================================================================
``rst_core_n``     restarts in idle with the default configuration                  finishes the beat in hand, discards every unread word, sends one
alone                                                                               status word flagged core reset, then holds ``dout_tvalid`` and
                                                                                    ``cfg_tready`` low until the core has left reset
``rst_mac_n``      keeps its configuration; drops every frame whose output overlaps restarts; ``dout_tvalid`` and ``cfg_tready`` are low in reset
alone              the reset as seen on ``clk_core``, without a status word, and
                   counts each in the next status word; resumes with the first
                   frame whose first decoded bit (first coded symbol in capture
                   mode) comes after the release
Both               restart                                                          restart
================== ================================================================ ================================================================

After a core reset the receiver searches with the default configuration,
and the decoder takes coded symbols from the cycle after the core leaves
reset, since its reset pad is a single step that sets the start metrics. A
frame whose SFD is found is decoded in full, however soon after the release
it comes.

A core reset that begins while an earlier core-reset word is due or waiting
on ``dout_tdata``, or in the ``clk_mac`` cycle after that word is taken,
sends one more core-reset word right after it, before any buffer word. That
word stands for every core reset that began while the earlier one was due
or waiting.

Words written before a MAC reset and not yet read are lost without being
counted, and so are core-reset words that wait or are due. After its own
reset a domain treats the other as in reset for two more cycles, so a reset
of both domains sends no core-reset word.

9.3 Crossings
-------------

The crossings are the Gray-coded buffer pointers and the configuration
request and acknowledge toggles, each through a three-flop synchronizer; the
foreign resets through two-flop synchronizers; and, as qualified data, the
staging registers and the buffer words. In test mode the reset synchronizers
are bypassed from the reset pins.

10 Scan, clock gating and power
===============================

Full scan uses eight chains, stitched by placement. Chains 0 to 6 hold the
``clk_core`` flops and are balanced within one flop. Chain 7 holds the
``clk_mac`` flops. No chain mixes clocks and none ends on a synchronizer's
first stage.

Clock gates are ``sg13g2_slgcp_1`` in the ``clock_gate`` wrapper, with
``SCE`` driven by ``scan_en``. There is one gate level, each gate serving one
register group of one unit. A gate is closed whenever its group has no work,
including idle. The registers that take data straight from a port (the input
register, the ``cfg_*`` parser and staging, the ``dout_tready`` side) are not
gated and use load enables. At least 85% of the flops are behind a gate.

Power at spreading factor 16 is C + K + S/4 of full load, counting standard
cells only (the SRAMs are left out of all three power figures), where C is the
chip-rate logic, K the logic that runs in every state and S the rest, so
C + K must stay at or below 40%. The chip-rate switching is cut by design: the
searcher is gated outside search, the mid-chip lane is kept only for finger
0's early-late pair, delay-line rows load one in four cycles, and datapath
words are no wider than the model needs.

10.1 Power budget
-----------------

Power is counted for the standard cells at the typical corner (1.20 V,
25 °C), with the activity of the bench's ``workload`` run as full load, of
its ``sf16`` run for SF 16 and of its ``idle`` run for idle. Each run is
read over a window that the testbench prints (``FIGURE`` lines
``workload_window_start_ns`` and ``_end_ns``, and likewise ``sf16_`` and
``idle_``): the payload of a frame in a sustained stream, from 1,024 cycles
after its first coded symbol to 128 cycles before its last, in the
``workload`` and ``sf16`` runs, and 2,800 cycles with the receiver armed
and ``smp_valid`` and ``smp_cs`` low in the ``idle`` run. The testbench
checks every cycle of each window. The limits apply to the window figures,
and the whole-run figures are reported beside them.

Each unit includes the clock-tree branch below its own gates and the gate
cells. The clock trunk feeds the gates and the ungated flops. The activity comes from a zero-delay simulation of the
netlist and holds no glitches, so glitch power in the multiplier and adder
trees comes on top of every figure in this section.

The power of each unit in the routed block of release 1.1 (commit
f2e3b1b, run trial-9) is given in the following table, in mW, with
extracted wires, over the power windows. Logic is the combinational cells
in the input cones of the unit's registers. The table is the output of
``scripts/power_units.py`` on the power check of that run. Over the whole
runs the same block takes 61.83 mW at full load and 42.06 mW at SF 16, and
the routed block of trial-6 took 61.90 and 44.86 mW.

=============================== ===== ===== ===== ===== ===== ===== ===== ===== =====
                                                   SF 4                   SF 16
------------------------------- ----- ----- ----- ----- ----- ----- ----- ----- -----
Unit                            Flops Clock  Regs Logic   Sum Clock  Regs Logic   Sum
=============================== ===== ===== ===== ===== ===== ===== ===== ===== =====
Interpolator                      440  1.52  4.54  2.45  8.51  1.52  4.43  2.19  8.14
Derotator                         384  1.48  3.42  3.17  8.07  1.48  3.46  3.50  8.44
NCO                                45  0.19  0.28  0.04  0.51  0.19  0.26  0.01  0.46
Delay line                        477  0.59  2.19  0.02  2.80  0.59  2.15  0.06  2.80
Fingers, window and despread      273  0.83  2.55  3.30  6.69  0.83  2.42  3.45  6.70
Early-late pair                   149  0.60  1.42  1.60  3.62  0.51  1.17  1.64  3.31
Fingers, operands and estimates   237  0.98  1.90  1.68  4.56  0.27  0.59  0.94  1.79
Combiner and phase detector       341  1.41  2.89  6.02 10.31  0.39  0.82  1.50  2.71
Searcher                          301  0.02  0.09  0.16  0.27  0.02  0.09  0.04  0.15
Loop filters                      120  0.59  0.91  0.37  1.87  0.17  0.29  0.13  0.59
Viterbi decoder                  2467  5.29 10.27  3.97 19.52  1.42  3.15  1.17  5.75
Output stage                      957  0.64  1.47  0.11  2.23  0.25  0.89  0.03  1.17
Control and configuration         268  0.34  0.92  0.21  1.47  0.18  0.70  0.09  0.97
Clock trunk                            4.54              4.54  4.49              4.49
------------------------------- ----- ----- ----- ----- ----- ----- ----- ----- -----
Total                            6459                   74.96                   47.48
=============================== ===== ===== ===== ===== ===== ===== ===== ===== =====

The chip-rate units do the same work at every spreading factor. Over the
windows both runs have a sample word in every cycle, and these units take
29.85 mW at SF 16 against 30.20 mW at full load. Over the whole runs they
took about 6% more in the ``sf16`` run, because the ``workload`` run has
more cycles without a sample word (12.5% of its cycles against 5.8%).
Their flops are clocked with every sample word, and a flop's clock pin
alone takes 0.011 to 0.021 pJ an edge (``sg13g2_sdfrbpq_1``, typical
Liberty), 3 to 6 µW at 133 MHz. Clock pins are therefore most of the flop
power of these units, and removing a flop saves more than narrowing the
logic in front of it.

In trial-6 the finger operands and estimates took 55% of their full-load
power at SF 16 and the combiner 48%, because their registers loaded two or
three times per symbol and the combiner's partial-product trees saw each
symbol arrive and then return to zero. The symbol-rate registers of the
fingers and the combiner now load once per symbol and hold in every other
cycle, and over the windows of release 1.1 they take 39% and 26%.

The plan of release 1.2 sets the targets in the following table, in mW,
from the ranks of each unit and their slack in release 1.1 (run record
trial-10). They bring SF 16 to about 53% of full load, which leaves room
for closure and for the glitch power that the zero-delay activity does not
show. Full load may not rise, and no unit may rise at SF 4 above its
release 1.1 figure by more than the spread of the measurement. The columns
headed 1.2 hold the routed block of release 1.2 (commit ea5036e, the
release run of trial-10), which has the derotator's sums and the trunk
settings, from ``scripts/power_units.py`` on that run's power check.

=============================== ====== ====== ====== ====== ====== ======
                                        SF 4                 SF 16
------------------------------- -------------------- --------------------
Unit                               1.1 Target    1.2    1.1 Target    1.2
=============================== ====== ====== ====== ====== ====== ======
Interpolator                      8.51   5.00   8.42   8.14   5.00   8.06
Derotator                         8.07   4.50   6.31   8.44   4.50   6.46
NCO                               0.51   0.40   0.48   0.46   0.40   0.44
Delay line                        2.80   2.20   2.82   2.80   2.20   2.81
Fingers, window and despread      6.69   4.30   6.64   6.70   4.30   6.66
Early-late pair                   3.62   2.10   3.58   3.31   2.10   3.30
------------------------------- ------ ------ ------ ------ ------ ------
Chip-rate units                  30.20  18.50  28.25  29.85  18.50  27.73
------------------------------- ------ ------ ------ ------ ------ ------
Fingers, operands and estimates   4.56   4.20   4.65   1.79   1.10   1.82
Combiner and phase detector      10.31   9.60   9.72   2.71   2.40   2.55
Searcher                          0.27   0.25   0.23   0.15   0.15   0.15
Loop filters                      1.87   1.70   1.87   0.59   0.45   0.59
Viterbi decoder                  19.52  17.90  19.49   5.75   4.00   5.70
Output stage                      2.23   2.00   2.17   1.17   0.70   1.15
Control and configuration         1.47   1.35   1.47   0.97   0.75   0.97
------------------------------- ------ ------ ------ ------ ------ ------
Symbol-rate units and control    40.23  37.00  39.60  13.13   9.55  12.93
------------------------------- ------ ------ ------ ------ ------ ------
Clock trunk                       4.54   3.40   3.72   4.49   3.40   3.72
------------------------------- ------ ------ ------ ------ ------ ------
Total                            74.96  58.90  71.59  47.48  31.45  44.38
=============================== ====== ====== ====== ====== ====== ======

The changes planned for each target are the following:

1. Every unit: the clock-tree builder puts its root buffer (``sg13g2_buf_8``)
   on every branch below a gate, where a ``sg13g2_buf_4`` drives the same
   five to eight flops. Smaller branch buffers take about 4.5 mW at SF 4.
2. Clock trunk: gates clustered eight at a time within 250 µm, no dummy
   loads, delay chains of ``sg13g2_buf_4`` shortened to the arrival they
   had, and ``sg13g2_buf_4`` above the ungated registers.
3. Derotator: stage 1 holds the two NCO sums, with the quarter turn folded
   into the table index, in place of four products (152 flops fewer).
4. Interpolator: stage 1 holds the nine selected samples in place of bases
   and differences (100 flops fewer), and its two stages merge where the
   slow corner allows, with the fraction delayed by one cycle.
5. Fingers and early-late pair: the window slot merges with the despread
   sum, and the energies with the difference, where the slack allows.
6. Symbol-rate units and control: groups that load or are clocked more
   often than once per symbol at SF 16 sit behind gates enabled once per
   symbol.

A rank can come out of the front end only if the slow corner allows the
longer stage and the function stays bit-exact. Neither holds: the bench's
case ``cfgedge`` fixes the cycles from the sample port to the SFD check, so
the rows cannot reach the rake a cycle earlier, and every merge of two
chip-rate stages is estimated at -0.4 to -5.4 ns of slack at the slow
corner (design review record, section 4). Of the changes above, the
derotator's sums (3) and the trunk settings (2) are in the design. The
smaller branch buffers (1) took 4.5 mW off full load and 2.4 mW off SF 16
on the placed block, and are out of the flow. With them, and with the
trunk settings alone, the timing model's single clock-to-output arc of
``cfg_tready`` was 0.25 ns later than the block's earliest path, at the
read-back's allowance, until the ECO stage made the late path's first
register larger (0.136 ns in release 1.2, trial-10). ``cfg_tready`` now
comes straight from its register, which removes the spread. The
interpolator's
narrower stage 1 (4) left no slack margin, and the gating at the symbol
rate (6) moved the block by less than the spread of the measurement.
Merging ranks in the fingers and the early-late pair (5) was not tried,
because the estimates gave -2.9 and -0.4 ns. The zero-delay figures hold
no glitches, and the derotator's sums glitch more than its products did,
which takes back a third to two thirds of their saving (trial-10).

Release 1.2 takes 71.59 mW at full load, 44.38 mW at SF 16 (62.00%) and
6.59 mW idle (9.20%) over the windows, against 74.96 mW, 47.48 mW
(63.34%) and 7.33 mW (9.78%) in release 1.1 (release run of trial-10).
SF 16 stays 5.01 mW above 55% of full load: the chip-rate units take
27.73 mW of it against the plan's 18.50 mW, and no rank of theirs could
come out.

11 Verification
===============

The reference model generates the bench's stimulus and expected results into
``tests/cases/``. The self-checking bench ``tb/bbrx_tb.sv`` compares every
decoded word, status word and, in capture mode, every soft decision with the
model.

The throughput is measured in the ``workload`` run by the difference between
two frames at SF 4 in one run, of 64 and 440 bytes, with the receiver idle in
between. The bench counts ``clk_core`` cycles from each frame's first sample
word to the handshake of its status word. The lengths differ by 376 bytes, a
whole number of bank periods (47 of 64 steps), which at SF 4 is 6,016 cycles
of data. Both clock phases repeat every 125 ``clk_core`` cycles (940 ns), and
the second frame starts so that the difference of the two starts plus 6,016
is a whole number of these periods. The two status words then meet the same
clock phase, so neither the decoder's latency and bursts nor the clock
crossing move the result:

* symbols per 1,000 cycles = 1000 · 16 · 376 / Δcycles
* decoded bits per 1,000 cycles = 1000 · 8 · 376 / Δcycles

The ``workload`` run has no chip-rate offset.

A second copy of the bench binds checkers into the design and takes every
run of the first. The hold checkers of the ACS array and of the fingers
and the combiner fail when a register group changes, or its clock gate
pulses, after a cycle without its reason (a step, a symbol, an update or
a placement). The checks of the decoder FIFO fail when a frame's first
symbol enters a FIFO that is not empty, when a symbol enters behind one
marked last, or when a single pop leaves entries behind, and they count
dropped symbols.

12 Unit interfaces
==================

Every unit runs on ``clk_core`` with the core reset ``rst_n`` (active low,
asserted asynchronously) unless stated, and takes ``scan_en`` for its clock
gates. Widths are given in brackets. Lane c of a packed lane bus is bits
[7c+6:7c]. Pulses last one cycle. The configuration fields come from
``cfg_regs`` under the names of the interface specification, section 3, with
the prefix ``cfg_``.

12.1 front_end
--------------

================ ===== ====================================================================
Signal           Dir   Function
================ ===== ====================================================================
smp_data [96]    in    sample bus port
smp_valid        in    sample bus port
drain            in    load a zero word, marked valid, in a cycle with ``smp_valid`` low
loop_clear       in    pulse: clear tint, τacc, cint, inc, acc, q and the loop pipelines
loop_enable      in    level: loop updates are taken
el_valid         in    pulse with ``el_err [12]``, once per finger 0 symbol
pd_valid         in    pulse with ``pd_err [8]``, once per symbol
fe_valid         out   a derotated row is presented
fe_on_i, fe_on_q out   [28] four on-time chips, 7 bits each, lane 0 oldest
fe_mid_i,        out   [28] four mid-chip samples, 7 bits each
fe_mid_q
fe_move [2]      out   with ``fe_valid``: 01 forward move, 10 backward move starts at lane 0
================ ===== ====================================================================

12.2 rake
---------

================ ===== ====================================================================
Signal           Dir   Function
================ ===== ====================================================================
fe_*             in    from ``front_end``
search_start     in    pulse: fingers off, clear k and the sums, start the passes
rake_stop        in    pulse: fingers off, searcher stopped
search_done      out   pulse in the cycle the placement takes effect
search_found     out   with ``search_done``: fingers were placed
sym_valid        out   pulse with ``sym_soft [4]`` and ``sym_neg`` (Re Z < 0)
el_valid, el_err out   to ``front_end``
pd_valid, pd_err out   to ``front_end``
================ ===== ====================================================================

12.3 rx_ctrl
------------

==================== ===== ====================================================================
Signal               Dir   Function
==================== ===== ====================================================================
smp_cs               in    carrier sense port, registered here
smp_valid            in    sample bus port, for the drain count
search_done,         in    from ``rake``
search_found
sym_valid,           in    from ``rake``
sym_soft, sym_neg
len_valid            in    pulse with ``len_value [16]`` from ``out_stage``
cfg_pending          in    a checked set is waiting
cfg_apply            out   pulse: the pending set takes effect in the next cycle
search_start         out   to ``rake``, the cycle after any ``cfg_apply``
rake_stop            out   to ``rake``
loop_clear           out   to ``front_end``, with each ``search_start``
loop_enable          out   to ``front_end``, high in track and data
drain                out   to ``front_end``
cs_state [2]         out   0 idle, 1 search, 2 track, 3 data
dsym_valid           out   pulse with ``dsym_soft [4]``: a coded symbol, after the flip
dsym_first           out   with the frame's first coded symbol
dsym_last            out   with the frame's last coded symbol; the count is even
==================== ===== ====================================================================

12.4 viterbi
------------

================ ===== ====================================================================
Signal           Dir   Function
================ ===== ====================================================================
dsym_*           in    from ``rx_ctrl``
dec_valid        out   pulse with ``dec_bit``, one decoded bit of the frame's own steps
dec_first        out   with the frame's first decoded bit
dec_last         out   with the frame's last decoded bit
================ ===== ====================================================================

12.5 out_stage
--------------

================ ===== ====================================================================
Signal           Dir   Function
================ ===== ====================================================================
dec_*            in    from ``viterbi``
dsym_*           in    from ``rx_ctrl``, used in capture mode
cfg_capture      in    capture mode
mac_rst_core     in    ``rst_mac_n`` seen on ``clk_core``, synchronous clear, active high
len_valid        out   to ``rx_ctrl``, with ``len_value``
clk_mac          in    MAC clock
mac_rst_n        in    MAC reset, synchronized in its own domain
core_rst_mac     in    ``rst_core_n`` seen on ``clk_mac``, synchronous clear, active high
dout_*           out   the output stream ports
================ ===== ====================================================================

12.6 cfg_rx and cfg_regs
------------------------

``cfg_rx`` runs on ``clk_mac`` with ``mac_rst_n`` and ``core_rst_mac``. It
takes the ``cfg_*`` ports, drives ``cfg_tready``, and presents the staging
words ``stage [96]`` and the request toggle ``cfg_req``. It synchronizes
``cfg_ack`` with three flops. ``cfg_regs`` runs on ``clk_core`` with ``rst_n``
and ``mac_rst_core``. It synchronizes ``cfg_req`` with three flops, copies
``stage`` on a change, checks the ranges, toggles ``cfg_ack``, and drives
``cfg_pending`` and the configuration fields, which change only on
``cfg_apply``.

13 Floorplan, power grid and clocking
=====================================

13.1 Outline
------------

The die is a 1.4:1 rectangle with the long side east-west, sized for 54%
utilization at the start of placement. The figures come from the synthesis
with three fingers and both real-part trees of the combiner (run trial-6,
``runs/``) and are derived in the following table.

================================================== =================================
Item                                               Value
================================================== =================================
Standard cells after scan replacement              860,829 µm²
SRAMs (4 × 784.48 × 64.36 + 2 × 702.83 × 136.97)   394,490 µm²
Core for 54%                                       2,324,665 µm²
Core, whole sites and rows                         1,813.44 × 1,281.42 µm
Ring margin, east and west / north and south       17.28 µm / 18.90 µm
Die                                                1,848.00 × 1,319.22 µm (1.4008:1)
================================================== =================================

The margin holds the Metal5 and TopMetal1 core rings, 5 µm wide and 2 µm
apart, 3 µm off the core.

13.2 Placement of the units
---------------------------

Data flows from west to east. The SRAMs have all their pins on the bottom
edge on Metal2, with Metal1 to Metal4 blocked over them, so they stand flush
with the core's east edge in one column of three facing pairs: survivor pair
0 (``u_surv_ram[0]`` mirrored, band V0, ``u_surv_ram[1]``) in the south-east
corner, survivor pair 1 above it, and the output pair (``u_out_ram[0]``
mirrored, band O, ``u_out_ram[1]``) in the north-east corner. Each pair's pins
face a band that opens to the west.

No layer below Metal5 crosses an SRAM, so a net between two bands would have
to leave one band by its mouth and enter the other, about 1.6 mm round. The
survivor bands are therefore 120 µm high and hold only the cells whose SRAM
pins all lie in that band (read registers, enables and tie cells). A register
that drives the SRAMs of both pairs, such as a decision register, stays west
of the column. The 120 µm carry the band's 210 nets through its mouth on
Metal3 and Metal5 with half of the tracks free. The output band takes the
rest of the column's height and holds the output stage and the ``clk_mac``
side. The 64 ACS units sit in a fenced region just west of the survivor
pairs, midway between bands V0 and V1. The front end lies beside the sample
pins in the south-west, the rake in the west centre, and the searcher and
control in the north-west. The combiner's registers and their input logic,
which hold the decision loop, sit in a square fence of the same 65%
utilization, east-aligned with the ACS fence and midway between its north
edge and the core's. The band, ACS and combiner fences steer global
placement and are then released, so that repair and tree buffers stay
where they are put.

``clk_core`` and ``rst_core_n`` enter at the south-west corner, the sample bus
runs north from the south end of the west edge, the MAC pins sit on the east
edge at band O, and the test pins on the north edge. The flow finds every
object by query, and ``flow/scripts/check_floorplan.py`` holds the placed
design to this plan.

13.3 Power grid
---------------

The grid has Metal1 rails, Metal5 horizontal straps (2.0 µm, 75.6 µm pitch),
TopMetal1 vertical straps (2.2 µm, 75.6 µm pitch), and core rings on Metal5
and TopMetal1. Metal5 straps at a 10 µm pitch cross the SRAMs' Metal4 supply
pins. The block's supply pins are the TopMetal1 straps, and TopMetal2 is not
used in the block.

13.4 Clock tree
---------------

The ``clk_core`` tree starts at the south-west pin and runs east along the
southern third to the front end, the rake, the ACS array and the survivor
bands, with one branch north to band O. The planned insertion delay at the
slow corner is 1.0 ns of trunk, 0.3 ns of clock gate and 1.0 ns below the
gates, 2.3 ns of the 2.7 ns limit. The leaves keep the kit's fanout limit of
eight. The tree is built from ``sg13g2_buf_2`` to ``sg13g2_buf_8``, with a
buffer at most every 400 µm, because the clock net is the largest switched
load of the block: with ``sg13g2_buf_16`` throughout and a buffer every
100 µm, the tree took 28 mW of the 76 mW full load. Skew is counted over
every ``clk_core`` sink, SRAM clock pins included, against 0.6 ns.

The clock gates and SRAM clock pins are clustered eight at a time within
250 µm, so that no leaf buffer drives gates on both sides of the die, and
the ungated registers in clusters up to 120 µm across. The tree has no
dummy loads. Every trunk buffer that drives only registers is a
``sg13g2_buf_4``, since it drives at most eight loads over a few tens of
microns. The buffers below the gates are ``sg13g2_buf_8``. The delay chains that balance the SRAM clock pins and
the ungated registers are built of ``sg13g2_buf_4`` and are shortened
until their end arrives within 0.095 ns (half a stage) of its arrival with
``sg13g2_buf_8``. A register that forms a
cluster of its own gets a buffer of its own, so that it is not clocked one
level early.

14 Sizing
=========

With ``NUM_FINGERS`` = 3, the smallest value allowed, the block has 52,180
logic cells at the floorplan (6,454 flops, 83 clock gates, tie cells not
counted), against the plan's 32,000 (run trial-6). The ACS array and
traceback are 10,829 of them (run trial-4), and the second real-part tree
of the combiner with its operand copies added 3,294 cells in trial-6. Three fingers bring the block nearest the
plan, and throughput does not depend on the value. No function was cut to
reach a size.

Release 1.2 (commit ea5036e, the release run of trial-10) has 49,763 logic
cells and 6,311 flops, the same as run B of trial-10. The derotator's first
stage holds the two NCO sums in place of four products per lane, which
removes 152 flops. The 2,430 logic cells fewer than release 1.1 come from
the derotator and from a clock tree without dummy loads and with fewer
trunk buffers; their split was not measured.

Release 1.3 (commit afd95ab, the release run of trial-12) has 49,839 logic
cells and 6,323 flops (sign-off ``size``, buffers and tie cells aside), 76
and 12 more than release 1.2.

Release 1.4 (commit b3bca1c, the release run of trial-13) has 53,963 logic
cells and 6,858 flops, 4,124 and 535 more than release 1.3, most of them in
the searcher's levels, kept row sums and correlation registers (section
5.2). This is the planned size. Nothing was added or cut for size.

Release 1.5 (commit 92f2340, the release run of trial-15) has 53,687 logic
cells and 6,861 flops, 276 fewer and 3 more than release 1.4. Its receiver
mends add the SFD window flag and a 4-bit count of strong symbols to
``rx_ctrl``. How the other changes of the counts split between the mends
and a new placement and repair was not measured.

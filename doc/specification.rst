Sindhu-TDOA specification
=========================

Sindhu-TDOA timestamps UWB blinks for a locating anchor. It takes 499.2 Msps
complex baseband from the transceiver, detects the preamble and the SFD of
each blink, estimates the channel, finds the leading edge of the first path
and timestamps it in 15.65 ps units (1/128 of a sample). A two-state tracker
converts each timestamp to master time, and 128-bit reports wait in a queue
for the host, which reads them over SPI.

The chip is one die of 72 pads in IHP SG13G2 with one hardened partition,
``rx_core``. This document is the plan: data flow, arithmetic, sizes and
margins, floorplan and clocking, and what each reset does. Ports and registers
are in the interface note, pad positions in the pad map, and the physical
arrangement in the floorplan note.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Contents
   * - chip
     - ``sindhu_tdoa``
     - pads, clock and reset control, ADC capture and FIFO, gearbox, SPI slave,
       register file, tracker, report queue, strobe and interrupt outputs
   * - partition
     - ``rx_core``
     - frame sequencer, four fold lanes with eight banks, despreader and
       detector, lag array, first-path unit, receiver registers

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Functional period
     - Shift
   * - ``core_clk``
     - north pad next to the northeast corner
     - 7.3 ns (137 MHz)
     - 40 ns
   * - ``adc_clk``
     - forwarded by the transceiver, south pad next to the southwest corner
     - 10.016 ns (99.84 MHz)
     - on ``core_clk``
   * - ``spi_sck``
     - north pad
     - 50 ns (20 MHz) or slower
     - on ``core_clk``

The three functional clocks are asynchronous to each other. Setup uncertainty
is 0.2 ns on ``core_clk``, 0.3 ns on ``adc_clk`` and 1 ns on ``spi_sck``, and
hold uncertainty 50 ps on all three.

Sample format
-------------

A sample is a pair of 3-bit two's complement numbers (I and Q, -4 to 3). An
ADC word carries five consecutive samples, the earliest in the lowest bits:
sample n of a word is bits [6n+5:6n], with I in [6n+2:6n] and Q in
[6n+5:6n+3]. A beat carries four consecutive samples in the same layout
(sample j in bits [6j+5:6j]) and lane j of ``rx_core`` takes sample j.

The preamble code is 127 ternary chips c[0..126] in {-1, 0, +1}. A preamble
symbol is 508 samples long, with chip i at sample 4i and zeros between, so a
symbol is 127 beats and chip i falls in lane 0 of beat i when the symbol is
aligned to the receiver's grid.

Data flow
---------

ADC capture and FIFO
~~~~~~~~~~~~~~~~~~~~

Every ``adc_data`` input is registered next to its pad on the rising edge of
``adc_clk``. The word enters an 8-entry asynchronous FIFO with Gray pointers,
written in the cycle after the pad registers took it. The pad registers carry
a valid bit, so the word in the pad registers while the ADC domain is in reset
is never written.

The ADC domain reset is asserted asynchronously and released by a two-stage
synchronizer on ``adc_clk``. With ``adc_clk`` stopped while the reset is
released, the first two rising edges release the synchronizer and the word
present at the pads at the third rising edge is the first word written. The
testbench relies on this to start the sample count at a known word.

A full FIFO drops the incoming word and sets the sticky ``FIFO_OVERFLOW``
error. In normal operation it never fills: the reader drains 124.8 M samples/s
of capacity against 99.84 M words/s of five samples, and the write pointer
round trip is about 53 ns, so the writer sees at most 6 of 8 entries in use.

Gearbox
~~~~~~~

The gearbox (``core_clk``) reads a word whenever it holds fewer than four
samples after the current beat leaves, and emits one beat of four samples per
cycle with ``beat_valid`` while it holds four or more. Samples leave in
arrival order. About 91% of core cycles carry a beat. A word that arrives
while three samples are held yields two beats, the second one cycle later.
The receive path never stalls the ADC.

The gearbox and the FIFO read side are reset with the receive path and with
the ADC domain, and the held samples are dropped.

Frame sequencer and grid
~~~~~~~~~~~~~~~~~~~~~~~~

``rx_core`` counts beats from its reset. Beat b carries samples 4b to 4b+3,
and the 40-bit sample count 4b is the local time base, in samples. The grid
index of beat b is k = b mod 127. Grid beat 8 is the symbol tick, at which the
fold decides how to treat the coming 127 beats (one pass).

Each beat has a fold mode in the current fold set:

* ``none``: not folded (before the first tick, after a freeze, after a time
  loss until the next tick),
* ``first``: the first pass of a fold, which writes the sample alone,
* ``add``: a later pass, which adds the sample.

At every tick, in this order:

1. If a fold start is pending (after reset, a freeze or a time loss), the
   pass starts a fold: mode ``first``, N = 1, window count 1.
2. Otherwise, if PD is held: the PD age is incremented. If ``SFD_TIMEOUT``
   is not zero and the age is now at least ``SFD_TIMEOUT``, the fold restarts
   (``first``, N = 1, window count 1), PD is cleared and all sign histories
   are cleared. Otherwise the pass adds and N is incremented. A zero
   ``SFD_TIMEOUT`` keeps PD until the SFD. ``SFD_TIMEOUT`` must be at least
   the preamble length plus 8 symbols, or 0. The reset value serves preambles
   of up to 56 symbols.
3. Otherwise, if the window count is at least ``FOLD_WINDOW``, the fold
   restarts (``first``, N = 1, window count 1), so 0 and 1 both restart at
   every tick. Otherwise the pass adds, N and the window count are
   incremented.

N is the number of passes begun in the fold (16 bits, saturating) and is the
folded symbol count used for scaling. A restart therefore runs from grid
beat 8 of one symbol to grid beat 7 of the next. The decision on the window's
last grid symbol (accumulator 0, ending at grid beat 126) is known before the
tick nine beats later, so a PD raised there cancels the restart (DR-4).

Fold lanes
~~~~~~~~~~

Lane j owns bank j of set A and of set B. Beat b with grid index k maps to
address k of each bank. The lane reads the history word H = F[k] of the fold
set ahead of the beat: because the grid counter knows the coming addresses,
F[k+1] and F[k+2] are read before their beats arrive. The stored word is
16-bit I in bits [15:0] and 16-bit Q in bits [31:16], both two's complement.

For a beat in mode ``add``, the history used by the despreader is H, and the
new word is ``sat16(H.I + x.I)``, ``sat16(H.Q + x.Q)``. For a beat in mode
``first`` the new word is x, sign-extended, and the despreader's history is
zero. For a beat in mode ``none`` nothing is written and the history is zero.
The write lands a fixed number of cycles after the read. Address k recurs
only after 127 beats, so the read of one address never meets its write, and
the two ports of a bank never address one word in the same cycle.

The despreader takes the history one cycle after the new word is formed.
The lane registers the history as the despreader uses it (after the mode
gating) with its sample, and the products and \|h.I\| + \|h.Q\| are computed
from that register. The new word and its write keep their cycle, so the
read-after-write order of the fold does not change. The landing flag, the
fold set and the add mode that select and gate the history word are
registered once for every byte of the word, and each copy drives only its
byte.

Despreader and accumulators
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each beat, with x the lane's sample and h its history (zero as above):

* product p = sum over lanes of (x.I * h.I + x.Q * h.Q), signed,
* energy e = sum over lanes of (\|h.I\| + \|h.Q\|), unsigned (\|-32768\| is
  32768).

Four symbol accumulators, staggered by a quarter symbol, each sum p into S
and e into E over a window of 127 beats. Accumulator a ends its window at
grid beat 126, 30, 62 and 94 for a = 0, 1, 2, 3, so consecutive ends are 31
or 32 beats apart and every transmitted symbol end has an accumulator end at
it or up to 128 samples before it. S needs 29 bits signed and E 26 bits
unsigned. Beats before the first full window after reset count in a partial
window from zero.

At the end of accumulator a's window, accumulator a+1 (modulo 4), which
ended three quarters earlier, holds the sums S3 and E3 over the window's last
three quarters. The difference between accumulators a+1 and a+2 gives the
sums S1 and E1 over the first of those three quarters.

Decision
~~~~~~~~

At the end of accumulator a's window, unless the detector is locked out:

* ``pd_hit``: S > 0 and 16 S >= ``PD_THRESHOLD`` * E,
* sign of the last three quarters: +1 if 16 S3 > ``SFD_THRESHOLD`` * E3, -1 if
  16 S3 < -``SFD_THRESHOLD`` * E3, otherwise 0, and the sign of the first of
  those quarters by the same rule on S1 and E1,
* entry: mixed if the first quarter's sign is not 0 and differs from the
  sign of the last three quarters, otherwise the sign of the last three
  quarters.

The thresholds are 6-bit numbers in units of 1/16. The entry is shifted into
accumulator a's history of eight entries (newest last) whether or not PD is
held, with a count of entries since the last clear that saturates at eight.
A locked-out decision changes nothing. In the same decision:

* SFD detect: PD was held before this decision, the history holds eight
  entries and equals ``SFD_PATTERN`` (entry 0 the oldest, at bits [1:0]).
  History codes are 01 = +1, 11 = -1, 00 = 0 and 10 = mixed. Pattern codes
  are 01 = +1, 11 = -1, 00 and 10 = 0, so a mixed entry matches nothing.
* Otherwise PD raise: PD is not held and ``pd_hit``. PD is then held with age
  zero, and ``strobe_pd`` pulses.

An SFD detect at the window that ends on beat b_end does the following:

* ``strobe_sfd`` pulses and the frame count increments,
* PD is cleared and every sign history is cleared,
* the detector is locked out: the decisions of every window that ends on
  beats b_end+1 to b_end+127 are ignored (DR-3),
* the fold set is frozen from beat b_end+9: beats up to b_end+8 are still
  folded into it, later ones are not,
* if the other set is free at the decision (at the ``rx_core`` ports the
  first cycle in which ``strobe_sfd`` is high, and a set freed by
  ``result_ready`` in that cycle still counts as busy), the frozen set becomes
  the processing set, the other set becomes the fold set, and the frame gets
  the current sequence number. Otherwise the frame is dropped, the drop count
  increments, and the same set stays the fold set,
* a fold start is pending, so the fold set starts at the first tick at or
  after beat b_end+9.

A window that ends at a transmitted symbol end or up to a quarter symbol
before it holds that symbol alone in its last three quarters, so its entry
does not depend on the alignment. A window that ends earlier carries the
symbol before in the first of those quarters. A zero SFD symbol after a
nonzero one then reads as mixed once that share of its quarter passes the
threshold. When the fold holds preamble passes at the SFD, the SFD detect
therefore comes from the window that ends at the transmitted SFD end or up
to 128 samples before it, or from the one before it when its quarter holds
only a small share of the symbol before. That earlier window ends at most
about 205 samples before the SFD end, since the zero symbols' quarters and
the nonzero symbol after its opposite over three quarters cannot both pass
with a larger share. After a time loss inside the preamble's last symbol
the fold holds only SFD symbols, and the SFD can be lost or matched by the
window that ends after the SFD end.

Every alignment gives the SFD detect when 16 S / E of each nonzero SFD
symbol over three quarters exceeds ``SFD_THRESHOLD`` by the noise and the
multipath spill of the symbol before, and that of each zero symbol, over
three quarters and over its first quarter, stays below it. 16 S / E falls as
the fold takes in noise, so it depends on the blink and on how many preamble
passes the fold holds at the SFD. At the reset settings, single-path
m-sequence blinks with chips of 2.0 to 2.4 LSB (triangular pulses on I) and
noise of 0.5 LSB read 16 to 20 on their nonzero SFD symbols. Of 200 such
blinks at random alignments and fold phases in the reference model
(``python3 -m model.sfd_statistics``), none of the 110 with 10 to 13
preamble symbols lost its SFD, while 2 of 39 with 8 or 9 symbols and 8 of
51 with 6 or 7 raised PD and lost it, because their fold held too few
preamble passes or too much noise at the SFD. Every detect came from a
window that ended 12 to 174 samples before the SFD end. Clean blinks give
the SFD at every alignment for thresholds from 2, which ``test=sfdalign``
runs at 39 alignments, up to just under their nonzero symbols' 16 S / E,
by the argument above.

With both the lockout and the freeze counted in beats, the result does not
depend on clock phases. A decision is known about seven cycles after its last
beat, and eight beats take at least eight cycles.

The frame sequence number is the frame count before the increment (first
frame 0), so a dropped frame leaves a gap in the reported numbers.

Time loss
~~~~~~~~~

Once a beat has arrived since the receive-path reset, 16 consecutive core
cycles without a beat mean that the sample stream stopped (receiver disabled
or ``adc_clk`` stopped). With the last ``beat_valid`` at the ``rx_core`` port
in cycle c and none in cycles c+1 to c+16, ``time_lost`` is high in cycle
c+18. 15 empty cycles are no loss.
``rx_core`` pulses ``time_lost`` once per stop, clears PD, the sign
histories and the lockout, freezes the fold set and sets a fold start
pending. The accumulators and N are not cleared, and a window
that ends on the last beat before the stop is decided before the time loss.
A time loss between an SFD detect and beat b_end+9 freezes the fold set at
once. A frame already in processing completes. The tracker takes
``time_lost`` as loss of local time (below). The beat count continues from
where it stopped.

Lag array
~~~~~~~~~

The lag array computes the 508 taps of the channel estimate from the 127
folded words of each lane of the processing set:

  acc(t) = sum over i = 0..126 of c[i] * F_j[(m + i) mod 127], for tap
  t = 4m + j,

separately for I and Q, in 24-bit two's complement (no overflow is possible).
The peak tap of an aligned preamble lies at the transmitted symbol's start
within the grid symbol.

The array has L lags (RTL parameter, default set after trial synthesis) and
runs ceil(508/L) passes. Pass p computes taps pL to pL+L-1 (taps above 507 are
skipped). A pass streams word address (m_p + i) mod 127, i = 0 to 126, from all
four banks through port B, with m_p = floor(pL/4). Lag l, for tap t = pL + l,
takes lane t mod 4 and the code chip delayed by floor(t/4) - m_p (0 to 3)
cycles, and adds, subtracts or skips the word. When L is a multiple of 4,
every pass starts in lane 0 (m_p = pL/4), so each lag's lane (l mod 4) and
delay (floor(l/4)) are constants of the lag. At the end of a pass each tap
is scaled and written back through port A to bank t mod 4 at address
128 + floor(t/4), while the next pass runs.

Scaling: sh = max(0, ceil(log2 N) - 6), with ceil(log2 1) = 0, and each
stored component is ``sat16(acc >> sh)`` with an arithmetic shift (DR-2). The
shift goes into the report's quality field.

First-path unit
~~~~~~~~~~~~~~~

As taps are written, in increasing tap order, the unit forms the magnitude

  mag(t) = max(\|I\|, \|Q\|) + (min(\|I\|, \|Q\|) >> 1)

from the stored 16-bit components (16 bits unsigned), tracks the peak tap p
(largest magnitude, the lowest tap on a tie) and sums all 508 magnitudes.
Then:

* noise = sum >> 9,
* thr = (noise * ``NOISE_FACTOR``) >> 3, with ``NOISE_FACTOR`` in units of 1/8,
* the unit reads back taps (p - W - 1 + i) mod 508 for i = 0 to W + 1 from the
  CIR words, with W = ``SEARCH_WINDOW`` (0 to 127),
* FP is the first tap of p - W to p, in that order, with mag > thr, and
  m_prev is the magnitude of the tap read just before FP,
* if mag(p) <= thr there is no first path: FP = p, q = 0 and the quality's
  ``no_path`` bit is set,
* otherwise q = floor(128 (thr - m_prev) / (mag(FP) - m_prev)) when
  m_prev <= thr, by a 7-step restoring divider, and q = 0 when m_prev > thr,
* tau = (128 (FP - 1) + q) mod 65024, the leading edge in 1/128 samples within
  the symbol,
* distance = (p - FP) mod 508.

Timestamp
~~~~~~~~~

The reference is the window end of the accumulator whose decision gave the
SFD detect: e = 4 (b_end + 1), in samples. The first path's symbol boundary
nearest to e is taken:

  d = (tau - 128 (e mod 508)) mod 65024, minus 65024 if d >= 32512,

  T = (128 e + d) mod 2^40.

T is the local timestamp in 15.65 ps units. It is the sample count of the
reference grid symbol times 128, plus the tap position times 128, plus the
fraction. For preambles of 16 symbols or more and codes with ideal periodic
autocorrelation, such as the standard ternary preamble codes or m-sequences,
it does not depend on how the transmitted symbol lies on the grid, because
the firing accumulator ends well within half a symbol of the transmitted SFD
end. Only the fraction q can move by one unit, since the last
partial fold pass holds a different part of the symbol at each alignment.

When the fold holds preamble passes at the SFD, one accumulator ends at the
transmitted SFD end or up to 128 samples before it and matches the pattern.
The one before it can match too, ending at most about 205 samples before the
SFD end (see Decision); its strobe is then only earlier. After a time loss
inside the preamble's last symbol the fold holds only SFD symbols, and the
SFD can be lost or matched by the window that ends after the SFD end.

Result and quality
~~~~~~~~~~~~~~~~~~

``rx_core`` offers {sequence number, T, quality} with ``result_valid`` and
holds it until ``result_ready``. The processing set stays busy until then.

.. list-table:: Quality word
   :header-rows: 1

   * - Bits
     - Field
   * - [31:28]
     - sh, the CIR shift
   * - [27]
     - ``no_path``
   * - [26]
     - ``unsynchronized``, set by the tracker (``rx_core`` gives 0)
   * - [25:24]
     - zero
   * - [23:16]
     - distance from the peak back to the first path, in taps
   * - [15:0]
     - peak magnitude mag(p)

Tracker
~~~~~~~

The tracker fits offset and drift of the local time base against master time
from beacon pairs written by the host: the local receive time Lb (40 bits,
15.65 ps units) and the master send time Mb (40 bits), which the host has
already corrected for propagation. It is the two-state Kalman filter of
offset and drift for evenly spaced beacons in its closed gain form: with no
process noise and an uninformed start, the gains after n beacons are
alpha = 2(2n - 1) / (n(n + 1)) and beta = 6 / (n(n + 1)). Freezing n at
``NMAX`` gives the steady-state filter for the process noise that ``NMAX``
sets.

State: offset theta (40 bits, modulo 2^40), drift r (32-bit signed, master
units per local unit times 2^32), the local time of the last update L0
(40 bits) and the beacon count n (8 bits). After reset all are zero.

Conversion of a local timestamp L:

* dt = L - L0 as a signed 40-bit number, dt_s = dt >>> 8 (32 bits signed),
* corr = (r * dt_s) >>> 24, 64-bit product,
* M = (L + theta + corr) mod 2^40.

Update with a beacon pair (Lb, Mb):

* n = 0: theta = (Mb - Lb) mod 2^40, r = 0, L0 = Lb, n = 1.
* Otherwise dt_s as above with L = Lb. If dt_s <= 0 the pair is rejected,
  ``BEACON_REJECTED`` is set and nothing changes. Else:

  * pred = (theta + ((r * dt_s) >>> 24)) mod 2^40,
  * y = sat32(signed40((Mb - Lb - pred) mod 2^40)),
  * n' = min(n + 1, max(``NMAX``, 2)), den = n'(n' + 1),
  * alpha = floor((4n' - 2) * 2^16 / den), beta = floor(6 * 2^16 / den),
  * theta = (pred + ((alpha * y) >>> 16)) mod 2^40,
  * w = beta * y (signed), delta = trunc((w * 2^8) / dt_s) rounded toward
    zero, r = sat32(r + sat32(delta)),
  * L0 = Lb, n = n'.

With n' = 2 the gains are 1 and 1, so the second beacon fixes the line through
both points. One shared 32 x 32 signed multiplier serves conversion and update,
and one iterative divider serves the gains and delta.

A loss of local time (``time_lost``, which a disabled receiver also gives)
sets n = 0 and keeps theta, r and L0, so the next beacon starts afresh. A
receive-path reset clears the whole state. Reports are marked
``unsynchronized`` while n < 2, and the conversion then ignores r:
M = (L + theta) mod 2^40.

The tracker serves one job at a time. A result that arrives during an update
waits, and a beacon pair written during a conversion waits. When both are
waiting at once, the conversion goes first. A report held for a full queue
does not hold an update.

Report
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [127:112]
     - frame sequence number
   * - [111:80]
     - quality word
   * - [79:40]
     - local timestamp T
   * - [39:0]
     - master timestamp M

The report queue holds 256 reports in two single-port 256x64 SRAMs
(``u_report_lo`` bits [63:0], ``u_report_hi`` bits [127:64]). The head report
is kept prefetched in a holding register, so an SPI read of the report never
waits on an SRAM. When the queue is full the tracker holds its report, the
processing set stays busy, and later frames are dropped and counted at the
swap (DR-9). ``QUEUE_FILLED`` records that the queue was full.

Flow control
~~~~~~~~~~~~

Only two paths stall: ``rx_core``'s result into the tracker, and the
tracker's report into the queue. Both are valid and ready levels between
neighbours with no station between sender and receiver, so the round trip is
one cycle and the one-entry holding registers already cover it. The beat
bus, the lane buses and the register bus have fixed latency and never stall.
A station added later between a sender and a stalling receiver needs a
receiver buffer of at least the round trip in cycles, as in credit-based
flow control (Flow-Control lecture notes, Interconnection Networks for High
Performance Systems, section Credit-based flow control: buffers not fewer
than the turnaround time).

Strobes and interrupt
~~~~~~~~~~~~~~~~~~~~~

``strobe_pd`` and ``strobe_sfd`` are high for four core cycles after each PD
raise and SFD detect. ``irq`` is high while (``IRQ_REPORT_EN`` and the queue
holds a report) or (``IRQ_ERROR_EN`` and an error bit is set), and once raised
stays high for at least four core cycles. All three leave registers next to
their pads.

Strobe latency
--------------

Both strobes must reach their pads within 18 core cycles (131 ns) of the
deciding symbol's last sample at the ADC pads. For ``strobe_sfd`` it is the
later of the transmitted SFD's last sample and the deciding window's last
sample. For ``strobe_pd`` it is the last sample of the window that raised
PD. The budget at the slow corner, in core cycles:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - wait for the next ``adc_clk`` edge into the pad registers, then the FIFO write
     - 2.8
   * - write pointer synchronizer (two stages, asynchronous phase)
     - 3
   * - FIFO read and gearbox register, including the late second beat of a word
     - 2
   * - beat station at the partition edge
     - 1
   * - lane history register (history read ahead), lane product register and
       lane sum station
     - 3
   * - symbol accumulate and decision
     - 2
   * - strobe station to the pad register
     - 1
   * - output register at the pad, then clock-to-pad 10 ns
     - 2.4
   * - total
     - 17.2

The margin is 0.8 cycles, so no stage can be added here without removing
another. When the fold holds preamble passes at the SFD, the deciding
window ends at the transmitted SFD end or before it at every alignment,
because its entries are taken on the window's last three quarters (see
Decision), so the budget counted from the transmitted SFD's last sample
holds at every alignment (review case R2-1). A symbol of 508 samples and a word of five share
no factor, so the symbol end falls on every position of a word in turn.

Sizes and margins
-----------------

* Frame cycles: ceil(508/L) passes of 127 cycles plus a pass overhead of a few
  cycles, then the first-path search of W + 2 reads and the divider. At L = 8
  that is 64 passes, about 8,400 cycles, and about 8,600 with the search,
  inside the 12,000-cycle spacing of the shortest blinks. At L = 6 it would be
  about 11,200 plus the search, too close, so L runs from 7 to 12.
* FIFO depth: 8 entries against a round trip of about 53 ns (6 entries).
* Freeze after an SFD detect: the sequencer's freeze register is set in the
  seventh cycle after beat b_end leaves the beat station, and must be set
  while beat b_end+8 is in the station, which is eight cycles after b_end at
  the earliest. One cycle is left, so another stage between the beat station
  and the decision needs the freeze moved one beat later.
* CIR scaling: a peak tap can reach 256 N (4 x 64 non-zero chips), so the
  shift max(0, ceil(log2 N) - 6) keeps 64 symbols unshifted at full scale and
  1,024 symbols inside 16 bits.
* Accumulator widths: S 29 bits (127 beats of 4 lanes of 2 x 4 x 32768), E
  26 bits.
* Clock insertion: 3.5 ns from the ``core_clk`` pad at most, of which about
  0.5 ns is the pad, at most 1.1 ns the top's branch to the partition's
  clock pin, and at most 1.9 ns inside ``rx_core``. Skew 0.6 ns over every
  ``core_clk`` register of both levels.
* IR drop: 3% per rail in total, 1.5% in the top from the pads to the
  partition pins and cells, and 1.5% inside ``rx_core``.
* Cells: the plan's 33,000 cells is corrected to the count measured at
  L = 8, 49,201 synthesized cells with buffers and ties (30,500 in
  ``rx_core`` and 18,701 in the chip top, record r47). That is 49% over the
  plan. L stays at 8, since it sets the frame time above, and the die
  holds the larger count (r47 placed and routed both levels within their
  outlines).
* Die and core: see the floorplan note. The die is the core plus, on each
  side, a 35 um core-to-pad gap, the 180 um pad row, a 70 um bond pad and a
  70 um seal ring margin (DR-11).

Resets and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What keeps running
   * - ``rst_n`` (chip)
     - everything; the SPI frame logic is held clear
     - nothing
   * - ``RX_RESET`` bit (receive path)
     - ``rx_core`` receive path (not its configuration registers), FIFO read
       side and gearbox, tracker, report queue, and through the ADC
       synchronizer the FIFO write side and pad registers
     - register file (``CONTROL``, ``ERRORS``, the beacon registers and
       ``NMAX`` of ``TRACK_CONFIG`` keep their values), SPI, ``rx_core``
       configuration registers
   * - ``RX_ENABLE`` = 0 (receiver disabled)
     - ADC domain (pad registers, FIFO write side) and, as with
       ``RX_RESET``, the FIFO read side and gearbox
     - all of the core domain; ``rx_core`` sees the beats stop and declares a
       time loss
   * - ``spi_cs_n`` high
     - SPI bit counter, shift registers and MISO
     - the SPI request toggles and their held address and data, which are
       cleared only by the core-domain reset (review case R2-3)

``rst_n`` resets the core and ADC domains through their own synchronizers
(asynchronous assert, synchronous release). The FIFO's read side leaves
reset only after the write side's release has come back through a
synchronizer, overflow is ignored during reset, and only the FIFO read side
waits for that release, so a stopped ``adc_clk`` cannot hold the tracker or
queue in reset (DR-6).

No port accepts a transfer while the logic behind it is in reset. While the
receive path is in reset, beacon writes are dropped, a report read returns
zeros and pops nothing, and the counters read zero. Writes to ``CONTROL``,
``ERRORS`` (clears), ``NMAX`` and the configuration registers of ``rx_core``
take effect.

The SPI frame logic is held clear while the core-domain reset is asserted or
``spi_cs_n`` is high, and is released by the falling edge of ``spi_cs_n``,
timed as a recovery check against the first SCK rise (DR-8). A frame whose
``spi_cs_n`` fell while ``rst_n`` was low is ignored: a core-clock flop that
samples ``spi_cs_n`` through a two-stage synchronizer as the core reset ends
holds the frame logic clear until ``spi_cs_n`` has been high. The
synchronizer is as deep as the core reset's, so a frame whose ``spi_cs_n``
falls in the first cycle after ``rst_n`` rises is parsed, and the core
reset's release then comes before its first SCK rise. A write is
complete at the 40th SCK rise of its frame. The SPI side then toggles a
request with the address and data held in registers that ``spi_cs_n`` does
not clear, and the core domain completes the write with no further SCK edge.

In ``test_mode`` every domain's reset comes straight from ``rst_n``, and the
``RX_RESET`` bit, the enable hold and the chip-select clear are blocked, so
that shifting through their flip-flops does not clear the chains (DR-7). The
ADC and SPI domains run on ``core_clk`` through clock muxes.

Crossings, each behind a wrapper:

* ADC FIFO: Gray pointers through two-stage synchronizers.
* SPI to core: request toggles (write, read, pop) with held address and data.
* Core to SPI: read acknowledge toggle through a two-stage synchronizer on SCK
  rising edges, which qualifies the load of the read data. The read data is
  ready within about 10 core cycles and the turnaround byte gives 400 ns
  (DR-5).
* Core to ADC: the enable and reset levels, through the ADC reset
  synchronizer.
* ADC to core: the write side's release, through a synchronizer.

Scan
----

Four chains, each a top segment and an ``rx_core`` segment, balanced in
length, with lockup latches where a chain changes clock tree, and no chain
ending on a synchronizer's first stage. ``rx_core`` has ``scan_in[3:0]`` and
``scan_out[3:0]`` in its RTL, and a ``test_mode`` input. Clock gates are
``sg13g2_slgcp_1`` behind a wrapper with ``scan_en`` on the test input. Every
scan flop at both levels shifts on ``scan_en`` and ``test_mode`` together (one
AND gate at each level, added with the scan flops), so that in function mode
``scan_en`` only opens the clock gates and every register still loads its
functional input, in the final netlist as in the RTL. In ``shift`` every
domain runs on the core clock pad at 25 MHz.

Verification plan
=================

The reference model in ``model/`` is written from the specification and is
bit-exact with the RTL at the level of beats, frames, tracker jobs and
reports. It does not model cycles. It generates the testbench's cases into
``tests/cases/``, and the self-checking top-level testbench in ``tb/`` drives
the pads with those cases: ADC words with the forwarded clock, an SPI host at
20 MHz, and checks of reports, registers and strobes. Each ADC word is placed
on the bus at the falling edge of ``adc_clk``, half a period from the rising
edge that samples it.

Case format
-----------

Each case is a folder ``tests/cases/NAME/`` with three files, all generated.

``adc.hex`` holds the ADC words in order, one 30-bit word a line as eight hex
digits. A line ``rep K`` repeats the preceding 508 words K more times (a
noise-free preamble repeats every 508 words). Word 0 is the first word written
after the receiver is enabled with ``adc_clk`` stopped (the third rising edge
of the restarted clock, see the specification). Sample s of the stream is
sample s mod 5 of word floor(s / 5).

``script.txt`` is run line by line by the testbench's host thread while the
ADC stream runs in its own thread. Numbers are decimal unless written with
``0x``. Lines starting with ``#`` are comments.

.. list-table::
   :header-rows: 1

   * - Command
     - Action
   * - ``write ADDR DATA``
     - SPI register write
   * - ``read ADDR DATA``
     - SPI register read, compared with DATA
   * - ``read_mask ADDR DATA MASK``
     - SPI register read, compared on the bits of MASK
   * - ``report HEX32``
     - SPI ``REPORT`` read, compared with the 128-bit report
   * - ``report_empty``
     - SPI ``REPORT`` read that must return zeros
   * - ``report_at_push N DELTA HEX``
     - wait for the Nth ``strobe_sfd`` of the run, then an SPI ``REPORT`` read compared with
       HEX, started at a core edge so that its last SCK rise falls just before the edge that
       lies the latest frame time plus DELTA core cycles after that strobe (SCK phase 0 only)
   * - ``irq LEVEL``
     - after 16 core cycles, ``irq`` must be at LEVEL (0 or 1)
   * - ``start``
     - stop ``adc_clk``, write ``CONTROL`` with ``RX_ENABLE`` and the IRQ enables, wait 20 core cycles, start ``adc_clk`` and stream ``adc.hex`` from word 0; after the stream ends, zero words follow
   * - ``wait_word W``
     - wait until word W has been sampled at the pads
   * - ``wait_irq``
     - wait until ``irq`` is high (with a time-out)
   * - ``stop_adc`` / ``run_adc``
     - stop ``adc_clk`` (holding its low phase) or restart it, the stream continuing where it stopped
   * - ``adc_burst N``
     - with ``adc_clk`` stopped and the receiver enabled, N rising edges 1 ns apart with zero words at the pads, starting just after a ``core_clk`` edge; the word in the pad registers is written at the first edge
   * - ``disable`` / ``enable``
     - clear or set ``RX_ENABLE`` (``enable`` stops and restarts ``adc_clk`` as ``start`` does, continuing the stream)
   * - ``pd SAMPLE`` / ``sfd SAMPLE``
     - a strobe is expected: its deciding symbol's last sample is SAMPLE of the stream; the strobe must rise within 18 core cycles of that sample's word at the pads and stay high four cycles; strobes must come in the listed order and no other strobe may occur
   * - ``frame_time``
     - the run prints the longest frame time as ``FIGURE frame_cycles N``
   * - ``wait_queue N``
     - poll ``STATUS`` [8:0] until it is at least N (fails after a time-out)
   * - ``wait_cycles N``
     - wait N core cycles
   * - ``chip_reset``
     - stop ``adc_clk``, hold ``rst_n`` low for 10 core cycles and release it; the configuration returns to its reset values and the script starts the stream again with ``start``
   * - ``cs_abort CMD BITS``
     - a frame starting with command byte CMD (0x90 reads ``REPORT``, 0x28 writes ``0x28``) whose ``spi_cs_n`` rises after BITS SCK rises
   * - ``sck_phase PS``
     - offset of later SCK edges against ``core_clk``, in picoseconds

Strobe expectations are collected before the stream starts, so ``pd`` and
``sfd`` lines may stand anywhere in the script.

A frame time is the number of cycles from a ``strobe_sfd`` rise to the ``irq``
rise that follows, and the testbench measures one whenever ``irq`` is low at
the strobe. The pop of a ``REPORT`` read lands a few cycles after its last SCK
rise because the pop request crosses two synchronizer stages, so a sweep of
DELTA over eight values puts one pop in the cycle of the push.

The model does not count cycles. It places a frame's result in the queue
8,100 to 8,500 core cycles after the deciding window's last word reaches the
pads, and refuses a script whose outcome depends on where in that range it
falls. Processing takes 127 P + R + W + 49 cycles, with P = ceil(508/L)
passes, R the taps of the last pass and W = ``SEARCH_WINDOW``, which is 8,181
to 8,308 cycles at L = 8. The upper bound adds the strobe latency of 18
cycles, a beacon update of up to 55 cycles that the conversion waits for, and
the conversion and push, with about 100 cycles to spare. The workload measures
8,252 cycles from ``strobe_sfd`` to ``irq`` at W = 64.

At power-on the testbench holds ``rst_n`` high for a few cycles and then
pulses it low twice, giving ``adc_clk`` and ``spi_sck`` two rising edges
during each pulse with ``spi_cs_n`` high. Simulation acts on an asynchronous
reset only at an edge, and the ADC and SPI clocks are otherwise stopped while
their resets are held from time zero; in silicon the reset level alone
clears those registers. The second pulse lets the receive-path reset fall
even if ``RX_RESET`` started set.

Word numbers are global over ``adc.hex``. A stop (``stop_adc``, ``disable``,
``chip_reset``) after ``wait_word W`` holds ``adc_clk`` low before the next
rising edge, so word W stays in the pad registers. After ``stop_adc`` and
``run_adc`` word W is written at the first edge and nothing is lost. After
``disable``, a receive-path reset or a chip reset, word W is lost, and
``enable`` or ``start`` continue with word W+1 at the third rising edge.
Words presented while the ADC domain is in reset are lost.

A burst ends before the FIFO can be read, so from an empty FIFO the first 8
words of a burst are written and any further word is dropped and sets
``FIFO_OVERFLOW``. The pad registers then hold a burst word, so the stream must
be restarted through an ADC reset (``disable`` or ``RX_RESET``, then
``enable``). The testbench fails a restart that skips it. The receive-path
reset also discards the burst's beats, which the model does not see.

The scripts assume that the configuration stays as written. A check of the
testbench's own that changes a configuration register restores it.

Runs
----

At most 12 runs, under 40 s together, each ending with ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``test=workload``
     - blinks at the 12,000-cycle spacing with beacon updates and SPI reads
       draining the queue; prints ``FIGURE frame_cycles``; the power workload
   * - ``test=align``
     - SFD at transmitted offsets over every lane and quarter symbol,
       including midway between accumulator ends with the other set free and
       busy: one strobe of each kind per frame, one report, drop count zero,
       same timestamp, latency within 18 cycles at all five word positions
       (DR-1, DR-3, R2-1, R2-5); after a receive-path reset, a full-scale
       blink with ``SFD_PATTERN`` 0 + 0 - + 0 0 +, followed straight away by
       the next preamble, whose PD must wait for the end of the lockout
   * - ``test=long``
     - 64, 1,024 and 4,096-symbol preambles at full scale (DR-2), then 8,300
       symbols on four paths one sample apart, which saturate the fold of
       every lane in I and Q; then a fold window of 255 passes followed by PD
       and SFD in the first pass of the next fold, so that a frame with N = 1
       holds most of the old fold and its peak tap clips to +32767 in I and Q;
       last, 115 passes in all lanes whose 16 S / E stays about 4% under
       ``PD_THRESHOLD`` while E climbs to about 125,000, with no PD until a
       step in the samples raises it
   * - ``test=window``
     - PD on the last symbol of a fold window (DR-4)
   * - ``test=spi``
     - register reads and writes at 20 MHz with the SCK phase swept, back-to-back
       report reads (DR-5), chip select raised right after a write (R2-3);
       before the stream, 48 beacon pairs (three of them rejected) with
       scaled intervals from 1 to 2^31 - 1, residuals beyond 32 bits, drift
       at both limits and ``NMAX`` changes, the tracker registers read after
       each, then reports converted 3.5 x 2^33 units after the last beacon
   * - ``test=rxreset``
     - receive-path reset and receiver disable in mid-traffic, ``adc_clk``
       stopped during the reset, an access in the first cycle after each
       (DR-6); the receiver disabled early in a preamble with samples held in
       the gearbox, ``TIME_LOST`` cleared while it is off and read clear 200
       cycles later (one time loss per stop), the first beat after ``enable``
       a tick, the blink reported exactly; bursts of 8 and 9 words into an
       empty FIFO at an odd and an even position, ``FIFO_OVERFLOW`` only
       after the ninth, then a receive-path reset and an exact report
   * - ``test=chipreset``
     - ``rst_n`` in mid-traffic and the first SPI access after it (DR-8),
       then a blink with ``SEARCH_WINDOW`` 0 whose tap before the peak is
       over the threshold, so that the peak is the first path with q = 0;
       ``rst_n`` in ``test_mode``; ``scan_en`` raised in function mode;
       last, a frame on a code with no zero chip whose peak is tap 507, the
       last tap of the last lag pass
   * - ``test=csabort``
     - ``spi_cs_n`` raised in mid-frame, then a full access; ``REPORT`` reads
       cut before any pop (after 100 and 143 SCK rises) and after one pop
       (after 8, 16, 17, 100 and 143) pop nothing; two reports read back to
       back
   * - ``test=queuefull``
     - 268 frames 8,781 core cycles apart; the first eight are each read as
       the next is pushed, with the pop swept over eight cycles across the
       push; then no reads: drop count, ``QUEUE_FILLED``, then drain in order
       (DR-9)
   * - ``test=nosfd``
     - a preamble whose SFD is lost, then a good blink from another tag
       (R2-2); then, after a receive-path reset and noise-free, PD held for
       300 symbols at ``SFD_TIMEOUT`` 0 and ``SFD_TIMEOUT`` 0xB3 written
       while it is held: PD clears at the next tick, since the age is over
       255, and the next blink is folded from that restart and reported
       exactly
   * - ``test=sfdalign``
     - at the reset ``DETECT_CONFIG``, ten m-sequence blinks with triangular
       pulses (6 to 13 preamble symbols, chips of 2.0 to 2.4 LSB, noise 0.3
       to 0.5 LSB) whose SFD ends 64 to 124 samples after a window end, on
       all four accumulators and all five word positions, each with one PD,
       one SFD within 18 cycles of the transmitted SFD's last sample and one
       report; then, after a receive-path reset, ``SFD_THRESHOLD`` 2 and 39
       clean blinks with the SFD end on every 13th grid sample, each with its
       SFD strobe (13 reported, 26 dropped) (R2-1)
   * - ``test=timelost``
     - the receiver disabled for 1 ms after the tracker converged: reports
       marked unsynchronized until new beacons (R2-4); ``irq`` raised by
       ``TIME_LOST`` with ``IRQ_REPORT_EN`` off, masked by ``IRQ_ERROR_EN``
       and dropped by the RW1C write, and a queued report that leaves ``irq``
       low until ``IRQ_REPORT_EN`` is set; last, after a receive-path reset,
       a time loss that leaves accumulator 0 with seven decisions matching
       entries 1 to 7 of the default ``SFD_PATTERN`` while PD is held, which
       must not give an SFD because the history holds fewer than eight
       entries

Directed checks
---------------

Some runs start with checks of the testbench's own, which need no model and
end with a chip reset before the script.

.. list-table::
   :header-rows: 1

   * - Run
     - Check
   * - ``test=spi``
     - reset values of every register, then every writable register written
       and read back at eight SCK phases, unlisted addresses read zero
   * - ``test=csabort``
     - writes cut after 0 to 39 SCK rises leave the register unchanged, and
       reads cut in the command, turnaround or data leave the next read intact
   * - ``test=chipreset``
     - the first access after each of four chip resets at different SCK
       phases, and a write cleared by the next reset; a write frame of 0x08
       bytes begun while ``rst_n`` is low, with ``rst_n`` released before
       each of SCK rises 2 to 17, after which every writable register reads
       its reset value; then ``rst_n`` pulsed
       with ``test_mode`` set, twice, and a write with ``scan_en`` high
       (below)
   * - ``test=rxreset``
     - during a receive-path reset ``STATUS`` shows it, beacon writes are
       dropped and ``FRAME_COUNT`` reads zero, and the first write after it
       lands

In ``test_mode`` every domain is reset straight from ``rst_n`` and the ADC
domain runs on ``core_clk``. We hold ``rst_n`` low for 20 cycles with
``test_mode`` set, release it, and clear ``test_mode`` again 6 cycles later at
a falling ``core_clk`` edge, with ``adc_clk`` and ``spi_sck`` low so that the
clock muxes give no edge. The ADC domain has then seen fewer edges than the
FIFO has entries since its reset, so ``FIFO_OVERFLOW`` must read zero, and
``DETECT_CONFIG``, ``CONTROL`` and ``FRAME_COUNT`` must read their reset
values.

We then set ``test_mode`` again with ``spi_cs_n`` low, pulse ``rst_n`` and
shift a write of ``CODE0`` into ``spi_mosi`` on the next 40 core clock edges,
because the SPI domain now runs on ``core_clk`` and the chip-select clear is
blocked. After 200 more cycles ``test_mode`` is cleared with the receiver
disabled. The ADC side wrote a word of five samples in every cycle against a
gearbox that takes four, so ``FIFO_OVERFLOW`` must be set, and the beats that
reached ``rx_core`` have stopped, so ``TIME_LOST`` must be set too. ``CODE0``
must read the value written in ``test_mode``.

Last, with ``test_mode`` clear, we write a value of its own to every
``rx_core`` register from ``CODE0`` to ``FIRST_PATH_CONFIG`` and read it back,
raise ``scan_en`` at a falling ``core_clk`` edge, write ``CODE0`` and lower
``scan_en`` 8 cycles after that write. ``scan_en`` is the test input of every
clock gate, and these registers load through clock gates from the bus word of
the latest write, so while it is high each of them takes the ``CODE0`` word.
All of them must then read that word under their own bit mask. The check
rests on that register structure of ``rx_core`` and must be revised if the
registers stop loading through gates. It holds for the final netlists too,
because their scan flops shift only while ``test_mode`` is high as well
(specification, section Scan). A chip reset follows.

Formal checks
-------------

Mutant 104 of the sign-off's default draw makes ``previous_q`` in the
first-path unit load in every cycle outside ``THRESHOLD`` instead of only in
the search's evaluations. ``previous_q`` is read only where ``before_q``
loads, so the mutant equals the unit with those two registers replaced.
``formal/make_m104.py`` writes a copy of the unit with the mutant's two
registers beside its own (``build/formal/``), and ``formal/m104.sby`` runs
SymbiYosys on it with the clock gates modelled as latches
(``formal/sg13g2_slgcp_1.v``).

.. list-table::
   :header-rows: 1

   * - Target and task
     - What it shows
   * - ``make formal-m104``, task ``unit``
     - PDR proves that ``before_q`` and the mutant's copy never differ, on
       the rule that no tap reaches the unit while it is in ``THRESHOLD``
   * - ``make formal-m104``, task ``unit_control``
     - the same check without the rule, on a frame cut to four taps, must
       end on a failed assertion (a late tap leaves a gap in the
       evaluations, across which the mutant's ``previous_q`` moves)
   * - ``make formal-m104-rule``, task ``taps``
     - tries to prove the rule on ``rx_core``, with the detector, fold lanes,
       banks, lags, configuration registers and sample data as free inputs;
       it stops after 30 minutes

==========================
Pager chip specification
==========================

The pager chip is the baseband of a frequency-hopped TDMA satellite paging receiver. It takes I/Q samples
from an external 8-bit ADC at 20 Msps, retunes an off-chip synthesizer at each hop, searches each burst's
unique word over 144 frequency and timing hypotheses, demodulates the payload and keeps soft symbols for a
host that reads them over SPI. It is one flat level, ``pager_chip``, with its pad ring in IHP SG13G2: 60
pads, about 31,000 standard cells and 7 SRAMs, with the core clock at 117.5 MHz.

The ports, registers and memory map are given in *Pager chip interface*. This document gives the design,
its numeric formats and budgets, and the floorplan and power grid that follow from them. The Python
reference model in the repository follows the formats below bit for bit, and the unit and top-level test
vectors come from it.

Overview
========

A slot is one hop. It lasts 512 decimated samples at 5 Msps (102.4 us, nominally 12,032 core cycles) and
holds 8 symbols of synthesizer settling guard, the 64-symbol unique word, 52 payload symbols and 4 symbols
of margin for the timing search. Symbols are QPSK at 1.25 Msym/s, so there are 4 decimated samples a
symbol, 23.5 core cycles a sample and 94 core cycles a symbol.

The core has seven units:

- The input stage captures the ADC on ``adc_clk``, crosses into ``clk`` through an 8-entry asynchronous
  FIFO, removes the carrier offset with an NCO, decimates by 4 in two halfband stages and writes one slot
  into one bank of the ping-pong sample buffer.
- The hop controller walks the hop pattern, programs the synthesizer over its 3-wire port, drives the front
  end and, at each slot start, loads the carrier and timing state saved for the slot's frequency.
- The correlator bank has ``LANES`` lanes (8, see Lane count and search budget). Each lane correlates the
  buffered unique word against one frequency and timing hypothesis.
- The peak search picks the best hypothesis, refines it with its neighbours and writes the new state back.
- The demodulator replays the previous slot with a timing interpolator, a Gardner timing loop, a fine
  de-rotator and a carrier loop, and writes soft symbols to the symbol buffer.
- The host interface is an SPI slave with the register file, the interrupt and the host's RAM access.
- The test unit holds the IEEE 1149.1 TAP with boundary scan, the MBIST controller and the scan control.

The search always overlaps the replay of the previous slot. That overlap, with every lane busy, is the
peak workload on which power, IR drop and electromigration are judged.

Clocks and resets
=================

The chip has three clocks, asynchronous to each other:

=========== ============ =================================================================
Clock       Period       Drives
=========== ============ =================================================================
``clk``     8.5106 ns    everything in the core except the ADC capture and the TAP
``adc_clk`` 50 ns        ADC capture registers, FIFO write side and its reset synchronizer
``tck``     100 ns       TAP, boundary-scan register, TAP side of the MBIST handshake
=========== ============ =================================================================

SPI SCK is not a clock inside the chip. It is synchronized and oversampled by ``clk``.

Crossings are the FIFO's Gray pointers in both directions, the SPI inputs and the MBIST run level through
two-flop synchronizers (``sync_2ff``), and the MBIST status back into ``tck`` through synchronizers. Each
crossing is bounded by a maximum delay of 8.5 ns.

Clock gates (``clock_gate`` around ``sg13g2_slgcp_1``) stop the clock of every register bank that holds
for most of a slot. Release 1.1 has 112 gates in front of 5,881 of the 6,477 flip-flops, each opened by
the event that loads its bank, and the multiplexers that kept a held value are gone.

==================== ======= ============ ==========================================================
Unit                 Gates   Flip-flops   Opened by
==================== ======= ============ ==========================================================
Correlator bank      43      2,690        the lanes' busy time, each lane's last-symbol flags, a
                                          window around each pass boundary, the search start and
                                          the pass's first flags
Peak search          8       551          the search start, the scan of each pass's magnitudes,
                                          the settled and decided flags, the write-back request
Input stage          15      706          each FIFO read, odd and even halfband inputs, folded and
                                          partial results, the 5 Msps sample strobe, a carrier load
Demodulator          19      595          the demodulator's active time, its sample, operand,
                                          product and error strobes, the replay and slot starts
Hop controller       9       407          the slot start, a write-back, the init sweep, host state
                                          requests, the pattern read stages, the synthesizer's bit
Host interface       8       433          a host access, a register write, an SPI SCK or CS edge
                                          seen, error and slip events, the search result
MBIST controller     1       163          the run level seen, a run active or done
SRAM wrappers        9       336          a read in the cycle before, functional or BIST
==================== ======= ============ ==========================================================

A bank has at least eight flip-flops. Below that, the gate's own clock power (about 3.5 uW closed and
5 uW open at the typical corner, as much as one flip-flop) and its branch of the tree take most of what
the gate saves. A gated bank may hold a stale value while nothing reads it, for example a lane's
magnitude stages between passes.

A gate on the free-running ``clk`` opens for the first cycle of the MBIST synchronous reset only. The
registers behind it then hold their clear values, so an MBIST run, which holds the reset for its whole
length, leaves them unclocked. Gates behind another gate may open on the reset itself. Every gate is open
while its domain's reset is low, because a simulation that starts with the reset already low sees no
falling edge, and the registers behind a closed gate would keep their start values.

The gates' scan enable is the internal scan enable. The gate's latch takes the enable and the scan enable
while ``clk`` is low, so a gated clock has no rising edge at a ``clk`` edge before which both were low. The
registers behind a gate hold their values while it is closed, so no pin shows a gate that stays open; the
project's gate check reads every gated clock pin on the RTL and on the routed netlist and requires each
gate to be seen closed and open (*Design review*, closure findings).

Each reset acts alone, and neither reset clears the other's logic.

``rst_n`` (chip reset)
   Asserted asynchronously and released through ``reset_sync`` in ``clk`` and in ``adc_clk``. With
   ``test_mode`` low, each domain's internal reset is released at the second rising edge of its own clock
   after ``rst_n`` rises (the first edge sets the first stage, the second the stage behind it). It must be
   held low for at least 200 ns (4 ``adc_clk`` periods) with ``clk`` and ``adc_clk`` running. That covers
   the two synchronizer stages of each clock, the FIFO pointers and the ADC capture. It clears every
   register of the ``clk`` and ``adc_clk`` domains, including the MBIST controller, and leaves the TAP
   alone. RAM contents are not kept. After the release the hop controller writes the reset state to all
   256 entries of both state RAMs (the init sweep, 256 cycles and a few more), and the host's accesses get
   the busy status until it ends. ``CTRL`` and ``PATTERN_LEN`` return to zero, so the pattern is not valid
   and hopping stays off until the host loads the pattern and enables it. The SPI slave takes a frame only
   once ``spi_cs_n`` has been seen high after the release. An MBIST run starts only after the run level has
   been seen low after the release.

``trst_n`` (TAP reset)
   Asynchronous, at least 100 ns (one TCK period) low, or five TCK cycles with TMS high. It puts the TAP in
   Test-Logic-Reset with IDCODE in the instruction register and clears the MBIST data register, so the run
   level falls. If a run was in progress it is aborted, and the rules after an MBIST run apply. It does not
   reset any core register.

MBIST synchronous reset
   While a run is active the functional units are held in synchronous reset, their error flags are masked
   and the host gets the busy status.

At power-up ``trst_n`` must be held low together with ``rst_n`` (see *Integration notes*, section
Power-up and reset).

Slot schedule
=============

The slot is counted in decimated samples and never in core cycles, because ``adc_clk`` is asynchronous to
``clk``. The hop strobe, the state load and the bank swap all follow the write index ``j`` (0 to 511) of the
sample writer, which is also the address in the bank. Symbol ``k`` (0 to 115 over the unique word and the
payload) is nominally centred on sample ``32 + 4k``.

====== ============ ===================================================================================
j      Core cycle   Event
====== ============ ===================================================================================
0      0            slot start, bank swap, hop-state read, NCO load register written
8      188          a pending slip is applied (drop or repeat one sample)
24     564          first demodulator read of the previous slot's bank
32     752          first unique-word sample
287    6,745        last unique-word sample
288    6,768        first payload sample, last sample that the correlator can read
292    6,862        search starts in the current bank
342    8,035        end of the search and state write-back, 1,173 cycles after its start
384    9,024        pattern word of the next slot read and checked, synthesizer frame starts
495    11,633       last payload sample
500    11,750       last demodulator read of the previous slot
511    12,009       last sample of the slot
====== ============ ===================================================================================

During slot n the input stage writes bank n mod 2 through port A. The correlator reads the same bank
through port B from ``j = 292`` on, and the search and write-back finish inside slot n. During slot n+1 the
demodulator replays slot n from bank n mod 2 through port B, locked to the writer: when the writer writes
sample ``j`` of the new bank, the demodulator reads sample ``j`` of the old one, from 24 to 500. The
demodulator latches slot n's search result at slot n+1's start, before slot n+1's search overwrites it.
Port B of a bank therefore belongs to the correlator in the slot in which the bank is written and to the
demodulator in the next.

The peak workload window is ``j = 292`` to ``j = 342`` of every slot after the first. In it all lanes run
while the demodulator replays the previous slot. Power, IR drop and electromigration are taken over this
window only, because the lanes, the largest part of the logic, are busy for about 15% of a slot and an
average over a whole run would size the grid for a fraction of the real peak current. The workload bench
prints the window as ``FIGURE`` lines. An assertion in ``pager_core`` checks that the demodulator is active
in every cycle of a search whenever the slot before was active and searched.

Units and number formats
========================

All formats are two's complement unless they are called unsigned. ``>>>`` is an arithmetic shift, which
rounds towards minus infinity.

Sine and cosine table
---------------------

``sincos_table`` maps an 8-bit phase ``p`` (angle ``2 pi p / 256``) to
``cos_v = floor(127 cos(2 pi p / 256) + 0.5)`` and ``sin_v = floor(127 sin(2 pi p / 256) + 0.5)``, both
signed 8 bit. It is a hand-written quarter-wave table of 65 entries with the symmetries of the quadrants,
and it is shared by the NCO, the lanes and the fine de-rotator.

A rotation by ``exp(-j theta)`` uses the table at the index of ``theta``::

   yI = (xI * c + xQ * s) >>> 7
   yQ = (xQ * c - xI * s) >>> 7

Input stage
-----------

``adc_i`` and ``adc_q`` are 8-bit, captured on the rising edge of ``adc_clk`` and passed through the
FIFO of 8 entries. The FIFO cannot fill, because the ``clk`` side takes one sample in 5.875 cycles on
average and can read one every 4 cycles.

The carrier NCO runs once per 20 Msps sample with a 24-bit phase and a 24-bit frequency word. The output
sample is rotated by ``phase[23:16]`` before the increment, and then ``phase <= phase + freq``. The
de-rotated samples are 9-bit (``|y| <= 254``), so no saturation is needed.

A load from the hop controller writes the NCO's load register, and from then on the NCO counts as loaded.
The NCO numbers its input samples ``n`` from ``rst_n``, as the halfband stages do, and applies the waiting
word at the next sample whose ``n`` is a multiple of 4. That sample is rotated by phase 0, ``freq`` takes
the new word, and ``phase`` restarts from it. The accumulator and its load mux are one cycle and are not
pipelined.

- A load in the cycle in which such a sample enters waits for the next multiple of 4.
- A second load before the word is applied replaces it.
- ``srst`` clears the load register, the phase and the frequency, but not the sample count.

The load point does not depend on the timing of the crossing. Decimated sample ``m`` is written at
``j = 0`` 15 cycles after ADC sample ``4m + 3`` enters the NCO, and the hop controller writes the load
register within 5 cycles of that write (the state RAM address follows ``slot_start`` by one cycle). By then
ADC sample ``4m + 4`` has entered and sample ``4m + 8`` has not, so the new word applies from ADC sample
``4(m + 2)``. The input stage bench checks this window at every slot start and measures 9 cycles of margin
at each end.

Both halfband stages use the same integer coefficients, divided by 512::

   h = [3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3]

A stage numbers its 9-bit inputs ``x[n]`` from its reset (inputs before the reset count as zero). After
each odd input ``n`` it gives::

   y = sat9((sum over i = 0..10 of h[i] * x[n - i] + 256) >>> 9)

where ``sat9`` clamps to -256..255. The gain at DC is one, and the sum of the tap magnitudes (1.2) lets a
full-scale input reach the clamp. Stage 1 takes the NCO output to 10 Msps and stage 2 takes it to 5 Msps.
Decimated sample ``m`` is produced after ADC sample ``4m + 3`` and is centred on ADC sample ``4m - 12``.

The sample writer stores one decimated sample a word, ``[31:16]`` I and ``[15:0]`` Q, each sign-extended
from 9 bits. After ``j = 511`` the bank toggles and ``j`` returns to 0 with a ``slot_start`` pulse.

Slip tracking
   The peak search can request one slip per slot, and only for a detected burst: a drop when
   ``t_best > 0`` and a repeat when ``t_best < 0``. The writer applies it at ``j = 8`` of the next slot, in
   the guard. A drop discards the next decimated sample without advancing ``j``. A repeat writes the same
   sample at ``j`` and ``j + 1``. The header of that slot carries the "slip applied" flag.
   ``SLIP_COUNT`` adds one for a drop and subtracts one for a repeat when the search requests the slip, at
   its end. With one sample a slot, the slot grid
   follows the received timing for as long as the link lasts, which covers a ``clk`` or ``adc_clk`` offset
   of up to one sample in 512 (about 2,000 ppm).

Hop controller
--------------

Hopping runs when ``CTRL.enable`` is set, the pattern is valid and the init sweep has ended. At
``j = 384`` of slot n the controller reads the pattern word of slot n+1 (the pattern index walks 0 to
``PATTERN_LEN - 1`` and wraps) and checks its parity. A good word starts the synthesizer frame, the 24-bit
word ``{SYN_HIGH[15:0], index[7:0]}`` sent MSB first. ``syn_data`` is set up, ``syn_clk`` is high for one
strobe period and low for one (one bit in 16 cycles), and ``syn_le`` is high for one strobe period after
the last bit. The frame takes about 400 cycles and ends long before the slot boundary. At the boundary
``fe_hop`` pulses for one strobe period, ``fe_gain`` takes the pattern word's gain, and ``fe_rx_en`` is high
for the slot.

At ``slot_start`` of slot n+1 the controller reads the carrier and timing words of the slot's frequency
index from both state RAMs in the same cycle and checks both. If both are good, the carrier word's
frequency goes to the NCO and the timing word's ``mu`` goes to the peak search. If either is bad, both are
taken as the reset state (frequency 0, ``mu`` 0), header flag bit 1 is set, and ``STATE_ERR_SLOT`` takes
the slot number.

The slot number (``SLOT_COUNT``) counts slots from the first hop after hopping was enabled, which is slot
number 0. A slot starts only if hopping is on at its boundary. Otherwise it has no ``fe_hop``,
``fe_rx_en`` stays low, and it is neither searched nor replayed. ``SLOT_COUNT`` holds while hopping is off.
The first hop after hopping starts again is slot 0 and reads pattern word 0. A new ``PATTERN_LEN`` takes
effect after the next pattern read, which uses the index already set.

State and pattern words
   Data bits are packed seven to a byte. Byte ``i`` holds data bits ``[7i+6:7i]`` in its bits ``[6:0]`` and
   its odd parity bit in bit 7.

   ============== ===================================================================================
   Word           Data bits
   ============== ===================================================================================
   carrier state  ``[23:0]`` NCO frequency word, ``[39:24]`` slot number of the last detection,
                  ``[55:40]`` zero
   timing state   ``[7:0]`` ``mu`` (signed, 1/256 sample), ``[23:8]`` slot number of the last detection,
                  ``[31:24]`` last ``t_best`` (signed), ``[55:32]`` zero
   hop pattern    ``[7:0]`` frequency index (state RAM address), ``[9:8]`` ``fe_gain``, ``[13:10]`` zero
   ============== ===================================================================================

   The reset state is all data bits zero, which is ``8'h80`` in every byte.

Correlator bank
---------------

The search of slot n starts when ``j`` reaches 292 in the current bank, if the slot is active (hopping on
and the pattern word good). A hypothesis is a timing offset ``t`` (-4 to +4 samples) and a frequency bin
``b`` (0 to 15). The passes run for ``t`` from -4 to +4 and, inside that, for group ``g`` from 0 to
``GROUPS - 1`` with ``GROUPS = ceil(16 / LANES)``. Lane ``l`` takes bin ``b = g * LANES + l``, and a lane
whose bin is 16 or more is idle with a magnitude of 0. Every lane of a pass sees the same broadcast sample,
so a pass covers one timing offset. Each pass streams exactly 64 cycles, and passes follow back to back.
With 8 lanes there are ``9 x 2 = 18`` passes and 1,152 streaming cycles, and every lane is busy in
every pass.

In a pass each lane starts with ``theta = 0`` (16 bit) and adds ``step_b = ((b - 8) * BIN_STEP) mod 2^16``
after each symbol. ``BIN_STEP`` is unsigned 16 bit, 0x0200 after reset, which puts the bins 9.77 kHz apart.
For ``k`` = 0 to 63 the lane takes sample ``32 + 4k + t``, rotates it by ``theta[15:8]`` to a 10-bit
``r``, and strips the unique-word symbol ``(aI, aQ)``, where bit 0 is +1 and bit 1 is -1::

   accI += aI * rI + aQ * rQ
   accQ += aI * rQ - aQ * rI

The accumulators are 18-bit and cannot overflow. The magnitude is
``max(|accI|, |accQ|) + (min(|accI|, |accQ|) >> 1)``, unsigned 17 bit (clamped, though 64 full-scale
symbols reach only 97,536).

The unique word comes from eight host registers. Register ``w`` holds symbols ``8w`` to ``8w + 7``, with
symbol ``8w`` in bits ``[15:14]`` (``uI``, ``uQ``) and symbol ``8w + 7`` in bits ``[1:0]``.

Peak search and refinement
--------------------------

The best hypothesis is the first strictly greater magnitude in pass order, and within a pass in lane
order. The search keeps the four neighbours of the best one: ``up`` at ``(t - 1, b)``, ``down`` at
``(t + 1, b)``, ``left`` at ``(t, b - 1)`` and ``right`` at ``(t, b + 1)``. A neighbour outside the grid
counts as 0, so at an edge of the grid the refinement steps inwards. With ``quarter = m_best >> 2``:

- ``dmu`` is +64 when ``down - up > quarter``, -64 when ``up - down > quarter``, else 0.
- ``dq`` is +1 when ``right - left > quarter``, -1 when ``left - right > quarter``, else 0.
- The burst is detected when ``m_best[16:1] >= DETECT_THRESHOLD`` (0x0400 after reset).
- The new carrier word is ``old + (((b - 8) * BIN_STEP + dq * (BIN_STEP >>> 2)) << 4)``, wrapped to 24 bits.
- The new ``mu`` is ``sat8(old mu + dmu)``, clamped to -128..127.

A detected burst in an active slot has both state words written back at the slot's index, with parity
generated, and a slip requested when ``t_best`` is not 0. Below the threshold nothing is written, the saved
state stays, no slip is requested and the header says "not detected". The demodulator still produces the
slot's words.

The result to the demodulator holds ``t_best``, ``b_best``, ``dq``, the new ``mu``, the detected bit, the
frequency index, the slot number and the flags. ``LAST_RESULT`` shows ``b_best``, ``t_best + 4`` and the
detected bit.

Demodulator
-----------

The demodulator replays slot n during slot n+1 if slot n was active. For symbol ``k`` (0 to 115) it uses
``p_k = 32 + 4k + t_best`` and the current ``mu`` (signed, 1/256 sample, starting at the result's ``mu``).
Per rail::

   mu >= 0:  y = s[p] + ((mu * (s[p + 1] - s[p])) >>> 8)
   mu <  0:  y = s[p] + ((mu * (s[p] - s[p - 1])) >>> 8)

The mid sample ``y_mid_k`` is the same formula at ``p - 2``. The results fit in 11 bits.

Timing loop
   For ``k >= 1``, ``e_t = Re{(y_k - y_(k-1)) * conj(y_mid_k)}`` and after symbol ``k``
   ``mu <= sat8(mu - sign(e_t))``, with ``sign(0) = 0``. The new ``mu`` is used from the next symbol. A
   late sample gives ``e_t > 0``, so ``mu`` steps down. The step is 1/256 sample a symbol and the sign of
   ``e_t`` is noisy on random data, so from a quarter sample off the loop moves ``mu`` by 4 to 20 steps
   towards the burst's timing within one slot. It trims the search's ``mu`` and does not replace it.

Fine de-rotator and carrier loop
   ``z`` is ``y`` rotated by ``phi[15:8]`` and kept as 12-bit. ``phi`` (16 bit) starts at 0 and ``omega``
   (16 bit, phase a symbol) starts at ``(b_best - 8) * BIN_STEP + dq * (BIN_STEP >>> 2)``. For ``k < 64``
   the reference ``a`` is the unique-word symbol, and for ``k >= 64`` it is the decision (``aI = -1`` when
   ``zI < 0``, else +1, and the same for Q). The error ``e = aI * zQ - aQ * zI`` is scaled up to
   ``es = e * 256`` (21 bits), and after symbol ``k``::

      omega <= omega + (es >>> KI_SHIFT)
      phi   <= phi + omega_new + (es >>> KP_SHIFT)

   Both wrap at 16 bits. ``KP_SHIFT`` and ``KI_SHIFT`` come from ``LOOP_GAIN`` (3 and 9 after reset).
   Training on the known word also removes the QPSK phase ambiguity.

   At the nominal burst level (80 LSB a rail at the ADC) ``e`` is about ``160 sin(phase error)``, so the
   reset shifts correct about half of the phase error at each symbol and change ``omega`` by about 0.4
   degrees a symbol for each radian of error. The loop then pulls in any carrier phase within the 64
   training symbols. The model's tests sweep the phase at the first unique-word symbol from 0 to 345
   degrees in 15 degree steps, with and without noise (5 LSB a rail), and every payload decision is
   right. The same holds at burst levels from 30 to 127 LSB.

Soft symbols
   For ``k >= 64``, ``sI = sat4(zI >>> SOFT_SHIFT)`` and ``sQ`` likewise, clamped to -8..7, with
   ``SOFT_SHIFT`` 5 after reset. Four symbols make a word, the first in ``[31:24]`` as ``{sI, sQ}``. The 52
   payload symbols make 13 words, after a header word
   ``{slot_number[15:0], freq_index[7:0], flags[7:0]}``. Flag bit 0 is detected, bit 1 is a state parity
   error (the hop ran from the reset state) and bit 2 is a slip applied in this slot.

A slot takes 14 words, and a symbol bank of 512 words holds 36 slots (words 504 to 511 are unused). The
demodulator fills bank S, raises ``BANK_READY[S]`` and moves to the other bank if the host has released it
with ``SYMBOL_ACK`` or it was never filled. Otherwise it drops slots and sets ``OVERFLOW``. The host reads a
slot's 448 bits in 46 us at 10 MHz SCK, which is 45% of a slot.

Host interface
--------------

The SPI slave (mode 0) synchronizes SCK, ``spi_cs_n`` and MOSI with two flops and samples MOSI on the
synchronized rising edge of SCK. ``spi_miso`` is the last stage of the shift register and loads in the
cycle after the synchronized falling edge, so it is valid about 4 cycles plus the pad delay (under 40 ns)
after SCK falls and changes at most once in 8 cycles. Frames, registers and arbitration are in
*Pager chip interface*.

The interrupt pad register loads ``|(IRQ_STATUS & IRQ_MASK[5:0]) ^ active_low`` at each strobe, where
``active_low`` is bit 15 of ``IRQ_MASK``. With the bit set the pin is low while an unmasked interrupt is
pending and high otherwise. The bit is a flip-flop of the host registers on the free-running ``clk``,
outside the configuration clock gate, reset by ``rst_n`` to 0, loaded by a host write of ``IRQ_MASK``
with write data bit 15 and on scan chain 2 beside the pad register; an XOR gate sits in front of the pad
register's data. The pin therefore changes only at a strobe, and the output timing below holds in
either polarity. Both the bit and the pad register are 0 after
``rst_n``, so ``irq`` is low until the host sets the bit again (*Pager chip interface*, section
Interrupt).

Lane count and search budget
============================

``LANES`` is 8, as the plan has it. The first synthesis of the whole chip gave 44,425 cells with 8 lanes and
37,689 with 6, both counted with the pads and macros, against the 31,000 of the plan. A lane came out at
about 2,850 cells against the plan's 2,400. The first layouts used 6 lanes, the count nearest the plan,
but the search then took 1,745 cycles against the specification's limit of 1,200. With 8 lanes the search
meets the limit, and the cell count stays well under the specification's ceiling of 62,000.

The search is counted in core cycles from the first sample read (port B address with read enable), which
is cycle 0, to the cycle in which the hop controller grants the state write-back. The state RAMs see the
write enable in the cycle after the grant and take both words at its end. The peak search keeps the count
of the last search that wrote back, and the host reads it as ``SEARCH_CYCLES``. The top-level bench reads
that register and prints it as ``FIGURE search_cycles N``.

The number of passes is ``9 x ceil(16 / LANES)``. Eight lanes take 18 passes and stream
``18 x 64 = 1,152`` cycles. The pipeline fills once, because the lanes take the next pass while the
previous pass's magnitudes are compared, and after the last read only its own length is added. The table
gives the cycle in which each step ends, from a simulation of the correlator bank and peak search with an
immediate grant.

=============================================================== ========= =========
Step                                                            8 lanes   6 lanes
=============================================================== ========= =========
First sample read                                               0         0
Last sample read, end of the last pass                          1,151     1,727
Last sample in the broadcast register (RAM latency)             1,154     1,730
Magnitudes of the last pass (lane pipeline and magnitude)       1,162     1,738
Last hypothesis compared (one busy lane a cycle)                1,170     1,742
Refinement decided                                              1,172     1,744
``search_done`` and write-back grant (``SEARCH_CYCLES``)        1,173     1,745
State RAM write enable                                          1,174     1,746
=============================================================== ========= =========

The unit test measures 1,171 to 1,175 cycles for 8 to 10 lanes, because its bench holds the grant for up to
2 cycles. In the chip the grant is immediate, since only the hop load at ``slot_start`` has a higher claim
on the state RAMs. The search ends at ``j = 342``, well before the pattern read at ``j = 384``.

Architectural latencies
=======================

Each latency is checked by a concurrent assertion in the RTL, which every simulation of the RTL runs.

- The hop-state load, from the state RAM address to the NCO's load register, takes at most 4 cycles. The
  address is registered in cycle 0, the wrapper's read register holds the data in cycle 2, the checker
  tree's final pair and the data are registered at the end of cycle 2, and the load register is written
  in cycle 3.
- The carrier loop, from the fine de-rotator's output to the update of ``phi``, takes at most 6 cycles.
  A symbol comes every 94 cycles, so the loop never waits.
- The NCO phase accumulator with its load mux is one cycle and is not pipelined.

Further assertions check the rules of the slot schedule and of the sample banks' ports. All of them are
disabled while ``rst_n`` or an MBIST run holds the units in reset. The last four check the conditions that
the equivalence proofs of three clock-gate mutants assume of their modules' inputs (*Mutant proofs*), and
are disabled by the resets alone, since those conditions hold through an MBIST run as well.

============================== ================== ===============================================================
Assertion                      Module             Property
============================== ================== ===============================================================
``hop_state_load``             ``pager_core``     ``nco_load`` follows each ``state_read_strobe`` within 1 to 4
                                                  cycles (3 in the design)
``carrier_loop_latency``       ``pager_core``     ``carrier_phase_update`` follows each ``carrier_error_valid``
                                                  within 1 to 6 cycles (3 in the design)
``nco_phase_step``             ``carrier_nco``    the phase moves by exactly the frequency word after an input
``nco_load_restart``           ``carrier_nco``    after an applied load the frequency and the phase both hold the
                                                  new word, so the next sample is rotated by it
``nco_phase_hold``             ``carrier_nco``    without an input neither the phase nor the frequency moves
``demodulator_covers_search``  ``pager_core``     the demodulator is active in every cycle of a search if the
                                                  slot before was active (not void) and searched
``bank0_ports_apart``,         ``pager_core``     ports A and B of a sample bank never address the same word in
``bank1_ports_apart``                             one cycle
``peak_search_slot_held``      ``pager_core``     the peak search's slot inputs hold in every cycle of a search
                                                  after its first
``synth_start_in_window``      ``hop_controller`` the synthesizer port's ``start`` comes only in a start window
``symbol_read_before_host``,   ``pager_core``     neither the host nor the MBIST controller takes a symbol bank's
``symbol_read_before_bist``                       read register before the bank's first read since reset
============================== ================== ===============================================================

``demodulator_covers_search`` reads two flags of ``pager_core`` that are set at ``slot_start`` from the
previous slot's ``search_done`` and ``slot_void``, and the two symbol bank assertions read a flag for each
bank that is set at the edge after its first read since reset. Nothing else reads them, and synthesis
leaves no cells for them. The netlist is the same with and without the assertions.

Parity and two-rail checking
============================

Carrier and timing state words are 64 bits (8 bytes) and pattern words 16 bits (2 bytes). Bit ``8i + 7``
is the odd parity bit of byte ``i``, so the XOR of each byte's 8 bits is 1. Parity is generated for every
write (init sweep, write-back and host writes) as ``bit7 = ~XOR(bits[6:0])``. ``CTRL.parity_invert``
inverts the generated parity of host writes to the pattern and state RAMs, which is how the benches make a
bad word.

Every read of a state or pattern word by the hop controller is checked by a totally self-checking
two-rail tree, as in the textbook treatment of self-checking checkers. Host reads of the RAMs are not
checked, and leave ``CHECKER`` and the masks as they are. The tree is built from three modules:

- ``parity_two_rail`` turns a byte into the pair ``(f, g) = (XOR(byte[3:0]), XOR(byte[7:4]))``, which is
  a code word (01 or 10) exactly when the byte has odd parity.
- ``two_rail_cell`` combines two pairs ``(a0, a1)`` and ``(b0, b1)`` into ``z0 = a0 b0 | a1 b1`` and
  ``z1 = a0 b1 | a1 b0``. Its output is a code word only when both inputs are.
- ``two_rail_tree`` joins 8 pairs through 7 cells for a state word and 2 pairs through 1 cell for a pattern
  word. Two more cells then join in the pairs of the check masks below.

The final pair is registered on both rails, and the word is good only when the rails differ. A load is
enabled only by a code word. The host sees both registered rails of each tree and sticky "seen 01" and
"seen 10" bits (``CHECKER``), so a rail stuck at the end of the tree shows as a missing code word. The
checker modules keep their hierarchy through synthesis, so the structure is not merged into other logic.

Check masks
   A totally self-checking tree must see every code word on every line in normal use, or a stuck line can
   wait unseen for the error that it hides. Normal reads do not give that, because several bytes are
   constant (the zero fields of the state words, the reset state), so in a plain tree some leaves and cells
   only ever see one code word. The checker therefore looks at each word through a mask that changes at
   every check. A mask inverts an even number of bits in each byte, which keeps the byte's parity while its
   nibble parities can flip. Each line takes ``invert_bits``, ``invert_rails`` or their XOR by its label.
   The lines of a leaf take different labels, so every line and both rails of every leaf toggle even on
   constant data, and the two inputs of every cell see all four code-word pairs.

   The two mask bits are stages 9 and 4 of a 10-bit maximal-length shift register (x^10 + x^7 + 1), which
   shifts towards stage 9 and takes the XOR of stages 9 and 6 into stage 0. It advances at each check of its
   own tree and returns to 0x146 on reset and ``srst``, a start that gives all four mask pairs in the first
   four checks. At the final rails the labels add up to ``invert_bits`` alone, which repeats only every
   1,023 checks. The pattern tree's words repeat every ``PATTERN_LEN`` checks (at most 512), so no pattern
   of good words can cancel the masks there, and both final code words appear within ``PATTERN_LEN`` + 10
   checks from any start. A second register runs the complement sequence on its own feedback, and its
   stages 9 and 4 enter the tree with the mask bits as two more leaves. A stuck bit in either register
   therefore gives a non-code word within 15 checks, and synthesis must keep all 20 bits.

   The checker unit test applies every single stuck-at fault of the three trees with the words of normal
   reads. All 600 are detected within 8 reads. With the masks held at their reset values, 101 of 480 are
   never detected.

A bad hop-state word is not loaded. The hop runs from the reset state, the flag and slot number are
recorded, and a detected burst is still written back, so one upset costs at most the stored state. A bad
pattern word voids its slot: no synthesizer frame, no ``fe_hop``, ``fe_rx_en`` low for the slot, no
write-back, no soft symbols, and ``PATTERN_ERR_SLOT`` takes the slot number.

Memories
========

================================== =================================== =============================
Instance                           Macro                               Use
================================== =================================== =============================
``sample_ram_0``, ``sample_ram_1`` ``RM_IHPSG13_2P_512x32_c2_bm_bist`` ping-pong sample buffer
``carrier_state_ram``              ``RM_IHPSG13_1P_256x64_c2_bm_bist`` carrier state per frequency
``timing_state_ram``               ``RM_IHPSG13_1P_256x64_c2_bm_bist`` timing state per frequency
``hop_pattern_ram``                ``RM_IHPSG13_1P_512x16_c2_bm_bist`` hop pattern, host written
``symbol_ram_0``, ``symbol_ram_1`` ``RM_IHPSG13_1P_512x32_c2_bm_bist`` ping-pong soft-symbol buffer
================================== =================================== =============================

Each macro sits in a wrapper that holds the read register at the macro's pins, drives the BIST port from
the MBIST controller and ties ``A_DLY`` and ``B_DLY`` to 1. An address registered in cycle ``c`` is taken
by the macro at the end of cycle ``c``, and the read data is in the wrapper's register in cycle ``c + 2``.
The functional and BIST clock pins share one clock net in every mode, because the Liberty model times the
read data only from the functional clock.

Access rules
   - Ports A and B of one sample bank never address the same word in a cycle. The writer uses port A of
     the current bank. The correlator reads at most address 288 of the current bank, and only after
     ``j`` has reached 292, and the demodulator reads the other bank. An assertion in ``pager_core``
     checks this.
   - The state RAMs are single port, with the priority hop load, then write-back, then init sweep, then
     host. The host's access waits a few cycles.
   - The symbol RAMs give the demodulator's write priority over the host's read.
   - The pattern RAM gives the hop controller's read priority over the host.
   - Host RAM accesses are refused with the busy status during the init sweep and MBIST.

Read budget
   The read access is about 6.7 ns at the slow corner. With the macro clocked about 0.7 ns ahead of its
   read register and 5% OCV, the data arrives about 6.3 ns after the register's clock edge against about
   8.1 ns required, so the read register sits at the pins with no logic before it. The early macro clock
   costs the address and data paths 0.7 ns of their 5 ns of spare setup. It also helps the macro's input
   hold of 0.85 to 1.03 ns at the slow corner, since a register's clock-to-output of about 0.27 ns plus
   the 0.7 ns advance gives about 0.97 ns. The router adds hold buffers where a pin is still short, and the
   hold slack into the macros is checked at the slow and fast corners.

MBIST
=====

A run is requested by bit 0 (run) of the 8-bit MBIST data register, selected by TAP instruction 4'b1000.
The bit is a level that is held while the instruction is current and cleared when another instruction
becomes current or on ``trst_n``. The level is synchronized into ``clk``. The core starts a run on a high
level only if it has seen the level low since its own reset ended, and it aborts the run when the level
falls. So neither reset alone can start a run.

A run tests the 7 macros one at a time, so that the SRAM power stays below the functional peak. Each gets
March C- over all addresses with all-zero and all-one words: ``{w0 up; r0,w1 up; r1,w0 up; r0,w1 down;
r1,w0 down; r0}``. Both ports of the two-port macros are tested, port A first. ``BIST_EN`` of the macro
under test is driven from a ``clk`` register. The done, fail and running bits go back to the data register
through synchronizers.

During a run the functional units are held in synchronous reset, their error flags are masked and SPI
accesses get the busy status. After every run, completed or aborted:

- hopping is disabled (``CTRL.enable`` cleared) and ``pattern_valid`` is cleared,
- the init sweep writes the reset state into both state RAMs again,
- the host must reload the hop pattern and set the enable, because the run has overwritten the pattern
  RAM,
- the halfband stages restart with zero history and keep their output phase counted from ``rst_n``, the
  NCO keeps its sample count, and the writer puts the first decimated sample after the run at ``j = 0`` of
  bank 0,
- the run level must be seen low before another run starts.

TAP, scan and modes
===================

The TAP follows IEEE 1149.1 with a 4-bit instruction register (capture value 0001):

============= ========= ==========================================================
Instruction   Code      Register
============= ========= ==========================================================
EXTEST        0000      boundary scan, outputs driven from the update register
IDCODE        0001      32'h15047001 (version 1, part 0x5047, bit 0 set)
SAMPLE        0010      boundary scan (SAMPLE/PRELOAD)
MBIST         1000      8-bit MBIST register: run, done, fail, running
BYPASS        1111      bypass, also for every other code
============= ========= ==========================================================

``tdo`` changes on the falling edge of TCK. The boundary-scan register has 29 cells, one for each
functional signal pin of ``pager_core``. From ``tdi`` they are ``adc_i[7]`` to ``adc_i[0]``, ``adc_q[7]`` to
``adc_q[0]``, ``rst_n``, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq``, ``syn_clk``,
``syn_data``, ``syn_le``, ``fe_rx_en``, ``fe_hop``, ``fe_gain[1]`` and ``fe_gain[0]``, next to ``tdo``. An
output's cell captures the core's value and drives the pin under EXTEST. Clocks, JTAG and test pins are not
in the register.

The observe cells of the ADC bus read the ADC capture register, not the pins. The pins carry a 22.5 ns
input delay against ``adc_clk``, which no TCK path could meet inside the 8.5 ns bound on a crossing, while
the capture register follows the pins at every ``adc_clk`` edge and reaches TCK as an ordinary bounded
crossing. A board test of the ADC bus therefore needs ``adc_clk`` running.

Full scan covers every ``clk`` and ``adc_clk`` register in three chains of one clock domain each, written
in the RTL. Each register takes the one before it on its chain while the scan enable is high, ahead of its
reset, enable and clock-gate conditions, and every clock gate is open. Chain 0 holds the ``adc_clk`` domain
(163 registers), chain 1 the SRAM read registers and the correlator bank (3,116), and chain 2 the other
``clk`` registers (3,163). TAP registers, the spare flip-flops and the registers that only the bench's
properties read are not scanned, and no chain ends on a synchronizer's first stage. The internal scan
enable is ``scan_en & test_mode`` through an instantiated AND cell (``scan_gate``), so a glitch on
``scan_en`` in functional mode changes nothing.
``scan_in`` is gated by ``test_mode``, ``scan_out`` is driven low outside it, and in ``test_mode`` the
reset synchronizers are bypassed.

====== =========== ========= ======== =========== ========= =============
Mode   ``clk``     adc_clk   tck      test_mode   scan_en   MBIST run
====== =========== ========= ======== =========== ========= =============
func   8.5106 ns   50 ns     100 ns   0           0         0
shift  50 ns       50 ns     100 ns   1           1         0
mbist  8.5106 ns   50 ns     100 ns   0           0         1
====== =========== ========= ======== =========== ========= =============

Setup uncertainty is 3% of each period, hold uncertainty 50 ps, with 5% OCV derates.

Output timing
=============

Every output driven by ``clk`` (``syn_*``, ``fe_*``, ``spi_miso``, ``irq``) comes from a pad register that
changes at most once in 8 core cycles. ``syn_*``, ``fe_*`` and ``irq`` update on a strobe every 8 cycles,
and ``spi_miso`` loads in the cycle after the synchronized SCK fall, which at 10 MHz SCK is at least 11.75
cycles after the previous load. ``spi_miso`` also loads at the start of a frame, which the chip-select
times of the interface keep more than 8 cycles from the load before it. The strobe counter runs freely from
the release of the ``clk`` reset, so
with ``test_mode`` low the strobed pad registers load only at the rising ``clk`` edges numbered ``11 + 8k``
after ``rst_n`` rises, counting the first edge after the rise as 1: the release takes two edges, and the
counter's eighth edge raises the strobe for the ninth. The phase of the strobed outputs at the pins
therefore shows the release latency of the ``clk`` reset. These outputs are timed over the 8-cycle window (a multicycle of 8 for setup
and 7 for hold) with an output delay of 45% of it, 30.64 ns. The reason is that the external parts sample
them at the SPI or synthesizer rate, far below the core clock, and a bench assertion checks that none of
them changes twice within 8 cycles. The polarity bit of ``irq`` acts ahead of its pad register (see Host
interface), so ``irq`` keeps this timing in either polarity.

TDO budget
   TDO is launched on the falling TCK edge and sampled 50 ns later. Less the 40 ns output delay and 3 ns
   of uncertainty, 7 ns remain for the TCK pad (0.7 to 0.9 ns), the clock branch, the flop and the output
   pad driving 10 pF. A tree balanced over boundary-scan cells on all sides would take 1.5 to 2 ns, and a
   16 mA pad 4.35 ns, which is about 7.8 ns with derates. ``tck`` and ``tdo`` are therefore on adjacent
   south pads, ``tdo`` uses a 30 mA pad, and the TDO flop is clocked from its own short TCK branch next to
   both pads. That flop is listed as an offset register, because its clock is deliberately not balanced
   with the rest of the TCK tree. Sign-off timing of ``tdo`` in every mode at the slow corner gives the
   figure.

I/O and board loads
===================

Inputs use ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA`` and ``tdo`` ``sg13g2_IOPadOut30mA``, each with
a 70 um bond pad outside it. Releases 1.0 to 1.3 use the platform's ``bondpad_70x70``, and release 1.4 and
later our own ``pager_bondpad`` (see Bond pad of release 1.4). The board drives every input from the equivalent of a
``sg13g2_buf_4`` and loads every output with 10 pF. The SDC of every mode adds the bond pad's capacitance
to the substrate to each port: 10.16 pF on every output and 0.16 pF on every input.

Bond pad capacitance in releases 1.0 to 1.3
   The platform's bond pad is a cover cell with one pin, so the sign-off extraction leaves its plates out,
   while the flow's own extraction reads each of the six plates of its abstract as a wire over the
   substrate and puts 1.6 pF on each port net (run ``route-3``). Neither is the silicon. Its layout holds
   a 70 x 70 um plate on each of Metal2, Metal3, Metal4, Metal5, TopMetal1 and TopMetal2, joined by via
   arrays, with nothing on Metal1 or below. Only the bottom plate faces the substrate: the upper plates
   lie over the Metal2 plate of the same net. The chip's Metal1 fill lies under the plate, up to
   2,611 um2 of its 4,900 um2 under any of the 60 bond pads in the filled stream of run ``signoff-3``.

   The figures are the kit's own layer capacitances to the substrate (its extraction rules for Magic,
   in aF/um2 of area and aF/um of edge; the technology LEF gives the same Metal2 area figure, 18.1
   aF/um2, and a larger edge figure, 44.7 aF/um, which is taken here):

   ============================================= ================================== ==========
   Part                                          Figure                             Capacitance
   ============================================= ================================== ==========
   Plate over the substrate, 2,289 um2           Metal2 area, 18.180 aF/um2         41.6 fF
   Plate over floating Metal1 fill, 2,611 um2    67.225 (Metal2 to Metal1) in       60.1 fF
                                                 series with 35.015 (Metal1 area),
                                                 23.02 aF/um2
   Fringe of the bottom plate, 280 um of edge    44.7 aF/um                         12.5 fF
   Fringe of the five upper plates, at most      31.352 + 29.083 + 27.527 +         43.8 fF
                                                 37.383 + 31.175 aF/um of edge
   Total                                                                            158 fF
   ============================================= ================================== ==========

   The last row counts each upper plate's edge as if it faced the substrate, which the plates below
   mostly screen, so the total is an upper bound; without it the bond pad comes to 114 fF. The SDC takes
   0.16 pF. The specification's 10 pF board load is a floor, so the larger load meets it.

   The flow's final timing report therefore extracts the port nets a second time with each bond pad taken
   off its net, so that a port net keeps its routed wire alone, as in the sign-off extraction. For each
   output it lists the slack with the plates, without them, and with the wire capacitance scaled as the
   sign-off corners scale the nominal rules (1.12 at slow, 0.88 at fast). On the layout of run
   ``signoff-6`` this moves ``tdo`` at the slow corner from -2.49 ns to +0.77 ns, where sign-off gives
   +0.763 ns. On that of run ``release-1.1`` the report gives +0.795 ns, +0.790 ns scaled, and sign-off
   +0.783 ns. At the slow corner the outputs of ``clk`` show 0.11 to 0.18 ns more slack in the report than
   with the scaling, which slows their launching clock tree and their route to the pad.

Bond pad of release 1.4
=======================

Release 1.4 replaces the platform's bond pad at all 60 pad positions with ``pager_bondpad``, which
``pad/bondpad.py`` draws from the kit's rule values together with its abstract, netlist, Liberty view,
model and a file of its figures. In the streams of releases 1.0 to 1.3 the platform pad breaks three of
the kit's recommended pad rules. TopVia2 lies under its passivation opening (``Pad.kR``), the opening comes
within 8.1 um of the I/O cell's Activ (``Pad.d1R``), and the main deck marks its metal exit from ``dfpad``
as shorter than 7 um (``Pad.fR``). The new pad keeps the platform pad's 70 x 70 um box, origin and outer
edges. It is a cover cell with one pin, ``pad``, and release 1.4 changes the layout inside the 60 pad boxes
only.

Coordinates below are in the cell's own frame, with the outer edge at y = 0 and the edge shared with the
I/O cell at y = 70. Rule names and values are the kit's.

=============================== ========================================= ==========================================
Layer                           Shapes (um)                               Set by
=============================== ========================================= ==========================================
TopMetal2                       plate over the whole box, 0 to 70 in x    the platform pad's box, which the drawn
                                and y                                     extent must match exactly because the
                                                                          stream's device fill keeps 1.1 um off
                                                                          every instance's box
``dfpad`` (41/0)                x 0 to 70, y 0 to 63                      ``Pad.fR``, so that TopMetal2 leaves it
                                                                          over a full-width neck 7 um long
Passivation opening (9/0)       x 2.135 to 67.865, y 2.135 to 60.865      see below
Metal2, Metal3, Metal4,         frame 1.8 wide along the outer three      the frame keeps the fill outside the box
Metal5, TopMetal1               sides (x 0 to 1.8, x 68.2 to 70,          where the platform pad's plates kept it,
                                y 0 to 1.8) and neck over the full        lies outside the opening and is wider
                                width at y 63 to 70                       than ``TM1.a`` (1.64 um). The neck
                                                                          carries the cuts and the Metal5 pin and
                                                                          gives the 7 um exit (``Pad.fR``)
Via2, Via3, Via4                2,044 cuts each in the neck, 0.19 at      ``V2.a``, ``V2.b1`` (0.29 um space in
                                0.48 pitch                                arrays), ``V2.c1`` (0.05 um), and the
                                                                          same for Via3 and Via4
TopVia1                         574 cuts in the neck, 0.42 at 0.84 pitch  ``TV1.a``, ``TV1.b``, ``TV1.d`` (0.42 um)
TopVia2                         105 cuts in the neck from y = 64.64, 0.9  ``TV2.a``, ``TV2.b`` (1.06 um), ``TV2.c``
                                at 1.96 pitch                             and ``TV2.d`` (0.5 um). Kept 1.6 um
                                                                          outside ``dfpad``, beyond ``Pad.gR``'s
                                                                          1.4 um, so none lies under the opening
                                                                          (``Pad.kR``)
Metal1, Via1 and device layers  nothing, and no ``nofill`` shape          ``Pad.jR``, and the base layers of
                                                                          release 1.3 stay as they are
=============================== ========================================= ==========================================

The opening is 65.73 x 58.73 um, centred at x = 35.0 and y = 31.5, which is 3.5 um from the cell's centre
towards the outer edge. It lies over TopMetal2 alone. Its outer edge and its sides lie where the
platform pad's did, within 5 nm, so ``Pad.dR`` (25 um to the seal ring) and ``Pad.bR`` (8.4 um between
openings) hold as before. Its inner edge lies 2.135 um inside ``dfpad``, as the platform pad's edges
do, which is 15.135 um from the Activ that every pad-row cell has 6.0 um inside the row's outer edge
(``Pad.d1R``, 11.2 um). Its sides lie between ``Pad.aR``'s 30 um and ``Pad.a1``'s 150 um.

The picture shows the bond pads of ``adc_q[0]`` (left, under its ``sg13g2_IOPadIn``) and of a VDD pad
(right, under its ``sg13g2_IOPadVdd``) on the south side, drawn by ``make pad-closeup`` from the filled
stream of run ``release-2.1``. It shows Activ, Metal2, Metal5, TopMetal1 with its fill, TopVia2,
TopMetal2, ``dfpad`` (blue outline) and the opening. The TopVia2 rows lie in the neck between ``dfpad``
and the pad cell.

.. image:: images/bondpad_closeup.png
   :width: 60%

The pin holds the TopMetal2 plate and the frame and neck on Metal2 to TopMetal1, and the abstract
obstructs Metal1 over the box. Release 1.0's Metal5 joint wires end about 0.8 um inside the pad's inner
edge near its corner, on the Metal5 neck, where the cuts tie them up to TopMetal2. No Metal5 obstruction
covers them.

Metal fill
   The stream's metal fill may tile the inside of the frame on Metal1 to TopMetal1, under the opening.
   Its tiles are floating 1.6 um squares on Metal1 to Metal5 (at a 2.02 um pitch on Metal2 and Metal3 and
   2.2 um on the others) and 5 x 10 um tiles on TopMetal1. They keep 0.42 um from drawn metal
   (``M1Fil.c`` to ``M5Fil.c``) and 3.1 um on TopMetal1 (``TM1Fil.c``'s 3.0 um and 0.1 um of margin).
   We allow this fill because it keeps the metal density of the pad ring near what the platform pad's
   plates gave, which the kit's coverage rules judge in 800 x 800 um windows. The fill is floating and
   ``Pad.jR`` forbids devices only. Its cost is capacitance, bounded below. Metal1 carries no pad shape,
   so its fill covers the whole box, as it did under the platform pad.

Bond pad capacitance in release 1.4
   Towards the substrate the pad shows the Metal2 frame and neck (836.3 um2) and the TopMetal2 plate over
   the inside of the frame (66.4 x 61.2 um, 4,063.7 um2). Fill raises both. Under the frame and neck,
   Metal1 fill puts the Metal2 to Metal1 figure (67.225 aF/um2) in series with Metal1's (35.015), 23.02
   aF/um2 against 18.180 without fill. Inside the frame, fill on every layer shortens TopMetal2's way
   down. In the kit's typical interconnect stack (its technology file for extraction tools) the
   dielectric under TopMetal2 is 11.23 um thick, field oxide included, and Metal1 to TopMetal1 take
   0.42, 4 x 0.49 and 2.0 um of it. A full layer of fill on each leaves 6.85 um, which gives 5.30 aF/um2
   against 3.23 with none. The kit's layer-pair figures in series give the same. Fill next to the frame
   also couples sideways to it across the keep-out, which a figure per area leaves out, so we extract
   the whole cell.

   Adding metal to a floating conductor, or joining two, can only raise the pad's capacitance. Full
   sheets of metal therefore bound any fill that the stream can place in the box: Metal1 over the whole
   box, Metal2 to Metal5 over 65.56 x 60.36 um and TopMetal1 over 60.2 x 55.0 um, each at its keep-out
   from the frame and neck. We extracted the cell with these sheets by the kit's extraction rules for
   Magic, at its nominal and at its maximum figures, and reduced the six floating sheets into the pad's
   capacitance to the substrate (``python3 pad/capacitance.py --pad build/pad``). The platform pad
   extracted in the same way checks the method. Without fill it comes to 142.7 fF, where the derivation
   above, without fill and with the kit's 34.8 aF/um for the bottom plate's edge, gives 142.6 fF.

   ======================================== =============== ===============
   Layout                                   Nominal figures Maximum figures
   ======================================== =============== ===============
   ``pager_bondpad`` without fill           122.8 fF        133.7 fF
   ``pager_bondpad`` with full sheets       132.0 fF        143.3 fF
   ``bondpad_70x70`` without fill           142.7 fF        154.1 fF
   ``bondpad_70x70`` over a full Metal1     171.1 fF        184.2 fF
   sheet
   ======================================== =============== ===============

   The sheets settle at 0.43 (Metal1) to 0.87 (TopMetal1) of the pad's voltage. The bound holds for any
   fill in the box, so it needs no measurement of the release 1.4 stream. It is 132 fF at the nominal
   figures that the derivation above uses, 135 fF with the technology LEF's 44.7 aF/um on the 280 um of
   Metal2 outer edge, and 143 fF at the maximum figures. All are within 0.16 pF, so the constraints keep
   0.16 pF at every port in release 1.4. The pad's outer edges on Metal2 to TopMetal2
   are those of the platform pad's plates, with the same fill beside them, and the extraction counts them
   with the kit's edge figures as the derivation above does. With full fill on every layer the new pad
   stays 39 fF below the platform pad over a full Metal1 sheet alone, because its plates on Metal2 to
   TopMetal1 shrink to the frame and neck.

Floorplan
=========

The core is square and its size is fixed at RTL freeze from 56% utilization, counted as at floorplanning:
the synthesized netlist with scan flops plus the macros, over the core area.

- Cell area is estimated at 0.66 mm2 (31,000 cells, a sixth of them scan flops).
- Macro area is 0.69 mm2 (two 685.5 x 219.8 um sample RAMs, two 784.5 x 118.8 um state RAMs, a
  236.8 x 191.3 um pattern RAM and two 416.6 x 191.3 um symbol RAMs).
- The core is ``(0.66 + 0.69) / 0.56 = 2.41 mm2``, about 1,550 um on a side.

The RTL was frozen at commit ``1fcead0``, which set ``LANES`` to 8. Its synthesized netlist with scan
flops and the macros comes to 1.446 mm2, so 56% gives a square core of 1,610 um and, with the 360 um
margin for the core ring, pad row, bond pads and seal ring, a die of 2,330 um. Later RTL changes need a
reason from a report, a review or a failing test.

Release 1.1 changed the RTL after that freeze to meet its power goal: the clock gates of the held register
banks, each with its reason in the power record of the release (*Release 1.1: sign-off runs and record*).
Its RTL was frozen at commit ``a7a6a03``. The core and the die stay as they were, and the utilization falls
with the cells that the gates removed. Release 2.0 writes the scan chains in the RTL, so its synthesized
netlist holds a multiplexer in front of each register where earlier releases swapped the register for a
scan flop in the layout. The utilization counts that netlist as it is, 54.3% at placement on the same
core.

The clock tree and repairs add 15 to 20% of cell area, so the routed layout sits near 60%. Both figures are
recorded. With the 180 um pad cells the 2,330 um die leaves about 1,690 um for pads between the corner
cells. The south side is the fullest, with 17 pads of 80 um (1,360 um), so the ring fits without growing
the core.

All macros sit on the core's edges with their pin edges facing inwards, so that neither the sample
broadcast nor the convergence of the lanes' magnitudes crosses a macro. Only the two thin state RAMs are
turned. Coordinates are from the core's lower-left corner for a 1,550 um core, the plan's first estimate;
the floorplan script scales the places along each edge to the frozen 1,610 um core.

===================================== ================================ ================================
Macro                                 Place                            Orientation
===================================== ================================ ================================
``sample_ram_0``, ``sample_ram_1``    south edge, x 60 to 745 and      mirrored, pins facing north
                                      805 to 1,490
``symbol_ram_0``, ``symbol_ram_1``    north edge, x 160 to 577 and     pins facing south
                                      637 to 1,054
``hop_pattern_ram``                   north edge, x 1,114 to 1,351     pins facing south
``carrier_state_ram``                 west edge, y 540 to 1,324        turned, pins facing east
``timing_state_ram``                  east edge, y 540 to 1,324        turned, pins facing west
===================================== ================================ ================================

- The input stage is in the south-west, above ``sample_ram_0`` and below ``carrier_state_ram``, where the
  ADC bus arrives from the west pads and the south-west spill. ADC bits from pads behind the carrier state
  RAM cross it on Metal5.
- The correlator bank fills the centre above the sample RAMs, with its lanes in two rows of four. The
  sample read registers sit at the RAM pins and feed one broadcast register at the middle of the lanes'
  south side. The peak search sits at the lanes' east side.
- The hop controller is in the east, near the synthesizer and front-end pads, the timing state RAM and the
  pattern RAM.
- The demodulator is west of centre, between the sample RAMs' read registers and the symbol RAMs.
- The host interface is in the north, near the SPI pads and the symbol RAMs.
- The TAP and MBIST controller are in the south-east, near the JTAG pads, and the BIST signals are
  registered at each macro.

The picture below is drawn by ``make picture`` from the routed layout of run ``release-2.1``, with the
standard cells coloured by unit and the spare cell groups in black. The ADC pins arrive on the west and
south-west, the input stage lies along the carrier state RAM and above ``sample_ram_0``, the sample RAMs sit
on the south edge, the correlator bank fills the centre and the east above them, and the host interface
lies in the north under the symbol RAMs, near the SPI pins. The placer departed from the plan in four
places. The peak search sits west of the lanes, between them and the input stage, rather than at their east
side. The demodulator lies in the north, under ``symbol_ram_1`` and the hop-pattern RAM and east of the host
interface, rather than west of centre: it writes the symbol RAMs in the north, and the placer put it near
them. The hop controller lies in strips along both state RAMs and in the north, whose pins it drives,
rather than in the east alone. The TAP and MBIST cells spread along the middle of the core, between the
units whose RAMs and registers they reach, rather than in the south-east. None of these costs timing at
sign-off. Release 1.1 had the peak search north-east of the lanes, under the pattern RAM; the spare groups
and the blocked channels of release 1.2 moved it.

.. image:: images/floorplan_units.png
   :width: 100%

The south and north pads face the backs of macros, so their signals enter through the gaps at the west
end, the middle and the east end, and the pad order is chosen for that. The clock pad faces the 60 um gap
between the two sample RAMs, so the clock reaches the centre without crossing a macro.

Clock trees
-----------

Each clock pad drives a single root buffer, and the tree is built from that buffer with at most 8 loads
on any clock net, the kit's fanout limit. The ``clk`` root is at the core centre, since ``clk`` clocks
registers all over the core. The ``adc_clk`` and ``tck`` roots are at the centre of their own registers,
which lie near the ADC pins and the test logic. Clock gates are balanced with the free branches by the
tree builder.

The leaf buffers, which draw most of the tree's power, are ``sg13g2_buf_2`` with up to 8 sinks in a
cluster of at most 100 um. Release 1.0 clustered within 60 um and let the builder pick ``sg13g2_buf_4``
for most leaves: 1,143 leaves carried 5.9 sinks on average, and the tree drew 13.15 mW of the 62.96 mW.
With the smaller, fuller leaves the same netlist had 965 leaves at 6.8 sinks and a tree of 9.76 mW, with
the same skew and slack (run ``tree-1``). Eight flip-flop clock pins (2.9 fF each) and about 150 um of
clock wire (0.145 fF/um in the platform's estimate) load a ``buf_2`` leaf with about 45 fF, against the
cell's limit of 0.6 pF.

Two branches leave the balanced tree on purpose:

- The SRAM clock pins are clocked about 0.7 ns ahead of their registers, because address and data into
  the macros need 0.85 to 1.03 ns of hold at the slow corner (review item M9).
- The TDO flop takes its own inverter off the ``tck`` pad, beside the ``tdo`` pad (review item R7).

The target for the ``clk`` tree is a skew of at most 0.5 ns over its flip-flops at the slow corner, about
6% of the period. A project script reads the arrival at every clock pin of the routed layout and reports
insertion delay and skew for each clock, corner and mode.

Signals route on Metal1 to Metal5. TopMetal1 and TopMetal2 carry only the grid and the pad connections.

Spare cells
-----------

Release 1.2 carries spare cells, so that a late functional fix needs new metal masks only. The cells
stand in groups, and a group can build one register bit with an enable and a reset, one two-input
function of any kind, an inversion and one buffered net.

=================== ===== ================================================================
Cell                Count Tied as
=================== ===== ================================================================
``sg13g2_sdfrbp_1`` 2     ``CLK`` on the ``clk`` trunk, ``RESET_B`` on the core reset, ``SCE`` on
                          the scan enable, ``D`` and ``SCD`` on a tie, ``Q`` open
``sg13g2_nand2_1``  2     inputs on a tie, output open
``sg13g2_nor2_1``   2     inputs on a tie, output open
``sg13g2_inv_1``    2     input on a tie, output open
``sg13g2_mux2_1``   1     inputs on a tie, output open
``sg13g2_xor2_1``   1     inputs on a tie, output open
``sg13g2_a21oi_1``  1     inputs on a tie, output open
``sg13g2_buf_2``    1     input on a tie, output open
``sg13g2_tielo``    3     each drives at most 8 inputs of the group
=================== ===== ================================================================

The spare flip-flops are registers like any other. The tree builder clocks them from the free ``clk``
tree and the core reset (after the ``clk`` reset synchronizer) clears them. They are scan flip-flops on
the scan enable but not on the chains, which the RTL writes. An ECO that uses one therefore rewires only
``D`` and ``Q`` and adds no clock or reset load, and it can put the flop on a chain by rewiring ``SCD``
and the next register's scan input in metal. A flip-flop with a tied clock could not be scanned later
without a change to the base layers. The gates and ties are held against the repairs, so that no step
removes or resizes them. The flip-flops are left free, because a held flop stops the tree builder.

The floorplan script places the groups at the end of the floorplan, after the macros and the grid, and
fixes them before global placement. The core is cut into an 8 x 8 grid of 201 um squares. Each square
whose free rows cover at least a quarter of it gets one group, in one row, at the legal place nearest
its centre. Groups keep 15 um from every SRAM. The three channels between SRAMs that face each other
closer than 100 um (between the sample RAMs and on both sides of ``symbol_ram_1``) are placement
blockages, so that no cell stands there. Without them the placer filled the channels with repair and
clock buffers, up to 300 um from the nearest group. 51 of the 64 squares get a group, 765 cells in all.

``make spare-check`` reports the spares of the routed layout: the groups and cells by type, which of
them are used, the pitch of the grid and the distance from the farthest logic cell to its nearest
group. It fails when a spare placed by the floorplan is missing, unfixed or moved, when a spare
flip-flop is clocked or reset from elsewhere, or when a logic cell lies more than 150 um from every
group.

Rules for using a spare:

- Take the cells from the free group nearest the logic that changes. A spare is free while its inputs
  sit on the group's ties and its outputs drive nothing.
- Move an input from its tie to the new net, and leave the tie's other inputs on it.
- Rewire only ``D`` and ``Q`` of a spare flip-flop, and ``SCD`` to put it on a chain. Its clock, reset
  and scan enable stay.
- A net that already has 8 loads takes the group's buffer for the new load.
- Route every net whose pins change again, then run ``make spare-check`` and a whole sign-off run.

Power grid
==========

The grid is sized for the peak workload, estimated at 60 mW at the typical corner, which is about 50 mA a
rail at 1.2 V. Release 1.0 measured 62.96 mW in the search window of the workload bench (run
``signoff-6``), 5% above the estimate, and the estimates below keep the 60 mW basis. Release 1.1 gates the
clocks of the banks that hold (section *Clocks and resets*) and draws 35.58 mW in the same window (run
``release-1.1``), and with the spare cells of release 1.2 the chip draws 37.16 mW (run ``release-1.3``).
The grid is unchanged, so each of its margins below grows by that ratio.

MBIST tests one macro at a time, so its power stays below the functional peak. On the routed netlist of
release 1.3 the busiest MBIST window draws 13.14 mW against 37.87 mW in the search window, both computed by
the project's own method (11.89 and 36.27 mW in release 1.1). The units held in synchronous reset are clocked only in the run's first cycle,
and the SRAMs draw about 5.7 mW of the MBIST figure. In release 1.0, whose units were clocked through the
run, the figures were 51.7 and 64.1 mW.

The specification's limits are a static drop of 2% a rail at 1.25 times peak power and a DC current
density under 70% of the technology LEF's limit at 1.25 times peak, in the ring, straps, vias and pad
connections. The drop limit at the workload's own power is 1.6%, which is 19.2 mV at 1.2 V. The design
current for electromigration is ``1.25 x 50 = 62.5 mA`` a rail.

The technology LEF gives these figures. Its cut limits are read as current per square micron of cut, as the
LEF defines them, which is the stricter reading.

=========== =============== =============== =============== ===============================
Layer       Sheet or cut    Limit           70% of limit    Use
            resistance
=========== =============== =============== =============== ===============================
Metal1      0.135 ohm/sq    1 mA/um         0.7 mA/um       standard-cell rails
Via1-Via4   20 ohm/cut      0.4 mA/um2      0.010 mA/cut    stacked vias to the rails
Metal5      0.103 ohm/sq    2 mA/um         1.4 mA/um       straps over the unturned SRAMs
TopVia1     4.0 ohm/cut     1.4 mA/um2      0.17 mA/cut     Metal5 to TopMetal1
TopMetal1   0.021 ohm/sq    15 mA/um        10.5 mA/um      vertical straps, ring sides
TopVia2     2.2 ohm/cut     10 mA/um2       5.7 mA/cut      TopMetal1 to TopMetal2
TopMetal2   0.0145 ohm/sq   16 mA/um        11.2 mA/um      horizontal straps, ring sides
=========== =============== =============== =============== ===============================

The sizes below are those of the power grid script and of the routed layout of run ``signoff-3``. The
current final layout has the same rings, straps and mesh; its straps take no via inside a VDD pad (below).

Pads and ring
   Each rail has six pads spread over the four sides. If the worst pad takes twice its share, it carries
   ``2 x 62.5 / 6 = 20.8 mA``, which the flow rounds up to 21 mA and which needs 2.0 um of TopMetal1 or
   1.9 um of TopMetal2. Each pad is joined to the ring of its net by straps of its own, 5 um wide and at least
   5 um apart, from the pad's rail on the core side to the far edge of the ring. They are on TopMetal2, or on
   TopMetal1 where the VDD ring's TopMetal2 lies across the path (the south and north VSS pads). A pad has
   one to five such straps. The weakest connection, at the east VSS pad, is a single TopMetal2 strap,
   56 um long. It carries 56 mA at 70% of the limit and has 0.16 ohm, so it drops 1.3 mV at the pad's
   peak share of 8.3 mA. A strap meets a VDD pad's rail on its own layer: the pad has rails on both top
   layers at its core side and joins them with TopVia2 of its own, among which no via of the grid may
   fall. The VSS pad has a TopMetal1 rail alone there, with no TopVia2 under it, and a TopMetal2 strap
   meets it through TopVia2 of its own. Each joint between a strap and the ring or a rail on the other
   top layer has at least 10 TopVia2 cuts, where 4 are needed for 21 mA. The kit's main deck, run with
   the kit's pad cells as drawn (``make drc-main``), holds the grid to this. On the west and east sides
   the grid generator also joins
   the ring to the supply rails of every pad cell, with TopMetal2 straps 3.3 to 20 um wide, which add paths
   beside these.

   The ring is 10 um wide on each rail, on TopMetal1 along the west and east sides and on TopMetal2 along
   the south and north sides. The two rings are 5 um apart, the inner one 4.5 um outside the core, and each
   corner has 25 TopVia2 cuts. Along the ring the pads of one rail are 1,105 um (VDD) and 1,085 um (VSS)
   apart on average, and at peak power about 4.2 mA flows each way from a pad. At 1.25 times peak that is
   5.2 mA, or 0.52 mA/um, 3.5% of the TopMetal1 limit. The drop along half a segment of the TopMetal1 sides
   is about ``4.2 mA x 1.16 ohm / 2 = 2.4 mV``. The longest gap, 1,740 um between the west and the south
   VSS pads, gives 6.1 mV by the same rule if all the current between them runs in the ring.

TM2.bR
   TopMetal2 lines wider than 5 um must keep 5 um apart where they run side by side for more than 50 um.
   The VDD and VSS rings on TopMetal2 are therefore 5 um apart, and the nearest TopMetal2 strap lies 22.5 um
   inside the inner ring. The mesh straps (4 um) and the pad straps (5 um) are not wider than 5 um, and the
   pad straps keep 5 um to every other TopMetal2 line all the same. The grid generator's straps to the pad
   cells are up to 20 um wide but only 55 to 61 um long, and in the layout of run ``signoff-3`` none of them
   runs beside another TopMetal2 line of the grid for over 50 um at less than 17 um. A project script
   measures the rule on the final layout.

Core mesh
   TopMetal1 straps run north-south, 4 um wide, one VDD and one VSS in every 75.6 um (37.8 um apart), the
   first centred 20 um inside the west edge of the core, with 21 VDD and 22 VSS straps. TopMetal2 straps
   run east-west with the same width and pitch, the first centred 20 um inside the south edge, 21 on each
   rail. Each set conducts in its own direction only, with ``0.021 x 75.6 / 4 = 0.40 ohm/sq`` north-south
   and ``0.0145 x 75.6 / 4 = 0.27 ohm/sq`` east-west. The estimate takes 0.40 ohm/sq both ways. For a square sheet fed
   on all four sides with uniform current ``I``, the drop at the centre is about ``0.074 x I x R_sheet``,
   here ``0.074 x 50 mA x 0.40 ohm = 1.5 mV``. The estimate allows a factor of two for the current that concentrates
   in the lanes, which gives 2.9 mV. Every TopMetal1 strap reaches the ring at both ends, but of the 42
   TopMetal2 strap ends of a rail only 14 (VDD) and 23 (VSS) reach it. The others stop short of the ring,
   most of them 2 um from one of the grid generator's straps to the pad cells. Fed from the north and south
   sides alone, the sheet's centre drop would be ``I x R_sheet / 8 = 2.5 mV``, or 5.0 mV with the factor
   of two. The largest strap current, at the ends of a TopMetal1 strap, is about 3 mA at 1.25 times peak
   with the same factor, against the 42 mA that 4 um carries at 70% of the limit. Each crossing of two
   straps of one rail has 4 TopVia2 cuts (22.7 mA at 70%), and each strap end on the ring has 10.

Vias to the rails
   Each TopMetal1 strap drops a via stack onto every Metal1 rail of its net that it crosses outside the
   macros. A stack feeds 75.6 um of a 0.44 um rail that serves 7.56 um of rows, the two rows beside it. With
   the design current spread over the 1.89 mm2 of the core outside the macros and the factor of two for the
   lanes, that is ``62.5 mA x 2 x 75.6 um x 7.56 um / 1.89 mm2 = 0.038 mA`` a stack. With the cut limit of
   0.010 mA, each of Via1 to Via4 needs 4 cuts and TopVia1 needs 1. The stacks under the straps have 10
   cuts on each of Via1 to Via4, in a row along the rail, and 4 TopVia1 cuts. Under the ring they have 24
   and 11, and where a rail ends under a strap beside a macro 7 or 8 and 2 or 3. The stack's resistance is
   about ``4 x 20 / 10 + 4.0 / 4 = 9 ohm`` and its drop at peak 0.3 mV. Run ``signoff-6`` measured the
   stacks at up to 52.3% of the limit, 0.076 mA at 1.25 times peak in a 10-cut stack under a VDD strap at
   (1,552, 1,357) um, among the lanes. That is twice the estimate, which spreads the current evenly over
   the core. In run ``signoff-3``, with an earlier netlist, the worst was a 24-cut stack from a Metal1 rail
   into the east side of the VSS ring, at 58.0%, which the estimate does not cover.

Rails
   A Metal1 rail fed every 75.6 um carries 0.20 uA a micron at peak, 0.40 uA with the factor of two for the
   lanes, which drops ``i r P^2 / 8 = 0.40 uA/um x 0.31 ohm/um x 75.6^2 / 8 = 0.09 mV``. Between two stacks
   the rail carries at most 19 uA at 1.25 times peak, against the 0.31 mA that 0.44 um carries at 70% of
   the limit. In run ``signoff-6`` the worst rail, at 40.7% of the limit, is a rail end at the east edge of the
   core, where it meets the VSS ring (45.7% in run ``signoff-3``).

SRAMs
   An SRAM's VDD!, VSS! and VDDARRAY! pins are Metal4 stripes. Over the five unturned macros they run
   north-south and are crossed by horizontal Metal5 straps, 2 um wide, 25 um apart on each rail and 12.5 um
   from a strap of the other rail, joined up to the TopMetal1 straps. A strap carries 2.8 mA at 70% of the
   limit. Each crossing with a Metal4 stripe has 24 Via4 cuts (36 on the wider stripes of the sample RAMs),
   and each joint to a TopMetal1 strap has 4 TopVia1 cuts. Over the two turned state RAMs the stripes run
   east-west, parallel to Metal5, so the vertical TopMetal1 straps cross them instead. Each such crossing
   has a Metal5 pad with 48 Via4 and 8 TopVia1 cuts, 68 to 136 of them for each macro and rail. The busiest
   macro in the search window, ``sample_ram_1``, draws 4.17 mW in run ``signoff-3``, or 4.3 mA a rail at
   1.25 times, and its 81 TopVia1 joints on each rail carry 56 mA at 70%. The largest TopVia1 current in
   run ``signoff-3``, 34.2% of the limit, is in one of these 4-cut joints over ``sample_ram_0`` at
   (1,098, 580) um. That macro draws 14 uW in the window, so the SRAM straps also carry current of the
   mesh.

The estimate totals about 7 mV a rail (pad connection 1.3 mV, ring 2.4 mV, mesh 2.9 mV, vias and rails
0.4 mV) against the 19.2 mV limit. With the longest ring gap and the mesh fed from the north and south
alone it comes to 12.8 mV. The margin covers a less even current than assumed and the areas over the
SRAMs, where the mesh has no vias to Metal1. In run ``signoff-3`` the ring, the straps, TopVia2 and the
pad connections stay under 5% of the electromigration limit. A project script reads the current of every
ring segment, strap, via and pad connection on the final layout and checks the electromigration limit,
and the sign-off grid check reports the static drop at the measured peak power.

The measured figures are in the *Power report of run release-1.3*, which ``make power-report`` writes
from the files of that whole sign-off run of the handed-off layout, with a drop map of each rail at each
corner. The activity is that of the workload bench over its search window, from 571,835 to 581,682 ns
(1,157 cycles of ``clk`` at 8.5106 ns), and all 177,930 cell pins carry it. Run ``release-1.3`` gives
37.16 mW at the typical corner. The flip-flops take 16.71 mW of it, the combinational logic 9.14 mW, the
clock tree 6.58 mW, the SRAMs 4.18 mW and the pads 0.54 mW. The spare cells of release 1.2 added 1.58 mW to
release 1.1's 35.58 mW, most of it in the clock tree's leaves. Glitch power is left out, because the
activity comes from a simulation without cell delays.

With each rail fed at its six supply pads, the static drop in run ``release-1.3`` is 2.53 mV on VDD and
2.09 mV on VSS, against the 19.2 mV limit and the estimate of about 7 mV above. The worst VDD node lies at
(1,419, 768) um, a clock leaf buffer among the correlator lanes, and the worst VSS node at (1,162, 1,005)
um, among the registers of the lanes. The drop maps show the drop rising from the pads towards the middle
of the core. Release 1.1 had 3.13 and 2.08 mV at 35.58 mW, and release 1.0 4.00 and 3.53 mV at 62.96 mW.

The current is highest at the fast corner (1.32 V, -40 C), which the sign-off run does not analyse. The
power report therefore also solves the grid there with the project's own script, from the run's activity
and its parasitics of that corner, and judges it against the same limits, the drop against 1.6% of 1.32 V
(21.1 mV). In run ``release-1.3`` the workload draws 46.66 mW at the fast corner, 26% more than at the
typical one. The drop is 2.84 mV on VDD and 2.26 mV on VSS. The script takes the LEF's metal resistance at
both corners, which overstates the drop at -40 C.

At 1.25 times peak, every class of the grid stays under 70% of the LEF's limit in run ``release-1.3``, at
both corners (release 1.1 in parentheses):

=========================== ============ ============ ==================================================
Structure                   Typical,     Fast,        Worst item at the typical corner
                            % of limit   % of limit
=========================== ============ ============ ==================================================
Core ring                   2.1 (2.2)    3.2 (3.2)    TopMetal2, south side, beside a VDD pad
TopMetal1 mesh straps       2.1 (2.2)    2.9 (2.9)
TopMetal2 mesh straps       2.8 (2.6)    3.1 (2.8)
Metal5 SRAM straps          3.4 (3.4)    4.5 (4.5)
Via1 to Via4 stacks         37.1 (40.7)  42.1 (47.0)  10-cut stack under a VDD TopMetal1 strap
TopVia1                     25.7 (26.1)  30.6 (30.6)  4 cuts over ``sample_ram_0``, under a TopMetal1 strap
TopVia2                     2.2 (2.0)    2.4 (2.2)
Pad connections             1.9 (1.9)    2.1 (2.1)    5 um TopMetal2 strap of a south VDD pad
Metal1 rails                24.8 (27.7)  28.4 (31.6)  a rail near the east edge of the core
=========================== ============ ============ ==================================================

The smallest margin is therefore in the via stacks from the Metal1 rails to the straps over the lanes.

Design refinements
==================

A second review of the architecture worked four cases through it. The design above already contains the
answers, which are collected here.

- **Timing drift.** The slot grid follows the received timing by dropping or repeating one sample in the
  guard of the slot after a detected burst with ``t_best`` not 0. The slot therefore tracks the link
  indefinitely, whatever the offset between ``adc_clk`` and the transmitter's clock, up to one sample a
  slot.
- **Detection threshold.** Below ``DETECT_THRESHOLD`` the saved state is kept, no slip is requested, and
  the header says "not detected". The slot's soft symbols are still written.
- **MBIST and hopping.** After every MBIST run, completed or aborted, hopping is disabled,
  ``pattern_valid`` is cleared and the state RAMs are re-initialized. The host must reload the pattern and
  set the enable again.
- **Parity error and write-back.** A hop that ran from the reset state after a state parity error is
  written back if its burst is detected, so one upset costs at most the stored state. The sticky flags and
  the slot number of the error remain for the host.

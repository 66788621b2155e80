======================
Pager chip interface
======================

This document gives what is seen at the pager chip's ports and registers: the pins and their timing, the
SPI protocol, the register and memory maps, the soft-symbol and synthesizer formats, and the outcome
wherever two requests can meet on one address or resource. The design behind it is in
*Pager chip specification*.

Ports
=====

All outputs drive a 10 pF board load. Inputs use ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA``
except ``tdo``, which uses ``sg13g2_IOPadOut30mA``. The pad order on each side is in *Integration notes*,
section Pinout.

================== ====== ======= ==================== ==========================================================
Port               Dir    Side    Pad cell             Timing
================== ====== ======= ==================== ==========================================================
``adc_clk``        in     west    IOPadIn              clock, 20 MHz
``adc_i[7:0]``     in     west    IOPadIn              valid 22.5 ns after the rising ``adc_clk`` at the pin, 2 ns hold
``adc_q[7:5]``     in     west    IOPadIn              as ``adc_i``
``adc_q[4:0]``     in     south   IOPadIn              as ``adc_i``
``clk``            in     south   IOPadIn              clock, 117.5 MHz (8.5106 ns)
``rst_n``          in     south   IOPadIn              asynchronous, low for at least 200 ns
``tck``            in     south   IOPadIn              clock, at most 10 MHz
``tms``, ``tdi``   in     south   IOPadIn              may change until 40 ns after the rising ``tck``, sampled at
                                                       the next rising edge
``trst_n``         in     south   IOPadIn              asynchronous, low for at least 100 ns
``tdo``            out    south   IOPadOut30mA         changes on the falling ``tck``, valid within 10 ns of it
``spi_sck``        in     north   IOPadIn              asynchronous, at most 10 MHz, high and low at least 50 ns
``spi_cs_n``       in     north   IOPadIn              asynchronous, with the frame timing of the SPI protocol
``spi_mosi``       in     north   IOPadIn              asynchronous, changes only after SCK falls
``spi_miso``       out    north   IOPadOut16mA         valid under 40 ns after SCK falls
``irq``            out    north   IOPadOut16mA         pad register, changes at most once in 8 ``clk`` cycles
``syn_clk``        out    east    IOPadOut16mA         pad register, changes at most once in 8 ``clk`` cycles
``syn_data``       out    east    IOPadOut16mA         as ``syn_clk``
``syn_le``         out    east    IOPadOut16mA         as ``syn_clk``
``fe_rx_en``       out    east    IOPadOut16mA         as ``syn_clk``
``fe_hop``         out    east    IOPadOut16mA         as ``syn_clk``
``fe_gain[1:0]``   out    east    IOPadOut16mA         as ``syn_clk``
``test_mode``      in     north   IOPadIn              static, low in functional use
``scan_en``        in     north   IOPadIn              static in a mode, no effect while ``test_mode`` is low
``scan_in[2:0]``   in     north   IOPadIn              valid 22.5 ns after the rising edge in scan shift, of ``adc_clk``
                                                       for ``scan_in[0]`` and of ``clk`` for ``scan_in[2:1]``
``scan_out[2:0]``  out    east    IOPadOut16mA         valid within 22.5 ns of the same edge as ``scan_in``, low outside
                                                       test mode
================== ====== ======= ==================== ==========================================================

The outputs clocked by ``clk`` come from pad registers, and the external parts sample them at a far lower
rate. They are timed over the 8-cycle window (68.1 ns) with an output delay of 30.64 ns.

SPI protocol
============

The host interface is an SPI slave in mode 0 (clock idle low, data sampled on the rising SCK edge and
changed on the falling edge), with SCK at most 10 MHz. The slave oversamples SCK, ``spi_cs_n`` and MOSI
with ``clk``. ``spi_miso`` changes in the cycle after the synchronized falling SCK edge and is valid under
40 ns after SCK falls, so the host samples it on the next rising edge. A frame is the time ``spi_cs_n`` is
low, and bytes are sent MSB first. ``spi_cs_n`` falls at least 50 ns before the first rising SCK, rises at
least 50 ns after the last falling SCK and stays high at least 50 ns between frames.

Write frame
   - Byte 0, the command: 0x00.
   - Bytes 1 and 2, the 16-bit word address.
   - Then any number of 16-bit data words. The address increments after each word, and a word that is cut
     short by ``spi_cs_n`` rising is not written.

Read frame
   - Byte 0, the command: 0x80.
   - Bytes 1 and 2, the 16-bit word address.
   - Byte 3, a dummy byte in which the slave fetches the first word. MISO is 0.
   - Then 16-bit data words from the address, the address plus 1 and so on, for as long as the host clocks.

Other values of bits 6:0 of byte 0 make the frame do nothing, and MISO then stays 0.

Status byte
   While the host shifts byte 0, the slave shifts out the status byte. Elsewhere MISO is 0 except for read
   data.

   ===== ==================================================================
   Bit   Meaning
   ===== ==================================================================
   0     busy: the init sweep or MBIST is running
   1     irq pending (``IRQ_STATUS & IRQ_MASK[5:0]`` is not 0), in either polarity of ``irq``
   2     MBIST active
   3     init sweep running
   7:4   0
   ===== ==================================================================

Busy refusal
   The status byte, busy bit included, is taken when the slave sees ``spi_cs_n`` fall, about three ``clk``
   cycles after the pin, and the frame's refusal is decided then. A frame whose status byte shows busy, or
   in which busy rises, is refused: reads return 0 and writes are ignored. An access that is made while the
   init sweep or MBIST is running is refused in the same way, even in a frame that started before. The
   host tries again with a new frame.

Register map
============

Registers are 16 bits at word addresses 0x0000 to 0x003F. Unmapped addresses read 0 and ignore writes.
Access is RW (read and write), R (read only, writes ignored), W (write only, reads 0), W1C (write 1 to
clear) or SC (self-clearing). Reset values hold after ``rst_n``.

0x00 ``ID``
   ======= ===== ======== ======= =============================
   Bits    Name  Access   Reset   Description
   ======= ===== ======== ======= =============================
   15:0    id    R        0x5047  part number
   ======= ===== ======== ======= =============================

0x01 ``CTRL``
   ======= ============== ======== ======= ==========================================================
   Bits    Name           Access   Reset   Description
   ======= ============== ======== ======= ==========================================================
   0       enable         RW       0       hopping enable, cleared by hardware after an MBIST run
   1       parity_invert  RW       0       invert the generated parity of host writes to the pattern
                                           and state RAMs
   2       clear_stats    SC       0       clear ``SLIP_COUNT``, ``PATTERN_ERR_SLOT`` and
                                           ``STATE_ERR_SLOT``
   15:3    reserved       R        0
   ======= ============== ======== ======= ==========================================================

0x02 ``STATUS``
   ======= ============== ======== ======= ==========================================================
   Bits    Name           Access   Reset   Description
   ======= ============== ======== ======= ==========================================================
   0       init_busy      R        1       the init sweep is running (it starts at the reset)
   1       mbist_active   R        0       an MBIST run is in progress
   2       pattern_valid  R        0       set by a write of 1 to 512 to ``PATTERN_LEN``
   3       hopping        R        0       enable, pattern valid and init done
   4       filling_bank   R        0       symbol bank that the demodulator fills; changes when the
                                           demodulator writes the first slot into the other bank, so
                                           it shows the bank last filled while slots are dropped
   5       overflow       R        0       set when a slot is dropped because neither symbol bank is
                                           free, cleared by a write to ``SYMBOL_ACK``
   15:6    reserved       R        0
   ======= ============== ======== ======= ==========================================================

0x03 ``PATTERN_LEN``
   ======= ============== ======== ======= ==========================================================
   Bits    Name           Access   Reset   Description
   ======= ============== ======== ======= ==========================================================
   9:0     length         RW       0       pattern length, 1 to 512. A write of 1 to 512 sets
                                           ``pattern_valid``, a write of 0 clears it, and a write of
                                           513 to 1023 keeps the length and clears it.
   15:10   reserved       R        0
   ======= ============== ======== ======= ==========================================================

0x04 ``SYN_HIGH``
   ======= ============== ======== ======= ==========================================================
   Bits    Name           Access   Reset   Description
   ======= ============== ======== ======= ==========================================================
   15:0    syn_high       RW       0       upper 16 bits of the synthesizer word
   ======= ============== ======== ======= ==========================================================

0x05 ``BIN_STEP``
   ======= ============== ======== ======= ==========================================================
   Bits    Name           Access   Reset   Description
   ======= ============== ======== ======= ==========================================================
   15:0    bin_step       RW       0x0200  frequency step between bins, in 2^-16 cycles a symbol
   ======= ============== ======== ======= ==========================================================

0x06 ``DETECT_THRESHOLD``
   ======= ============== ======== ======= ==========================================================
   Bits    Name           Access   Reset   Description
   ======= ============== ======== ======= ==========================================================
   15:0    threshold      RW       0x0400  detected when bits 16:1 of the best magnitude reach it
   ======= ============== ======== ======= ==========================================================

0x07 ``LOOP_GAIN`` (0x0593 after reset)
   ======= ============== ======== ======= ==========================================================
   Bits    Name           Access   Reset   Description
   ======= ============== ======== ======= ==========================================================
   3:0     kp_shift       RW       3       carrier loop proportional shift of the error times 256
   7:4     ki_shift       RW       9       carrier loop integral shift of the error times 256
   11:8    soft_shift     RW       5       soft-symbol shift
   15:12   reserved       R        0
   ======= ============== ======== ======= ==========================================================

0x08 ``IRQ_STATUS``
   ======= ============== ======== ======= ==========================================================
   Bits    Name           Access   Reset   Description
   ======= ============== ======== ======= ==========================================================
   0       bank0_ready    W1C      0       symbol bank 0 is full
   1       bank1_ready    W1C      0       symbol bank 1 is full
   2       overflow       W1C      0       a slot was dropped
   3       pattern_error  W1C      0       a pattern word had bad parity; set with ``PATTERN_ERR_SLOT``
                                           at the start of the slot
   4       state_error    W1C      0       a state word had bad parity; set with ``STATE_ERR_SLOT`` at
                                           the start of the slot
   5       mbist_done     W1C      0       an MBIST run ended, completed or aborted
   15:6    reserved       R        0
   ======= ============== ======== ======= ==========================================================

0x09 ``IRQ_MASK``
   ======= ============== ======== ======= ==========================================================
   Bits    Name           Access   Reset   Description
   ======= ============== ======== ======= ==========================================================
   5:0     mask           RW       0       ``irq`` is asserted while ``IRQ_STATUS & IRQ_MASK[5:0]``
                                           is not 0
   14:6    reserved       R        0
   15      active_low     RW       0       ``irq`` is low when asserted and high otherwise (release
                                           1.3, see Interrupt)
   ======= ============== ======== ======= ==========================================================

0x0A ``SYMBOL_ACK``
   ======= ============== ======== ======= ==========================================================
   Bits    Name           Access   Reset   Description
   ======= ============== ======== ======= ==========================================================
   0       bank           W        0       a write releases this symbol bank to the demodulator
   15:1    reserved       R        0
   ======= ============== ======== ======= ==========================================================

0x0B ``PATTERN_ERR_SLOT`` and 0x0C ``STATE_ERR_SLOT``
   ======= ============== ======== ======= ==========================================================
   Bits    Name           Access   Reset   Description
   ======= ============== ======== ======= ==========================================================
   15:0    slot           R        0       slot number of the last pattern or state parity error,
                                           set at the start of the slot that the error voids or
                                           runs from the reset state
   ======= ============== ======== ======= ==========================================================

0x0D ``CHECKER``
   ======= ============== ======== ======= ==========================================================
   Bits    Name           Access   Reset   Description
   ======= ============== ======== ======= ==========================================================
   1:0     pattern_rails  R        0       registered final rails of the pattern tree
   3:2     carrier_rails  R        0       registered final rails of the carrier state tree
   5:4     timing_rails   R        0       registered final rails of the timing state tree
   6       pattern_01     W1C      0       the pattern tree has given 01
   7       pattern_10     W1C      0       the pattern tree has given 10
   8       carrier_01     W1C      0       the carrier tree has given 01
   9       carrier_10     W1C      0       the carrier tree has given 10
   10      timing_01      W1C      0       the timing tree has given 01
   11      timing_10      W1C      0       the timing tree has given 10
   15:12   reserved       R        0
   ======= ============== ======== ======= ==========================================================

0x0E ``SLOT_COUNT``
   ======= ============== ======== ======= ==========================================================
   Bits    Name           Access   Reset   Description
   ======= ============== ======== ======= ==========================================================
   15:0    slot           R        0       number of the current slot, 0 for the first hop after
                                           hopping was enabled
   ======= ============== ======== ======= ==========================================================

0x0F ``LAST_RESULT``
   ======= ============== ======== ======= ==========================================================
   Bits    Name           Access   Reset   Description
   ======= ============== ======== ======= ==========================================================
   3:0     b_best         R        0       frequency bin of the last search
   7:4     t_best         R        0       timing offset of the last search, plus 4
   8       detected       R        0       the last search detected a burst
   15:9    reserved       R        0
   ======= ============== ======== ======= ==========================================================

   The register takes the result in the cycle in which a search ends (``search_done``) and holds it until
   the next search ends, so it never shows a search in progress.

0x10 ``SLIP_COUNT``
   ======= ============== ======== ======= ==========================================================
   Bits    Name           Access   Reset   Description
   ======= ============== ======== ======= ==========================================================
   15:0    slips          R        0       signed count, plus 1 for a drop and minus 1 for a repeat
   ======= ============== ======== ======= ==========================================================

0x11 ``SEARCH_CYCLES``
   ======= ============== ======== ======= ==========================================================
   Bits    Name           Access   Reset   Description
   ======= ============== ======== ======= ==========================================================
   11:0    cycles         R        0       length of the last search that wrote back, in core cycles
                                           from its first sample read (cycle 0) to the write-back
                                           grant, 1,173 at 8 lanes. It stops at 4095.
   15:12   reserved       R        0
   ======= ============== ======== ======= ==========================================================

   A search whose burst is not detected writes nothing back and leaves the register as it was.

0x20 to 0x27 ``UW0`` to ``UW7``
   ======= ============== ======== ======= ==========================================================
   Bits    Name           Access   Reset   Description
   ======= ============== ======== ======= ==========================================================
   15:14   symbol 8w      RW       0       ``uI``, ``uQ`` of unique-word symbol ``8w``
   13:12   symbol 8w+1    RW       0       and so on, two bits a symbol
   1:0     symbol 8w+7    RW       0       last symbol of the register
   ======= ============== ======== ======= ==========================================================

An MBIST run clears ``CTRL.enable`` and ``pattern_valid`` when it ends. ``SLOT_COUNT``, ``CHECKER``,
``SEARCH_CYCLES`` and ``STATUS.filling_bank`` come from units that the run holds in reset, so they read 0
after it. The other registers keep their values.

Interrupt
=========

``irq`` comes from a pad register that loads at the strobe every 8 ``clk`` cycles, so it changes only at a
strobe whatever its polarity. The register takes the pending condition, ``IRQ_STATUS & IRQ_MASK[5:0]``
not 0, inverted when ``IRQ_MASK.active_low`` is set:

============== =========== =========
active_low     pending     ``irq``
============== =========== =========
0              no          low
0              yes         high
1              no          high
1              yes         low
============== =========== =========

A register write takes effect at the fourth rising ``clk`` edge after the rising SCK edge of the word's
last bit, or one edge later in silicon when SCK rises close to a ``clk`` edge. ``irq`` takes the new level
at the first strobe after that edge. A new event and a ``W1C`` clear of ``IRQ_STATUS`` reach the pin at
the next strobe in the same way. Bit 1 of the status byte gives the pending condition itself, in either
polarity.

``rst_n`` clears the pad register and ``active_low``, so ``irq`` is low during the reset and stays low after
it until the host sets the bit again. To an active-low host that level is an interrupt, so such a host
masks its interrupt input from the start of each reset until it has written ``IRQ_MASK`` with bit 15 set.
``active_low`` is part of ``IRQ_MASK``, and every write of the register carries it. A host that changes
the mask must therefore write bit 15 with the mask bits, or the polarity changes with them. An MBIST run
leaves the bit as it is.

``active_low`` came with the metal-only ECO ``irq_polarity`` in release 1.3. Earlier releases read bit 15
as 0, ignore a write of it and drive ``irq`` active high.

Memory map
==========

================= ================ ======== ==================================================================
Word address      Contents         Access   Format
================= ================ ======== ==================================================================
0x0000-0x003F     registers        as above see Register map
0x0800-0x09FF     hop pattern      RW       write: the stored layout, data bits 14:8 and 6:0 (index bits
                                            6:0 in 6:0, index bit 7 in 8, gain in 10:9); bits 15 and 7 are
                                            replaced by the generated parity. Read: the stored word raw.
0x1000-0x13FF     carrier state    RW       ``entry * 4 + half``, half 0 is bits 63:48 and half 3 bits 15:0.
                                            A write replaces the 16 bits through the macro's bit mask, with
                                            the parity of its two bytes generated. A read returns them raw.
0x1400-0x17FF     timing state     RW       as the carrier state
0x2000-0x23FF     symbol bank 0    R        ``word * 2 + half``, half 0 is bits 31:16
0x2400-0x27FF     symbol bank 1    R        as bank 0
================= ================ ======== ==================================================================

Writes to the symbol banks and to unmapped addresses are ignored, and reads of unmapped addresses return 0.

Soft symbols
============

For each active slot the demodulator writes 14 words into the bank it fills, at word ``14 s`` for the
slot's position ``s`` (0 to 35) in the bank. Words 504 to 511 are not used.

========= ================================================================================
Word      Contents
========= ================================================================================
0         header: ``[31:16]`` slot number, ``[15:8]`` frequency index, ``[7:0]`` flags
1 to 13   four payload symbols each, the first in ``[31:24]``, then ``[23:16]``, ``[15:8]``
          and ``[7:0]``. A symbol byte is ``{sI[3:0], sQ[3:0]}``, each signed -8 to 7.
========= ================================================================================

Header flags are bit 0 detected, bit 1 state parity error (the hop ran from the reset state) and bit 2
slip applied in this slot. Bits 7:3 are 0. A void slot (pattern parity error) writes nothing.

The demodulator fills one bank with 36 slots, sets the bank's ready bit in ``IRQ_STATUS`` and moves to the
other bank if the host has released it with ``SYMBOL_ACK`` or it has not been filled since the reset.
Otherwise it drops slots until a bank is released. Each dropped slot sets ``IRQ_STATUS.overflow`` and
``STATUS.overflow``, and the second stays set until the host writes ``SYMBOL_ACK``. A ``SYMBOL_ACK`` write
releases only the bank that it names: a filled bank that the host has not released stays held, however
often the other bank is released, and when the demodulator next needs it, it drops slots. A
``SYMBOL_ACK`` of the bank being filled is ignored. The demodulator decides at the start of a slot's
replay whether it has a bank, and a release during that replay serves the next slot.

Synthesizer port
================

For each slot with a good pattern word, the hop controller sends the 24-bit word
``{SYN_HIGH[15:0], index[7:0]}`` MSB first, starting at ``j = 384`` of the slot before. Times are in strobe
periods of 8 ``clk`` cycles (68.1 ns).

- ``syn_data`` takes bit 23 with ``syn_clk`` low, one period before the first rising edge.
- For each bit, ``syn_clk`` is high for one period and low for one. ``syn_data`` moves to the next bit as
  ``syn_clk`` falls, so it is stable for a period on each side of the rising edge.
- After the last bit ``syn_le`` is high for one period.

A frame takes ``SYN_HIGH`` as it is when the frame starts.

The frame takes 50 periods (about 3.4 us). At the slot boundary ``fe_hop`` is high for one period,
``fe_gain`` takes the pattern word's gain, and ``fe_rx_en`` is high for the slot. In a void slot there is
no frame and no ``fe_hop``, and ``fe_rx_en`` stays low.

Shared resources
================

Where two requests meet, the outcome is as follows.

Sample bank ports A and B
   Ports A and B of one bank never address the same word in one cycle, and doing so is forbidden. The
   schedule prevents it: the writer owns port A of the current bank, the correlator reads the current bank
   only up to address 288 after ``j`` has reached 292, and the demodulator reads the other bank. An
   assertion in the RTL checks it for both banks.

State RAMs
   The priority is hop load, then write-back, then init sweep, then host. A host access waits until the
   higher ones are done, at most a few cycles, which the slave's prefetch hides. When a write-back and a
   host write reach the same entry, the write-back is done first and the host's 16 bits then replace
   their part. A host read returns the word after any write-back of the same cycle. While the init sweep
   runs, host accesses are refused with the busy status.

Pattern RAM
   The hop controller's read goes first. A host write to the word being read in the same cycle takes
   effect after the read, so that slot uses the old word.

Symbol banks
   The demodulator's write goes first and the host's read waits a cycle. The host should read only a bank
   whose ready bit is set. A read of the bank being filled returns the word as it is at that time, and
   the order is then free.

Registers
   When a hardware event and a host write of 1 meet on a ``W1C`` bit in one cycle, the event wins and the
   bit stays set. In the same way a dropped slot in the cycle of a ``SYMBOL_ACK`` write leaves
   ``STATUS.overflow`` set. A ``SYMBOL_ACK`` in the same cycle as the demodulator's bank switch counts as
   given before it.

MBIST and functional access
   During a run the functional units are held in synchronous reset, and every host access is refused with
   the busy status. No functional access to a RAM takes place.

Transfers cut by a reset
   A frame cut by ``rst_n`` is dropped. After the reset the slave takes a frame only once ``spi_cs_n`` has
   been seen high, so a frame that was already running is ignored to its end. A frame is taken only if
   ``spi_cs_n`` is high at a rising ``clk`` edge from the third after ``rst_n`` rises. Words completed
   before the reset may have been written, but the reset clears the registers and the RAM contents are not kept.
   ``trst_n`` alone cuts no SPI frame.

FIFO across ``rst_n``
   Both sides of the FIFO are reset, and the samples in it are lost. ADC sample 0 is the data at the third
   rising ``adc_clk`` edge after ``rst_n`` rises, and the halfband decimators restart with zero history.

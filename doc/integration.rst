=================
Integration notes
=================

These notes are for the board and the host software. The pins, registers and protocol are in
*Pager chip interface*, and the design in *Pager chip specification*.

Supplies and bonding
====================

The core runs at 1.2 V (1.08 to 1.32 V over the corners) on six VDD and six VSS pads: two VDD and one VSS
on the west and east sides, one VDD and two VSS on the south and north sides. The I/O ring runs at 3.3 V
(3.0 to 3.6 V) on one IOVDD and one IOVSS pad on each of the south and north sides. Every pad has a
70 um bond pad outside its pad cell, and the pinout below gives the centre and size of each bond pad's
passivation opening, where the wire lands. Bond every supply pad: the grid was sized, and its drop and
current density were judged, with the current shared over all six pads of each rail. Core power at the
peak workload is given under Power below.

Power-up and reset
==================

- Hold ``rst_n`` and ``trst_n`` low together at power-up, with ``clk`` and ``adc_clk`` running, for at
  least 200 ns (four ``adc_clk`` periods) after the supplies are stable. ``trst_n`` must not be left to
  follow TCK, because the TAP has no power-on reset of its own.
- ``rst_n`` is asynchronous. Inside, each clock domain leaves reset at the second rising edge of its own
  clock after ``rst_n`` rises. A later ``rst_n`` pulse must also last at least 200 ns; ``trst_n`` at least
  100 ns, or five TCK cycles with TMS high.
- After ``rst_n`` rises the chip clears both state RAMs (about 2.2 us). The status byte shows busy until
  then, and RAM accesses are refused.
- ``rst_n`` alone resets the core and leaves the TAP. ``trst_n`` alone resets the TAP and aborts an MBIST
  run, if one is active.
- Tie ``test_mode`` and ``scan_en`` low in functional use, and ``scan_in[2:0]`` to either level.

Clocks
======

=========== ================ ================================================================
Clock       Frequency        Notes
=========== ================ ================================================================
``clk``     117.5 MHz        8.5106 ns, the core; the timing allows 3% of the period for jitter
``adc_clk`` 20 MHz           50 ns, the ADC capture; the ADC's own sample clock
``tck``     at most 10 MHz   100 ns, the TAP; may stop when the TAP is not used
=========== ================ ================================================================

The three clocks are asynchronous to each other, and each may start in any phase. The timing assumes a
50% duty cycle on each. SPI SCK is not a clock inside the chip: it is sampled by ``clk``.

Board loads and timing
======================

Every output is specified for a 10 pF board load. The chip's own timing adds the bond pad's capacitance to
the substrate, 0.16 pF on every port (*Pager chip specification*, I/O and board loads), so every output is
timed into 10.16 pF and every input's driver, taken as a ``sg13g2_buf_4``, into 0.16 pF.

- The ADC must present data within 22.5 ns of the rising ``adc_clk`` at the pin and hold it 2 ns.
- ``syn_*``, ``fe_*`` and ``irq`` change at most once in 68 ns (8 ``clk`` cycles), so the synthesizer and
  the front end can sample them on their own clocks.
- ``spi_miso`` is valid under 40 ns after SCK falls.
- ``tms`` and ``tdi`` may change until 40 ns after the rising TCK, so they are valid 60 ns before the
  next rising edge, which samples them. ``tdo`` is driven by a 30 mA pad and changes on the falling TCK.
  It is timed against an output delay of 40 ns before the rising TCK, so it must be valid within 10 ns of
  the falling edge, with 0.76 ns to spare at the slow corner.
- In shift mode ``scan_in[0]`` is sampled and ``scan_out[0]`` changes within 22.5 ns of the rising
  ``adc_clk``, which clocks chain 0, and ``scan_in[2:1]`` and ``scan_out[2:1]`` within 22.5 ns of the
  rising ``clk``, at the pins.

Pinout
======

The die is 2,330 um on a side with 60 pads. ``clk`` sits in the middle of the south side, and ``tck`` and
``tdo`` are neighbours. The table below is generated from the final layout by ``make pinout``, and
``make pinout-check`` compares it with the pad order of the floorplan script.

Each bond pad is given by its passivation opening, which ``make pinout`` reads from the stream of the bond
pad cell and places as the layout places the cell. The two bond pads differ:

================= ========== ============ ============ =================================================
Bond pad          Releases   Opening      Opening      Centre of the opening
                             along the    across the
                             side (um)    side (um)
================= ========== ============ ============ =================================================
``bondpad_70x70`` 1.0 to 1.3 65.725       65.725       the cell's centre
``pager_bondpad`` 1.4, 2.0   65.73        58.73        3.5 um from the cell's centre toward the die edge
================= ========== ============ ============ =================================================

The opening of ``pager_bondpad`` ends 9.135 um short of the edge that the bond pad shares with its pad
cell, against 2.135 um on the platform's bond pad, so it is shorter across the side than along it. Both
cells are 70 um square and sit at the same place, 70 um inside the die edge. The flow places
``pager_bondpad``, and a layout with the platform's pad takes ``BOND_PAD=bondpad_70x70`` in ``make pinout``
and ``make views``.

.. include:: pinout.rst

SPI host
========

The host must:

- use SPI mode 0 with SCK at most 10 MHz, and sample MISO on the rising SCK edge,
- let ``spi_cs_n`` fall at least 50 ns before the first rising SCK, rise at least 50 ns after the last
  falling SCK and stay high at least 50 ns between frames,
- raise ``spi_cs_n`` between frames, and after a chip reset raise it before the first frame, because a
  frame that is already running when the reset ends is ignored,
- read the status byte in each frame and repeat the frame while the busy bit is set,
- load the unique word, ``SYN_HIGH``, ``BIN_STEP``, ``DETECT_THRESHOLD`` and ``LOOP_GAIN``, then the hop
  pattern and ``PATTERN_LEN``, and set ``CTRL.enable`` last,
- read a symbol bank only after its ready bit is set in ``IRQ_STATUS``, then release it with
  ``SYMBOL_ACK``. A bank takes 36 slots (3.7 ms), and reading a slot takes 46 us at 10 MHz, so the host
  has time for every slot as long as it releases each bank before the other is full.

The first hop follows at the first ``j = 384`` after the enable, so the host can set the enable at any time.

Interrupt polarity
==================

From release 1.3 the host chooses the polarity of ``irq`` with ``IRQ_MASK.active_low`` (bit 15). With the
bit clear ``irq`` is high while an unmasked interrupt is pending, as in earlier releases. With it set the
pin is low while one is pending and high otherwise. Either way ``irq`` changes only at the strobe, at most
once in 8 ``clk`` cycles, and keeps the timing above.

- ``rst_n`` clears the bit, so ``irq`` is low during each reset and after it until the host sets the bit
  again. An active-low host must mask its interrupt input from the start of each reset until it has
  written ``IRQ_MASK`` with bit 15 set.
- Every write of ``IRQ_MASK`` carries the bit, so a host that changes the mask writes bit 15 with it.
- The status byte's pending bit does not depend on the polarity.

*Pager chip interface*, section Interrupt, gives the register and the pin in full.

After MBIST
===========

Every MBIST run, completed or aborted, overwrites the pattern and state RAMs. When it ends the chip clears
``CTRL.enable`` and ``pattern_valid`` and re-initializes the state RAMs. The host must then reload the hop
pattern, write ``PATTERN_LEN`` and set ``CTRL.enable`` again. The saved carrier and timing state of every
frequency is lost, so the first visit to each frequency after a run searches from the reset state.

Test access
===========

Scan
   ``test_mode`` high selects test mode, in which the reset synchronizers are bypassed, so ``rst_n``
   resets the core directly, and the clock gates follow the scan enable. ``scan_en`` high, with
   ``test_mode`` high, shifts. There are three chains: chain 0 holds the 163 ``adc_clk`` registers and is
   clocked by ``adc_clk``, and chains 1 and 2 hold 3,116 and 3,163 ``clk`` registers and are clocked by
   ``clk``. Chain 1 holds the SRAM read registers and the correlator bank, and chain 2 the other units.
   The 102 spare flip-flops are not on the chains.
   Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Shift and capture with both clocks at 20 MHz
   (50 ns), the frequency at which the shift mode is timed. Outside test mode ``scan_out`` is held low and
   ``scan_in`` is ignored. SRAMs, TAP registers and the boundary-scan register are not on the chains.

TAP
   IEEE 1149.1 with a 4-bit instruction register, TCK at most 10 MHz:

   ============= ========= ==========================================================
   Instruction   Code      Register
   ============= ========= ==========================================================
   EXTEST        0000      boundary scan, outputs driven from the update register
   IDCODE        0001      32'h15047001, selected after every TAP reset
   SAMPLE        0010      boundary scan (SAMPLE/PRELOAD)
   MBIST         1000      8-bit MBIST register
   BYPASS        1111      bypass, also for every other code
   ============= ========= ==========================================================

   The boundary-scan register's order is given in *Pager chip specification*, TAP, scan and modes. A
   board test of the ADC bus needs ``adc_clk`` running.

MBIST
   With ``rst_n`` high and the init sweep ended:

   1. Load instruction ``1000``.
   2. Shift the 8-bit MBIST register with bit 0 (run) set, and pass Update-DR. The run starts; the core
      starts a run only on a run bit that it has seen low since its own reset ended.
   3. Poll: each Capture-DR loads bit 0 run, bit 1 done, bit 2 fail and bit 3 running. Shift bit 0 as 1
      again on every poll, since the value shifted in is taken at Update-DR and a 0 aborts the run, as does
      any other instruction or ``trst_n``.
   4. When done is set, fail set means that at least one of the seven SRAMs failed March C-. A full run
      takes about 41,100 ``clk`` cycles from Update-DR to ``IRQ_STATUS.mbist_done`` (349.8 us at 8.5106 ns).
   5. Load another instruction to end. The SPI status shows ``mbist_active`` and busy during the run, and
      ``IRQ_STATUS.mbist_done`` is set when it ends. Then follow *After MBIST* above.

Power
=====

============================================ ================= ==========================================
Workload                                     Core power        Source
============================================ ================= ==========================================
Peak: search while the previous slot replays 41.12 mW typical  sign-off power of the workload bench's
                                                               search window, run ``release-2.0-2``
Peak at the fast corner (1.32 V, -40 C)      51.2 mW           the project's grid analysis of the same
                                                               window, run ``release-2.0-2``
MBIST, busiest window                        14.44 mW typical  the project's own method, 41.94 mW at the
                                                               search window by the same method
============================================ ================= ==========================================

At the typical peak each rail carries about 34 mA. The static drop is 3.0 mV on VDD and 2.5 mV on VSS,
against a limit of 19.2 mV, with the current shared over the six pads of each rail, and 3.5 and 2.7 mV at
the fast corner against 21.1 mV (run ``release-2.0-2``). Release 1.0 drew 62.96 mW at the same peak; release
1.1 clocks most registers only when they load, the spare cells of release 1.2 add 1.58 mW, and the scan
multiplexers of release 2.0 add 3.96 mW.

Spare cells
===========

From release 1.2 the core holds 51 groups of spare cells, 765 cells in all, for fixes in metal alone
(*Pager chip specification*, Spare cells). They appear in the netlists and views as ordinary cells named
``spare_COLUMN_ROW_KIND``. All of them are free in release 2.0, with their inputs tied low and their
outputs open.

Hand-off views
==============

``make views`` writes these from the final layout into ``build/views/``, and ``make views-check``
reads each one with the tool an integrator would use:

========================================= ====================================================================
View                                      Contents
========================================= ====================================================================
``pager_chip.gds``                        the sealed, filled stream, top cell ``pager_chip``, 2,330 um square
``pager_chip.lef``                        abstract: die outline, one pin on each bond pad (signals by port,
                                          supplies as VDD, VSS, IOVDD, IOVSS), obstructions on Metal1 to
                                          TopMetal2
``pager_chip_slow_1p08V_125C.lib``        timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C, each
``pager_chip_typ_1p20V_25C.lib``          written with one corner loaded and without the board driver; they
``pager_chip_fast_1p32V_m40C.lib``        carry no path exceptions, so apply the 8-cycle window of the
                                          strobed outputs in the board's own constraints
``pager_chip.v``                          the routed netlist with the logic cells only
``pager_chip_physical.v``                 the routed netlist with fill, decap, antenna diode, I/O filler,
                                          corner and bond pad cells and the supply connections
``pager_chip_{slow,typ,fast}_*.spef``     the sign-off extraction at each corner; it names the antenna
                                          diodes' pins, so read it with the physical netlist
``pager_chip_{func,shift,mbist}.sdc``     the constraints of each mode, each standing alone
========================================= ====================================================================

``make pinout`` writes the pinout table above from the final layout.


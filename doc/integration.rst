=================
Integration notes
=================

These notes are for the board and the host software. The pins, registers and protocol are in
*Pager chip interface*, and the design in *Pager chip specification*.

Supplies
========

The core runs at 1.2 V on six VDD and six VSS pads, three core supply pads on each side. The I/O ring has
two IOVDD and two IOVSS pads on the south and north sides, at the voltage that the I/O cells require. Every
supply pad must be bonded, because the grid was sized with the current shared over all twelve core pads.
Peak core power is estimated at 60 mW at the typical corner (about 50 mA a rail), during the unique-word
search while the previous slot is demodulated.

Power-up and reset
==================

- Hold ``rst_n`` and ``trst_n`` low together at power-up, with ``clk`` and ``adc_clk`` running, for at
  least 200 ns after the supplies are stable. ``trst_n`` must not be left to follow TCK, because the TAP
  has no power-on reset of its own.
- After ``rst_n`` rises the chip clears both state RAMs (about 2.2 us). The status byte shows busy until
  then, and RAM accesses are refused.
- ``rst_n`` alone resets the core and leaves the TAP. ``trst_n`` alone resets the TAP and aborts an MBIST
  run, if one is active.
- Tie ``test_mode`` and ``scan_en`` low in functional use.

Board loads and timing
======================

Every output is specified for a 10 pF load. The ADC must present data within 22.5 ns of the rising
``adc_clk`` at the pin and hold it 2 ns. ``syn_*``, ``fe_*`` and ``irq`` change at most once in 68 ns, so
the synthesizer and the front end can sample them on their own clocks. ``tdo`` is driven by a 30 mA pad and
changes on the falling TCK.

Pinout
======

Pads are listed along each side: the west side from south to north, the south side from west to east, the
east side from south to north and the north side from west to east.

====== ======================================================================================================
Side   Pads in order
====== ======================================================================================================
West   ``adc_clk``, VDD, ``adc_i[0]``, ``adc_i[1]``, ``adc_i[2]``, ``adc_i[3]``, VSS, ``adc_i[4]``,
       ``adc_i[5]``, ``adc_i[6]``, ``adc_i[7]``, ``adc_q[7]``, ``adc_q[6]``, ``adc_q[5]``, VDD
South  ``adc_q[4]``, ``adc_q[3]``, ``adc_q[2]``, ``adc_q[1]``, ``adc_q[0]``, VSS, IOVDD, ``rst_n``, ``clk``,
       IOVSS, VDD, ``trst_n``, ``tms``, ``tdi``, ``tck``, ``tdo``, VSS
East   VDD, ``scan_out[0]``, ``scan_out[1]``, ``scan_out[2]``, ``fe_rx_en``, ``fe_hop``, VSS, ``fe_gain[0]``,
       ``fe_gain[1]``, ``syn_le``, ``syn_data``, ``syn_clk``, VDD
North  VSS, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq``, IOVDD, VDD, IOVSS,
       ``test_mode``, ``scan_en``, ``scan_in[0]``, ``scan_in[1]``, ``scan_in[2]``, VSS
====== ======================================================================================================

The die is 2,330 um on a side with 60 pads. ``clk`` sits in the middle of the south side, and ``tck``
and ``tdo`` are neighbours.

SPI host
========

The host must:

- use SPI mode 0 with SCK at most 10 MHz, and sample MISO on the rising SCK edge,
- raise ``spi_cs_n`` between frames, and after a chip reset raise it before the first frame, because a
  frame that is already running when the reset ends is ignored,
- read the status byte in each frame and repeat the frame while the busy bit is set,
- load the unique word, ``SYN_HIGH``, ``BIN_STEP``, ``DETECT_THRESHOLD`` and ``LOOP_GAIN``, then the hop
  pattern and ``PATTERN_LEN``, and set ``CTRL.enable`` last,
- read a symbol bank only after its ready bit is set in ``IRQ_STATUS``, then release it with
  ``SYMBOL_ACK``. A bank takes 36 slots (3.7 ms), and reading a slot takes 46 us at 10 MHz, so the host
  has time for every slot as long as it releases each bank before the other is full.

The first hop follows at the first ``j = 384`` after the enable, so the host can set the enable at any time.

After MBIST
===========

Every MBIST run, completed or aborted, overwrites the pattern and state RAMs. When it ends the chip clears
``CTRL.enable`` and ``pattern_valid`` and re-initializes the state RAMs. The host must then reload the hop
pattern, write ``PATTERN_LEN`` and set ``CTRL.enable`` again. The saved carrier and timing state of every
frequency is lost, so the first visit to each frequency after a run searches from the reset state.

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

The die is 2,330 um on a side with 60 pads. ``clk`` sits in the middle of the south side, and ``tck`` and
``tdo`` are neighbours. The table below is generated from the final layout by ``make pinout``, and
``make pinout-check`` compares it with the pad order of the floorplan script.

.. include:: pinout.rst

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

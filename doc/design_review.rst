=============
Design review
=============

The architecture was reviewed against the requirements before design work began, in passes that looked
for faults in ordinary operation, in limits, errors and mode changes, and in the budgets. Each finding came
with a concrete failing case. A second review later worked four cases through the refined design. The
table keeps each finding, its fix and the test or run that covers it. R marks a serious finding, M a
moderate one and S a case of the second review. D marks a fault found later, while the design was built, that
changed the plan. Those changes were worked through the same way, each with its failing case. C marks a
finding of the review of the routed chip's constraints, run records and pinout after the first sign-off.
G marks a finding of the review of the clock gating that release 1.1 added to cut peak power, worked
through the same way before the gated layout was signed off. The RTL of release 1.1 was frozen at commit
``a7a6a03``, after the rows G1 and G2 had been fixed in it. T marks a finding of the review of the mutants
that the bench of release 1.1 left alive; release 1.2 added assertions for it, and no logic. Row T2
asks whether sign-off's proof settles them with more time. E marks a finding of the review of the plan for
the spare cells of release 1.2 and the metal-only ECO of release 1.3, and P one of the review of the plan
for the bond pad of release 1.4. F marks a fault seen at the chip's ports after release 1.4, and the
review of its repair in release 2.0, which puts the scan chains into the RTL and takes a new layout. H
marks a fault in release 2.0's layout and a gap in its bench that every landing check and sign-off
passed, with the check that each lacked; release 2.1 mends the layout and changes no RTL.

Bench runs are selected with ``+test=NAME`` on the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - MISO driven on the free-running 8-cycle strobe: synchronizer and edge detect (up to 25.5 ns), a wait
       for the strobe (up to 60 ns) and the pad (4.2 ns) add to about 90 ns against the 50 ns half period
       at 10 MHz, so 7 of 8 strobe phases give wrong bits while static timing passes.
     - serious
     - ``spi_miso`` is the shift register's last stage and loads in the cycle after the synchronized SCK
       fall, valid under 40 ns. It still changes at most once in 8 cycles.
     - ``+test=miso_phase``, SCK phase swept against ``clk``
   * - R2
     - A replay started at the slot start ended by cycle 4,888, before the next search (6,862 to 8,062),
       and whole-run activity showed the lanes busy 10% of the time, so the grid would be sized for about
       half the real peak current.
     - serious
     - The replay is locked to the write pointer and runs through the whole next slot. Power, IR and EM are
       taken over the search window only.
     - ``+test=workload``, with the assertion that the demodulator is active in each search window
   * - R3
     - The unique word's phase was discarded. With a true carrier phase of 100 degrees a decision-directed
       loop settles at 10 degrees and the payload comes out one quadrant off, in about 3 slots of 4.
     - serious
     - The replay starts at the first unique-word sample and the carrier loop trains on the known word
       before the payload.
     - ``+test=random_phase``, every quadrant, every payload decision checked
   * - R4
     - After one run the TAP's request and the core's history flop were both 1. ``rst_n`` alone cleared
       the history, and MBIST started in functional mode. ``trst_n`` alone, or power-up with TCK idle,
       did the same.
     - serious
     - The request is a level held while the MBIST instruction is current. The core starts only on a level
       that it has seen low since its own reset ended.
     - ``+test=mbist_resets``, each reset alone in each cycle of the handshake
   * - R5
     - A random 64-bit word passes eight byte parities with probability 1/256, so at power-up a garbage
       state is loaded as valid with 86% probability over 512 words, and ``rst_n`` during a write can
       leave a good-parity word at address 0.
     - serious
     - RAM contents are not kept across ``rst_n``. The init sweep writes the reset state to both state RAMs,
       host RAM access is refused meanwhile, and hopping waits for the host's pattern and enable.
     - ``+test=init_busy``, and the sign-off gate-level runs from random start states
   * - R6
     - A bad pattern word left the index at 0. The search wrote a noise peak into state 0, the next real
       visit to channel 0 missed its unique word, and the demodulator emitted unmarked symbols.
     - serious
     - A bad pattern word voids its slot: no retune, ``fe_rx_en`` low, no write-back, no symbols, and the
       slot number is recorded.
     - ``+test=pattern_parity``, a pattern word written with inverted parity
   * - R7
     - TDO at pin timing: 7 ns remain after the 40 ns output delay and 3 ns of uncertainty, against about
       7.8 ns for the TCK pad, a balanced TCK tree, the flop and a 16 mA pad at 10 pF.
     - serious
     - ``tck`` and ``tdo`` on adjacent pads, a 30 mA pad for ``tdo``, and the TDO flop on its own short TCK
       branch, listed as an offset register.
     - Sign-off timing of ``tdo`` in every mode at the slow corner
   * - R8
     - Turned SRAMs have their Metal4 supply stripes parallel to the horizontal Metal5 straps, so nothing
       connects them, and vertical Metal5 would cut the tracks of the ADC bus and east pads.
     - serious
     - Only the two thin state RAMs are turned, and vertical TopMetal1 straps reach their stripes with
       stacked vias. The other macros take horizontal Metal5 straps.
     - The CI flow checks (unconnected supply), sign-off grid and macro checks
   * - M1
     - Mixing timing offsets in a pass gave 65 or 66 streaming cycles, and pass counts that did not scale
       with the lane count.
     - moderate
     - One timing offset a pass, ``9 x ceil(16 / LANES)`` passes of 64 cycles, with the overhead budgeted.
     - ``+test=workload``, ``FIGURE search_cycles`` at most 1,200
   * - M2
     - 32-bit soft symbols need 163% of the 10 Mb/s link.
     - moderate
     - 4-bit I and Q, four symbols a word, a slot in 46 us (45% of the link).
     - ``+test=workload``, the host reading every slot at 10 MHz with no overflow
   * - M3
     - A slot counted in core cycles drifts against the asynchronous ADC clock, about 6.6 samples between
       visits to one frequency at 50 ppm.
     - moderate
     - The slot is counted in decimated samples.
     - ``+test=drift``, ``adc_clk`` off its nominal frequency
   * - M4
     - ``BIST_EN`` switches only the macro inputs. Read data would reach the hop controller and checkers,
       host writes would be lost silently, and the Liberty model times read data from the functional clock
       only.
     - moderate
     - Functional units in synchronous reset during a run, flags masked, SPI busy, and both macro clock pins
       on one net.
     - ``+test=mbist_host``, and the MBIST simulation through the TAP on the final netlist
   * - M5
     - March C- at speed on all seven macros at once draws about 34 mW in the SRAMs.
     - moderate
     - One macro at a time.
     - ``make power-mbist``: 50.6 mW in the busiest MBIST window against 63.3 mW in the search window
       (ratio 0.80), both from the routed netlist by the same method
   * - M6
     - A glitch on ``scan_en`` in functional mode would switch every scan flop and open every clock gate.
     - moderate
     - The internal scan enable is ``scan_en & test_mode``.
     - ``+test=scan_en_func``
   * - M7
     - A stuck host flag at the end of a single-rail checker hides every later error.
     - moderate
     - Both registered rails and sticky "seen 01" and "seen 10" bits go to the host, and a load needs a
       code word.
     - Unit test ``tests/unit/checkers``, a stuck-at on every node and on each final rail
   * - M8
     - After a short ``rst_n`` during a write, ``spi_cs_n`` is already low and the data byte is decoded as
       a command.
     - moderate
     - A frame is accepted only after ``spi_cs_n`` has been seen high since the reset.
     - ``+test=spi_reset``, ``rst_n`` in mid-frame
   * - M9
     - Macro input hold is 0.85 to 1.03 ns at the slow corner against about 0.27 ns of clock-to-output.
     - moderate
     - The macros are clocked about 0.7 ns early.
     - Sign-off timing, hold into the macros at the slow and fast corners
   * - M10
     - Clock tree and repairs add 15 to 20% of cell area, so a routed 56% would need a larger core than
       planned.
     - moderate
     - 56% is the synthesized netlist with scan plus the macros over the core. The routed figure is
       recorded as well.
     - The CI flow checks (floorplan)
   * - S1
     - Counting in decimated samples still follows the ADC clock, not the transmitter's. At 50 ppm the
       burst moves 0.026 samples a slot and leaves the search window of 4 samples after about 150 slots.
     - moderate
     - One sample is dropped or repeated in the guard of the slot after each detected burst with
       ``t_best`` not 0, so the slot tracks the received timing indefinitely.
     - ``+test=drift``, and the model's unit tests
   * - S2
     - A slot without a burst wrote a noise peak as the frequency's state and moved the slot grid at
       random.
     - moderate
     - Below ``DETECT_THRESHOLD`` the saved state is kept, no slip is made, and the header says "not
       detected".
     - The model's unit tests and the top-level scenario, which has a hop without a burst
   * - S3
     - March C- leaves all-zero or all-one words in the pattern and state RAMs. Both fail odd parity, so
       hopping after a run would void every slot or run every hop from the reset state.
     - serious
     - After every run, completed or aborted, hopping is disabled, ``pattern_valid`` is cleared and the
       state RAMs are re-initialized. The host reloads the pattern.
     - ``+test=mbist_host`` and ``+test=mbist_resets``
   * - S4
     - A hop that ran from the reset state after a state parity error was not written back, so the bad word
       stayed and every later visit to that frequency ran from the reset state.
     - moderate
     - Such a hop is written back if its burst is detected, so one upset costs at most the stored state.
       The sticky flags and slot number remain.
     - ``+test=pattern_parity``, with a state word written with inverted parity
   * - D1
     - The carrier loop's error, shifted right, moved the phase about 0.2 degrees a symbol, so it could not
       pull in a random phase during the 64 unique-word symbols. The timing loop's sign moved mu away from
       the right timing.
     - serious
     - The error is scaled by 256 before the loop shifts (defaults 3 and 9), and mu steps against the sign
       of the Gardner error.
     - The model's phase sweep over 24 phases, the demodulator unit test over every 30-degree sector, and
       ``+test=random_phase``
   * - D2
     - The NCO took a new word at whatever input sample followed the load, which moved by one sample with
       the phase between ``clk`` and ``adc_clk`` and shifted the whole slot's phase.
     - moderate
     - The word waits in a load register and applies at the next input whose number is a multiple of 4,
       ADC sample 4(m+2).
     - The input-stage unit test, with loads at the first, last and random cycles of the window
   * - D3
     - With the checker tree as planned, reads of constant bytes (zero fields of the state words, pattern
       indices below 128) left 101 of 480 stuck-at faults of the trees unseen until a real parity error,
       which they would then mask.
     - serious
     - Successive checks XOR the word with masks that keep each byte's parity, and two extra leaves check
       the mask registers, so every node toggles on constant data. Row F2 changed the mask sequence.
     - ``tests/unit/checkers``: 600 of 600 faults detected within 8 reads
   * - D4
     - The boundary-scan observe cells took the ADC pins directly, a path from a 22.5 ns input delay into a
       TCK register that the 8.5 ns bound on crossings cannot meet (placed WNS -15.79 ns).
     - moderate
     - The observe cells read the ADC capture register, so a board test of the ADC bus needs ``adc_clk``.
     - Placement run ``place-2``, WNS +1.014 ns
   * - D5
     - At 8 lanes the first synthesis gave 44,425 cells against the planned 31,000.
     - moderate
     - The first layouts used 6 lanes (37,689 cells), but the search then took 1,745 cycles against the
       limit of 1,200. ``LANES`` is back at 8: the search takes 1,173 cycles, and the cell count stays
       under the specification's ceiling of 62,000.
     - ``+test=workload`` (``FIGURE search_cycles``)
   * - C1
     - The bond pads were missing from the port loads. The flow's extraction counted each of the six
       plates of the bond pad's abstract as if it faced the substrate, 1.6 pF on every port net, and showed
       the TDO output 2.12 ns short; the sign-off extraction left the bond pad out and gave TDO +1.096 ns.
       Neither is the silicon.
     - moderate
     - The bond pad's capacitance to the substrate is derived from the kit's layer capacitance figures
       and the shapes its layout holds: at most 158 fF (bottom plate over the Metal1 fill, its fringe and a
       bound on the upper plates' fringe; *Pager chip specification*, I/O and board loads). The SDC of
       every mode loads every output with 10.16 pF and every input with 0.16 pF.
     - Sign-off slack in every mode at every corner (run ``signoff-5``). TDO at the slow corner: +1.096 ns
       before and +0.795 ns after on the same layout, +0.763 ns on the final layout.
   * - C2
     - Two mutants in test-mode logic survived the bench: the inverted select of the ``clk`` reset
       synchronizer's bypass releases the core reset as soon as ``rst_n`` rises, and the inverted scan
       enable of the peak search's clock gate leaves it open while the search is idle. Both break
       statements of the specification, and the sign-off bench may not look inside the design.
     - moderate
     - The specification now states the release latency (the second edge of each domain's clock) and the
       strobe phase that follows from it at the pins, and the bench's port monitor expects that phase from
       every ``rst_n`` release. An open gate shows at no pin, so the project's gate check reads the reset
       synchronizers' outputs and every gated clock on the RTL and on the routed netlist.
     - Mutant run: 28 of 30 (93.3%) and 19 of 20 (95%), up from 27 and 19; the bypass mutant is caught by
       ``+test=scan_en_func``. The gate mutant survives the sign-off draw and is caught by ``make
       gate-check``, whose self-test applies both mutants.
   * - C3
     - Antennas into the pad cells: the I/O library's LEF has no antenna figures, so neither the router's
       check nor sign-off's sees a long core net into an output pad's input.
     - moderate
     - The kit's antenna deck runs on the final stream in its strict form, in which only diffusion that
       joins a net at the layer checked protects it. No net is over the kit's ratio, so no diode was
       added. Each output pad's input carries diffusion of its own inside the pad cell, which the deck
       counts as protection.
     - ``make antenna-check`` on the final stream: 0 markers in 31 rule categories. Its self-test: a
       400 um2 plate on an inverter input fails, and a probe copy of the deck that counts no diffusion
       reaches the six gates behind an output pad's input.
   * - C4
     - The layout that synthesis gave after the bond pad loads were added had 0.831 ns of ``clk`` flop skew
       at the slow corner, against the specification's target of 0.5 ns: the SRAM clock advance hung the
       clock buffers of three SRAMs on a branch driven by an ``sg13g2_buf_1``, whose output then carried
       0.12 pF, and the sample RAM registers below it came 0.6 ns late.
     - moderate
     - A tree branch that feeds SRAM clock buffers gets an ``sg13g2_buf_8`` driver, and every clock buffer
       keeps its size through the later repairs.
     - ``make clock-report``: 0.163 ns slow and 0.069 ns fast (run ``signoff-6``; 0.831 ns in
       ``signoff-5``).
   * - C5
     - The power report gave power, drop and current density at the typical corner only, while the current
       is highest at the fast corner (1.32 V, -40 C). Its own grid script also counted every instance's power
       twice once Liberty was loaded, which doubled its drop and currents (8.13 mV against sign-off's
       4.00 mV on release 1.0).
     - moderate
     - The report also analyses the fast corner from the run's activity and fast parasitics, against the
       same limits, and the grid script solves the grid in a session without Liberty.
     - ``make power-report`` and its self-test (six new fast-corner cases): release 1.1 draws 44.76 mW at
       the fast corner, drops 3.60 mV on VDD and reaches 47.0% of the limit in the via stacks (78.3 mW and
       59.8% on release 1.0).
   * - C6
     - The power report said "Commit of the layout: not recorded", so a report could not be traced to the
       sources that built the layout it judged.
     - moderate
     - The flow writes ``6_final_commit.txt`` beside ``6_final.def``, with the commit and any changed tracked
       files. The report prints it and fails without it.
     - ``make power-report`` on run ``release-1.1`` prints commit ``b506ce8`` with no change; its self-test
       case ``no_commit`` fails.
   * - C7
     - The flow's final timing report showed the TDO output 2.49 ns short where sign-off showed +0.763 ns,
       because the flow's extraction counts the bond pad's six plates as facing the substrate (1.6 pF on each
       port net). Two hand-off timing reports 3 ns apart on one pin could not both be right.
     - moderate
     - The final report extracts the port nets again without the bond pads and prints each output's slack
       with the plates, without them and scaled as the sign-off corners scale the nominal rules.
     - The flow's ``6_finish.rpt`` on release 1.1: TDO +0.795 ns, +0.790 ns scaled, against sign-off's
       +0.783 ns.
   * - G1
     - An MBIST run holds the functional units in synchronous reset for its whole length. A bank gate whose
       enable takes ``srst`` so that the clear reaches its registers is then open for the whole run: with
       the gates as first written, the units' clocks would run through MBIST while the functional peak
       fell, and MBIST could draw more than the peak that the grid is judged at.
     - serious
     - A gate on the free-running clock opens for the first cycle of ``srst`` only (``clear_start``), since
       its registers then hold their clear values. Gates behind such a gate may keep ``srst``.
     - ``make power-mbist`` on the gated layout: the busiest MBIST window draws 11.91 mW against 36.31 mW
       in the search window (ratio 0.33; 0.81 in release 1.0).
   * - G2
     - A simulation that starts with ``rst_n`` already low sees no falling edge, so a register behind a
       gate that is closed during reset keeps its random start value instead of its reset value. The
       bench's configuration registers read back ``BIN_STEP 0000`` after reset in such a run.
     - moderate
     - Every gate is open while its domain's reset is low (inside ``clock_gate``), so each register takes
       its reset value at a clock edge in simulation as well. In silicon the reset needs no clock.
     - Sign-off gatesim from three random starts and from all ones, on the synthesized and the routed
       netlist; the bench on the RTL.
   * - G3
     - A gate whose enable is stuck high changes no value at any pin, so the sign-off bench cannot tell it
       from a working gate, and a gate that never opens in the runs that are checked hides a wrong enable.
     - moderate
     - The gate check requires each of the 112 gates to be seen closed and seen to pass a clock edge over
       its runs, to which an MBIST run was added, besides its check for an edge behind a closed gate.
     - ``make gate-check`` on the RTL and the routed netlist: 112 gates, each seen closed and open; its
       self-test fails a list in which one gate never opens.
   * - G4
     - A gate's latch must take its enable before the rising edge of a clock that reaches the gate ahead of
       the flip-flops behind it, and the tree builder balances gated branches against free ones only
       coarsely, so skew and enable setup could both be lost.
     - moderate
     - Enables come from a flip-flop through at most a few gates. The gating checks are part of sign-off
       timing in every mode.
     - Sign-off slack in every mode and corner (gating checks included); ``make clock-report``: ``clk`` flop
       skew 0.416 ns slow and 0.187 ns fast against the 0.5 ns target (0.163 and 0.069 ns in release 1.0).
   * - G5
     - Unit benches that drive a module input at the rising clock edge race a gated clock in a two-state
       simulator: the registers behind a gate see the new value at the same edge.
     - moderate
     - The hop and host unit benches drive their stimulus one time unit after the edge.
     - ``make unit``: every unit bench passes and rejects its bad input.
   * - T1
     - Sign-off's draw of 30 mutants over the gated RTL (default seed) left six alive, against the four
       that the bar allows; the control draw left two of 20. Each was read in the RTL for what it changes
       at the chip's pins and under which stimulus:

       - 17, ``symbol_writer``: a release of either bank also frees bank 1. The bank run released bank 0
         while bank 1 was held but ended before bank 0 was full again, when the writer would take bank 1.
       - 9, ``peak_search``: the slot bank's gate stuck open, so the bank loads at every edge of the unit
         clock, which runs only while a search is active. Its inputs (the slot's state, index, number and
         flags) change only at ``j = 0`` and the search runs from ``j = 292`` to ``342``
         (specification, Slot schedule), so the bank holds the same values: no pin changes.
       - 29, ``sram_1p_512x32``: the read register's gate stuck open. The macro's output changes only at a
         clock edge with ``MEN`` and ``REN`` high, and the register's enable is exactly that edge's
         ``MEN & REN`` (or the BIST port's), so loading in other cycles takes the value that it holds; no
         reader uses the register before the first read after reset. No pin changes.
       - 25, ``synth_serial``: ``clear_start`` never rises, so ``srst`` leaves the shift register
         uncleared. The pad registers read it only while a frame is pending or active, and a frame starts
         only by loading the register (its gate opens with ``start_window``, which covers every cycle that
         can carry ``start``). No pin changes.
       - 26, ``carrier_nco``: ``srst`` sets the load flag instead of clearing it. The first cycle of
         ``srst`` clears the pending word, the phase and the frequency, so the load that follows applies
         a zero word to a zero phase, which is what the NCO holds anyway. No pin changes.
       - 27, ``host_registers``: ``serving`` takes 1 in every clocked cycle without ``access_ack``. The
         only cycles in which that differs from the written logic have ``access_req`` low, and then the
         access gate passes no edge. No pin changes.
       - 98 (control), ``spi_slave``: the request's held value is inverted, so ``access_req`` toggles in
         every cycle with neither an issue nor an acknowledge. Traced in simulation, the request makes one
         read of register 0 right after each reset, every access starts two cycles late, and while an
         access waits for a RAM the access gate of ``host_registers`` passes only every other edge. A
         host read of the pattern RAM whose grant waits one cycle for the hop controller's read at
         ``j = 384`` (interface, Shared resources) then misses its one-cycle acknowledge. The port grants
         it again every 4 cycles, always in the closed phase, so the word never arrives: MISO shifts out
         the previous word (``80c7`` for ``0754``) and the next access of the frame is merged into the
         stuck one. The state arbiter acknowledges in the same way, so a state RAM access that waits one
         cycle for a load or write-back should be exposed too; that case was read, not simulated.
         Undelayed accesses change no pin (the workload and SPI reset runs gave the same pins with and
         without the mutant), and no run of the bench met that cycle. 92 is release 1.0's equivalent
         mutant.
     - moderate
     - The bank run fills bank 0 a second time after releasing it with bank 1 held, and checks that the
       writer then drops slots (``STATUS.overflow``, ``IRQ_STATUS``) and that bank 1 keeps its first slot.
       The interface states that a ``SYMBOL_ACK`` write releases only the bank that it names. The other
       five main-draw survivors change no pin, so no bench test can catch them, and sign-off's proof does
       not settle them, at ``patience`` 3 or 10 (row T2); with 17 caught the draw stands at 25 of 30
       against the 26 that the bar asks. A
       proof by k-induction on a miter of each module and its mutated copy stands in for sign-off's, with
       the conditions above as assumptions (``scan_enable`` low throughout; ``start`` only in a start
       window for 25; the slot inputs held while a search is active for 9). The proof of 29 compares
       ``dout`` from the first read after each reset, since before it the mutant loads the macro's word
       where the original holds 0. Each condition that a proof assumes of its module's inputs is a
       concurrent assertion at the level that gives it, so every bench run checks it:
       ``peak_search_slot_held``, ``synth_start_in_window``, ``symbol_read_before_host`` and
       ``symbol_read_before_bist`` (*Mutant proofs*). For 98 the MISO phase run now hops with a silent
       input and sweeps a one-word pattern read over the hop controller's read at ``j = 384`` in 12 clk
       steps, one slot a step, checking every word.
     - Mutant 17 with the new bench: ``+test=banks`` fails (``bank 1 still held``: IRQ 0001 against 0005,
       STATUS without overflow, bank 1 word 0 overwritten); every run passes without a mutant, on the RTL
       and the routed netlist (run ``release-1.1-2``, 25 of 30 caught). ``make mutant-proofs``: 9, 25, 26,
       27 and 29 proved equivalent at their modules; its self-test fails six mutations that change an
       output. ``make gate-check`` also catches 9 and 29 as gates that are never closed or closed for
       under 0.01% of their edges. Each of the four assertions fails on a bad input forced into a copy
       of the bench, and the synthesized netlist is the same with them. Mutant 98:
       ``+test=miso_phase`` fails at step 6 (pattern word 2 reads ``80c7``, expected ``0754``); a
       mutants-only sign-off run then catches 25 of 30 and 19 of 20, with 92 the control draw's only
       survivor. Runs ``mutants-p3`` and ``mutants-p10`` (``patience`` 3 and 10, both configurations):
       at 10 sign-off's equivalence proof stops at its 20 s CPU limit on 9, 25, 26 and 29 and at its
       frame limit on 27, and its second proof stops at its 19 s CPU limit on 9, 25, 27 and 29 and finds
       a counterexample in its model on 26, as at 3, where 27's equivalence proof stopped at its CPU
       limit instead (runs ``release-1.3`` and ``release-1.3-2``, also at 3, reached its frame limit).
   * - T2
     - Releases 1.2 and 1.3 left the mutant bar open as a limit of sign-off's proof with ``patience`` at
       3, and no run had tried a larger value, which the configuration allows for a large design.
     - moderate
     - Both configurations were run through the mutants check at ``patience`` 3 and 10. The proofs kept
       their CPU limits (20 s and 19 s) and reached the same frames, with the same survivors, so both
       configurations keep 3 and the ``tool:`` rows name the values tried and each survivor's verdict
       at 10 (*Mutant proofs: the time sign-off gives*).
     - Runs ``mutants-p3`` and ``mutants-p10``, each on both configurations: 25 of 30 and 19 of 20 at
       both values
   * - E1
     - Spare flip-flops with a tied clock stay plain flops at the scan step, which swaps only flops that
       ``clk`` reaches, and metal cannot add scan pins once the base layers are fixed. An ECO that then
       clocks one from ``clk`` makes an unscanned core register that captures X during shift.
     - serious
     - The spare flip-flops are scan flops on the free ``clk`` trunk and the core reset, with ``D`` tied
       and ``Q`` open, so the tree builder and the chains take them in, and an ECO rewires only ``D`` and
       ``Q``.
     - ``make spare-check`` (each spare flop on ``clk`` and the core reset); ``make scan-sim`` (chains of
       163, 3,158 and 3,158 flops); release 1.3's ``frozen`` check keeps the clock tree
   * - E2
     - The frozen check compares the ECO with a fresh rebuild of release 1.2. A rebuild that moved one
       cell passes it, and the database check never reads the device fill added to the stream, so a full
       mask set could be needed while sign-off reports none.
     - serious
     - The release 1.2 record gives the routed DEF's sha256 and a digest of the stream's base layers. The
       ECO stage stops unless the rebuild matches both, and ``make signoff`` XORs the base layers of the
       two streams.
     - ``make eco-start-check`` and its self-test (a DEF with one cell moved fails); ``make eco-xor``;
       ``make base-layers-selftest`` (one moved fill shape or cell fails the XOR and the digest, added
       metal passes both)
   * - E3
     - The bench already has the twelve runs that sign-off allows, so a run for the new bit would fail
       the design check, and without one nothing checks the bit.
     - serious
     - The checks go into the SPI reset run after its present checks.
     - ``make eco-bench-selftest``: the patched bench on release 1.2's RTL fails the new checks only;
       every other run's output is unchanged
   * - E4
     - The pending row is keyed by configuration, so the ECO's configuration needs a row of its own, and
       a row covers the whole check, whatever the survivors.
     - minor
     - The ECO's configuration has its own ``tool:`` row. ``make eco-mutant-proofs`` runs the five proofs
       on the patched RTL and fails on a survivor of the ECO's draw that is not one of the five.
     - ``make eco-mutant-proofs``; its survivor check's self-test (an extra survivor or an unread verdict
       fails)
   * - E5
     - A polarity bit kept in ``CTRL`` would be reset by every write of the hopping enable or the
       statistics clear.
     - minor
     - The bit is ``IRQ_MASK.active_low`` (bit 15). The interface states that a write of ``IRQ_MASK``
       carries it and that an active-low host masks its input until the bit is set after each reset.
     - ``+test=spi_reset`` (reset value, read-back, both polarities, the next strobe, ``rst_n`` with the
       bit set)
   * - E6
     - An ``[[allow]]`` entry for the spare cells matches nothing, since the structure check reads the
       top's ports, and an unmatched entry fails.
     - minor
     - No entry.
     - The structure check of both configurations
   * - E7
     - The floorplan's dead-logic removal strips unmarked spares, and a marked flop stops the tree
       builder.
     - minor
     - The spares are placed after the floorplan's removal, the gates and ties are held, and the flops
       are left free. The spare count is checked after routing.
     - ``make spare-check`` on the routed layout (51 groups, 765 cells)
   * - E8
     - Groups placed near registers before global placement have no registers to be near.
     - minor
     - A uniform grid, with the distance from the farthest logic cell to its nearest group as a figure.
     - ``make spare-check`` (farthest logic cell 126.6 um, limit 150 um)
   * - E9
     - A new load on a net already at the fanout limit of 8 fails the electrical check.
     - minor
     - The ECO picks nets with room or uses the group's buffer. Its busiest net, the ``IRQ_MASK`` read
       select, goes from 7 to 8 loads.
     - The electrical check of release 1.3
   * - E10
     - The specification and interface held only in the patch would hand off release 1.2's register map.
     - minor
     - The documents are updated in place and name the ECO.
     - *Pager chip interface*, section Interrupt; *Pager chip specification*, Host interface
   * - P1
     - The base-layer digest counts every layer but metal and via, so the new pad's opening and
       ``dfpad`` at all 60 pads would fail an XOR against release 1.3's stream, and adding the two layers
       to the metal list would change the digest that release 1.3's start check recomputes.
     - serious
     - The digest keeps its definition. The comparison with release 1.3's stream allows metal, via,
       passivation and ``dfpad`` to change inside the 60 pad boxes only and holds every other layer equal.
       The pad draws nothing on a device layer.
     - ``make stream-compare`` in run ``release-1.4-2`` (18 of 58 layers changed, all inside the pads);
       ``make stream-compare-selftest`` (an Activ box and a passivation shape outside the pads, and a moved
       pad, fail)
   * - P2
     - A pad drawn short of its 70 um box lets the device fill, which keeps 1.1 um off each instance's
       box, move in under its rim and change the base layers.
     - serious
     - The TopMetal2 plate covers exactly the platform pad's box, and the frame on Metal2 to TopMetal1
       keeps the metal fill outside the box where the platform pad's plates kept it.
     - The stream comparison (no device layer changed, metal fill changed only inside the pads); the
       frozen check's ``base_layers``
   * - P3
     - Release 1.0's Metal5 joint wires land on the bond pad's pin about 0.8 um inside its inner edge.
       A pin on TopMetal2 alone leaves 44 signal nets open, and a Metal5 obstruction over the joint shorts
       them.
     - serious
     - The pin keeps a full-width Metal5 neck at the inner edge, tied up to TopMetal2 by via stacks in the
       neck and clear of ``dfpad``, with no Metal5 obstruction.
     - Sign-off's ``routing`` (6 of 6, opens and shorts) and ``lvs`` (29 of 29) in runs ``release-1.4``
       and ``release-1.4-2``
   * - P4
     - Sign-off's extraction leaves the bond pads out and the common constraints add 0.16 pF at every
       port, so a new pad changes no sign-off timing, and editing the shared constraints would change
       releases 1.2 and 1.3.
     - moderate
     - The specification bounds the new pad's capacitance with full floating sheets in place of any fill
       under it: 132 fF at the kit's nominal figures and 143 fF at its maximum ones, within 0.16 pF, so
       the constraints stay as they are.
     - ``make pad-capacitance``; run ``release-1.4-2``'s sign-off timing, equal to release 1.3's
   * - P5
     - The grid analysis feeds each rail at the I/O cell's pin and leaves the inside of pads out, so the
       neck and its cuts were never judged against the EM limit.
     - moderate
     - The EM report judges the neck's TopMetal2 and TopVia2 at the worst supply pad's current from the
       IR run, times 1.25, against 70% of the limits, measured from the pad's stream.
     - ``make em-check`` in run ``release-1.4-2`` (4.5% of the TopVia2 limit with a whole rail's current
       through one pad); ``make em-neck-selftest`` (a neck drawn too narrow and one pinched fail)
   * - P6
     - Sign-off leaves the kit's extra rules out on a design of this size, and release 1.3 ran them by
       hand.
     - minor
     - ``make signoff`` runs them on release 1.4's stream beside the sign-off run and fails on any
       marker.
     - ``make drc-extra`` on release 1.4's stream, inside ``make signoff``: 272 rules, 0 markers in runs
       ``release-1.4`` and ``release-1.4-2``
   * - P7
     - A macro of the project's own needs a stream and a SPICE netlist in its sign-off entry.
     - minor
     - The configuration's entry for ``pager_bondpad`` names its LEF, stream, netlist, Liberty view and
       model, all written by ``pad/bondpad.py``.
     - Sign-off's ``macros`` and ``lvs`` on release 1.4
   * - P8
     - The pinout takes each bond pad's centre from its LEF box, and the new opening sits 3.5 um off that
       centre.
     - minor
     - The pinout gives each opening's centre and size, read from the master's stream, and the views and
       their checks take the bond pad master as a variable.
     - ``make pinout-check`` and ``make views-check`` with their self-tests, on releases 1.3 and 1.4
   * - P9
     - Release 1.3's DEF hash appeared only in prose, so release 1.4's start check had no record to read.
     - minor
     - *Release 1.3: the irq_polarity ECO* has a record of the DEF's sha256 and the stream's base-layer
       digest, measured on the rebuild of run ``release-1.3-2``.
     - ``make revision-start-check`` and its self-test (a DEF with one cell moved fails)
   * - P10
     - Release 1.3's goal of no cell resized would fail if the frozen check counted the 60 swaps as
       resized cells.
     - minor
     - Sign-off's frozen check counts a swap as a base-layer change under ``except``, not as a resized
       cell. The configuration names each of the 60 bond pads there, so that its ``listed`` item fails
       unless every pad changed, and keeps the goals of no cell added, removed, moved or resized.
     - Sign-off's ``frozen`` (7 of 7, ``except`` allows 120 changes, 60 pads each removed and added) and
       ``goals`` (7 of 7) in run ``release-1.4-2``
   * - F1
     - A ``PATTERN_LEN`` write with a reserved bit set (0x0405, 0x7DBD, 0x8200) left ``pattern_valid``
       clear, because it was decided from all 16 bits while the length takes bits 9:0. Hopping never
       started.
     - serious
     - ``pattern_valid`` is decided from bits 9:0.
     - ``+test=pattern_parity`` (its part ``pattern_length``), which fails on release 1.4's RTL
   * - F2
     - The leaf labels and mask leaves add up to ``invert_bits`` alone at the final rails, which flipped at
       every check. A pattern of indexes 0 and 1 flips its nibble parity sum at every check too, so the
       pattern tree's final rails stayed 10 and ``CHECKER`` read 0x0F96: a final rail stuck at 10 would go
       unseen. With the two mask registers' roles swapped, the pattern 0, 3, 1, 2 is cancelled instead.
     - serious
     - The masks are two stages of a 10-bit maximal-length sequence (period 1,023 checks, longer than
       any pattern), with a complement register on its own feedback. Both final code words appear within
       ``PATTERN_LEN`` + 10 checks of any start, and a stuck bit of either register within 15.
     - ``+test=pattern_parity`` (its part ``check_masks``: patterns 0, 1 and 0, 3, 1, 2), which fails on
       release 1.4's RTL; ``tests/unit/checkers`` (its pattern bench fails the old tree on both patterns)
   * - F3
     - With ``test_mode`` and ``scan_en`` high, ``scan_out`` stayed 0 on every chain in the RTL: the
       chains existed only in the netlist, stitched by the flow, so RTL and netlist differed in test mode
       and their equivalence was proved with scan held off.
     - serious
     - Every ``clk`` and ``adc_clk`` register shifts in the RTL, in three chains of 163, 3,116 and 3,163.
       The flow inserts no scan, and the equivalence check leaves ``scan_en`` and ``test_mode`` free.
     - ``+test=scan_en_func`` (its part ``scan_chains``: lengths, random data, capture), which fails on
       release 1.4's RTL; equivalence and sign-off's ``rtl``; ``make scan-sim``
   * - F4
     - Chains fixed in the RTL can no longer be ordered by placement, so a chain can run across the core.
     - minor
     - Chain 1 holds the SRAM read registers and the correlator bank, chain 2 the other units, each in
       module order, so most links stay inside a unit. Shift runs at 50 ns, and hold on the links is
       repaired with the rest.
     - Sign-off's ``slack`` in the shift mode at every corner
   * - F5
     - A scan multiplexer in front of every register adds a mux delay to every functional path, and one in
       front of a synchronizer's first stage is gates that could glitch if its select moved with its data.
     - minor
     - The select is the scan enable, which is static in every functional mode, so the first stages see
       only their data. The delay is timed with the rest.
     - Sign-off's ``slack`` and ``crossings``; the synthesis log's note on multiplexers before first stages
   * - F6
     - Registers that only the bench's properties read (two slot flags, the symbol banks' first-read
       flags) would become cells if they were on a chain, since the chain reads them.
     - minor
     - They stay off the chains, so synthesis removes them as before. The properties are off while the
       scan enable or ``test_mode`` is high, since a shift loads any state.
     - The scan trace of ``make scan-sim`` and ``make floorplan-check``: every ``clk`` and ``adc_clk``
       register of the netlist on a chain of the RTL's length
   * - F7
     - The spare flip-flops are added by the flow, so the RTL's chains cannot hold them.
     - minor
     - The spares keep the scan enable with ``SCD`` and ``D`` on ties, off the chains. An ECO that uses
       one can put it on a chain by rewiring ``SCD`` and the next scan input in metal.
     - ``make spare-check``; the scan trace leaves the spares out by name
   * - F8
     - The mutant draw over release 2.0's RTL leaves four survivors. 10 and 27 are release 1.4's 9 and 26
       (the peak search's slot bank gate stuck open, the NCO's load flag set in ``srst``). 6 leaves the
       second halfband stage's even taps (``even_i``) without ``rst_n``, and 9 raises the timing state
       RAM's write enable during ``srst``.
     - minor
     - None in the design. 6 changes only the three even taps' history after ``rst_n``, which the next
       three samples to that stage flush, long before the init sweep ends and the host can enable
       hopping. 9 raises a write enable while the RAM's chip enable stays low, during an MBIST run,
       after which the init sweep writes both state RAMs again. Neither reaches a pin under a stimulus
       that the specification allows, so no test catches them, and 6 and 9 have no proof yet.
     - Sign-off's ``mutants`` (26 of 30, the bar); ``make mutant-proofs`` for 10 and 27 (as 9 and 26)
   * - H1
     - The straps that join each supply pad to the ring drew a TopVia2 array wherever a strap crossed the
       pad's rail on the other top layer. The VDD pad joins its TopMetal1 and TopMetal2 rails with
       TopVia2 of its own on a 2 um grid, and the strap's array (1.96 um pitch) fell among them: 518
       ``TV2.a`` and 558 ``TV2.b`` markers at the six VDD pads on the kit's main deck. Sign-off's DRC
       takes the kit's pads as black boxes, and the extra deck holds no TopVia2 width or space rule, so
       neither saw them.
     - serious
     - A strap meets a pad's rail on its own layer where the pad has one, and takes a via to the other
       layer's rail only where the pad has none on the strap's layer (the VSS pad's TopMetal1 rail, with
       no TopVia2 under it). The kit's main deck now runs with the kit's cells as drawn.
     - ``make drc-main`` (the whole filled stream, in ``make signoff``: 0 markers in run ``release-2.1``);
       ``make drc-floorplan`` (the placed layout's pad ring, SRAMs and grid, in the landing checks), which
       fails on release 2.0's grid with 1,426 markers; ``make drc-main-selftest``
   * - H2
     - No test reached the peak search's mu saturation at its bounds: the workload's bursts leave mu
       where it was, and the unit cases step it far past them. Moving the lower bound's test from
       ``mu_sum < -128`` to ``< -129`` passed every landing check, though a sum of -129 then wraps to
       +127 in the timing state and the soft symbols.
     - moderate
     - None in the design. The model's second case, ``mu_limits``, saves mu of -65 and +64 on two channels
       whose bursts put the best hypothesis at t = +4 and -4, so the sums are -129 and +128.
     - ``+test=random_phase`` (its part ``mu_limits``), which fails on the changed RTL with 12 errors;
       ``tests/unit/correlator`` (``unit_mu_low``, ``unit_mu_high``)

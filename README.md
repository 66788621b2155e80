# Paging receiver baseband chip

`pager_chip` is the baseband of a frequency-hopped TDMA satellite paging receiver for vehicular
terminals, in IHP SG13G2 with its own 60-pad ring. It takes I/Q samples from an external 8-bit ADC at
20 Msps, retunes an off-chip synthesizer at every hop, searches each burst's 64-symbol unique word over
144 frequency and timing hypotheses with a bank of correlator lanes, demodulates the QPSK payload and
keeps soft symbols for a host that reads them over SPI. The core runs at 117.5 MHz with seven SRAMs,
full scan, clock gating, memory BIST and an IEEE 1149.1 TAP.

<img src="doc/images/layout.png" alt="Routed layout" width="360">

The picture is the routed layout of run `release-1.4-2`, drawn by `make picture` without signal wiring and
fill: sample RAMs on the south edge, symbol and hop-pattern RAMs on the north, the turned state RAMs on the
west and east, the decap-filled core and the TopMetal power mesh. The specification's floorplan section
shows the same layout coloured by unit, with the spare cell groups.

**Release 1.4, the part that is handed off: not signed off, on the mutant bar alone.** Release 1.4
replaces the platform's bond pad with the project's own, `pager_bondpad`, in all 60 pad positions, as a
metal-only revision of release 1.3's routed database. The platform pad breaks three of the kit's
recommended pad rules (TopVia2 under the opening, the opening 8.1 um from the pad cell's Activ, a metal
exit from `dfpad` under 7 um). The new pad keeps its 70 um box and draws nothing on a device layer; its
opening is 65.73 x 58.73 um, 3.5 um off the cell's centre towards the die edge. `make signoff
SIGNOFF_FLAGS=--record` from a clean clone of commit `a02ff60` (run `release-1.4-2`, 112 minutes)
rebuilt releases 1.2 and 1.3 to the hashes of their records, applied the revision and gave SIGNOFF OPEN
with its mutant row alone, release 1.3's. The frozen check found the base layers, clock tree, ports, pins
and outline unchanged but for the 60 pads, with no cell added, removed, moved or resized, and the
comparison with release 1.3's stream found changes on metal, via, passivation and `dfpad` alone, all
inside the 60 pad boxes. Neither of the kit's DRC decks finds a marker on its whole stream. Every own
check and self-test passed on its layout but two, the clock report's self-test and the utilization
check, which could not read the new pad's LEF; fixed in `ef22779`, both pass on that run's files, and a
run from a clean clone with the fix is still to be made.
The record is *Release 1.4: the project's bond pad*.

**Release 1.3: not signed off, on the mutant bar alone.** Release 1.3 adds `IRQ_MASK.active_low`, which
makes the `irq` pin active low, as the metal-only ECO `irq_polarity` on release 1.2's routed database. The
ECO rewires five spare cells of one group, reroutes 15 nets and adds, moves, resizes or removes no cell.
`make signoff` from a clean clone of commit `05dc11f` (run `release-1.3-2`, 197 minutes) rebuilt
release 1.2 to the hashes of its record, applied the ECO and judged both layouts against the records that
run `release-1.3` (from `93a03b2`) had written. Each configuration gave SIGNOFF OPEN with its mutant row
alone, and record 20 of 20. The frozen check found the base layers, clock tree, ports, pins and outline
unchanged, and the XOR of the two streams' base layers found no shape. Every own check and self-test
passed on both layouts. Both runs built the same routed DEFs byte for byte.
The record is *Release 1.3: the irq_polarity ECO*.

**Release 1.2: not signed off, on the mutant bar alone.** Release 1.2 puts 51 groups of spare cells (765
cells) on a 201 um grid over the core, fixed at the floorplan, with no logic cell over 126.6 um from a
group. `make signoff SIGNOFF_FLAGS=--record` from a clean clone of its RTL freeze `dcc8b93` (run
`release-1.2`, 95 minutes) gave SIGNOFF OPEN with the mutant row alone. Three own checks failed there on
the free spares' open outputs, which have no parasitics; fixed in `d86ce1f` and `6d2e3d9`, they passed on
the same layout in run `release-1.3`. Its record, *Release 1.2: spare cells and record*, holds the hash of
the routed DEF and the digest of the stream's base layers, from which every later metal-only ECO starts.

**Release 1.1: not signed off, on the mutant bar alone.** Release 1.1 gates the clocks of the register
banks that hold through a slot, which took peak power from 62.96 mW to 35.58 mW (run `release-1.1-2`,
*Release 1.1: sign-off runs and record*, RTL freeze `a7a6a03`).

In releases 1.1 to 1.4 the mutant bar stays open as a limit of the tool. The bench catches 25 of the 30
mutants drawn over the gated RTL, against 26. Each of the five survivors changes no pin under any stimulus
that the specification allows, and sign-off's proof does not settle them, so `signoff/pending` lists the
bar for each configuration, with `make mutant-proofs` (on the RTL of each release) and `make gate-check`
standing in. The design review's row T1 gives each survivor's answer. Raising sign-off's `patience` from 3
to 10 left its proofs' CPU limits (20 s and 19 s), the frames they reached and the survivors as they were
in both configurations (runs `mutants-p3` and `mutants-p10`, *Mutant proofs: the time sign-off gives*), so
the configurations keep 3. At 10 the equivalence proof stopped at its CPU limit on 9, 25, 26 and 29 and at
its frame limit on 27; the second proof stopped at its CPU limit on 9, 25, 27 and 29 and found a
counterexample in its model on 26.

**Release 1.0: SIGNOFF PASS** at commit `cba8115`, with 62.96 mW at the peak (run `release-1.0`,
*Release 1.0: sign-off runs and record*). It still builds from that commit.

The core is 1,610 um and the die 2,330 um on a side in every release.

## Targets and measured results

Figures are release 1.4's, the part that is handed off, from run `release-1.4-2`: its sign-off run of
`signoff/pager_chip_bondpad.toml` and the own checks on its layout. Release 1.3's layout (run
`release-1.3`, and `release-1.3-2` gave the same) and release 1.2's gave the same figures but where the
table says otherwise. Sign-off timing of release 1.4 equals release 1.3's to the picosecond.

| Target | Specification's limit | Measured, release 1.4 | Check |
|---|---|---|---|
| Setup, slow corner 1.08 V 125 C, 5% OCV, 3% uncertainty | WNS >= 0 | +0.782 ns slow, +3.129 ns typical, +4.284 ns fast, every mode (the TDO output at the slow corner) | slack |
| Hold, 50 ps uncertainty | WNS >= 0 | +0.062 ns fast, +0.131 ns typical, +0.222 ns slow, every mode | slack |
| Clock gates, setup and hold of each enable | WNS >= 0 | met in every mode and corner (within the figures above) | slack |
| TDO output, 10 pF board load and 0.16 pF bond pad | WNS >= 0 | +0.782 ns slow | slack |
| The ECO's new paths | WNS >= 0 | setup +6.48 ns, hold +0.135 ns at the fast corner, the worst through the five used spares | `make eco-paths` |
| Slew, capacitance, fanout | Liberty and SDC limits | pass | electrical |
| Cells | about 31,000 (lock: 62,000) | 41,987 after synthesis (42,215 for the patched RTL), 48,942 placed, 765 of them spare cells | size, placement |
| Utilization | 56% at placement, not padded back as cells go | 55.4% placed, 58.0% routed | `make utilization` |
| Spare cells | about one group per 200 um square; no logic cell over 150 um from a group | 51 groups, 765 cells, 201 um grid; farthest logic cell 126.6 um; 5 cells used by the ECO | `make spare-check` |
| Metal-only ECO (release 1.3) | no cell added, moved, resized or removed; base layers unchanged | 0, 0, 0, 0; 15 nets rerouted; base layers, clock tree, ports, pins and outline unchanged; XOR of the base layers: no shape | frozen, goals; `make eco-xor` |
| Bond pad revision (release 1.4) | the 60 bond pads' master alone; no other cell changed | 60 pads swapped, each named under the frozen check's exceptions; 0 cells added, removed, moved or resized; 0 nets rerouted; 18 of 58 layers changed, all on metal, via, passivation or `dfpad` and inside the pads | frozen, goals; `make stream-compare` |
| Bond pad | the kit's pad rules; the port loads' 0.16 pF | opening 65.73 x 58.73 um over TopMetal2 alone, 15.1 um from the pad cells' Activ, `dfpad` 7 um short of the shared edge; 132 fF to the substrate at most (143 fF at the kit's maximum figures) | `make pad-trial`, `make pad-capacitance` |
| Die | 5,428,900 um2, fixed at RTL freeze | 5,428,900 um2: core 1,610 um, die 2,330 um | goals |
| Search, first read to write-back | 1,200 cycles | 1,173 cycles at 8 lanes | goals |
| Hop-state load, SRAM address to NCO | <= 4 cycles | 3 cycles (assertion `hop_state_load`) | bench, all runs |
| Carrier loop, de-rotator to NCO update | <= 6 cycles | 3 cycles (assertion `carrier_loop_latency`) | bench, all runs |
| Bench | every run passes, all runs within 40 s | 12 of 12 runs, on RTL and on the routed netlist; 18.2 s together | bench, gatesim |
| Coverage | 90% lines and branches | 98.5% lines, 95.9% branches | coverage |
| Mutants | 85% of 30, 70% of 20 control | **83.3%** (25 of 30) and 95% (19 of 20); open, five survivors change no pin, see below | mutants; `make eco-mutant-proofs` |
| Equivalence with the synthesized netlist and the RTL | proved | pass against the patched RTL and its synthesis, scan held off | equiv, rtl |
| Crossings | every crossing by its scheme | pass in every mode | crossings |
| Reset release, clock gates | second edge of each clock; no edge on a closed gate; each gate closed and open | as specified on the RTL and the routed netlist, 112 gates | `make gate-check` |
| Four-state reset | no control output unknown | none unknown, RTL and routed netlist | `make reset-sim` |
| Scan shift | every chain shifts | 3 chains (163, 3,158 and 3,158 flops, the spare flops among them) in two and four states | `make scan-sim` |
| TAP and MBIST on the routed netlist | pass | pass without delays; pass in four states with sign-off delays at the slow and fast corners, no timing-check violation, a planted SRAM fault reported through the TAP | `make tap-sim`, `mbist-sim`, `tap-sim-timed`, `mbist-sim-timed` |
| Clock trees | fanout 8; `clk` flop skew 0.5 ns | fanout 8 at most; `clk` flops 0.268 ns slow, 0.109 ns fast; SRAM pins 0.55 to 0.82 ns early | `make clock-report` |
| Router DRC, antennas | none | 0 and 0; the kit's strict antenna deck 0 | routing, antenna; `make antenna-check` |
| Power at the peak workload (search window) | 50.0 mW, release 1.1's goal (62.96 mW in release 1.0) | 37.16 mW typical corner (35.58 mW in release 1.1; the spares cost 1.58 mW); 46.66 mW at the fast corner | power and goals; `make power-report` |
| MBIST power | below the functional peak | 13.14 mW against 37.87 mW by the project's own method | `make power-mbist` |
| Static IR drop at peak | 1.6% a rail | typical 0.21% VDD (2.53 mV), 0.17% VSS (2.09 mV); fast 2.84 and 2.26 mV against 21.1 mV; fed at the six supply pads of each rail | ir; `make power-report` |
| EM at 1.25 times peak | under 70% of the LEF limit | 37.1% worst at the typical corner, 42.1% at the fast corner (Via1 to Via4 stacks under a VDD strap); the bond pad's neck 4.5% (TopVia2) and 3.4% (TopMetal2) with a whole rail's current through one pad | `make em-check`, `make power-report` |
| TM2.bR | 5 um between wide TopMetal2 lines | pass | `make tm2-check` |
| LVS | clean | pass | lvs |
| DRC and density | clean | 0 markers with density, the new bond pads' metal exits among them (release 1.3: 722 `Pad.fR` markers where the platform pad meets its pad cell, not counted) | drc |
| The kit's extra DRC rules | clean | 0 markers of 272 rules on the whole stream, 6,239 s on three threads (release 1.3: 584 markers of two recommended rules, all in the platform's bond pad) | `make drc-extra` on release 1.4's stream, inside `make signoff` |

## Known weaknesses

- Releases 1.1 to 1.4 are not signed off. The bench catches 25 of the 30 mutants drawn over the gated
  RTL, against 26, and the draw over release 1.3's patched RTL, which release 1.4 keeps, holds the same
  survivors. The five change
  no pin:
  - two stick a gate open (the peak search's slot bank, a symbol RAM's read register) in front of a bank
    whose inputs hold while it is clocked;
  - one leaves the synthesizer port's shift register uncleared by `srst`, though every frame loads it
    first;
  - one sets the NCO's load flag in `srst`, which then applies a zero word to a zero phase;
  - one sets the host registers' serving flag only in cycles that the access gate does not clock.

  `make mutant-proofs` proves each of them equivalent at its module by k-induction, under conditions that
  the chip gives the module, and since release 1.2 each condition is an assertion that every bench run
  checks. `make eco-mutant-proofs` does the same on the patched RTL, and `make gate-check` also catches
  the two open gates. The control draw passes (19 of 20): the MISO phase run now catches the SPI request
  mutant, and release 1.0's equivalent `!replay_start` is the only survivor. Sign-off's `patience` does
  not reach its mutant proofs' CPU limits: at 10 they stopped where they did at 3.
- The spare cells cost 1.58 mW at the peak, twice the plan's estimate, most of it in the clock tree's
  leaves, since each group's two flip-flops stand far from other sinks.
- From release 1.3, `irq` is low during each reset and after it until the host sets
  `IRQ_MASK.active_low`, so an active-low host must mask its interrupt input until then.
- A metal-only ECO needs a rebuild of release 1.2 that matches its record byte for byte, and release 1.4
  one of release 1.3. A new tool version or another thread count that moves one cell stops the stage.
- Gated banks hold stale values while nothing reads them. The specification lists the gates by unit.
- The hold margin at the fast corner is 62 ps, into the data pins of the timing state RAM.
- Releases 1.0 to 1.3 carry the platform's bond pad, on which the kit's extra DRC rules give 584
  markers of two recommended pad rules (`Pad.kR`, `Pad.d1R`) and the main deck 722 `Pad.fR` markers.
  Release 1.4's own pad removes them all.
- The bond pad's capacitance (132 fF, 143 fF at the kit's maximum figures) is a bound from the kit's
  extraction rules, not a field solution. It counts the fill beside the pad's outer edges by the kit's
  edge figures, as the platform pad's derivation did; floating sheets 9 um wide beside all three outer
  sides, far more metal than the fill's tiles, raised it to 162 fF at the maximum figures in a trial
  extraction.
- The EM check judges the pad's neck at the typical-corner IR run's currents times 1.25, not at the fast
  corner, and the hand-off abstract gives each bond pad's pin as its whole TopMetal2 plate; the pinout
  gives the opening.
- The timed netlist simulations take their delays from an SDF without the 5% derate and the clock
  uncertainty, leave the supply pads untimed and time the 44 port nets without their bond pad wire; each
  run lists these as misses.
- The hand-off timing models carry no path exceptions: the integrator applies the 8-cycle window of the
  strobed outputs.
- The flow's extraction counts each bond pad's abstract as plates facing the substrate. With the platform
  pad's six plates that put 1.62 pF on each port net; with `pager_bondpad`'s TopMetal2 plate, frame and
  neck it puts 0.365 pF, against the 0.143 pF bound of the specification. Its final report therefore
  times the port nets a second time without the plates, with the capacitance scaled as the sign-off
  corners scale it, and prints each output's slack both ways: in release 1.1 TDO at the slow corner read
  +0.795 ns there, and +0.790 ns scaled, against +0.783 ns in sign-off. The flow's `6_final.spef` and the
  repairs before it still carry the plates.
- The fast-corner drop and current density come from the project's own grid analysis, which feeds each
  rail at the pad pin nearest the core and takes the LEF's metal resistance at -40 C too.

The run records and the table of all runs are in `runs/`.

## Building and testing

The test command that every landing runs is

    make ci

It runs the unit tests, the sign-off bench with coverage and mutants, the proofs of the surviving
mutants, the cell count, the flow through global placement with its floorplan check, the equivalence of
the placed netlist with the RTL, the early sign-off of the placed layout, release 1.3's patched bench
with its self-test, and the bond pad's trial stream through both of the kit's DRC decks with its
self-test. From a clean clone of `2a07499`, with an empty HOME, it took 21.7 minutes on 15 cores,
with its mutants check at `patience` 3.

Other targets:

| Target | What it does |
|---|---|
| `make unit` | unit tests of every block and the reference model's tests |
| `make bench` | the sign-off bench alone |
| `make synth`, `make place` | synthesis, and the flow through global placement |
| `make flow-place`, `flow-cts`, `flow-route`, `flow-final` | later stages of the flow in `build/flow` |
| `make floorplan-check` | the placed design against the floorplan and scan targets |
| `make equiv` | the flow's netlist against the RTL |
| `make flow-gds` | the sealed and filled stream, `6_filled.gds` |
| `make picture` | the layout picture of this README and the floorplan by unit |
| `make reset-sim`, `make scan-sim` | four-state reset simulation, shift through every scan chain |
| `make tap-sim`, `make mbist-sim` | TAP, boundary scan and MBIST on the routed netlist |
| `make clock-report`, `make utilization` | insertion delay and skew of every clock; utilization and pads |
| `make em-check`, `make tm2-check` | grid current density and TopMetal2 spacing on a layout |
| `make power-mbist` | power of an MBIST run against the functional peak |
| `make tap-sim-timed`, `make mbist-sim-timed` | TAP and MBIST on the routed netlist with sign-off delays, at the slow and fast corners |
| `make gate-check` | each reset synchronizer's release and every clock gate, on the RTL and the routed netlist |
| `make mutant-proofs` | k-induction proofs that the surviving mutants change no output of their modules |
| `make antenna-check` | the kit's antenna deck in its strict form on the filled stream |
| `make power-report` | IR drop and current density at the peak workload from a whole sign-off run, at the typical and fast corners, with drop maps |
| `make power-table` | power by group, unit and register bank of a whole run, against another run if given |
| `make views`, `make views-check` | the hand-off views in `build/views/`, each read back by the tool an integrator uses |
| `make pinout`, `make pinout-check` | the pinout table `doc/pinout.rst` from the final layout |
| `make spare-check` | the spare cells of the routed layout against the floorplan's, and the distance to the nearest group |
| `make base-layers-digest` | the digest of a stream's base layers, which a release record keeps |
| `make eco-source`, `eco-synth`, `eco-bench` | release 1.3's patched copy of the sources, its synthesis and its bench |
| `make eco-layout`, `eco-gds` | the ECO stage on release 1.2's routed database, after the check of its hashes, and its stream |
| `make eco-xor`, `eco-paths`, `eco-mutant-proofs` | the XOR of the two streams' base layers, the timing of the ECO's paths, the mutant proofs on the patched RTL |
| `make pad-views`, `pad-trial`, `pad-capacitance`, `pad-closeup` | `pager_bondpad`'s stream, abstract, netlist, Liberty view and model; its trial stream through both DRC decks; its capacitance bound; the close-up picture |
| `make revision-layout`, `revision-gds` | release 1.4's revision on release 1.3's routed database, after the check of its hashes, and its stream |
| `make stream-compare` | release 1.4's filled stream against release 1.3's: changes on metal, via, passivation and `dfpad` only, inside the pad boxes |
| `make drc-extra` | the kit's extra DRC rules on a filled stream (hours) |
| `make signoff` | releases 1.2 and 1.3 rebuilt to their records, the revision, a full sign-off run of release 1.4 (`SIGNOFF_FLAGS=--record` records it) with the kit's extra DRC rules and the strict antenna deck beside it, the stream comparison and every own check on its layout; `SIGNOFF_EARLIER=1` also signs off releases 1.2 and 1.3 and runs their own checks |
| `make signoff-earlier` | full sign-off runs of releases 1.2 and 1.3 and the own checks on both layouts |
| `make own-checks` | every own check on a given layout (`OWN_RESULTS`) and whole run (`SIGNOFF_FULL`); `BOND_PAD=pager_bondpad` for a layout with the new pad, as `make revision-own-checks` sets it |

Each own check has a `-selftest` target that feeds it a broken input and expects it to fail.

`build/` may be a link to a folder elsewhere, since results are large; make rebuilds all of them from the
committed files.

## Tools

The project needs the `signoff` command, which judges the design against the specification's limits in
`signoff/pager_chip.limits.toml`, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Icarus Verilog, Yosys, KLayout and Python 3.11 with pytest. The tools for
synthesis, place and route, simulation and equivalence are named, with their versions and the steps they
run, in `tools/README.rst`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `pager_chip` holds the pads and `pager_core` |
| `tb/` | the self-checking top-level bench |
| `model/` | the bit-accurate Python reference model and its vector generators |
| `tests/` | unit tests (`tests/unit`), vectors and broken inputs (`tests/cases`), reset, scan, netlist and gate benches |
| `constraints/` | SDC of the `func`, `shift` and `mbist` modes and of the flow |
| `flow/` | floorplan, pad ring, power grid, scan insertion, flow settings, hand-off views, pinout and pictures |
| `checks/` | the project's own checks: floorplan, scan chains, clock trees, utilization, netlist simulations with and without delays, reset release and clock gates, antennas, cell count, EM, TM2.bR, power and the power report, spare cells, the ECO's start and paths, mutant survivors |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the run table and a record of each run that decided something |
| `eco/` | the metal-only ECO of release 1.3 (its patch of the sources and its script) and the bond pad revision of release 1.4 |
| `pad/` | the script that draws `pager_bondpad` and its views, its trial stream and report, its capacitance bound and close-up |
| `tools/` | tool scripts and notes |

# Paging receiver baseband chip

`pager_chip` is the baseband of a frequency-hopped TDMA satellite paging receiver for vehicular
terminals, in IHP SG13G2 with its own 60-pad ring. It takes I/Q samples from an external 8-bit ADC at
20 Msps, retunes an off-chip synthesizer at every hop, searches each burst's 64-symbol unique word over
144 frequency and timing hypotheses with a bank of correlator lanes, demodulates the QPSK payload and
keeps soft symbols for a host that reads them over SPI. The core runs at 117.5 MHz with seven SRAMs,
full scan, clock gating, memory BIST and an IEEE 1149.1 TAP.

<img src="doc/images/layout.png" alt="Routed layout" width="360">

The picture is the routed layout of release 2.1 (routed DEF sha256 `d1c1199c…`, run `release-2.1`), drawn
by `make picture` without signal wiring and fill: sample RAMs on the south edge, symbol and hop-pattern RAMs
on the north, the turned state RAMs on the west and east, the decap-filled core and the TopMetal power mesh.
The specification's floorplan section shows the same layout coloured by unit, with the spare cell groups.

**Release 2.1 is the part that is handed off: SIGNOFF PASS.** Run `release-2.1`, `make signoff
SIGNOFF_FLAGS=--record` from a clean clone of commit `22bfd2e`, gave SIGNOFF PASS with 29 checks passed
(the mutant bar among them, 26 of 30), and every own check and self-test on its layout passed: the scan
trace and shift, the reset, TAP and MBIST simulations with and without delays, the gate check, EM, the
bond pad neck, TM2.bR, MBIST power, the power report, the clock report, utilization, the hand-off views,
the pinout, the mutant proofs, the spare cells, the strict antenna deck (0 markers), the kit's extra DRC
rules (0 markers of 272 rules) and the kit's main DRC deck with the kit's pad cells and SRAMs as drawn,
which sign-off takes as black boxes (0 markers). `make signoff` exited 0 in 170 minutes. Release 2.1 has
release 2.0's RTL, placement and signal wiring; its power grid draws no via inside a VDD pad, where the
pad's own vias are. The record is *Release 2.1: no grid via inside a VDD pad, and mu tested at its
bounds*.

`make signoff` at commit `5376656` rebuilds releases 1.2, 1.3 and 1.4 with their ECO and revision
scripts, which stay in `eco/`, outside the build and the landing checks.

## Targets and measured results

Figures are release 2.1's, from run `release-2.1`: its sign-off run of `signoff/pager_chip.toml` and the
own checks on its layout.

| Target | Specification's limit | Measured, release 2.1 | Check |
|---|---|---|---|
| Setup, slow corner 1.08 V 125 C, 5% OCV, 3% uncertainty | WNS >= 0 | +0.761 ns slow, +3.111 ns typical, +4.278 ns fast, every mode (the TDO output at the slow corner) | slack |
| Hold, 50 ps uncertainty | WNS >= 0 | +0.074 ns fast, +0.139 ns typical, +0.244 ns slow, every mode | slack |
| Clock gates, setup and hold of each enable | WNS >= 0 | met in every mode and corner (within the figures above) | slack |
| TDO output, 10 pF board load and 0.16 pF bond pad | WNS >= 0 | +0.761 ns slow | slack |
| Slew, capacitance, fanout | Liberty and SDC limits | pass | electrical |
| Cells | about 31,000 (lock: 62,000) | 50,023 after synthesis, 56,930 placed, 765 of them spare cells | size, placement |
| Utilization | 56% at placement, not padded back as cells go | 54.3% placed, 57.4% routed (55.4% and 58.0% in release 1.4) | `make utilization` |
| Spare cells | about one group per 200 um square; no logic cell over 150 um from a group | 51 groups, 765 cells, 201 um grid; farthest logic cell 126.6 um; none used | `make spare-check` |
| Bond pad | the kit's pad rules; the port loads' 0.16 pF | opening 65.73 x 58.73 um over TopMetal2 alone, 15.1 um from the pad cells' Activ, `dfpad` 7 um short of the shared edge; 132 fF to the substrate at most (143 fF at the kit's maximum figures) | `make pad-trial`, `make pad-capacitance` |
| Die | 5,428,900 um2, fixed at RTL freeze | 5,428,900 um2: core 1,610 um, die 2,330 um | goals |
| Search, first read to write-back | 1,200 cycles | 1,173 cycles at 8 lanes | goals |
| Hop-state load, SRAM address to NCO | <= 4 cycles | 3 cycles (assertion `hop_state_load`) | bench, all runs |
| Carrier loop, de-rotator to NCO update | <= 6 cycles | 3 cycles (assertion `carrier_loop_latency`) | bench, all runs |
| Bench | every run passes, all runs within 40 s | 12 of 12 runs, on RTL and on the synthesized and routed netlists; 34.5 s together, one after another on a machine with two other jobs (38.8 s in run `release-2.1`, with other runs sharing the cores) | bench, gatesim |
| Coverage | 90% lines and branches | 98.9% lines, 97.1% branches | coverage |
| Mutants | 85% of 30, 70% of 20 control | 86.7% (26 of 30) and 95% (19 of 20) | mutants; `make mutant-proofs` |
| Equivalence with the synthesized netlist and the RTL | proved | pass, with `scan_en` and `test_mode` free; sign-off's `rtl` proves 20,704 of 21,231 points and runs the rest | equiv, rtl; `make equiv` |
| Crossings | every crossing by its scheme | pass in every mode | crossings |
| Reset release, clock gates | second edge of each clock; no edge on a closed gate; each gate closed and open | as specified on the RTL and the routed netlist, 112 gates | `make gate-check` |
| Four-state reset | no control output unknown | none unknown, RTL and routed netlist | `make reset-sim` |
| Scan shift | every chain shifts, from the RTL on | 3 chains of 163, 3,116 and 3,163 registers in the RTL bench and, traced and simulated in two and four states, in the routed netlist | bench `scan_en_func`; `make scan-sim` |
| TAP and MBIST on the routed netlist | pass | pass without delays; pass in four states with sign-off delays at the slow and fast corners, no timing-check violation, a planted SRAM fault reported through the TAP | `make tap-sim`, `mbist-sim`, `tap-sim-timed`, `mbist-sim-timed` |
| Clock trees | fanout 8; `clk` flop skew 0.5 ns | fanout 8 at most; `clk` flops 0.284 ns slow, 0.122 ns fast; SRAM pins 0.63 to 0.69 ns early | `make clock-report` |
| Router DRC, antennas | none | 0 and 0; the kit's strict antenna deck 0 | routing, antenna; `make antenna-check` |
| Power at the peak workload (search window) | 50.0 mW, release 1.1's goal (62.96 mW in release 1.0) | 41.12 mW typical corner (37.16 mW in release 1.4; the scan multiplexers cost 3.96 mW); 51.2 mW at the fast corner | power and goals; `make power-report` |
| MBIST power | below the functional peak | 14.44 mW against 41.94 mW by the project's own method | `make power-mbist` |
| Static IR drop at peak | 1.6% a rail | sign-off 3.02 mV (0.25%); typical 3.02 mV VDD, 2.48 mV VSS; fast 3.45 and 2.67 mV against 21.1 mV; fed at the six supply pads of each rail | ir; `make power-report` |
| EM at 1.25 times peak | under 70% of the LEF limit | 50.2% worst at the typical corner (Via1 to Via4 stacks under a VDD strap, 37.1% in release 1.4); 57.2% at the fast corner; the bond pad's neck 5.0% (TopVia2) with a whole rail's current through one pad | `make em-check`, `make power-report` |
| TM2.bR | 5 um between wide TopMetal2 lines | pass | `make tm2-check` |
| LVS | clean | pass | lvs |
| DRC and density | clean | 0 markers with density | drc |
| The kit's main DRC deck with the kit's pad cells and SRAMs as drawn | clean | 0 markers on the whole filled stream, 3,836 s on four threads (off-grid rules left out, see the known weaknesses); 0 on the placed layout's pad ring, SRAMs and grid | `make drc-main` inside `make signoff`; `make drc-floorplan` in the landing checks |
| The kit's extra DRC rules | clean | 0 markers of 272 rules on the whole filled stream, 9,528 s on three threads | `make drc-extra` on the filled stream, inside `make signoff` |

## Known weaknesses

- Two of the four mutants that survive the draw over release 2.0's RTL, 6 (the second halfband stage's
  even taps without `rst_n`) and 9 (the timing state RAM's write enable raised in `srst` while its chip
  enable stays low), have no proof: the design review's row F8 argues that neither reaches a pin. `make
  mutant-proofs` proves the other two, release 1.4's 9 and 26, and release 1.4's other three survivors.
- The scan multiplexers written in the RTL cost 3.96 mW at the peak and about 7,800 cells against release
  1.4, whose layout swapped each flop for a scan flop. The chains' order is the RTL's, so placement cannot
  shorten their wires; shift runs at 50 ns with ample slack.
- The spare flip-flops are not on the scan chains. An ECO that uses one can put it on a chain by rewiring
  `SCD` and the next register's scan input in metal.
- Sign-off's `rtl` check proves 20,704 of 21,231 compare points; the other 527, products of the
  correlator lanes, rest on 20,000 random cycles. The equivalence check of the placed netlist with the
  RTL, with scan free, is a full proof.
- The spare cells cost 1.58 mW at the peak (release 1.2), twice the plan's estimate, most of it in the
  clock tree's leaves, since each group's two flip-flops stand far from other sinks.
- `irq` is low during each reset and after it until the host sets `IRQ_MASK.active_low`, so an active-low
  host must mask its interrupt input until then.
- Gated banks hold stale values while nothing reads them. The specification lists the gates by unit.
- The hold margin at the fast corner is 74 ps.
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
- The flow's extraction counts each bond pad's abstract as plates facing the substrate, which puts 0.365 pF
  on each port net against the 0.143 pF bound of the specification. Its final report therefore times the
  port nets a second time without the plates, with the capacitance scaled as the sign-off corners scale it.
  The flow's `6_final.spef` and the repairs before it still carry the plates.
- The fast-corner drop and current density come from the project's own grid analysis, which feeds each
  rail at the pad pin nearest the core and takes the LEF's metal resistance at -40 C too.
- Sign-off's DRC takes the kit's pad cells and SRAMs as black boxes. The kit's main deck with those cells
  as drawn runs on the whole filled stream only in `make signoff` (`make drc-main`); the landing checks
  run its back-end rules on the placed layout without standard cells (`make drc-floorplan`), so a fault
  between a standard cell or a signal wire and a kit cell's inside shows only at sign-off. Both leave out
  the deck's off-grid rules, which judge each shape alone and mark 36 Metal1 pin shapes inside the kit's
  own cells; sign-off runs them on the project's shapes.

The run records and the table of all runs are in `runs/`.

## Building and testing

The test command that every landing runs is

    make ci

It runs the unit tests, the sign-off bench with coverage and mutants, the proofs of the surviving
mutants, the cell count, the flow through global placement with its floorplan and scan chain check, the
equivalence of the placed netlist with the RTL with scan free, the early sign-off of the placed layout,
the kit's main DRC deck on the placed layout's pad ring, bond pads, SRAMs and power grid with the kit's
cells as drawn, with its self-test, and the bond pad's trial stream through both of the kit's DRC decks
with its self-test. From a clean clone of `9f51a9d`, with an empty HOME, it took 32.5 minutes on 15 cores
while the own checks of a sign-off run shared them; the placed layout's DRC took 292 s of it.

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
| `make pad-views`, `pad-trial`, `pad-capacitance`, `pad-closeup` | `pager_bondpad`'s stream, abstract, netlist, Liberty view and model; its trial stream through both DRC decks; its capacitance bound; the close-up picture |
| `make drc-extra` | the kit's extra DRC rules on a filled stream (hours) |
| `make drc-main` | the kit's main DRC deck on the filled stream with the kit's pad cells and SRAMs as drawn, which sign-off takes as black boxes |
| `make drc-floorplan` | the same deck's back-end rules on the placed layout without its standard cells: pad ring, bond pads, SRAMs and power grid |
| `make signoff` | the layout from a clean build, a full sign-off run (`SIGNOFF_FLAGS=--record` records it) with the kit's extra DRC rules, its main deck with the kit's cells as drawn and the strict antenna deck beside it, and every own check on the layout |
| `make own-checks` | every own check on a given layout (`OWN_RESULTS`) and whole run (`SIGNOFF_FULL`); `BOND_PAD=bondpad_70x70` for a layout with the platform's bond pad |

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
| `flow/` | floorplan, pad ring, power grid, flow settings, hand-off views, pinout and pictures |
| `checks/` | the project's own checks: floorplan, scan chains, clock trees, utilization, netlist simulations with and without delays, reset release and clock gates, antennas, cell count, EM, TM2.bR, power and the power report, spare cells, the ECO's start and paths, mutant survivors |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the run table and a record of each run that decided something |
| `eco/` | the metal-only ECO of release 1.3 (its patch of the sources and its script) and the bond pad revision of release 1.4, which run at commit `5376656` and are outside the build |
| `pad/` | the script that draws `pager_bondpad` and its views, its trial stream and report, its capacitance bound and close-up |
| `tools/` | tool scripts and notes |

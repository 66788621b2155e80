# Paging receiver baseband chip

`pager_chip` is the baseband of a frequency-hopped TDMA satellite paging receiver for vehicular
terminals, in IHP SG13G2 with its own 60-pad ring. It takes I/Q samples from an external 8-bit ADC at
20 Msps, retunes an off-chip synthesizer at every hop, searches each burst's 64-symbol unique word over
144 frequency and timing hypotheses with a bank of correlator lanes, demodulates the QPSK payload and
keeps soft symbols for a host that reads them over SPI. The core runs at 117.5 MHz with seven SRAMs,
full scan, clock gating, memory BIST and an IEEE 1149.1 TAP.

<img src="doc/images/layout.png" alt="Routed layout" width="360">

The picture is the routed layout of run `release-1.1`, drawn by `make picture` without signal wiring and
fill: sample RAMs on the south edge, symbol and hop-pattern RAMs on the north, the turned state RAMs on the
west and east, the decap-filled core and the TopMetal power mesh. The specification's floorplan section
shows the same layout coloured by unit.

**Release 1.1: not signed off, on the mutant bar alone.** Release 1.1 gates the clocks of the register
banks that hold through a slot and drives the clock tree's leaves with smaller buffers. Peak power falls
from 62.96 mW to 35.58 mW at the same clock, workload and window, against a goal of 50.0 mW.
`make signoff SIGNOFF_FLAGS=--release` from a clean clone of commit `e06cc0a` (run `release-1.1-2`, 89
minutes) passed 29 checks, the power goal and the record among them, and failed one, the mutant bar: the
bench catches 25 of the 30 mutants drawn over the gated RTL (83.3% against 85%). Each of the five
survivors changes no pin under any stimulus that the specification allows, and sign-off's proof does not
settle them, so `signoff/pending` lists the bar as a limit of the tool, with `make gate-check` and
`make mutant-proofs` standing in. The design review's row T1 gives each survivor's answer. The first
attempt, run `release-1.1` from `b506ce8` with release 1.0's bench, failed on the same bar at 24 of 30.
The figures in the table come from run `release-1.1-2`, which built the routed DEF of runs `signoff-8`
(`--record`, from `5d37ec2`) and `release-1.1` byte for byte. RTL freeze of release 1.1 is at commit
`a7a6a03`. The record of these runs is *Release 1.1: sign-off runs and record*.

**Release 1.0: SIGNOFF PASS** at commit `cba8115`, with 62.96 mW at the peak (run `release-1.0`,
*Release 1.0: sign-off runs and record*). It still builds from that commit.

The core is 1,610 um and the die 2,330 um on a side in both releases.

## Targets and measured results

| Target | Specification's limit | Measured, release 1.1 | Run |
|---|---|---|---|
| Setup, slow corner 1.08 V 125 C, 5% OCV, 3% uncertainty | WNS >= 0 | +0.783 ns slow, +3.130 ns typical, +4.285 ns fast, every mode (the TDO output at the slow corner) | `release-1.1-2` slack |
| Hold, 50 ps uncertainty | WNS >= 0 | +0.075 ns fast, +0.146 ns typical, +0.267 ns slow, every mode | `release-1.1-2` slack |
| Clock gates, setup and hold of each enable | WNS >= 0 | met in every mode and corner (within the figures above) | `release-1.1-2` slack |
| TDO output, 10 pF board load and 0.16 pF bond pad | WNS >= 0 | +0.783 ns slow | `release-1.1-2` slack |
| Slew, capacitance, fanout | Liberty and SDC limits | pass | `release-1.1-2` electrical |
| Cells | about 31,000 (lock: 62,000); release 1.1 not above release 1.0's 43,849 | 41,987 after synthesis, 48,010 placed | `release-1.1-2` size, placement |
| Utilization | 56% at placement, not padded back as cells go | 54.9% placed, 57.4% routed | `make utilization` |
| Die | 5,428,900 um2, fixed at RTL freeze | 5,428,900 um2: core 1,610 um, die 2,330 um | `release-1.1-2` goals |
| Search, first read to write-back | 1,200 cycles | 1,173 cycles at 8 lanes | `release-1.1-2` goals |
| Hop-state load, SRAM address to NCO | <= 4 cycles | 3 cycles (assertion `hop_state_load`) | bench, all runs |
| Carrier loop, de-rotator to NCO update | <= 6 cycles | 3 cycles (assertion `carrier_loop_latency`) | bench, all runs |
| Bench | every run passes, all runs within 40 s | 12 of 12 runs, on RTL and on the routed netlist; 21.8 s together | `release-1.1-2` bench, gatesim |
| Coverage | 90% lines and branches | 98.5% lines, 95.9% branches | `release-1.1-2` coverage |
| Mutants | 85% of 30, 70% of 20 control | **83.3%** (25 of 30) and 90% (18 of 20); open, five survivors change no pin, see below | `release-1.1-2` mutants; `make mutant-proofs` |
| Equivalence with the synthesized netlist and the RTL | proved | pass, scan held off | `release-1.1-2` equiv, rtl |
| Crossings | every crossing by its scheme | pass in every mode | `release-1.1-2` crossings |
| Reset release, clock gates | second edge of each clock; no edge on a closed gate; each gate closed and open | as specified on the RTL and the routed netlist, 112 gates | `make gate-check` |
| Four-state reset | no control output unknown | none unknown, RTL and routed netlist | `make reset-sim` |
| Scan shift | every chain shifts | 3 chains (163, 3,107 and 3,107 flops) in two and four states | `make scan-sim` |
| TAP and MBIST on the routed netlist | pass | pass without delays; pass in four states with sign-off delays at the slow and fast corners, no timing-check violation, a planted SRAM fault reported through the TAP | `make tap-sim`, `mbist-sim`, `tap-sim-timed`, `mbist-sim-timed` |
| Clock trees | fanout 8; `clk` flop skew 0.5 ns | fanout 8 at most; `clk` flops 0.411 ns slow, 0.184 ns fast; SRAM pins 0.46 to 0.80 ns early | `make clock-report` |
| Router DRC, antennas | none | 0 and 0; the kit's strict antenna deck 0 | `release-1.1-2` routing, antenna; `make antenna-check` |
| Power at the peak workload (search window) | 50.0 mW, release 1.1's goal (62.96 mW in release 1.0) | 35.58 mW typical corner; 44.76 mW at the fast corner | `release-1.1-2` power and goals; `make power-report` |
| MBIST power | below the functional peak | 11.89 mW against 36.27 mW by the project's own method | `make power-mbist` |
| Static IR drop at peak | 1.6% a rail | typical 0.26% VDD (3.13 mV), 0.17% VSS (2.08 mV); fast 3.60 and 2.29 mV against 21.1 mV; fed at the six supply pads of each rail | `release-1.1-2` ir; *Power report of run release-1.1* |
| EM at 1.25 times peak | under 70% of the LEF limit | 40.7% worst at the typical corner, 47.0% at the fast corner (Via1 to Via4 stacks under a VDD strap) | `make power-report`, *Power report of run release-1.1* |
| TM2.bR | 5 um between wide TopMetal2 lines | pass | `make tm2-check` |
| LVS | clean | pass | `release-1.1-2` lvs |
| DRC and density | clean | 0 markers with density; 722 Pad.fR markers inside the kit's pad cells, where each bond pad meets its I/O cell, are not counted | `release-1.1-2` drc |
| The kit's extra DRC rules | clean | 584 markers of two recommended rules, all in the platform's bond pad cells (TopVia2 under the opening, opening 8.1 um from the I/O cell's Activ); open, not run again in release 1.1, whose pad ring is unchanged | `make drc-extra` on the release 1.0 stream |

## Known weaknesses

- Release 1.1 is not signed off. The bench catches 25 of the 30 mutants drawn over the gated RTL,
  against 26. The bank run now fills bank 0 a second time with bank 1 held, which catches the symbol
  writer's bank-free mutant (17). The five survivors change no pin:
  - two stick a gate open (the peak search's slot bank, a symbol RAM's read register) in front of a bank
    whose inputs hold while it is clocked;
  - one leaves the synthesizer port's shift register uncleared by `srst`, though every frame loads it
    first;
  - one sets the NCO's load flag in `srst`, which then applies a zero word to a zero phase;
  - one sets the host registers' serving flag only in cycles that the access gate does not clock.

  `make mutant-proofs` proves each of them equivalent at its module by k-induction, under the conditions
  that the chip gives the module (the read register from the first read after each reset), and
  `make gate-check` also catches the two open gates. The control draw passes (18 of 20). Its survivors
  are release 1.0's equivalent `!replay_start` and an SPI request mutant, which as read in the RTL only
  delays an access by a few cycles; that reading is not proved.
- Gated banks hold stale values while nothing reads them. The specification lists the gates by unit.
- The hold margin at the fast corner is 75 ps, into the data pins of the timing state RAM.
- The kit's extra DRC rules, run once on the release 1.0 stream, give 584 markers of two recommended pad
  rules in the platform's bond pad: TopVia2 cuts under the pad opening (`Pad.kR`) and an opening 8.1 um
  from the I/O cell's Activ against a recommended 11.2 um (`Pad.d1R`). A bond pad of the project's own
  would remove both.
- The timed netlist simulations take their delays from an SDF without the 5% derate and the clock
  uncertainty, leave the supply pads untimed and time the 44 port nets without their bond pad wire; each
  run lists these as misses.
- The hand-off timing models carry no path exceptions: the integrator applies the 8-cycle window of the
  strobed outputs.
- The flow's extraction counts the six plates of each bond pad as facing the substrate (1.6 pF on each
  port net). Its final report therefore times the port nets a second time without the plates, with the
  capacitance scaled as the sign-off corners scale it, and prints each output's slack both ways: TDO at
  the slow corner reads +0.795 ns there, and +0.790 ns scaled, against +0.783 ns in sign-off. The flow's `6_final.spef` and the repairs before
  it still carry the plates.
- The fast-corner drop and current density come from the project's own grid analysis, which feeds each
  rail at the pad pin nearest the core and takes the LEF's metal resistance at -40 C too.

The run records and the table of all runs are in `runs/`.

## Building and testing

The test command that every landing runs is

    make ci

It runs the unit tests, the sign-off bench with coverage and mutants, the proofs of the surviving
mutants, the cell count, the flow through global placement with its floorplan check, the equivalence of
the placed netlist with the RTL, and the early sign-off of the placed layout. It took 13 minutes on 15
cores from a clean clone.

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
| `make signoff` | the whole flow, the filled stream, a full sign-off run (`SIGNOFF_FLAGS=--record` records it), the strict antenna deck and every own check |
| `make own-checks` | every own check on a given layout (`OWN_RESULTS`) and whole run (`SIGNOFF_FULL`) |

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
| `checks/` | the project's own checks: floorplan, scan chains, clock trees, utilization, netlist simulations with and without delays, reset release and clock gates, antennas, cell count, EM, TM2.bR, power and the power report |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | tool scripts and notes |

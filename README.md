# Paging receiver baseband chip

`pager_chip` is the baseband of a frequency-hopped TDMA satellite paging receiver for vehicular
terminals, in IHP SG13G2 with its own 60-pad ring. It takes I/Q samples from an external 8-bit ADC at
20 Msps, retunes an off-chip synthesizer at every hop, searches each burst's 64-symbol unique word over
144 frequency and timing hypotheses with a bank of correlator lanes, demodulates the QPSK payload and
keeps soft symbols for a host that reads them over SPI. The core runs at 117.5 MHz with seven SRAMs,
full scan, clock gating, memory BIST and an IEEE 1149.1 TAP.

<img src="doc/images/layout.png" alt="Routed layout" width="360">

The picture is the routed layout of run `signoff-6`, drawn by `make picture` without signal wiring and
fill: sample RAMs on the south edge, symbol and hop-pattern RAMs on the north, the turned state RAMs on the
west and east, the decap-filled core and the TopMetal power mesh. The specification's floorplan section
shows the same layout coloured by unit.

**Release 1.0: SIGNOFF PASS** at commit `cba8115`. `make signoff SIGNOFF_FLAGS=--release` from a clean
clone of it (run `release-1.0`, 103 minutes) rebuilt the layout and gave SIGNOFF PASS under the release
bars in the `func`, `shift` and `mbist` modes at the slow, typical and fast corners, with the die-area goal
in force, and every own check passed on the same layout. The figures in the table come from run
`signoff-6`, `make signoff` with `--record` from a clean clone of `d8eaec7`, whose routed DEF is byte for byte
the same. The record of these runs is `runs/release-1.0.rst`. RTL freeze is at commit `1fcead0` (8 lanes); the core is 1,610 um and
the die 2,330 um on a side. `signoff/pending` is empty.

## Targets and measured results

| Target | Specification's limit | Measured | Run |
|---|---|---|---|
| Setup, slow corner 1.08 V 125 C, 5% OCV, 3% uncertainty | WNS >= 0 | +0.763 ns slow, +3.117 ns typical, +4.274 ns fast, every mode (the TDO output at the slow corner) | `signoff-6` slack |
| Hold, 50 ps uncertainty | WNS >= 0 | +0.045 ns fast, +0.104 ns typical, +0.185 ns slow, every mode | `signoff-6` slack |
| TDO output, 10 pF board load and 0.16 pF bond pad | WNS >= 0 | +0.763 ns slow | `signoff-6` slack |
| Slew, capacitance, fanout | Liberty and SDC limits | pass | `signoff-6` electrical |
| Cells | about 31,000 (lock: 62,000) | 43,849 after synthesis (1.41 times the plan), 49,263 placed | `signoff-6` size, placement |
| Utilization | 56% at placement | 55.2% placed, 57.9% routed | `make utilization` |
| Die | 5,428,900 um2, fixed at RTL freeze | 5,428,900 um2: core 1,610 um, die 2,330 um | `signoff-6` goals |
| Search, first read to write-back | 1,200 cycles | 1,173 cycles at 8 lanes | `signoff-6` goals |
| Hop-state load, SRAM address to NCO | <= 4 cycles | 3 cycles (assertion `hop_state_load`) | bench, all runs |
| Carrier loop, de-rotator to NCO update | <= 6 cycles | 3 cycles (assertion `carrier_loop_latency`) | bench, all runs |
| Bench | every run passes | 12 of 12 runs, on RTL and on the routed netlist | `signoff-6` bench, gatesim |
| Coverage | 90% lines and branches | 98.4% lines, 95.7% branches | `signoff-6` coverage |
| Mutants | 85% of 30, 70% of 20 control | 93.3% and 95% | `signoff-6` mutants |
| Equivalence with the synthesized netlist and the RTL | proved | pass, scan held off | `signoff-6` equiv, rtl |
| Crossings | every crossing by its scheme | pass in every mode | `signoff-6` crossings |
| Reset release, clock gates | second edge of each clock; no edge on a closed gate | as specified on the RTL and the routed netlist | `make gate-check` |
| Four-state reset | no control output unknown | none unknown, RTL and routed netlist | `make reset-sim` |
| Scan shift | every chain shifts | 3 chains (163, 3,094 and 3,094 flops) in two and four states | `make scan-sim` |
| TAP and MBIST on the routed netlist | pass | pass without delays; pass in four states with sign-off delays at the slow and fast corners, no timing-check violation, a planted SRAM fault reported through the TAP | `make tap-sim`, `mbist-sim`, `tap-sim-timed`, `mbist-sim-timed` |
| Clock trees | fanout 8; `clk` flop skew 0.5 ns | fanout 8 at most; `clk` flops 0.163 ns slow, 0.069 ns fast; SRAM pins 0.47 to 0.74 ns early | `make clock-report` |
| Router DRC, antennas | none | 0 and 0; the kit's strict antenna deck 0 | `signoff-6` routing, antenna; `make antenna-check` |
| Power at the peak workload (search window) | about 60 mW planned | 62.96 mW, typical corner | `signoff-6` power |
| MBIST power | below the functional peak | 51.7 mW against 64.1 mW by the project's own method | `make power-mbist` |
| Static IR drop at peak | 1.6% a rail | 0.33% VDD (4.00 mV), 0.29% VSS (3.53 mV), fed at the six supply pads of each rail | `signoff-6` ir; `runs/power-report-signoff-6.txt` |
| EM at 1.25 times peak | under 70% of the LEF limit | 52.3% worst (Via1 to Via4 stacks under a VDD strap) | `make power-report` on `signoff-6`, `runs/power-report-signoff-6.txt` |
| TM2.bR | 5 um between wide TopMetal2 lines | pass | `make tm2-check` |
| LVS | clean | pass | `signoff-6` lvs |
| DRC and density | clean | 0 markers with density; 722 Pad.fR markers inside the kit's pad cells, where each bond pad meets its I/O cell, are not counted | `signoff-6` drc |
| The kit's extra DRC rules | clean | 584 markers of two recommended rules, all in the platform's bond pad cells (TopVia2 under the opening, opening 8.1 um from the I/O cell's Activ); open | `make drc-extra` on the release stream |

## Known weaknesses

- Three mutants survive the sign-off bench. Two change no value that anything reads: bit 7 of the timing
  interpolator's `symbol_i` flipped on all four multiplier steps, which restores it before any read, and
  `!replay_start` dropped from `soft_valid`, which the training state masks at every replay start. The
  third inverts the scan enable of the peak search's clock gate, which then stays open while the search
  is idle; the registers behind it hold no value that any pin shows, and the sign-off bench may not look
  inside the design. `make gate-check` catches it on the RTL and on the routed netlist.
- The hold margin at the fast corner is 45 ps, into the byte mask of the timing state RAM.
- The kit's extra DRC rules, run once on the release stream, give 584 markers of two recommended pad
  rules in the platform's bond pad: TopVia2 cuts under the pad opening (`Pad.kR`) and an opening 8.1 um
  from the I/O cell's Activ against a recommended 11.2 um (`Pad.d1R`). A bond pad of the project's own
  would remove both.
- The timed netlist simulations take their delays from an SDF without the 5% derate and the clock
  uncertainty, leave the supply pads untimed and time the 44 port nets without their bond pad wire; each
  run lists these as misses.
- The hand-off timing models carry no path exceptions: the integrator applies the 8-cycle window of the
  strobed outputs.
- The flow's own final report shows the TDO output 2.49 ns short, because its extraction counts the six
  plates of each bond pad as facing the substrate (1.6 pF on each port net) on top of the SDC's load.
  Sign-off timing leaves the plates out of the extraction and takes the bond pad's derived 0.16 pF from
  the SDC of every mode.

The run records are in `runs/`, with the table in `runs/runs.csv`.

## Building and testing

The test command that every landing runs is

    make ci

It runs the unit tests, the sign-off bench with coverage and mutants, the cell count, the flow through
global placement with its floorplan check, the equivalence of the placed netlist with the RTL, and the
early sign-off of the placed layout. It takes about 20 minutes on 15 cores.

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
| `make antenna-check` | the kit's antenna deck in its strict form on the filled stream |
| `make power-report` | IR drop and current density at the peak workload from a whole sign-off run, with drop maps |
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

# Paging receiver baseband chip

`pager_chip` is the baseband of a frequency-hopped TDMA satellite paging receiver for vehicular
terminals, in IHP SG13G2 with its own 60-pad ring. It takes I/Q samples from an external 8-bit ADC at
20 Msps, retunes an off-chip synthesizer at every hop, searches each burst's 64-symbol unique word over
144 frequency and timing hypotheses with a bank of correlator lanes, demodulates the QPSK payload and
keeps soft symbols for a host that reads them over SPI. The core runs at 117.5 MHz with seven SRAMs,
full scan, clock gating, memory BIST and an IEEE 1149.1 TAP.

<img src="doc/images/layout.png" alt="Routed layout" width="360">

The picture is the routed layout of the whole sign-off run `signoff-3`, drawn by `make picture` without
signal wiring and fill: sample RAMs on the south edge, symbol and hop-pattern RAMs on the north, the
turned state RAMs on the west and east, the decap-filled core and the TopMetal power mesh.

**Status: SIGNOFF PASS** in the whole sign-off run `signoff-3`, in the `func`, `shift` and `mbist` modes at
the slow, typical and fast corners, on the routed, sealed and filled layout, and the project's own checks
below pass on the same layout. RTL freeze is at commit `1fcead0` (8 lanes); the core is 1,610 um and the
die 2,330 um on a side. `signoff/pending` is empty. That run judged a frozen copy of the layout that
`make flow-final flow-gds` built; the record of the run is `runs/signoff-3.rst`. `make signoff` from a clean
clone of commit `5a1e76b` (run `signoff-4`, 88 minutes) rebuilt the layout, gave SIGNOFF PASS again and
passed every own check. The kit's extra DRC rules were not run, as for any
design of over 10,000 cells.

## Targets and measured results

| Target | Specification's limit | Measured | Run |
|---|---|---|---|
| Setup, slow corner 1.08 V 125 C, 5% OCV, 3% uncertainty | WNS >= 0 | +1.096 ns slow, +3.330 ns typical, +4.418 ns fast, every mode | `signoff-3` slack |
| Hold, 50 ps uncertainty | WNS >= 0 | +0.046 ns fast, +0.089 ns typical, +0.158 ns slow, every mode | `signoff-3` slack |
| Slew, capacitance, fanout | Liberty and SDC limits | pass | `signoff-3` electrical |
| Cells | about 31,000 (lock: 62,000) | 43,663 after synthesis (1.41 times the plan), 49,351 placed | `signoff-3` size, placement |
| Utilization | 56% at placement | 55.2% placed, 57.8% routed | `make utilization` |
| Core and die | square core from 56% at RTL freeze | core 1,610 um, die 2,330 um | `synth-lanes8b` |
| Search, first read to write-back | 1,200 cycles | 1,173 cycles at 8 lanes | `signoff-3` goals |
| Hop-state load, SRAM address to NCO | <= 4 cycles | 3 cycles (assertion `hop_state_load`) | bench, all runs |
| Carrier loop, de-rotator to NCO update | <= 6 cycles | 3 cycles (assertion `carrier_loop_latency`) | bench, all runs |
| Bench | every run passes | 12 of 12 runs, on RTL and on the routed netlist | `signoff-3` bench, gatesim |
| Coverage | 90% lines and branches | 98.4% lines, 95.7% branches | `signoff-3` coverage |
| Mutants | 85% of 30, 70% of 20 control | 86.7% and 95%; 90.0% and 95% after the magnitude check was added to the bench | `signoff-3` mutants; `make bench-mutants` |
| Equivalence with the synthesized netlist and the RTL | proved | pass, scan held off | `signoff-3` equiv, rtl |
| Crossings | every crossing by its scheme | pass in every mode | `signoff-3` crossings |
| Four-state reset | no control output unknown | none unknown, RTL and routed netlist | `make reset-sim` |
| Scan shift | every chain shifts | 3 chains (163, 3,094 and 3,094 flops) in two and four states | `make scan-sim` |
| TAP and MBIST on the routed netlist | pass | pass; MBIST done and pass over all seven SRAMs | `make tap-sim`, `make mbist-sim` |
| Clock trees | fanout 8; `clk` flop skew 0.5 ns | fanout 8 at most; `clk` flops 0.274 ns slow, 0.123 ns fast; SRAM pins 0.50 to 0.73 ns early | `make clock-report` |
| Router DRC, antennas | none | 0 and 0 | `signoff-3` routing, antenna |
| Power at the peak workload (search window) | about 60 mW planned | 61.97 mW, typical corner | `signoff-3` power |
| MBIST power | below the functional peak | 50.6 mW against 63.3 mW by the project's own method | `make power-mbist` |
| Static IR drop at peak | 1.6% a rail | 0.34% VDD, 0.29% VSS, fed at the six supply pads of each rail | `signoff-3` ir |
| EM at 1.25 times peak | under 70% of the LEF limit | 58.0% worst (Via1 to Via4 under a VSS strap) | `make em-check` on `signoff-3` currents |
| TM2.bR | 5 um between wide TopMetal2 lines | pass | `make tm2-check` |
| LVS | clean | pass | `signoff-3` lvs |
| Density | the kit's rules | pass: GatPoly 17.0%, Metal1 to Metal5 47.6% to 54.9% | kit density check on `signoff-3`'s stream |
| DRC | clean | 0 markers over 591 rules with density; 722 Pad.fR markers inside the kit's pad cells, where each bond pad meets its I/O cell, are not counted | `signoff-3` drc |

## Known weaknesses

- Four mutants survive the bench. Two change no value that anything reads: bit 7 of the timing
  interpolator's `symbol_i` flipped on all four multiplier steps, which restores it before any read, and
  `!replay_start` dropped from `soft_valid`, which the training state masks at every replay start. Two
  invert test-mode pins that functional runs hold low: the select of a reset synchronizer's bypass, which
  then releases the reset one or two cycles early, and the scan enable of a clock gate, which then stays
  open. No port shows either.
- MBIST on the routed netlist runs in two states only, since the four-state simulator crashes on its
  bench. The TAP, MBIST and scan simulations of the netlist have no delays.
- The kit's extra DRC rules were not run, as the sign-off configuration leaves them out for a design of
  over 10,000 cells.
- The flow's own final report shows the TDO output 2.12 ns short, because its extraction counts the bond
  pads' plates (1.6 pF on each port net), which the sign-off extraction leaves out. Sign-off timing has the
  TDO output at +1.096 ns.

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
| `make picture` | the layout picture of this README |
| `make reset-sim`, `make scan-sim` | four-state reset simulation, shift through every scan chain |
| `make tap-sim`, `make mbist-sim` | TAP, boundary scan and MBIST on the routed netlist |
| `make clock-report`, `make utilization` | insertion delay and skew of every clock; utilization and pads |
| `make em-check`, `make tm2-check` | grid current density and TopMetal2 spacing on a layout |
| `make power-mbist` | power of an MBIST run against the functional peak |
| `make signoff` | the whole flow, the filled stream, a full sign-off run and every own check |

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
| `tests/` | unit tests (`tests/unit`), vectors (`tests/cases`), reset and scan benches |
| `constraints/` | SDC of the `func`, `shift` and `mbist` modes and of the flow |
| `flow/` | floorplan, pad ring, power grid, scan insertion and flow settings |
| `checks/` | the project's own checks: floorplan, scan chains, clock trees, utilization, netlist simulations, cell count, EM, TM2.bR, power |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | tool scripts and notes |

# Paging receiver baseband chip

`pager_chip` is the baseband of a frequency-hopped TDMA satellite paging receiver for vehicular
terminals, in IHP SG13G2 with its own 60-pad ring. It takes I/Q samples from an external 8-bit ADC at
20 Msps, retunes an off-chip synthesizer at every hop, searches each burst's 64-symbol unique word over
144 frequency and timing hypotheses with a bank of correlator lanes, demodulates the QPSK payload and
keeps soft symbols for a host that reads them over SPI. The core runs at 117.5 MHz with seven SRAMs,
full scan, clock gating, memory BIST and an IEEE 1149.1 TAP.

<img src="doc/images/layout.png" alt="Routed layout" width="360">

The picture is the routed layout of run `route-2`, the input of the first whole sign-off run, drawn by
`flow/picture.tcl` without signal wiring: sample RAMs on the south edge, symbol and hop-pattern RAMs on
the north, the turned state RAMs on the west and east, and the TopMetal power mesh over the logic.

**Status: not signed off.** The design is at full size, routed with timing met in every mode, and
passes LVS, IR drop and EM at its peak workload. The first whole sign-off run left the misses listed in
`signoff/pending` (port-net joints to the bond pads, the scan declaration for equivalence, the chip
reset's crossing entry, the pad macro views, DRC of the filled GDS).

## Targets and measured results

| Target | Specification's limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 3% uncertainty | WNS >= 0 | +1.114 ns setup, routed and extracted, every mode | `route-2` sign-off slack |
| Hold, fast corner, 50 ps uncertainty | WNS >= 0 | +0.051 ns, every mode | `route-2` sign-off slack |
| Slew, capacitance, fanout | Liberty and SDC limits | pass | `route-2` sign-off electrical |
| Cells | about 31,000 (lock: 62,000) | 37,691 standard cells at `LANES` = 6 | `place-2` synthesis |
| Utilization at placement | 56% | 55.7% (57.1% with repair buffers) | `place-2` floorplan check |
| Core and die | square core, ring fits | core 1,550 um, die 2,270 um | `place-2` |
| Search, first read to write-back | 1,200 cycles (8 lanes) | 1,745 cycles at 6 lanes (pending) | bench `+test=workload` |
| Hop-state load, SRAM address to NCO | <= 4 cycles | 3 cycles (assertion `hop_state_load`) | bench, all runs |
| Carrier loop, de-rotator to NCO update | <= 6 cycles | 3 cycles (assertion `carrier_loop_latency`) | bench, all runs |
| Bench | every run passes | 12 of 12 runs pass, 3.6 s | sign-off `bench` |
| Coverage | 90% lines and branches | passes | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 control | 63% of 30 (pending), control passes | sign-off `mutants` |
| Equivalence, placed netlist against RTL | proved | equivalent in 9 s | `make equiv` |
| Four-state reset | no control output unknown | none unknown, RTL and netlist | `make reset-sim` |
| Router DRC and antennas | none | 0 and 0 | `route-2` |
| Power at the peak workload (search window) | about 60 mW planned | 53.5 mW, typical corner | `signoff-1` power |
| Static IR drop at peak | 1.6% a rail | 0.31% VDD, 0.25% VSS, fed at the six supply pads of each rail | `signoff-1` ir |
| EM at 1.25 times peak | under 70% of the LEF limit | 51.3% worst (Via1 to Via4), TopMetal under 5% | `signoff-1` currents, `make em-check` |
| LVS | clean | 27 of 27 items pass | `signoff-1` lvs |
| DRC and density | clean | front end, wells and back end clean (bond-pad Pad.fR not counted); density 58 markers on the unfilled GDS; fill added since, not yet checked (pending) | `signoff-1` |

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
| `make reset-sim`, `make scan-sim` | four-state reset simulation, shift through every scan chain |
| `make em-check`, `make tm2-check` | grid current density and TopMetal2 spacing on a layout |
| `make signoff` | the whole flow, the project's own checks and a full sign-off run |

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
| `checks/` | the project's own checks: floorplan, scan chains, cell count, EM, TM2.bR |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | tool scripts and notes |

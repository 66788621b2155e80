run,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_mm2,note
synth-lanes8,synthesis,,,,,,,"44,425 cells with pads and macros at LANES = 8"
synth-lanes6,synthesis,,,,,,,"37,689 cells with pads and macros at LANES = 6"
place-1,detailed placement,-15.793,-247.692,-0.703,,,0.643,"ADC observe cells on the pins; clk domain +0.89 ns"
place-2,detailed placement,1.014,0.000,-0.675,,,0.643,"observe cells on the ADC capture register"
route-1,detailed route,,,,3,17952,,"grid via arrays below the minimum cut count; chip port nets open in extraction"
route-2,routed and extracted,1.114,0.000,0.051,1,0,0.643,"sign-off slack and electrical pass in every mode; grid EM 204.5% of its limit"
signoff-1,whole sign-off,1.114,0.000,0.051,,,0.643,"53.5 mW at peak; IR 0.31%; EM 51.3% of limit; LVS pass; equiv, rtl, crossings, parasitics, routing, macros fail"
route-3a,routed and extracted,,,,,,,"6 lanes; kept reset bypass: crossings pass; Metal5 bond pad joints: parasitics pass, 44 routing opens"
synth-lanes8b,synthesis,,,,,,,"43,717 cells with pads and macros at LANES = 8; core 1,610 um at 56%"
route-3b,routed,1.43,0.000,0.02,,0,,"first 8-lane layout at 1,610 um, clock roots, decap fill; flow report figures"
route-3c,routed,,,,,,,"8 lanes, clock roots, decap fill; port pin into the bond pad: routing and macros pass; clk flop skew 0.712 ns slow"
route-3d,routed,1.38,0.000,0.03,,0,,"tree skew bounded at 0.3 ns: clk flop skew 0.274 ns slow; flow report figures; density passes on the filled stream"
signoff-2,whole sign-off,1.121,0.000,0.046,,0,0.802,"61.97 mW at peak; IR 0.34%; EM 58.0% of limit; 28 checks pass; drc fails on off-grid fill, TM2Fil.c and Pad.fR_M5; record missing"
signoff-3,whole sign-off,1.096,0.000,0.046,,0,0.802,"SIGNOFF PASS in func, shift and mbist at every corner; 61.97 mW at peak; IR 0.34%; EM 58.0% of limit; DRC 0"
signoff-4,make signoff from a clean clone,1.096,0.000,0.046,,0,0.802,"SIGNOFF PASS with record; every own check passes; MBIST 50.58 mW against 63.26 mW own peak; 88 minutes"
signoff-5,whole sign-off with --release,0.660,0.000,0.017,,0,0.812,"bond pad loads in every mode; every check but record passes; 62.99 mW at peak; IR 0.33%; mutants 93.3%; own clock report fails: clk flop skew 0.831 ns"
signoff-6,make signoff from a clean clone,0.763,0.000,0.045,,0,0.804,"SIGNOFF PASS with record, then --release PASS on the same layout; 62.96 mW at peak; IR 0.33%; EM 52.3% of limit; clk flop skew 0.163 ns slow"
release-1.0,make signoff --release from a clean clone,0.763,0.000,0.045,,0,0.804,"SIGNOFF PASS under the release bars; every own check passes; layout identical to signoff-6; 103 minutes"
tree-1,final layout; power and slack only,0.783,0.000,0.044,,,,"release 1.0 RTL with buf_2 leaves in clusters of 100 um: 965 leaves in place of 1,143; 59.33 mW at peak, clock tree 9.76 mW in place of 13.15"
gating-a,final layout; power only,,,,,,,"clock gates in the correlator bank and peak search: 49.71 mW"
gating-ab,final layout; power only,,,,,,,"and in the input stage and demodulator: 44.21 mW"
gated-1,final layout; power slack electrical clocks gatesim,0.783,0.000,0.072,,,0.793,"all 112 gates: 35.61 mW; MBIST 11.91 mW against 36.31 mW own peak; two clock tree buffers drove nothing"
signoff-7,whole sign-off on gated-1,0.783,0.000,0.072,,0,0.793,"28 passed; mutants 80% (24 of 30) against 85% and record (against release 1.0) failed"
signoff-8,make signoff from a clean clone,0.783,0.000,0.075,,0,0.793,"SIGNOFF OPEN with record, mutants 80% on the pending list; 35.58 mW at peak; IR 0.26%; EM 40.7% typ 47.0% fast; every own check passes; 85 minutes"
release-1.1,make signoff --release from a clean clone,0.783,0.000,0.075,,0,0.793,"SIGNOFF FAIL under the release bars on mutants alone (80%, locked bench); 29 passed with power goal 35.58 mW and record; every own check passes; layout identical to signoff-8; 85 minutes"
release-1.1-2,make signoff --release from a clean clone,0.783,0.000,0.075,,0,0.793,"SIGNOFF FAIL under the release bars on mutants alone (83.3%, 25 of 30; the five survivors change no pin and are proved so at their modules); 29 passed; bench with the second fill of bank 0; layout identical to signoff-8; 89 minutes"
release-1.2,make signoff --record from a clean clone,0.782,0.000,0.062,,0,0.808,"SIGNOFF OPEN on the mutant bar alone (25 of 30, control 19 of 20); 51 spare groups, 765 cells, farthest logic cell 126.6 um; 37.16 mW at peak; IR 0.21%; EM 37.1% typ 42.1% fast; timed TAP and MBIST runs and views-check failed on the spares' open outputs, fixed afterwards; 95 minutes"
release-1.3,make signoff with the ECO from a clean clone,0.782,0.000,0.062,,0,0.808,"release 1.2 rebuilt to its record, SIGNOFF OPEN on the mutant bar alone; the irq_polarity ECO: SIGNOFF OPEN on the mutant bar alone, 0 cells added moved resized or removed, 15 nets rerouted, base-layer XOR clean; 170 minutes"
release-1.3-2,make signoff with the ECO from a clean clone,0.782,0.000,0.062,,0,0.808,"from 05dc11f; both configurations SIGNOFF OPEN on the mutant bar alone with record 20 of 20; routed DEFs equal to release-1.3; ECO start, frozen and base-layer XOR pass; every own check passes on both layouts, the power report on the ECO's included; 197 minutes with the extra DRC rules beside it"
mutants-p3,sign-off mutants check alone at patience 3,,,,,,,"both configurations: 25 of 30 and 19 of 20, survivors 9 25 26 27 29 and 92; proofs stop at 20 s and 19 s CPU; 490 s and 511 s side by side"
mutants-p10,sign-off mutants check alone at patience 10,,,,,,,"both configurations: 25 of 30 and 19 of 20, the same survivors; the proofs keep their 20 s and 19 s CPU limits and reach the same frames as at 3; 463 s and 484 s side by side"
release-1.4,make signoff with the bond pad revision from a clean clone,0.782,0.000,0.062,,0,0.808,"from c0c6c61; pager_chip_bondpad SIGNOFF OPEN on the mutant bar alone; releases 1.2 and 1.3 rebuilt to their records; frozen 7 of 7, goals 7 of 7; stream comparison passes; extra DRC rules 0 markers in 6690 s; the EM check's neck line stopped on its own consistency guard (pads' outlines 24.2 of 38.1 mA), fixed in a02ff60; own checks stopped there; 120 minutes"
release-1.4-2,make signoff with the bond pad revision from a clean clone,0.782,0.000,0.062,,0,0.808,"from a02ff60; pager_chip_bondpad SIGNOFF OPEN on the mutant bar alone; releases 1.2 and 1.3 rebuilt to their records and the same three routed DEFs as release-1.4; frozen 7 of 7, goals 7 of 7; stream comparison passes; extra DRC rules 0 markers in 6239 s; EM neck 4.5% of the limit; every own check passes but the clock report self-test and the utilization check, which could not read the new pad LEF, fixed in ef22779 and passed on the run files; 112 minutes"
release-2.0,make signoff from a clean clone,0.761,0.000,0.074,,0,0.792,"from 578f70e; repaired RTL with scan chains written in it, laid out anew with pager_bondpad; pager_chip SIGNOFF PASS, 29 checks, mutants 26 of 30; own checks failed on a tck leaf buffer without a load (timed TAP and MBIST, views check) and on the gate check self-test's edit pattern, both fixed in 90fa5f3"
release-2.0-2,make signoff from a clean clone,0.761,0.000,0.074,,0,0.792,"from 90fa5f3; pager_chip SIGNOFF PASS, 29 checks, mutants 26 of 30; own checks that ended passed, the timed TAP and MBIST simulations, the gate check self-test, the power report, the clock report and utilization among them; the run stopped in the views check self-test after views-check passed, before the pinout, mutant proof and spare checks and the end of the extra DRC rules; the views self-test, pinout, spare and neck self-test then passed by hand on its files"
release-2.0-3,make signoff from a clean clone,0.761,0.000,0.074,,0,0.792,"from bdb6a81; routed DEF equal to release-2.0-2 (sha256 88252586); pager_chip SIGNOFF PASS, 29 checks, mutants 26 of 30; every own check and self-test passed, views, pinout, mutant proofs and spares among them; extra DRC rules 0 markers of 272 in 10203 s on five threads; strict antennas 0; make signoff exit 0 in 175 minutes"
drc-main-2.0,the kit's main DRC deck on release 2.0's filled stream,,,,,1462,,"routed DEF 88252586 (commit 190cdda); all tables with the kit's cells as drawn, four threads, 3599 s; TV2.b 908 and TV2.a 518 at the six VDD pads, where the supply straps' TopVia2 arrays fell among the pad's own; metal1_pin_Offgrid 36 on pin shapes inside the kit's cells"
drc-floorplan-2.0,drc-floorplan on release 2.0's placed layout,,,,,1426,,"commit 190cdda; TV2.b 908 and TV2.a 518; the landing check fails on it; 330 s on three threads"
release-2.1,make signoff from a clean clone,0.761,0.000,0.074,,0,0.792,"from 22bfd2e; release 2.0's RTL, placement and signal wiring, with no grid via inside a VDD pad (routed DEF d1c1199c); pager_chip SIGNOFF PASS, 29 checks, mutants 26 of 30, every figure as release 2.0; every own check and self-test passed; the kit's main deck with its cells as drawn 0 markers in 3836 s, extra DRC rules 0 markers of 272 in 9528 s, strict antennas 0; make signoff exit 0 in 170 minutes"

run,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_mm2,note
synth-lanes8,synthesis,,,,,,,"44,425 cells with pads and macros at LANES = 8"
synth-lanes6,synthesis,,,,,,,"37,689 cells with pads and macros at LANES = 6"
place-1,detailed placement,-15.793,-247.692,-0.703,,,0.643,"ADC observe cells on the pins; clk domain +0.89 ns"
place-2,detailed placement,1.014,0.000,-0.675,,,0.643,"observe cells on the ADC capture register"
route-1,detailed route,,,,3,17952,,"grid via arrays below the minimum cut count; chip port nets open in extraction"
route-2,routed and extracted,1.114,0.000,0.051,1,0,0.643,"sign-off slack and electrical pass in every mode; grid EM 204.5% of its limit"
signoff-1,whole sign-off,1.114,0.000,0.051,,,0.643,"53.5 mW at peak; IR 0.31%; EM 51.3% of limit; LVS pass; equiv, rtl, crossings, parasitics, routing, macros fail"

name,figure,value
pager_chip,bench_cycles,214250
pager_chip,bench_search_cycles,1173
pager_chip,bench_search_end_ns,581682
pager_chip,bench_search_start_ns,571835
pager_chip,cell_area_um2,792323
pager_chip,core_area_um2,2.58634e+06
pager_chip,die_area_um2,5.4289e+06
pager_chip,excepted_endpoints,1022
pager_chip,exceptions,21
pager_chip,hold_slack_ns,0.074024
pager_chip,max_delays_ns,8.5
pager_chip,multicycles,15
pager_chip,period_ns,8.5106
pager_chip,power_mw,41.1172
pager_chip,setup_slack_ns,0.761002
pager_chip,synth_cells,50023
pager_chip,timed_endpoints,36235
pager_chip,wire_length_um,2.35647e+06
pager_chip_bondpad,bench_cycles,214250
pager_chip_bondpad,bench_search_cycles,1173
pager_chip_bondpad,bench_search_end_ns,581682
pager_chip_bondpad,bench_search_start_ns,571835
pager_chip_bondpad,cell_area_um2,807582
pager_chip_bondpad,core_area_um2,2.58634e+06
pager_chip_bondpad,die_area_um2,5.4289e+06
pager_chip_bondpad,excepted_endpoints,1068
pager_chip_bondpad,exceptions,21
pager_chip_bondpad,hold_slack_ns,0.062111
pager_chip_bondpad,max_delays_ns,8.5
pager_chip_bondpad,multicycles,15
pager_chip_bondpad,period_ns,8.5106
pager_chip_bondpad,power_mw,37.1594
pager_chip_bondpad,setup_slack_ns,0.781686
pager_chip_bondpad,synth_cells,42215
pager_chip_bondpad,timed_endpoints,55335
pager_chip_bondpad,wire_length_um,2.3762e+06
pager_chip_irq_polarity,bench_cycles,214250
pager_chip_irq_polarity,bench_search_cycles,1173
pager_chip_irq_polarity,bench_search_end_ns,581682
pager_chip_irq_polarity,bench_search_start_ns,571835
pager_chip_irq_polarity,cell_area_um2,807582
pager_chip_irq_polarity,core_area_um2,2.58634e+06
pager_chip_irq_polarity,die_area_um2,5.4289e+06
pager_chip_irq_polarity,excepted_endpoints,1068
pager_chip_irq_polarity,exceptions,21
pager_chip_irq_polarity,hold_slack_ns,0.062111
pager_chip_irq_polarity,max_delays_ns,8.5
pager_chip_irq_polarity,multicycles,15
pager_chip_irq_polarity,period_ns,8.5106
pager_chip_irq_polarity,power_mw,37.1594
pager_chip_irq_polarity,setup_slack_ns,0.781686
pager_chip_irq_polarity,synth_cells,42215
pager_chip_irq_polarity,timed_endpoints,55335
pager_chip_irq_polarity,wire_length_um,2.3762e+06

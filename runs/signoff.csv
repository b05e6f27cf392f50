name,figure,value
cre_chan,bench_drain_words_per_cycle,1
cre_chan,bench_full_rate_lost,0
cre_chan,cell_area_um2,4248.09
cre_chan,core_area_um2,6507.35
cre_chan,die_area_um2,6735.26
cre_chan,excepted_endpoints,534
cre_chan,exceptions,20
cre_chan,hold_slack_ns,0.003689
cre_chan,max_delays_ns,12.25
cre_chan,period_ns,1
cre_chan,power_mw,6.54983
cre_chan,setup_slack_ns,0.009608
cre_chan,synth_cells,23494
cre_chan,timed_endpoints,24156
cre_chan,wire_length_um,113874
cre_top,bench_drain_words_per_cycle,1
cre_top,bench_full_rate_lost,0
cre_top,cell_area_um2,5264.08
cre_top,core_area_um2,48114
cre_top,die_area_um2,48794.6
cre_top,excepted_endpoints,310
cre_top,exceptions,14
cre_top,hold_slack_ns,0.007215
cre_top,max_delays_ns,11
cre_top,period_ns,1
cre_top,power_mw,111.681
cre_top,setup_slack_ns,0.005959
cre_top,synth_cells,24863
cre_top,timed_endpoints,33622
cre_top,wire_length_um,356899

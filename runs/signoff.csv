name,figure,value
bbrx,bench_decoded_bits_per_kcycle,500
bbrx,bench_symbols_per_kcycle,1000
bbrx,cell_area_um2,1.00273e+06
bbrx,core_area_um2,2.22821e+06
bbrx,die_area_um2,2.34e+06
bbrx,hold_slack_ns,0.008993
bbrx,period_ns,7.52
bbrx,power_mw,74.0286
bbrx,setup_slack_ns,-0.634592
bbrx,synth_cells,97531
bbrx,wire_length_um,3.07667e+06

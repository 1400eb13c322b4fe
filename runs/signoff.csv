name,figure,value
langkawi_pdcch,bench_drain_cycles,7127
langkawi_pdcch,bench_first_llr_cycles,54
langkawi_pdcch,bench_lanes,1
langkawi_pdcch,cell_area_um2,13309.4
langkawi_pdcch,core_area_um2,73231.8
langkawi_pdcch,die_area_um2,74436.7
langkawi_pdcch,drain_lane_cycles,7127
langkawi_pdcch,excepted_endpoints,1776
langkawi_pdcch,exceptions,24
langkawi_pdcch,hold_slack_ns,0.005246
langkawi_pdcch,max_delays_ns,0.9042
langkawi_pdcch,period_ns,0.9042
langkawi_pdcch,power_mw,168.373
langkawi_pdcch,setup_slack_ns,0.011985
langkawi_pdcch,synth_cells,97062
langkawi_pdcch,timed_endpoints,59581
langkawi_pdcch,wire_length_um,727523

name,figure,value
scanout_assembler,bench_cycles,335018
scanout_assembler,bench_fill_pixels_per_lane_cycle,0.6154
scanout_assembler,bench_scanout_gpixels_per_s,1.188
scanout_assembler,cell_area_um2,17063.5
scanout_assembler,core_area_um2,117289
scanout_assembler,die_area_um2,118804
scanout_assembler,excepted_endpoints,364
scanout_assembler,exceptions,10
scanout_assembler,hold_slack_ns,0.007796
scanout_assembler,max_delays_ns,12.4242
scanout_assembler,period_ns,0.7407
scanout_assembler,power_mw,216.926
scanout_assembler,setup_slack_ns,0.000959
scanout_assembler,synth_cells,79360
scanout_assembler,timed_endpoints,69610
scanout_assembler,wire_length_um,1.22353e+06

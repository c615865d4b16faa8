# synthesis
set clock_period 1111
set synth_vt {RVT}

# floorplan
set utilization 0.56
set aspect_ratio 1.5
set cell_growth 1.08
set core_size {126.846 84.780}
set macro_orientations {MY R0 MY R0}
set macro_halo 2.0
set pin_edge north
set pin_layer M5
set tap_distance 25
set min_layer M2
set max_layer M6

# power
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# scan
set scan_chains 8
set scan_enable_port scan_en
set scan_first_stage {\.stage1(\\\[[0-9]+\\\])?_reg$}

# placement
set place_density 0.62
set repair_vt {RVT LVT SLVT}
set slvt_limit 0.32

# clock
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_cluster_size 20
set clock_cluster_diameter 40
set hold_margin 20
set sram_clock_buffer BUFx8_ASAP7_75t_R

# routing
set clock_min_layer M4
set route_adjustment 0.25
set route_iterations 64

# finishing
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
p01_partition_first_placement,spm_partition,placement,0.3,0.0,,3499,,32871.3,22704
p02_partition_channel_experiments,spm_partition,global placement,,,,12813,,32871.3,22704
p03_partition_band_lift (before),spm_partition,placement,0.1,0.0,,3691,,32871.3,24253
p03_partition_band_lift,spm_partition,placement,-17.4,-148.1,,977,,32871.3,24558
p04_flow_checks,spm_partition,floorplan to global placement,,,,,,,
p05_partition_band_whole_height,spm_partition,placement,-14.6,-47.6,,1436,,32871.3,24574
t01_top_first_placement,spm_top,global placement,-636.7,-61400.2,,,,362285.3,20290
t02_top_hubs_at_centre,spm_top,placement,-460.4,-335955.4,,0,,362285.3,47210
p06_partition_global_route,spm_partition,global route (cut at 40 min),,,,,,32871.3,24574
t03_top_hub_fences,spm_top,placement,-103.6,-882.4,,,,362285.3,45072
t04_top_second_revision,spm_top,placement,0.0,0.0,,0,,367895.6,46731
p07_partition_state_macros_in_channels,spm_partition,global route,-2.4,-2.4,,0,,32871.3,24895
t05_top_global_route,spm_top,global route,-53.9,-135.6,,0,,367895.6,46731
t10_top_clock_tree,spm_top,clock tree (first revision),-572.6,-467931.6,6.7,,,362285.3,48541
t11_top_clock_tree_second_revision,spm_top,clock tree (second revision trial placement),-65.0,-404.5,9.7,,,,
t06_top_port_stage_fences,spm_top,global route,-25.6,-69.9,,0,,367895.6,42946
p08_partition_tree_and_global_route,spm_partition,global route,-32.0,-120.3,9.2,0,,33469.9,25275
t20_top_global_route_after_tree,spm_top,global route after tree (trial tree),-0.1,-0.1,9.5,0,,367895.6,51897
t21_top_detailed_route_finish_gds,spm_top,detailed route (first attempt ended at 20% of the first pass),,,,,,367895.6,51897
t07_top_pop_select_and_pitch,spm_top,global route,0.0,0.0,,0,,367895.6,43154
p09_partition_rebuild_and_detailed_route,spm_partition,detailed route (not converged),-32.0,-120.3,9.2,0,3404,33469.9,25275
p10_partition_slvt_tree_and_route_reserves,spm_partition,global route (SLVT tree),-16.2,-22.4,9.7,0,,33469.9,
t22_top_route_reserves,spm_top,global route and first detailed pass (scratch),,,,0,,367895.6,43154
t23_top_spine_120,spm_top,global route and first detailed pass (scratch),,,,0,,406599.6,44646
p11_partition_detailed_route_four_passes,spm_partition,detailed route (4 passes) and sign-off,-40.8,-3122.5,-19.8,0,3561,33469.9,
t24_top_tree_on_routed_partition_views,spm_top,clock tree,-171.2,-1092.4,9.2,,,367895.6,
t25_top_tree_reset_bound_and_shift_hold,spm_top,clock tree,-1.7,-1.7,9.6,,,367895.6,
p12_partition_whole_signoff_after_finish_fix,spm_partition,sign-off (whole) on the routed database of p11,-40.8,-3122.5,-22.0,0,3561,33469.9,
p13_partition_padding_rc_scale_shift_hold,spm_partition,global route and first router pass (trial branch),-134.8,-570.2,9.2,0,19348,33469.9,
t26_top_route_finish_gds,spm_top,detailed route (one pass) and extraction,-120.1,-676.2,-321.0,0,54657,367895.6,
t27_top_signoff_flat_timing_scan_shift,spm_top,sign-off (stopped in drc) and flat timing,-130.7,-34934.0,-321.1,0,54657,367895.6,
t28_top_whole_signoff,spm_top,sign-off (whole) on the routed database of t26,-120.1,-676.2,-321.1,0,27334,367895.6,
p14_partition_shift_hold_scan_nets_margin,spm_partition,tree to detailed route (stopped in pass 6),-22.6,-42.5,1.9,0,2424,33469.9,
t29_top_spine_110,spm_top,global route and two detailed router passes (stopped in the third),53.7,0.0,10.0,0,35011,397027.6,44076
p15_partition_band_spread,spm_partition,placement to detailed route (64 passes) and repair stage (its route unfinished),-75.0,-3670.6,1.8,0,1,33469.9,
t31_top_return_merge,spm_top,placement to global route of the third revision; first detailed router pass (stopped in the second),53.7,0.0,8.3,0,35588,397027.6,47118
p16_partition_repair_write_clocks,spm_partition,repair and fix rounds on the route of p15; whole sign-off,-78.0,-677.9,-6.1,0,0,33469.9,
t32_top_spine_layer_plan,spm_top,placement and global route of the placed top with the spine layer plan,-49.7,-95.6,,0,,397027.6,
p17_partition_pin_fixes_before_route,spm_partition,placement to global route with a 20% slew margin (congestion after repair),-123.7,-3479.6,,,,33469.9,
p18_partition_pin_fixes_before_route,spm_partition,placement and tree with the output registers at their pins,-20.9,-37.6,9.9,,,33469.9,
p19_partition_pin_fixes_before_route,spm_partition,global route on the tree of p18; detailed route stopped in pass 8,-141.3,-1253.7,1.6,0,16,33469.9,
p20_partition_write_selects_over_columns,spm_partition,placement to global route with every sub-bank cell held over its column (stopped: overflow after 69 rounds),-7.9,-22.6,8.2,,,33469.9,27883
p21_partition_write_selects_over_columns,spm_partition,placement to global route with the write data selects held over their columns (stopped: overflow after 34 rounds),-4.3,-12.3,9.8,,,33469.9,
p19_partition_route_and_repair_round,spm_partition,detailed route (51 passes) and the first repair round on extracted wires (its route unfinished),-90.3,-2255.0,0.1,0,2,33469.9,
p19_partition_route_and_repair_round,spm_partition,whole sign-off of the detailed route without the repair rounds,-90.3,-2246.0,3.2,0,2,33469.9,
e01_partition_eco_on_p19_route,spm_partition-eco,ECO stage on the route of p19 (detailed route stopped after six passes),,,,,7,33469.9,
t33_top_tree_and_route_on_p19_views,spm_top,tree and global route on the routed partition views of p19; detailed route (first pass),13.2,0.0,7.2,0,24440,397027.6,
p19_partition_route_and_repair_round,spm_partition,first repair round again with the route restarted from its untouched database (route unfinished after eight passes),,,,,673,33469.9,
t34_top_route_three_passes,spm_top,detailed route (three passes) of the global route of t33,,,,,2611,397027.6,
p19_partition_route_and_repair_round,spm_partition,first repair round with every net routed again (unfinished after 42 passes),,,,,7,33469.9,
p22_partition_pin_edge_keep_outs_and_straps,spm_partition,detailed route with the via keep-outs from the global route (stopped after 19 passes; 6 faults at sub-bank 2's low data macro pin edge),-141.3,-1253.7,1.6,0,6,33469.9,
t35_top_west_end,spm_top,placement with the west end re-planned; trial tree and global route on stand-in partition views,-1.2,-1.2,9.1,0,,397027.6,
t35_top_west_end,spm_top,trial detailed route (first pass) on the stand-in partition views,,,,,22768,397027.6,
t36_top_rows_apart_from_the_ends,spm_top,placement and global route with the rows 7.2 um apart and 10.8 um from the east and west edges,-69.1,-1567.8,,0,,397027.6,
t36_top_rows_apart_from_the_ends,spm_top,trial tree and global route on stand-in partition views,0.6,0.0,6.8,0,,397027.6,
t36_top_rows_apart_from_the_ends,spm_top,trial detailed route (first pass) on the stand-in partition views,,,,,21043,397027.6,
p23_partition_straps_moved,spm_partition,tree stage on the strap grid at 4.716 um; its first global route stopped congested after more than 170 rounds,-16.1,-49.1,10.0,,,33469.9,
p24_partition_straps_cut_at_pin_edges,spm_partition,global route with the strap pieces beside the memories' pin edges cut away,-69.1,-2009.5,-3.4,0,,33469.9,
p24_partition_straps_cut_at_pin_edges,spm_partition,detailed route (51 passes; 1 fault at sub-bank 2's low data macro pin edge),,,,,1,33469.9,
t38_top_pin_entry_stacks,spm_top,trial tree and global route on stand-in partition views with no strap stacks where the engine pins enter,0.6,0.0,6.8,0,,397027.6,
t38_top_pin_entry_stacks,spm_top,trial detailed route (first pass; second stopped at 40%),,,,,21546,397027.6,
t38_top_pin_entry_stacks,spm_top,trial detailed route first pass again alone (967 faults west of x = 12 um),,,,,21546,397027.6,
p25_partition_repair_round_on_p24,spm_partition,func repair round on p24's route (198 cells added; every net routed again; 3 faults left unseen),-272.8,-7382.2,4.1,,3,33469.9,
p25_partition_repair_round_on_p24,spm_partition,shift repair round (2 hold cells; 4 nets routed; stopped after 29 passes),,,,,3,33469.9,
p25_trials_state_path_and_critical_nets,spm_partition,trial p25: state update cells moved and critical nets first; first global route,,,,1,,33469.9,
p25_trials_state_path_and_critical_nets,spm_partition,trial p25b: state update cells moved; global route after repair congested,,,,,,33469.9,
p25_trials_state_path_and_critical_nets,spm_partition,trial p25c: critical nets first in global route; after repair,-52.7,-1153.2,-5.8,0,,33469.9,
t39_top_hold_delay_cells,spm_top,trial tree and global route with hold repair on the HB delay cells,-144.4,-493.0,5.0,0,,397027.6,
t39_top_hold_delay_cells,spm_top,trial detailed route first pass (491 faults west of x = 12 um),,,,,21289,397027.6,
t40_top_test_mode_reset_stage,spm_top,synthesis to placement with the mended reset stage (first placement: accept enable inverter at the west end),-328.4,-2097.0,,0,,397027.6,45171
t40_top_test_mode_reset_stage,spm_top,placement with the flop output inverters in the middle fence; global route without repair,-64.9,-948.5,,0,,397027.6,45119
t40_top_test_mode_reset_stage,spm_top,trial tree and global route on stand-in partition views from this build's partition tree,0.6,0.0,7.3,0,,397027.6,
p26_partition_from_empty_build,spm_partition,synthesis to placement from an empty build folder,-0.2,-0.4,,0,,33469.9,27066
p26_partition_from_empty_build,spm_partition,tree with shift-mode hold repair,-20.9,-37.6,9.9,,,33469.9,
p26_partition_from_empty_build,spm_partition,global route with the critical nets first (21 rounds) and the stage's repair,-43.7,-494.6,0.6,0,,33469.9,
p26_partition_from_empty_build,spm_partition,detailed route (35 passes),,,,,0,33469.9,
p26_partition_from_empty_build,spm_partition,route extracted before the repair rounds,-81.3,-1612.3,3.4,,0,33469.9,
p26_partition_from_empty_build,spm_partition,func repair round; route of every net stopped at pass 21,,,,,3,33469.9,
p26_partition_from_empty_build,spm_partition,func repair round with the cut keep-outs set clear of the next track; route stopped at pass 27,,,,,3,33469.9,
p26_partition_from_empty_build,spm_partition,func repair round with M3 and M5 also blocked outside the pin edges; route of every net (13 passes),,,,,0,33469.9,
p26_partition_from_empty_build,spm_partition,func repair round route extracted apart (165 slew buffers),-853.3,-46766.9,4.9,,0,33469.9,
p27_partition_repair_by_sizing_and_useful_skew,spm_partition,func repair round with slew sizing before buffering and setup by sizing alone; route of every net (first try) extracted,-62.9,-878.4,4.9,,0,33469.9,
p27_partition_repair_by_sizing_and_useful_skew,spm_partition,func repair round with later clocks and a last repair with every move; route of every net (17 passes) extracted,-63.9,-592.7,4.6,,0,33469.9,
p27_partition_repair_by_sizing_and_useful_skew,spm_partition,shift repair round (1 hold cell; 2 nets routed around the kept wires in 5 passes),,,,,0,33469.9,
p27_partition_repair_by_sizing_and_useful_skew,spm_partition,fix round (41 cells resized; 125 nets routed around the kept wires in 9 passes) extracted at finish,-42.6,-303.9,5.3,,0,33469.9,
p27_partition_repair_by_sizing_and_useful_skew,spm_partition,skew stage (later clocks; SLVT swaps; slew splits; 61 nets routed around the kept wires in 7 passes after a restart) extracted at finish,-0.9,-2.4,5.3,,0,33469.9,
p27_partition_repair_by_sizing_and_useful_skew,spm_partition,skew stage with its last pass (82 nets routed around the kept wires in 7 passes after a restart) extracted at finish; SIGNOFF PASS,2.2,0.0,5.3,,0,33469.9,
t41_top_tree_and_global_route_on_p27_views,spm_top,tree with shift-mode hold repair on the hand-off views of run p27's fixed partition,-0.5,-0.9,8.8,,,397027.6,
t41_top_tree_and_global_route_on_p27_views,spm_top,global route after repair on the same views,-0.9,-0.9,8.4,0,,397027.6,
t42_top_route_and_signoff_on_p27_handoff,spm_top,global route after repair on the signed-off partition's hand-off views,16.9,0.0,8.1,0,,397027.6,
t42_top_route_and_signoff_on_p27_handoff,spm_top,detailed route (ten passes),,,,,0,397027.6,
t42_top_route_and_signoff_on_p27_handoff,spm_top,extracted at finish (scan enable free),-40.4,-146.9,-27.2,,0,397027.6,
t43_top_on_mended_planning_views,spm_top,placement on the mended planning views,1.8,0.0,,0,,397027.6,
t43_top_on_mended_planning_views,spm_top,global route after repair on the signed-off partition's hand-off views,16.9,0.0,8.1,0,,397027.6,

run,stage,links,cells,core_um,utilization_pct,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
synth_01a,synth,10,55658,3174.46x2380.00,45.0,,,,,,556604,synth_01_first_rtl.rst
synth_01b,synth,8,45920,2849.70x2135.20,45.1,,,,,,464921,synth_01_first_rtl.rst
place_01,place,8,49825,2849.70x2135.20,48,-0.863,-10.994,0.046,0.0994,,589500,place_01_first_rtl.rst
early_01,place,8,49825,2849.70x2135.20,48,,,,,,589500,early_01_first_place.rst
place_02,place,8,50744,2852.92x2137.92,48,-0.021,-0.021,0.046,0.0999,,596516,place_02_repair_timing.rst
cts_01a,cts,8,,2849.70x2135.20,48,-1.652,-7.908,-0.343,,,,cts_01_clock_trunk.rst
cts_01b,cts,8,51947,2849.70x2135.20,49,0.085,0.000,0.097,,,,cts_01_clock_trunk.rst
route_01f,route,8,51947,2849.70x2135.20,49,-4.623,-720.477,-0.136,646,,,route_01_global_route.rst
route_01g,route,8,51947,2849.70x2135.20,49,,,,646,73471,,route_01_global_route.rst
place_03c,place,8,,2853.84x2137.92,,,,,,,,place_03_fences.rst
place_03d,place,8,,2853.84x2137.92,,,,,,,,place_03_fences.rst
place_03e,place,8,,2853.84x2137.92,49,-0.001,-0.001,0.043,128,,,place_03_fences.rst
place_03f,place,8,55686,2853.84x2137.92,49,0.009,0.000,0.043,,,714147,place_03_fences.rst
place_03g,place,8,,2853.84x2137.92,49,-0.140,-0.294,0.043,,,,place_03_fences.rst
route_02a,route,8,,2853.84x2137.92,49,-4.529,-148.633,-0.206,0,62308,,route_02_band_placement.rst
route_02b,route,8,,2853.84x2137.92,49,,,,4931,,,route_02_band_placement.rst
cts_02a,cts,8,,2853.84x2137.92,51,0.176,0.000,0.086,,,,cts_02_leaf_balance.rst
cts_02b,cts,8,,2853.84x2137.92,51,0.054,0.000,0.103,,,,cts_02_leaf_balance.rst
cts_02c,cts,8,,2853.84x2137.92,51,0.121,0.000,0.098,,,,cts_02_leaf_balance.rst
cts_02d,cts,8,,2853.84x2137.92,51,0.101,0.000,0.099,,,,cts_02_leaf_balance.rst
cts_02e,cts,8,,2853.84x2137.92,51,0.139,0.000,0.099,,,,cts_02_leaf_balance.rst
cts_02f,cts,8,,2853.84x2137.92,51,0.122,0.000,0.098,,,,cts_02_leaf_balance.rst
cts_02g,cts,8,,2853.84x2137.92,51,0.128,0.000,0.103,,,,cts_02_leaf_balance.rst
cts_02h,cts,8,59377,2853.84x2137.92,51,0.146,0.000,0.103,,,,cts_02_leaf_balance.rst
cts_02i,cts,8,60931,2853.84x2137.92,51,0.211,0.000,0.097,,,,cts_02_leaf_balance.rst
route_03,route,8,,2853.84x2137.92,,-6.704,-794.722,-0.120,0,13588,,route_03_first_full_pass.rst
signoff_01,signoff,8,,2853.84x2137.92,,-6.704,-790.6,-0.147,0,13588,,signoff_01_first_full_pass.rst
cts_03,cts,8,,2853.84x2137.92,,,,,,,,cts_03_structural_tree.rst
route_04a,route,8,46771,2853.84x2137.92,,,,,59095,,,route_04_tree_congestion.rst
route_04c,route,8,46771,2853.84x2137.92,,,,,219,,,route_04_tree_congestion.rst
route_04b,route,8,46771,2853.84x2137.92,,,,,2,,,route_04_tree_congestion.rst
route_05,place,8,46771,2853.84x2137.92,53,-1.402,-13.692,0.046,,,3227038,route_05_repair_at_global_route.rst
route_05,cts,8,46771,2853.84x2137.92,54,-0.463,-1.080,0.092,,,3301042,route_05_repair_at_global_route.rst
route_05a,route,8,46771,2853.84x2137.92,,-4.652,-258.350,-1.156,2,,,route_05_repair_at_global_route.rst
route_05b,route,8,46771,2853.84x2137.92,,,,,12,,,route_05_repair_at_global_route.rst
route_05c,route,8,46771,2853.84x2137.92,,-2.344,-40.669,0.083,12,,,route_05_repair_at_global_route.rst
route_dr_01,route,8,46554,2853.84x2137.92,,,,,0,0,,route_dr_01_convergence.rst
cts_04,cts,8,46771,2853.84x2137.92,,-0.734,-1.920,0.092,,,,cts_04_region_split.rst
route_06,route,8,46771,2853.84x2137.92,55,-1.759,-10.256,-0.349,12,0,3325966,route_06_first_routed_new_rtl.rst
cts_05,cts,8,46771,2853.84x2137.92,,-0.640,-1.397,0.089,,,,cts_05_clock_pin_slew.rst
route_07,route,8,46771,2853.84x2137.92,55,-2.159,-10.445,0.039,8,0,,route_07_fitted_clock_rc.rst
signoff_02,signoff,8,46763,2853.84x2137.92,55,-4.889,-312.6,0.094,,0,998868,signoff_02_route_07.rst
eco_01,eco,8,46771,2853.84x2137.92,,,,,,,,eco_01_global_route_round.rst
route_08,route,8,46771,2853.84x2137.92,55,-0.722,-4.698,-0.062,13,0,,route_08_read_exception.rst
cts_06,route,8,46771,2853.84x2137.92,55,-2.042,-10.728,0.049,29,0,,cts_06_split_and_route_repair.rst
eco_03,eco,8,,2853.84x2137.92,,-0.480,,0.032,,0,,eco_03_incremental_reroute.rst
cts_07,cts,8,,2853.84x2137.92,,-0.467,-0.813,,,,,cts_07_gate_clone_per_group.rst
cts_08,cts,8,,2853.84x2137.92,,-0.735,-0.979,,,,,cts_08_balance_on_global_routes.rst
route_09,eco,8,,2853.84x2137.92,55,-0.626,-1.655,-0.003,34,0,,route_09_clean_checkout_incremental_eco.rst
signoff_03,signoff,8,46763,2853.84x2137.92,55,-0.626,-1.244,-0.244,,4,1021250,signoff_03_route_09.rst
cts_09,cts,8,,2853.84x2137.92,,-0.699,-2.391,,,,,cts_09_long_leaves.rst
route_10,route,8,,2853.84x2137.92,55,-0.300,,-0.069,29,0,,route_10_functional_setup_repair.rst
eco_04,eco,8,,2853.84x2137.92,,-0.626,,0.060,,0,,eco_04_spine_and_clock_leaves.rst
signoff_04,signoff,8,46763,2853.84x2137.92,55,-0.300,-0.883,-0.074,,0,1017200,signoff_04_route_10.rst
route_11,route,8,,2853.84x2137.92,,,,,30,,,route_11_antenna_padding_stop.rst
eco_05a,eco,8,,2853.84x2137.92,,-0.693,,0.094,,0,,eco_05_extraction_round.rst
eco_05b,eco,8,,2853.84x2137.92,,-0.103,,0.094,,0,,eco_05_extraction_round.rst
eco_05c,eco,8,,2853.84x2137.92,,-0.198,,0.092,,0,,eco_05_extraction_round.rst
eco_05d,eco,8,,2853.84x2137.92,,-0.100,,0.095,,0,,eco_05_extraction_round.rst
eco_05f,eco,8,,2853.84x2137.92,,-0.169,-0.491,0.100,,0,,eco_05_extraction_round.rst
cts_10,cts,8,,2853.84x2137.92,,,,,,,,cts_10_builder_options.rst
place_04,place,8,46763,2853.84x2137.92,53,-0.572,-3.264,0.046,,,3229520,place_04_settings_at_banks.rst
place_04,route,8,46763,2853.84x2137.92,,-4.348,,-0.165,168,,,place_04_settings_at_banks.rst
route_12,route,8,46763,2853.84x2137.92,55,-1.083,,-0.060,30,0,,route_12_split_tree_full_run.rst
route_12,eco,8,46763,2853.84x2137.92,55,-0.464,-1.409,0.101,,0,1031848,route_12_split_tree_full_run.rst
eco_06,eco,8,,2853.84x2137.92,,-0.247,,0.100,,77,,eco_06_second_round.rst
cts_11,route,8,46763,2853.84x2137.92,,-7.250,,-0.214,,,,cts_11_clone_every_group.rst
eco_07,eco,8,,2853.84x2137.92,,-0.457,,0.101,,0,,eco_07_bank_corners_two_rounds.rst
eco_07,eco,8,,2853.84x2137.92,,-0.292,,0.100,,0,,eco_07_bank_corners_two_rounds.rst
cts_12,route,8,,2853.84x2137.92,,-5.789,,-0.482,,,,cts_12_clock_repeaters.rst
eco_08,eco,8,,2853.84x2137.92,,-0.017,,0.077,,0,,eco_08_register_pull.rst
eco_08,eco,8,,2853.84x2137.92,,0.017,,0.098,,0,,eco_08_register_pull.rst
route_13,route,8,46763,2853.84x2137.92,55,-0.917,,0.063,25,0,,route_13_full_run_clones_two_rounds.rst
route_13,eco,8,46763,2853.84x2137.92,55,-0.613,-2.018,0.102,,0,1035785,route_13_full_run_clones_two_rounds.rst
eco_09,eco,8,,2853.84x2137.92,,-0.026,,0.102,,0,,eco_09_third_round.rst
eco_10,eco,8,,2853.84x2137.92,,0.033,,0.096,,0,,eco_10_wires_off_before_global_route.rst
route_14,route,8,46763,2853.84x2137.92,55,-0.917,,0.063,25,0,,route_14_full_run_register_pull.rst
route_14,eco,8,46763,2853.84x2137.92,55,-0.159,-0.576,0.101,,0,1036121,route_14_full_run_register_pull.rst
eco_11,eco,8,,2853.84x2137.92,,0.037,,0.096,,0,,eco_11_stale_wires_two_rounds.rst
eco_12,eco,8,,2853.84x2137.92,,-0.119,,0.099,,0,,eco_12_stale_wires_third_round.rst
eco_13,eco,8,,2853.84x2137.92,,0.009,,0.099,,0,,eco_13_split_loads_third_round.rst
eco_14,eco,8,,2853.84x2137.92,,-0.013,,0.097,,0,,eco_14_both_rules_two_rounds.rst
place_05a,cts,8,,2853.84x2137.92,,0.019,0.000,,,,,place_05_register_pull.rst
place_05b,place,8,,2853.84x2137.92,53,-0.184,-0.570,0.046,,,,place_05_register_pull.rst
place_05c,place,8,,2853.84x2137.92,53,-0.055,-0.081,0.046,,,,place_05_register_pull.rst
place_05d,cts,8,46849,2853.84x2137.92,55,0.020,0.000,,,,,place_05_register_pull.rst
route_15,cts,8,46763,2853.84x2137.92,54,-0.735,-2.121,0.072,23,,,route_15_flow_1_1_stopped.rst
eco_15,eco,8,,2853.84x2137.92,,-0.558,,0.093,,5,,eco_15_round_global_route.rst
eco_16,eco,8,,2853.84x2137.92,,,,,,5,,eco_16_corner_spread.rst
route_16,eco,8,46849,2853.84x2137.92,,0.008,,0.101,0,0,,route_16_setup_met.rst
synth_02a,synth,8,46849,2853.84x2137.92,45.2,,,,,,479561,synth_02_written_record.rst
synth_02b,synth,8,60653,2853.84x2137.92,46.8,,,,,,577098,synth_02_written_record.rst
synth_02c,synth,8,58567,2853.84x2137.92,46.5,,,,,,562086,synth_02_written_record.rst
synth_02d,synth,8,57261,2853.84x2137.92,46.6,,,,,,564386,synth_02_written_record.rst
synth_02e,synth,8,57273,2853.84x2137.92,46.6,,,,,,565109,synth_02_written_record.rst
route_17a,cts,8,58567,2853.84x2137.92,,-0.788,-6.823,0.069,,,,route_17_written_record_overflow.rst
route_17a,route,8,58567,2853.84x2137.92,,,,,77,,,route_17_written_record_overflow.rst
route_17b,place,8,57261,2853.84x2137.92,,-2.300,-15.076,0.046,,,,route_17_written_record_overflow.rst
route_17c,cts,8,57273,2853.84x2137.92,,0.003,,0.088,,,,route_17_written_record_overflow.rst
route_17c,route,8,57273,2853.84x2137.92,,,,,1177,,,route_17_written_record_overflow.rst
synth_02f,synth,8,57202,2853.84x2137.92,46.6,,,,,,564908,synth_02_written_record.rst
synth_02g,synth,8,57225,2853.84x2137.92,46.6,,,,,,565159,synth_02_written_record.rst
route_18,cts,8,57202,2853.84x2137.92,,-0.011,,0.086,,,,route_18_repaired_rtl_congestion.rst
route_18,route,8,57202,2853.84x2137.92,,,,,282,,,route_18_repaired_rtl_congestion.rst
route_18b,route,8,57202,2853.84x2137.92,,0.021,,,577,,,route_18_repaired_rtl_congestion.rst
route_18c,route,8,57202,2853.84x2137.92,,-0.377,,,204,,,route_18_repaired_rtl_congestion.rst
route_18d,route,8,57225,2853.84x2137.92,,-0.375,,,268,,,route_18_repaired_rtl_congestion.rst
route_19a,route,8,57202,2853.84x2137.92,,,,,0,,,route_19_layer_adjustments.rst
route_19b,route,8,57202,2853.84x2137.92,,,,,0,,,route_19_layer_adjustments.rst
route_19,cts,8,57225,2853.84x2137.92,,-1.048,-14.306,0.085,,,,route_19_layer_adjustments.rst
route_19,route,8,57225,2853.84x2137.92,,-0.872,,-0.724,0,0,,route_19_layer_adjustments.rst
route_19,eco1,8,57225,2853.84x2137.92,,-0.464,,0.094,,365,,route_19_layer_adjustments.rst
eco_17a,eco1,8,57225,2853.84x2137.92,,,,,91,,,eco_17_antenna_rounds.rst
eco_17b,eco1,8,57225,2853.84x2137.92,,-1.006,-13.902,0.099,8,0,,eco_17_antenna_rounds.rst
route_20,synth,8,57357,2853.84x2137.92,46.6,,,,,,565978,route_20_repaired_rtl_full_run.rst
route_20,place,8,57357,2853.84x2137.92,,-0.781,-4.648,0.046,,,,route_20_repaired_rtl_full_run.rst
route_20,cts,8,57357,2853.84x2137.92,,-0.331,-0.960,0.088,,,,route_20_repaired_rtl_full_run.rst
route_21,grt,8,57357,2853.84x2137.92,,-1.315,-3.358,,23,,,route_21_split_route_stage.rst
route_21,route,8,57357,2853.84x2137.92,,,,,,11821,,route_21_split_route_stage.rst
route_22,grt,8,57357,2853.84x2137.92,,-1.027,-5.038,0.073,23,,,route_22_antennas_in_grt.rst
route_23,grt,8,57357,2853.84x2137.92,,-0.956,-4.158,0.067,24,,,route_23_stray_buffers.rst
route_23b,grt,8,57357,2853.84x2137.92,,-0.598,-2.178,0.072,,,,route_23_stray_buffers.rst
route_24,grt,8,57357,2853.84x2137.92,,-0.878,-4.221,0.063,21,,,route_24_widened_move.rst
route_24,route,8,57357,2853.84x2137.92,,,,,,180,,route_24_widened_move.rst
route_25,cts,8,57357,2853.84x2137.92,,-0.331,-0.960,0.088,,,,route_25_route_session.rst
route_25,route,8,57357,2853.84x2137.92,,-0.951,,0.033,,0,,route_25_route_session.rst
signoff_09,signoff,8,57357,2853.84x2137.92,57.5,-0.951,-3.182,0.033,,0,1169278,route_25_route_session.rst
route_26,cts,8,57357,2853.84x2137.92,,-0.331,-0.960,0.088,,,,route_26_default_flow.rst
route_26,route,8,57357,2853.84x2137.92,,-0.951,-12.579,0.033,,0,,route_26_default_flow.rst
signoff_10,signoff,8,57357,2853.84x2137.92,57.5,-0.951,-3.182,0.033,,0,1169278,route_26_default_flow.rst
route_27,eco1,8,57357,2853.84x2137.92,57.6,-0.735,,0.095,,0,,route_27_incremental_eco.rst
signoff_11,signoff,8,57357,2853.84x2137.92,57.6,-0.735,-2.745,0.095,,0,1174770,route_27_incremental_eco.rst

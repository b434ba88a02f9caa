run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
lanes3_place,8fa564c+,place_detail,-63.25,-2773.84,,,,9526,lanes3_place.rst
shadow_free,8fa564c+,place_detail,-1.76,-2.12,,,,9548,lanes3_place.rst
tree_first,8fa564c+,cts,2.42,0.00,8.74,,,10081,cts_tree.rst
regions_dropped,8fa564c+,place_detail,15.27,0.00,,,,9542,cts_tree.rst
tree_split,8fa564c+,cts,25.42,0.00,9.80,,,9729,cts_tree.rst
route_first,8fa564c+,route,,,,0,480,,sram_channel.rst
route_strap_pitch,8fa564c+,route,,,,0,262,,sram_channel.rst
pair_pitch_place,8fa564c+,place_detail,-6.93,-115.14,,,,9601,sram_channel.rst
pair_pitch_cts,8fa564c+,cts,0.63,0.00,9.87,,,9781,sram_channel.rst
pair_pitch_route,8fa564c+,route,1.04,0.00,10.27,0,0,9857,sram_channel.rst
pair_pitch_final,8fa564c+,final,12.83,0.00,8.51,0,0,9857,sram_channel.rst
signoff_timing_1,8fa564c+,signoff slack,18.38,,-50.58,0,0,9857,signoff_timing.rst
ports_scan_hold_place,8fa564c+,place_detail,-11.11,-423.95,,,,9600,signoff_timing.rst
ports_scan_hold_cts,8fa564c+,cts,-7.81,-140.24,10.01,,,,signoff_timing.rst
ports_scan_hold_route,8fa564c+,route,-1.11,-1.60,13.82,2,0,9860,signoff_timing.rst
ports_scan_hold_final,8fa564c+,final,0.92,0.00,13.13,2,0,9863,signoff_timing.rst
signoff_timing_2,8fa564c+,signoff slack,8.29,,5.42,2,0,9863,signoff_crossings.rst
test_ports_place,8fa564c+,place_detail,-1.65,-3.10,,,,9633,signoff_crossings.rst
test_ports_cts,8fa564c+,cts,0.06,0.00,10.00,,,9825,signoff_crossings.rst
test_ports_route,8fa564c+,route,1.26,0.00,12.72,0,0,9925,signoff_crossings.rst
test_ports_final,8fa564c+,final,5.46,0.00,11.22,0,0,9925,signoff_crossings.rst
signoff_full_1,8fa564c+,signoff whole,11.98,,5.33,0,0,9925,signoff_full.rst
scan_in_budget_route,8fa564c+,route,0.88,0.00,12.77,3,0,9903,signoff_full.rst
scan_in_budget_final,8fa564c+,final,6.69,0.00,5.85,3,0,9903,signoff_full.rst
signoff_timing_3,8fa564c+,signoff slack,11.57,,5.69,3,0,9903,signoff_full.rst
grid_mesh_route,688ff06+,route,-25.96,-1759.99,12.29,4,0,9775,ir_drop.rst
grid_mesh_final,688ff06+,final,-13.92,-366.31,13.59,4,0,9781,ir_drop.rst
grid_mesh_ir,688ff06+,signoff ir,,,,4,0,9781,ir_drop.rst
signoff_timing_4,688ff06+,signoff slack,-8.30,,7.61,4,0,9781,ir_drop.rst
turn_lookahead_place,5db1c31,place_detail,14.98,0.00,,,,9294,signoff_pass.rst
turn_lookahead_final,5db1c31,final,33.07,0.00,12.07,0,0,9585,signoff_pass.rst
signoff_pass,5db1c31,signoff,37.99,,7.90,0,0,9585,signoff_pass.rst
signoff_outline,84d0ace,signoff,37.99,,7.90,0,0,9585,signoff_outline.rst
release,b262ee3,signoff,37.99,,7.90,0,0,9585,release.rst
eco1,8fb32c8,signoff,37.99,,8.24,0,0,9595,eco1.rst
release_1_1,8fb32c8,signoff,37.99,,8.24,0,0,9595,release_1_1.rst
l4_place,c484de3,place_detail,46.02,0.00,,,,10004,l4_place.rst
l4_route,c484de3,route,22.56,0.00,12.77,1,0,10268,l4_place.rst
l4_signoff,c484de3,signoff,38.60,,10.47,1,0,10268,l4_route.rst
l4_closing,f117b79,signoff,38.60,,10.47,,0,10268,l4_signoff.rst
release_2_0,3682a0a,signoff,38.60,,10.47,,0,10268,release_2_0.rst
release_2_1,13be7a1,signoff,14.22,,8.93,,0,10034,release_2_1.rst
release_2_2,9897a75,signoff,34.96,,10.96,,0,10190,release_2_2.rst
eco2_route_plain,5b25cf7,eco route,22.81,,10.34,,0,10190,release_2_3_metal_only.rst
eco2_route_space2,b928cf3+,eco route,22.81,,10.34,,0,10190,release_2_3_metal_only.rst
eco2_route_space3,b928cf3+,eco route,22.81,,10.34,,0,10190,release_2_3_metal_only.rst
eco2_route_extended,2663757,eco route,22.81,,10.34,,0,10190,release_2_3_metal_only.rst
release_2_3,bbdfdac,signoff,34.96,,10.67,,0,10190,release_2_3_metal_only.rst
eco2_new_plain,f40d948+,recover,18.87,0.00,5.29,,,,release_2_3.rst
eco2_new_margin,f40d948+,recover,45.01,0.00,6.89,,,10256,release_2_3.rst
release_2_3_new,a4fdfe5,signoff slack,44.63,,7.26,,0,,release_2_3.rst

# Whinchat-SOPT functional mode

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Hold scan_en low so that every flop takes its functional data, every clock gate follows its enable and scan_out stays low.
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode low so that the reset synchronizers drive the resets instead of passing the pins through.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Derate the SRAM by 10% because it has only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# West edge samples
set_input_delay {*}$core_outside -min 0 [get_ports {in_data[*] in_valid}]
set_input_delay {*}$core_outside -max 400 [get_ports {in_data[*] in_valid}]

# East edge equalizer return
set_input_delay {*}$core_outside -min 0 [get_ports {eq_data[*] eq_valid}]
set_input_delay {*}$core_outside -max 500 [get_ports {eq_data[*] eq_valid}]

# East edge rotated samples
set_output_delay {*}$core_outside -min 0 [get_ports {out_data[*] out_valid}]
set_output_delay {*}$core_outside -max 350 [get_ports {out_data[*] out_valid}]

# South edge register ring
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring_outside -max 1600 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_outside -max 1600 [get_ports {ring_out_data[*] ring_out_frame}]

# Scan inputs
# Hold scan_in low, as the chip does outside test. It reaches only SI pins, which scan_en deselects here,
# and the specification gives it a budget in shift mode alone.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Reset pins
# The reset pins are asynchronous and each one is sampled by a two-flop synchronizer.
# Bound the wire to the first stage by one period of its clock, and drop the hold check that has no meaning there.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 4000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Ring and core crossings
# The two clocks are asynchronous. Every crossing is a toggle through a two-flop synchronizer with its data held
# stable while the toggle crosses, also through a reset of either side from release 2.3 on, so the paths are
# bounded by one core period and have no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

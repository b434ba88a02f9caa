// Whinchat-SOPT top

module whinchat_sopt #(
  parameter int LANES = 3
) (
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic [28*LANES-1:0] in_data,
  input  logic                in_valid,
  output logic [32*LANES-1:0] out_data,
  output logic                out_valid,
  input  logic [63:0]         eq_data,
  input  logic                eq_valid,
  input  logic [7:0]          ring_in_data,
  input  logic                ring_in_frame,
  output logic [7:0]          ring_out_data,
  output logic                ring_out_frame,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  // Core reset copies, one for each unit
  localparam int ROTATOR    = 0;
  localparam int DELAY      = 1;
  localparam int CORRELATOR = 2;
  localparam int TRACKER    = 3;
  localparam int RING       = 4;
  localparam int CONVERT    = 5;

  logic [5:0]            core_rst;
  logic                  core_port_open;
  logic [0:0]            ring_rst;
  logic                  ring_port_open;
  logic                  in_valid_open;
  logic                  eq_valid_open;
  logic                  out_valid_raw;
  logic                  ring_out_frame_raw;
  logic [65:0]           angle;
  logic [128*LANES-1:0]  coef;
  logic [27:0]           dl_sample;
  logic                  dl_valid;
  logic [9:0]            dl_index;
  logic                  dl_fill;
  logic                  dl_restart;
  logic [47:0]           grp_angles;
  logic [5:0]            grp_num;
  logic                  grp_strobe;
  logic                  win_close;
  logic [59:0]           win_sum;
  logic [6:0]            win_count;
  logic [47:0]           win_angles;
  logic [1:0]            win_length;
  logic                  status_pairs;
  logic                  status_tracking;
  logic [6:0]            status_count;
  logic [15:0]           status;
  logic [19:0]           cfg_q;
  logic [19:0]           cfg_r;
  logic [1:0]            cfg_window_code;
  logic                  cfg_track_enable;
  logic [10:0]           cfg_delay;
  logic                  cfg_return_slot;
  logic                  cfg_identity;
  logic                  cfg_hold;
  logic                  cfg_clear;

  // Resets and port gates
  reset_control #(
    .COPIES (6)
  ) u_core_reset (
    .clk         (core_clk),
    .reset_n_pin (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .unit_rst    (core_rst),
    .port_open   (core_port_open)
  );

  reset_control #(
    .COPIES (1)
  ) u_ring_reset (
    .clk         (ring_clk),
    .reset_n_pin (ring_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .unit_rst    (ring_rst),
    .port_open   (ring_port_open)
  );

  assign in_valid_open  = in_valid & core_port_open;
  assign eq_valid_open  = eq_valid & core_port_open;
  assign out_valid      = out_valid_raw & core_port_open;
  assign ring_out_frame = ring_out_frame_raw & ring_port_open;

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // Units
  rotator #(
    .LANES (LANES)
  ) u_rotator (
    .clk           (core_clk),
    .rst           (core_rst[ROTATOR]),
    .scan_en       (scan_en),
    .in_data       (in_data),
    .in_valid      (in_valid_open),
    .coef          (coef),
    .out_data      (out_data),
    .out_valid_raw (out_valid_raw)
  );

  jones_convert #(
    .LANES (LANES)
  ) u_jones_convert (
    .clk          (core_clk),
    .rst          (core_rst[CONVERT]),
    .scan_en      (scan_en),
    .angle        (angle),
    .cfg_identity (cfg_identity),
    .coef         (coef)
  );

  delay_line #(
    .LANES (LANES)
  ) u_delay_line (
    .clk             (core_clk),
    .rst             (core_rst[DELAY]),
    .scan_en         (scan_en),
    .in_data         (in_data),
    .in_valid        (in_valid_open),
    .angle           (angle),
    .cfg_delay       (cfg_delay),
    .cfg_return_slot (cfg_return_slot),
    .dl_sample       (dl_sample),
    .dl_valid        (dl_valid),
    .dl_index        (dl_index),
    .dl_fill         (dl_fill),
    .dl_restart      (dl_restart),
    .grp_angles      (grp_angles),
    .grp_num         (grp_num),
    .grp_strobe      (grp_strobe)
  );

  stokes_correlator u_stokes_correlator (
    .clk             (core_clk),
    .rst             (core_rst[CORRELATOR]),
    .scan_en         (scan_en),
    .eq_data         (eq_data),
    .eq_valid        (eq_valid_open),
    .cfg_return_slot (cfg_return_slot),
    .cfg_window_code (cfg_window_code),
    .dl_sample       (dl_sample),
    .dl_valid        (dl_valid),
    .dl_index        (dl_index),
    .dl_fill         (dl_fill),
    .dl_restart      (dl_restart),
    .grp_angles      (grp_angles),
    .grp_num         (grp_num),
    .grp_strobe      (grp_strobe),
    .win_close       (win_close),
    .win_sum         (win_sum),
    .win_count       (win_count),
    .win_angles      (win_angles),
    .win_length      (win_length),
    .pairs_enabled   (status_pairs)
  );

  kalman_tracker u_kalman_tracker (
    .clk              (core_clk),
    .rst              (core_rst[TRACKER]),
    .scan_en          (scan_en),
    .win_close        (win_close),
    .win_sum          (win_sum),
    .win_count        (win_count),
    .win_angles       (win_angles),
    .win_length       (win_length),
    .cfg_q            (cfg_q),
    .cfg_r            (cfg_r),
    .cfg_window_code  (cfg_window_code),
    .cfg_track_enable (cfg_track_enable),
    .cfg_delay        (cfg_delay),
    .cfg_hold         (cfg_hold),
    .cfg_clear        (cfg_clear),
    .angle            (angle),
    .status_tracking  (status_tracking),
    .status_count     (status_count)
  );

  // STATUS: valid count of the last window, tracking and pairs enabled
  assign status = {1'b0, status_count, 6'd0, status_tracking, status_pairs};

  ring_interface u_ring_interface (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst[0]),
    .clk              (core_clk),
    .rst              (core_rst[RING]),
    .scan_en          (scan_en),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame_raw),
    .status           (status),
    .cfg_q            (cfg_q),
    .cfg_r            (cfg_r),
    .cfg_window_code  (cfg_window_code),
    .cfg_track_enable (cfg_track_enable),
    .cfg_delay        (cfg_delay),
    .cfg_return_slot  (cfg_return_slot),
    .cfg_identity     (cfg_identity),
    .cfg_hold         (cfg_hold),
    .cfg_clear        (cfg_clear)
  );

endmodule

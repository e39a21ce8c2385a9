// ------------------------------------------------------------------
// update_path.sv  Sequencer, transform engine and lane as one unit
// ------------------------------------------------------------------

module update_path (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  pair_ready,
  input  logic [1:0]            pair_band,
  output logic                  pair_take,
  output logic                  init_done,
  output logic                  a_busy,
  output logic                  f_busy,
  output logic                  update_done,
  output logic [1:0]            update_band,
  input  logic [7:0]            config_step,
  input  logic [2:0]            config_smooth,
  input  logic [15:0]           config_floor,

  output logic                  fft_rd_en,
  output logic                  fft_rd_set,
  output logic [3:0][8:0]       fft_rd_addr,
  input  logic [3:0][47:0]      fft_rd_data,
  output logic [3:0]            fft_wr_en,
  output logic                  fft_wr_set,
  output logic [3:0][8:0]       fft_wr_addr,
  output logic [3:0][47:0]      fft_wr_data,
  input  logic [1:0]            guard_big1,
  input  logic [1:0]            guard_big2,
  output logic [1:0]            fft_guard_clear,

  output logic                  ep_valid,
  output logic [31:0]           ep_value,
  output logic                  guard_clear_b,
  output logic [1:0]            lane_rd_en,
  output logic [1:0]            lane_rd_set,
  output logic [1:0][8:0]       lane_rd_addr,
  input  logic [1:0][47:0]      lane_rd_data,
  output logic [1:0]            lane_wr_en,
  output logic [1:0][8:0]       lane_wr_addr,
  output logic [1:0][47:0]      lane_wr_data,
  output logic                  fb_rd_en,
  output logic [7:0]            fb_rd_addr,
  input  logic [31:0]           fb_rd_data,
  output logic                  ws_rd_en,
  output logic [9:0]            ws_rd_index,
  input  logic [127:0]          ws_rd_data,
  output logic                  ws_wr_en,
  output logic                  ws_wr_all,
  output logic [9:0]            ws_wr_index,
  output logic [127:0]          ws_wr_data,
  output logic                  wo_issue,
  input  logic                  wo_credit,
  output logic                  wo_push,
  output logic [63:0]           wo_data,
  output logic [1:0]            wo_band,
  output logic                  wo_last
);

  logic              fft_start;
  logic              fft_inverse;
  logic              fft_set;
  logic              fft_zero_upper;
  logic              fft_done;
  logic signed [7:0] fft_shift_total;
  logic              lane_start;
  logic [2:0]        lane_pass;
  logic signed [7:0] exp_x;
  logic signed [7:0] exp_y;
  logic signed [7:0] exp_e;
  logic signed [7:0] exp_g;
  logic [7:0]        step;
  logic [2:0]        smooth;
  logic [15:0]       floor;
  logic              lane_done;

  /* verilator lint_off UNUSEDSIGNAL */
  logic              fft_busy;
  logic              lane_busy;
  /* verilator lint_on UNUSEDSIGNAL */

  sequencer u_seq (
    .clk             (clk),
    .rst             (rst),
    .pair_ready      (pair_ready),
    .pair_band       (pair_band),
    .pair_take       (pair_take),
    .init_done       (init_done),
    .a_busy          (a_busy),
    .f_busy          (f_busy),
    .update_done     (update_done),
    .update_band     (update_band),
    .config_step     (config_step),
    .config_smooth   (config_smooth),
    .config_floor    (config_floor),
    .fft_start       (fft_start),
    .fft_inverse     (fft_inverse),
    .fft_set         (fft_set),
    .fft_zero_upper  (fft_zero_upper),
    .fft_done        (fft_done),
    .fft_shift_total (fft_shift_total),
    .lane_start      (lane_start),
    .lane_pass       (lane_pass),
    .exp_x           (exp_x),
    .exp_y           (exp_y),
    .exp_e           (exp_e),
    .exp_g           (exp_g),
    .step            (step),
    .smooth          (smooth),
    .floor           (floor),
    .lane_done       (lane_done)
  );

  fft_engine u_fft (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (fft_start),
    .inverse     (fft_inverse),
    .set         (fft_set),
    .zero_upper  (fft_zero_upper),
    .busy        (fft_busy),
    .done        (fft_done),
    .shift_total (fft_shift_total),
    .fft_rd_en   (fft_rd_en),
    .fft_rd_set  (fft_rd_set),
    .fft_rd_addr (fft_rd_addr),
    .fft_rd_data (fft_rd_data),
    .fft_wr_en   (fft_wr_en),
    .fft_wr_set  (fft_wr_set),
    .fft_wr_addr (fft_wr_addr),
    .fft_wr_data (fft_wr_data),
    .guard_big1  (guard_big1),
    .guard_big2  (guard_big2),
    .guard_clear (fft_guard_clear)
  );

  bin_lane u_lane0 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .start         (lane_start),
    .pass          (lane_pass),
    .band          (update_band),
    .exp_x         (exp_x),
    .exp_y         (exp_y),
    .exp_e         (exp_e),
    .exp_g         (exp_g),
    .step          (step),
    .smooth        (smooth),
    .floor         (floor),
    .busy          (lane_busy),
    .done          (lane_done),
    .ep_valid      (ep_valid),
    .ep_value      (ep_value),
    .guard_clear_b (guard_clear_b),
    .lane_rd_en    (lane_rd_en),
    .lane_rd_set   (lane_rd_set),
    .lane_rd_addr  (lane_rd_addr),
    .lane_rd_data  (lane_rd_data),
    .lane_wr_en    (lane_wr_en),
    .lane_wr_addr  (lane_wr_addr),
    .lane_wr_data  (lane_wr_data),
    .fb_rd_en      (fb_rd_en),
    .fb_rd_addr    (fb_rd_addr),
    .fb_rd_data    (fb_rd_data),
    .ws_rd_en      (ws_rd_en),
    .ws_rd_index   (ws_rd_index),
    .ws_rd_data    (ws_rd_data),
    .ws_wr_en      (ws_wr_en),
    .ws_wr_all     (ws_wr_all),
    .ws_wr_index   (ws_wr_index),
    .ws_wr_data    (ws_wr_data),
    .wo_issue      (wo_issue),
    .wo_credit     (wo_credit),
    .wo_push       (wo_push),
    .wo_data       (wo_data),
    .wo_band       (wo_band),
    .wo_last       (wo_last)
  );

endmodule

// ------------------------------------------------------------------
// aludra_fpe.sv  Feedback path estimator top level
// ------------------------------------------------------------------

module aludra_fpe #(
`ifdef FPE_LANES_2
  parameter int LANES = 2
`else
  parameter int LANES = 1
`endif
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fab_clk,
  input  logic        fab_rst_n,

  input  logic        s_fwd_tvalid,
  output logic        s_fwd_tready,
  input  logic [31:0] s_fwd_tdata,
  input  logic [1:0]  s_fwd_tuser,
  input  logic        s_fwd_tlast,

  input  logic        s_fb_tvalid,
  output logic        s_fb_tready,
  input  logic [31:0] s_fb_tdata,
  input  logic [1:0]  s_fb_tuser,
  input  logic        s_fb_tlast,

  output logic        m_wt_tvalid,
  input  logic        m_wt_tready,
  output logic [63:0] m_wt_tdata,
  output logic [1:0]  m_wt_tuser,
  output logic        m_wt_tlast,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // One lane is built, or two with the define FPE_LANES_2, which also
  // selects the lanes' paired schedule. Any other value would elaborate a
  // crossbar with lane ports that no lane drives, so it is refused here.
`ifdef FPE_LANES_2
  if (LANES != 1 && LANES != 2) begin : g_lanes_refused
    $fatal(1, "aludra_fpe: LANES = %0d is not built, only LANES = 1 or 2", LANES);
  end
`else
  if (LANES != 1) begin : g_lanes_refused
    $fatal(1, "aludra_fpe: LANES = %0d is built only with FPE_LANES_2", LANES);
  end
`endif

  // Scan chains are stitched in layout, which rewires scan_in and scan_out.
  assign scan_out = 16'd0;

  // ================================================================
  // Reset
  // ================================================================

  logic ready_clear;
  logic rst;

  reset_sync u_rst_core (
    .clk         (core_clk),
    .reset_n     (core_rst_n),
    .scan_mode   (scan_mode),
    .ready_clear (ready_clear),
    .rst         (rst)
  );

  // ================================================================
  // Registers and crossings
  // ================================================================

  logic [3:0]   fab_band_enable;
  logic [7:0]   fab_step;
  logic [2:0]   fab_smooth;
  logic [15:0]  fab_floor;
  logic         config_write;
  logic         clear_request;
  logic         clear_pending;
  logic         config_in_sync;
  logic         status_error;
  logic         status_ready;
  logic [15:0]  status_updates;
  logic [15:0]  status_drops;
  logic [127:0] status_error_power;

  logic [3:0]   band_enable;
  logic [7:0]   config_step;
  logic [2:0]   config_smooth;
  logic [15:0]  config_floor;
  logic         drop_err;
  logic         update_done;
  logic [1:0]   update_band;
  logic         ep_valid;
  logic [31:0]  ep_value;
  logic         init_done;

  ahb_regfile u_regs (
    .clk                (fab_clk),
    .rst_n              (fab_rst_n),
    .hsel               (ahb_hsel),
    .haddr              (ahb_haddr),
    .htrans             (ahb_htrans),
    .hwrite             (ahb_hwrite),
    .hsize              (ahb_hsize),
    .hwdata             (ahb_hwdata),
    .hready             (ahb_hready),
    .hreadyout          (ahb_hreadyout),
    .hrdata             (ahb_hrdata),
    .hresp              (ahb_hresp),
    .band_enable        (fab_band_enable),
    .step               (fab_step),
    .smooth             (fab_smooth),
    .floor              (fab_floor),
    .config_write       (config_write),
    .clear_request      (clear_request),
    .clear_pending      (clear_pending),
    .config_in_sync     (config_in_sync),
    .status_error       (status_error),
    .status_ready       (status_ready),
    .status_updates     (status_updates),
    .status_drops       (status_drops),
    .status_error_power (status_error_power)
  );

  cfg_status_cdc u_cdc (
    .fab_clk            (fab_clk),
    .fab_rst_n          (fab_rst_n),
    .fab_band_enable    (fab_band_enable),
    .fab_step           (fab_step),
    .fab_smooth         (fab_smooth),
    .fab_floor          (fab_floor),
    .config_write       (config_write),
    .clear_request      (clear_request),
    .clear_pending      (clear_pending),
    .config_in_sync     (config_in_sync),
    .status_error       (status_error),
    .status_ready       (status_ready),
    .status_updates     (status_updates),
    .status_drops       (status_drops),
    .status_error_power (status_error_power),
    .clk                (core_clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .band_enable        (band_enable),
    .step               (config_step),
    .smooth             (config_smooth),
    .floor              (config_floor),
    .drop_err           (drop_err),
    .update_done        (update_done),
    .update_band        (update_band),
    .ep_valid           (ep_valid),
    .ep_value           (ep_value),
    .init_done          (init_done)
  );

  // ================================================================
  // Framer and feedback bank
  // ================================================================

  logic        a_busy;
  logic        f_busy;
  logic        pair_take;
  logic        pair_ready;
  logic [1:0]  pair_band;
  logic        fr_wr_en;
  logic [8:0]  fr_wr_addr;
  logic [47:0] fr_wr_data;
  logic        guard_clear_a;
  logic        fb_wr_en;
  logic [7:0]  fb_wr_addr;
  logic [31:0] fb_wr_data;
  logic        fb_rd_en;
  logic [7:0]  fb_rd_addr;
  logic [31:0] fb_rd_data;

  input_framer u_framer (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .ready_clear   (ready_clear),
    .s_fwd_tvalid  (s_fwd_tvalid),
    .s_fwd_tready  (s_fwd_tready),
    .s_fwd_tdata   (s_fwd_tdata),
    .s_fwd_tuser   (s_fwd_tuser),
    .s_fwd_tlast   (s_fwd_tlast),
    .s_fb_tvalid   (s_fb_tvalid),
    .s_fb_tready   (s_fb_tready),
    .s_fb_tdata    (s_fb_tdata),
    .s_fb_tuser    (s_fb_tuser),
    .s_fb_tlast    (s_fb_tlast),
    .band_enable   (band_enable),
    .init_done     (init_done),
    .a_busy        (a_busy),
    .f_busy        (f_busy),
    .pair_take     (pair_take),
    .pair_ready    (pair_ready),
    .pair_band     (pair_band),
    .drop_err      (drop_err),
    .fr_wr_en      (fr_wr_en),
    .fr_wr_addr    (fr_wr_addr),
    .fr_wr_data    (fr_wr_data),
    .guard_clear_a (guard_clear_a),
    .fb_wr_en      (fb_wr_en),
    .fb_wr_addr    (fb_wr_addr),
    .fb_wr_data    (fb_wr_data)
  );

  feedback_bank u_fbbank (
    .clk        (core_clk),
    .rst        (rst),
    .fb_wr_en   (fb_wr_en),
    .fb_wr_addr (fb_wr_addr),
    .fb_wr_data (fb_wr_data),
    .fb_rd_en   (fb_rd_en),
    .fb_rd_addr (fb_rd_addr),
    .fb_rd_data (fb_rd_data)
  );

  // ================================================================
  // Sequencer
  // ================================================================

  logic              fft_start;
  logic              fft_inverse;
  logic              fft_set;
  logic              fft_zero_upper;
  logic              fft_done;
  logic signed [7:0] fft_shift_total;
  logic              lane_start;
  logic              second_start;
  logic [2:0]        lane_pass;
  logic signed [7:0] exp_x;
  logic signed [7:0] exp_y;
  logic signed [7:0] exp_e;
  logic signed [7:0] exp_g;
  logic [7:0]        step;
  logic [2:0]        smooth;
  logic [15:0]       floor;
  logic              lane_done;

  sequencer #(.LANES(LANES)) u_seq (
    .clk             (core_clk),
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
    .second_start    (second_start),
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

  // ================================================================
  // FFT engine and crossbar
  // ================================================================

  logic                     fft_rd_en;
  logic                     fft_rd_set;
  logic [3:0][8:0]          fft_rd_addr;
  logic [3:0][47:0]         fft_rd_data;
  logic [3:0]               fft_wr_en;
  logic                     fft_wr_set;
  logic [3:0][8:0]          fft_wr_addr;
  logic [3:0][47:0]         fft_wr_data;
  logic [1:0]               fft_guard_clear;
  logic                     guard_clear_b;
  logic [1:0]               guard_big1;
  logic [1:0]               guard_big2;

  logic [2*LANES-1:0]       lane_rd_en;
  logic [2*LANES-1:0]       lane_rd_set;
  logic [2*LANES-1:0][8:0]  lane_rd_addr;
  logic [2*LANES-1:0][47:0] lane_rd_data;
  logic [2*LANES-1:0]       lane_wr_en;
  logic [2*LANES-1:0][8:0]  lane_wr_addr;
  logic [2*LANES-1:0][47:0] lane_wr_data;

  logic [7:0]               bank_read_enable;
  logic [7:0][6:0]          bank_read_address;
  logic [7:0][47:0]         bank_read_data;
  logic [7:0]               bank_write_enable;
  logic [7:0][6:0]          bank_write_address;
  logic [7:0][47:0]         bank_write_data;

  /* verilator lint_off UNUSEDSIGNAL */
  logic                     fft_busy;
  /* verilator lint_on UNUSEDSIGNAL */

  fft_engine u_fft (
    .clk         (core_clk),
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

  bank_crossbar #(.LANES(LANES)) u_xbar (
    .clk                (core_clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .fft_rd_en          (fft_rd_en),
    .fft_rd_set         (fft_rd_set),
    .fft_rd_addr        (fft_rd_addr),
    .fft_rd_data        (fft_rd_data),
    .fft_wr_en          (fft_wr_en),
    .fft_wr_set         (fft_wr_set),
    .fft_wr_addr        (fft_wr_addr),
    .fft_wr_data        (fft_wr_data),
    .lane_rd_en         (lane_rd_en),
    .lane_rd_set        (lane_rd_set),
    .lane_rd_addr       (lane_rd_addr),
    .lane_rd_data       (lane_rd_data),
    .lane_wr_en         (lane_wr_en),
    .lane_wr_addr       (lane_wr_addr),
    .lane_wr_data       (lane_wr_data),
    .fr_wr_en           (fr_wr_en),
    .fr_wr_addr         (fr_wr_addr),
    .fr_wr_data         (fr_wr_data),
    .guard_clear        ({guard_clear_b || fft_guard_clear[1], guard_clear_a || fft_guard_clear[0]}),
    .guard_big1         (guard_big1),
    .guard_big2         (guard_big2),
    .bank_read_enable   (bank_read_enable),
    .bank_read_address  (bank_read_address),
    .bank_read_data     (bank_read_data),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data)
  );

  working_set u_wset_a (
    .clk           (core_clk),
    .read_enable   (bank_read_enable[3:0]),
    .read_address  (bank_read_address[3:0]),
    .read_data     (bank_read_data[3:0]),
    .write_enable  (bank_write_enable[3:0]),
    .write_address (bank_write_address[3:0]),
    .write_data    (bank_write_data[3:0])
  );

  working_set u_wset_b (
    .clk           (core_clk),
    .read_enable   (bank_read_enable[7:4]),
    .read_address  (bank_read_address[7:4]),
    .read_data     (bank_read_data[7:4]),
    .write_enable  (bank_write_enable[7:4]),
    .write_address (bank_write_address[7:4]),
    .write_data    (bank_write_data[7:4])
  );

  // ================================================================
  // Lane, weight store and weight output
  // ================================================================

  logic         ws_rd_en;
  logic [9:0]   ws_rd_index;
  logic [127:0] ws_rd_data;
  logic         ws_wr_en;
  logic         ws_wr_all;
  logic [9:0]   ws_wr_index;
  logic [127:0] ws_wr_data;
  logic         wo_issue;
  logic         wo_credit;
  logic         wo_push;
  logic [63:0]  wo_data;
  logic [1:0]   wo_band;
  logic         wo_last;

  // Lane 0's own requests, merged with lane 1's when two lanes are built
  logic         lane0_guard_clear;
  logic         lane0_ws_wr_en;
  logic         lane0_ws_wr_all;
  logic [9:0]   lane0_ws_wr_index;
  logic [127:0] lane0_ws_wr_data;
  logic         lane0_wo_push;
  logic [63:0]  lane0_wo_data;
  logic         lane0_wo_last;

  /* verilator lint_off UNUSEDSIGNAL */
  logic         lane_busy;
  /* verilator lint_on UNUSEDSIGNAL */

  bin_lane #(.PAIRED(LANES == 2), .LANE(1'b0)) u_lane0 (
    .clk           (core_clk),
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
    .guard_clear_b (lane0_guard_clear),
    .lane_rd_en    (lane_rd_en[1:0]),
    .lane_rd_set   (lane_rd_set[1:0]),
    .lane_rd_addr  (lane_rd_addr[1:0]),
    .lane_rd_data  (lane_rd_data[1:0]),
    .lane_wr_en    (lane_wr_en[1:0]),
    .lane_wr_addr  (lane_wr_addr[1:0]),
    .lane_wr_data  (lane_wr_data[1:0]),
    .fb_rd_en      (fb_rd_en),
    .fb_rd_addr    (fb_rd_addr),
    .fb_rd_data    (fb_rd_data),
    .ws_rd_en      (ws_rd_en),
    .ws_rd_index   (ws_rd_index),
    .ws_rd_data    (ws_rd_data),
    .ws_wr_en      (lane0_ws_wr_en),
    .ws_wr_all     (lane0_ws_wr_all),
    .ws_wr_index   (lane0_ws_wr_index),
    .ws_wr_data    (lane0_ws_wr_data),
    .wo_issue      (wo_issue),
    .wo_credit     (wo_credit),
    .wo_push       (lane0_wo_push),
    .wo_data       (lane0_wo_data),
    .wo_band       (wo_band),
    .wo_last       (lane0_wo_last)
  );

  if (LANES == 2) begin : g_lane1
    logic         second_guard_clear;
    logic         second_ws_wr_en;
    logic         second_ws_wr_all;
    logic [9:0]   second_ws_wr_index;
    logic [127:0] second_ws_wr_data;
    logic         second_wo_push;
    logic [63:0]  second_wo_data;
    logic         second_wo_last;
    logic [1:0]   second_wr_en;

    /* verilator lint_off UNUSEDSIGNAL */
    logic         second_busy;
    logic         second_done;
    logic         second_ep_valid;
    logic [31:0]  second_ep_value;
    logic         second_fb_rd_en;
    logic [7:0]   second_fb_rd_addr;
    logic         second_ws_rd_en;
    logic [9:0]   second_ws_rd_index;
    logic         second_wo_issue;
    logic [1:0]   second_wo_band;
    /* verilator lint_on UNUSEDSIGNAL */

    bin_lane #(.PAIRED(1'b1), .LANE(1'b1)) u_lane1 (
      .clk           (core_clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .start         (second_start),
      .pass          (lane_pass),
      .band          (update_band),
      .exp_x         (exp_x),
      .exp_y         (exp_y),
      .exp_e         (exp_e),
      .exp_g         (exp_g),
      .step          (step),
      .smooth        (smooth),
      .floor         (floor),
      .busy          (second_busy),
      .done          (second_done),
      .ep_valid      (second_ep_valid),
      .ep_value      (second_ep_value),
      .guard_clear_b (second_guard_clear),
      .lane_rd_en    (lane_rd_en[3:2]),
      .lane_rd_set   (lane_rd_set[3:2]),
      .lane_rd_addr  (lane_rd_addr[3:2]),
      .lane_rd_data  (lane_rd_data[3:2]),
      .lane_wr_en    (second_wr_en),
      .lane_wr_addr  (lane_wr_addr[3:2]),
      .lane_wr_data  (lane_wr_data[3:2]),
      .fb_rd_en      (second_fb_rd_en),
      .fb_rd_addr    (second_fb_rd_addr),
      .fb_rd_data    (fb_rd_data),
      .ws_rd_en      (second_ws_rd_en),
      .ws_rd_index   (second_ws_rd_index),
      .ws_rd_data    (ws_rd_data),
      .ws_wr_en      (second_ws_wr_en),
      .ws_wr_all     (second_ws_wr_all),
      .ws_wr_index   (second_ws_wr_index),
      .ws_wr_data    (second_ws_wr_data),
      .wo_issue      (second_wo_issue),
      .wo_credit     (wo_credit),
      .wo_push       (second_wo_push),
      .wo_data       (second_wo_data),
      .wo_band       (second_wo_band),
      .wo_last       (second_wo_last)
    );

    // Lane 1 never runs pass 2, the only pass that writes through a lane's
    // second port, so that port is tied off.
    assign lane_wr_en[2] = second_wr_en[0];
    assign lane_wr_en[3] = 1'b0;

    // Lane 0 reads the store for both lanes. A write-back takes the odd bin's
    // half from lane 1 whenever lane 1 writes, and the even half from lane 0,
    // which holds its pass 4 result until lane 1's odd bin is done.
    assign guard_clear_b = lane0_guard_clear || second_guard_clear;
    assign ws_wr_en      = lane0_ws_wr_en || second_ws_wr_en;
    assign ws_wr_all     = lane0_ws_wr_en ? lane0_ws_wr_all : second_ws_wr_all;
    assign ws_wr_index   = lane0_ws_wr_en ? lane0_ws_wr_index : second_ws_wr_index;
    assign ws_wr_data    = {second_ws_wr_en ? second_ws_wr_data[127:64] : lane0_ws_wr_data[127:64],
                            lane0_ws_wr_data[63:0]};
    assign wo_push       = lane0_wo_push || second_wo_push;
    assign wo_data       = second_wo_push ? second_wo_data : lane0_wo_data;
    assign wo_last       = second_wo_push ? second_wo_last : lane0_wo_last;

    // Checks of the lanes' schedule, armed by four cycles of reset
    /* verilator lint_off PROCASSINIT */
    logic [2:0] reset_cycles = 3'd0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge core_clk) begin
      if (rst && reset_cycles != 3'd4) begin
        reset_cycles <= reset_cycles + 3'd1;
      end
    end

    lanes_in_step: assert property (@(posedge core_clk) disable iff (rst || reset_cycles != 3'd4)
      second_busy -> (lane_busy && (second_done == lane_done)));
    one_push: assert property (@(posedge core_clk) disable iff (rst || reset_cycles != 3'd4)
      !(lane0_wo_push && second_wo_push));
    one_write_index: assert property (@(posedge core_clk) disable iff (rst || reset_cycles != 3'd4)
      (lane0_ws_wr_en && second_ws_wr_en) -> (lane0_ws_wr_index == second_ws_wr_index && !lane0_ws_wr_all));
  end else begin : g_one_lane
    assign guard_clear_b = lane0_guard_clear;
    assign ws_wr_en      = lane0_ws_wr_en;
    assign ws_wr_all     = lane0_ws_wr_all;
    assign ws_wr_index   = lane0_ws_wr_index;
    assign ws_wr_data    = lane0_ws_wr_data;
    assign wo_push       = lane0_wo_push;
    assign wo_data       = lane0_wo_data;
    assign wo_last       = lane0_wo_last;
  end

  // The 256x64 derivative holds the same entries in eight banks of one bin a
  // word, behind the same ports.
`ifdef FPE_WEIGHT_256X64
  weight_store_256x64 u_wstore (
`else
  weight_store u_wstore (
`endif
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .read_enable  (ws_rd_en),
    .read_index   (ws_rd_index),
    .read_data    (ws_rd_data),
    .write_enable (ws_wr_en),
    .write_all    (ws_wr_all),
    .write_index  (ws_wr_index),
    .write_data   (ws_wr_data)
  );

  weight_output u_wout (
    .clk         (core_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .issue       (wo_issue),
    .credit      (wo_credit),
    .push        (wo_push),
    .push_data   (wo_data),
    .push_band   (wo_band),
    .push_last   (wo_last),
    .m_wt_tvalid (m_wt_tvalid),
    .m_wt_tready (m_wt_tready),
    .m_wt_tdata  (m_wt_tdata),
    .m_wt_tuser  (m_wt_tuser),
    .m_wt_tlast  (m_wt_tlast)
  );

endmodule

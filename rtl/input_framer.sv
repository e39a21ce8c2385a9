// ------------------------------------------------------------------
// input_framer.sv  Stream framing, window checks and pair bookkeeping
// ------------------------------------------------------------------

module input_framer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ready_clear,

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

  input  logic [3:0]  band_enable,
  input  logic        init_done,
  input  logic        a_busy,
  input  logic        f_busy,
  input  logic        pair_take,
  output logic        pair_ready,
  output logic [1:0]  pair_band,
  output logic        drop_err,

  output logic        fr_wr_en,
  output logic [8:0]  fr_wr_addr,
  output logic [47:0] fr_wr_data,
  output logic        guard_clear_a,

  output logic        fb_wr_en,
  output logic [7:0]  fb_wr_addr,
  output logic [31:0] fb_wr_data
);

  // ----------------------------------------------------------------
  // Input buffers
  // ----------------------------------------------------------------

  logic        fwd_done;
  logic        fb_done;
  logic        fwd_allow;
  logic        fb_allow;
  logic        fwd_valid;
  logic [34:0] fwd_beat;
  logic        fb_valid;
  logic [34:0] fb_beat;

  // A stream's window may be written only while its destination is free
  assign fwd_allow = init_done && !a_busy && !fwd_done;
  assign fb_allow  = init_done && !f_busy && !fb_done;

  stream_skid #(.WIDTH(35)) u_fwd_skid (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .ready_clear (ready_clear),
    .allow       (fwd_allow),
    .in_valid    (s_fwd_tvalid),
    .in_data     ({s_fwd_tlast, s_fwd_tuser, s_fwd_tdata}),
    .in_ready    (s_fwd_tready),
    .out_valid   (fwd_valid),
    .out_data    (fwd_beat)
  );

  stream_skid #(.WIDTH(35)) u_fb_skid (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .ready_clear (ready_clear),
    .allow       (fb_allow),
    .in_valid    (s_fb_tvalid),
    .in_data     ({s_fb_tlast, s_fb_tuser, s_fb_tdata}),
    .in_ready    (s_fb_tready),
    .out_valid   (fb_valid),
    .out_data    (fb_beat)
  );

  // ----------------------------------------------------------------
  // Forward window
  // ----------------------------------------------------------------

  logic        fwd_take;
  logic        fwd_last;
  logic [1:0]  fwd_user;
  logic [31:0] fwd_data;
  logic        fwd_active;
  logic [9:0]  fwd_count;
  logic [1:0]  fwd_band;
  logic        fwd_bad;
  logic        fwd_beat_bad;

  assign fwd_take = fwd_valid && fwd_allow;
  assign fwd_last = fwd_beat[34];
  assign fwd_user = fwd_beat[33:32];
  assign fwd_data = fwd_beat[31:0];

  // Count bit 9 marks a beat past the 512th, which is never written. A
  // long window is caught at its tlast, where the count has stopped at 512.
  assign fwd_beat_bad = (fwd_active && (fwd_user != fwd_band))
                     || (fwd_last && (fwd_count != 10'd511));

  always_ff @(posedge clk) begin
    if (rst) begin
      fwd_active <= 1'b0;
      fwd_count  <= 10'd0;
      fwd_bad    <= 1'b0;
    end else if (fwd_take) begin
      fwd_active <= !fwd_last;
      if (fwd_last) begin
        fwd_count <= 10'd0;
      end else if (!fwd_count[9]) begin
        fwd_count <= fwd_count + 10'd1;
      end
      if (!fwd_active) begin
        fwd_bad <= fwd_beat_bad;
      end else begin
        fwd_bad <= fwd_bad || fwd_beat_bad;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fwd_take && !fwd_active) begin
      fwd_band <= fwd_user;
    end
  end

  // Set A write, I and Q sign-extended to 24 bits
  always_ff @(posedge clk) begin
    if (rst) begin
      fr_wr_en      <= 1'b0;
      guard_clear_a <= 1'b0;
    end else begin
      fr_wr_en      <= fwd_take && !fwd_count[9];
      guard_clear_a <= fwd_take && !fwd_active;
    end
  end

  logic fwd_clk;

  clock_gate u_fwd_gate (
    .clk         (clk),
    .enable      (fwd_take),
    .test_enable (scan_en),
    .gated_clk   (fwd_clk)
  );

  always_ff @(posedge fwd_clk) begin
    fr_wr_addr <= fwd_count[8:0];
    fr_wr_data <= {{8{fwd_data[31]}}, fwd_data[31:16], {8{fwd_data[15]}}, fwd_data[15:0]};
  end

  // ----------------------------------------------------------------
  // Feedback block
  // ----------------------------------------------------------------

  logic        fb_take;
  logic        fb_last;
  logic [1:0]  fb_user;
  logic        fb_active;
  logic [8:0]  fb_count;
  logic [1:0]  fb_band;
  logic        fb_bad;
  logic        fb_beat_bad;

  assign fb_take = fb_valid && fb_allow;
  assign fb_last = fb_beat[34];
  assign fb_user = fb_beat[33:32];

  assign fb_beat_bad = (fb_active && (fb_user != fb_band))
                    || (fb_last && (fb_count != 9'd255));

  always_ff @(posedge clk) begin
    if (rst) begin
      fb_active <= 1'b0;
      fb_count  <= 9'd0;
      fb_bad    <= 1'b0;
    end else if (fb_take) begin
      fb_active <= !fb_last;
      if (fb_last) begin
        fb_count <= 9'd0;
      end else if (!fb_count[8]) begin
        fb_count <= fb_count + 9'd1;
      end
      if (!fb_active) begin
        fb_bad <= fb_beat_bad;
      end else begin
        fb_bad <= fb_bad || fb_beat_bad;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fb_take && !fb_active) begin
      fb_band <= fb_user;
    end
  end

  // Bank F write, samples as on the stream
  always_ff @(posedge clk) begin
    if (rst) begin
      fb_wr_en <= 1'b0;
    end else begin
      fb_wr_en <= fb_take && !fb_count[8];
    end
  end

  logic fb_clk;

  clock_gate u_fb_gate (
    .clk         (clk),
    .enable      (fb_take),
    .test_enable (scan_en),
    .gated_clk   (fb_clk)
  );

  always_ff @(posedge fb_clk) begin
    fb_wr_addr <= fb_count[7:0];
    fb_wr_data <= fb_beat[31:0];
  end

  // ----------------------------------------------------------------
  // Pairing
  // ----------------------------------------------------------------

  // Band enables of the pair, sampled at its first beat on either stream
  logic       pair_started;
  logic [3:0] pair_enable;
  logic       first_beat;

  assign first_beat = !pair_started
                   && ((fwd_take && !fwd_active) || (fb_take && !fb_active));

  always_ff @(posedge clk) begin
    if (first_beat) begin
      pair_enable <= band_enable;
    end
  end

  // Pair verdict once both windows have ended
  logic both_done;
  logic pair_good;
  logic pair_drop;
  logic pair_clear;

  assign both_done  = fwd_done && fb_done && !pair_ready;
  assign pair_good  = !fwd_bad && !fb_bad && (fwd_band == fb_band);
  assign pair_drop  = both_done && !(pair_good && pair_enable[fwd_band]);
  assign pair_clear = pair_drop || pair_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      fwd_done     <= 1'b0;
      fb_done      <= 1'b0;
      pair_started <= 1'b0;
      pair_ready   <= 1'b0;
      drop_err     <= 1'b0;
    end else begin
      if (pair_clear) begin
        fwd_done <= 1'b0;
      end else if (fwd_take && fwd_last) begin
        fwd_done <= 1'b1;
      end
      if (pair_clear) begin
        fb_done <= 1'b0;
      end else if (fb_take && fb_last) begin
        fb_done <= 1'b1;
      end
      if (pair_clear) begin
        pair_started <= 1'b0;
      end else if (first_beat) begin
        pair_started <= 1'b1;
      end
      if (pair_take) begin
        pair_ready <= 1'b0;
      end else if (both_done && pair_good && pair_enable[fwd_band]) begin
        pair_ready <= 1'b1;
      end
      drop_err <= pair_drop && !pair_good;
    end
  end

  assign pair_band = fwd_band;

  // Armed by four cycles of reset; feeds only the assertion below.
  /* verilator lint_off PROCASSINIT */
  logic [2:0] reset_cycles = 3'd0;
  /* verilator lint_on PROCASSINIT */
  logic       checks_armed;

  always_ff @(posedge clk) begin
    if (rst && reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  assign checks_armed = (reset_cycles == 3'd4);

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(pair_take && !pair_ready));
    end
  end

endmodule

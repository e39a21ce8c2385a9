// ------------------------------------------------------------------
// framer_tb.sv  Unit testbench of the input framer and bank F
// ------------------------------------------------------------------

`timescale 1ns/1ps

module framer_tb;

  localparam int MAX_PAIRS = 4096;

  // ----------------------------------------------------------------
  // Clock, reset and settings
  // ----------------------------------------------------------------

  logic clk = 1'b0;
  logic core_rst_n = 1'b0;

  always #0.4165 clk = !clk;

  int unsigned seed = 1;
  int          pairs_wanted = 40;
  int          resets_wanted = 0;
  int          gap_percent = 20;
  int          errors = 0;
  longint      cycle = 0;
  bit          armed = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("FAIL at cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // ----------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------

  logic        ready_clear;
  logic        rst;
  logic        s_fwd_tvalid = 1'b0;
  logic        s_fwd_tready;
  logic [31:0] s_fwd_tdata = '0;
  logic [1:0]  s_fwd_tuser = '0;
  logic        s_fwd_tlast = 1'b0;
  logic        s_fb_tvalid = 1'b0;
  logic        s_fb_tready;
  logic [31:0] s_fb_tdata = '0;
  logic [1:0]  s_fb_tuser = '0;
  logic        s_fb_tlast = 1'b0;
  logic [3:0]  band_enable = 4'hF;
  logic        init_done = 1'b0;
  logic        a_busy = 1'b0;
  logic        f_busy = 1'b0;
  logic        pair_take = 1'b0;
  logic        pair_ready;
  logic [1:0]  pair_band;
  logic        drop_err;
  logic        fr_wr_en;
  logic [8:0]  fr_wr_addr;
  logic [47:0] fr_wr_data;
  logic        guard_clear_a;
  logic        fb_wr_en;
  logic [7:0]  fb_wr_addr;
  logic [31:0] fb_wr_data;
  logic        fb_rd_en = 1'b0;
  logic [7:0]  fb_rd_addr = '0;
  logic [31:0] fb_rd_data;

  reset_sync u_rst (
    .clk         (clk),
    .reset_n     (core_rst_n),
    .scan_mode   (1'b0),
    .ready_clear (ready_clear),
    .rst         (rst)
  );

  input_framer u_framer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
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
    .clk        (clk),
    .fb_wr_en   (fb_wr_en),
    .fb_wr_addr (fb_wr_addr),
    .fb_wr_data (fb_wr_data),
    .fb_rd_en   (fb_rd_en),
    .fb_rd_addr (fb_rd_addr),
    .fb_rd_data (fb_rd_data)
  );

  // ----------------------------------------------------------------
  // Pair list
  // ----------------------------------------------------------------

  // Window kinds: 0 good, 1 early tlast, 2 late tlast, 3 tuser change
  int   fwd_kind [MAX_PAIRS];
  int   fwd_length [MAX_PAIRS];
  int   fwd_change [MAX_PAIRS];
  int   fwd_band [MAX_PAIRS];
  int   fb_kind [MAX_PAIRS];
  int   fb_length [MAX_PAIRS];
  int   fb_change [MAX_PAIRS];
  int   fb_band [MAX_PAIRS];
  bit   pair_bad [MAX_PAIRS];
  bit   enable_seen [MAX_PAIRS];
  logic [3:0] enable_of [MAX_PAIRS];

  int   base = 0;
  int   generated = 0;

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  task automatic make_window(input int full, output int kind, output int length, output int change);
    int roll;
    roll = random_range(0, 99);
    kind = (roll < 70) ? 0 : (roll < 80) ? 1 : (roll < 90) ? 2 : 3;
    length = full;
    change = -1;
    if (kind == 1) begin
      length = random_range(1, full - 1);
    end
    // Three times the length would end on the right count if the count wrapped
    if (kind == 2) begin
      length = (random_range(0, 1) == 0) ? random_range(full + 1, full + 4) : 3 * full;
    end
    if (kind == 3) begin
      change = random_range(1, full - 1);
    end
  endtask

  task automatic make_pair(input int index);
    make_window(512, fwd_kind[index], fwd_length[index], fwd_change[index]);
    make_window(256, fb_kind[index], fb_length[index], fb_change[index]);
    fwd_band[index] = random_range(0, 3);
    fb_band[index] = (random_range(0, 99) < 8) ? ((fwd_band[index] + 1) % 4) : fwd_band[index];
    pair_bad[index] = (fwd_kind[index] != 0) || (fb_kind[index] != 0) || (fwd_band[index] != fb_band[index]);
    enable_seen[index] = 1'b0;
  endtask

  function automatic logic [31:0] beat_value(input int stream, input int index, input int beat);
    logic [31:0] value;
    value = 32'(index) * 32'h9E37_79B9 ^ 32'(beat) * 32'h85EB_CA6B ^ 32'(stream) * 32'hC2B2_AE35 ^ 32'(seed);
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    return value ^ (value >> 12);
  endfunction

  function automatic logic [1:0] beat_user(input int band, input int change, input int beat);
    if ((change >= 0) && (beat >= change)) begin
      return 2'(band + 1);
    end
    return 2'(band);
  endfunction

  // ----------------------------------------------------------------
  // Stream senders, reset with core_rst_n after a random delay
  // ----------------------------------------------------------------

  logic sender_reset = 1'b1;
  int   fwd_pair = 0;
  int   fwd_beat = 0;
  int   fb_pair = 0;
  int   fb_beat = 0;
  int   stop_pairs = 0;

  always @(posedge clk) begin
    if (sender_reset) begin
      s_fwd_tvalid <= 1'b0;
    end else begin
      if (s_fwd_tvalid && s_fwd_tready) begin
        if (fwd_beat + 1 == fwd_length[fwd_pair]) begin
          fwd_pair = fwd_pair + 1;
          fwd_beat = 0;
        end else begin
          fwd_beat = fwd_beat + 1;
        end
      end
      if (!s_fwd_tvalid || s_fwd_tready) begin
        if ((fwd_pair < stop_pairs) && (random_range(0, 99) >= gap_percent)) begin
          s_fwd_tvalid <= 1'b1;
          s_fwd_tdata  <= beat_value(0, fwd_pair, fwd_beat);
          s_fwd_tuser  <= beat_user(fwd_band[fwd_pair], fwd_change[fwd_pair], fwd_beat);
          s_fwd_tlast  <= (fwd_beat + 1 == fwd_length[fwd_pair]);
        end else begin
          s_fwd_tvalid <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (sender_reset) begin
      s_fb_tvalid <= 1'b0;
    end else begin
      if (s_fb_tvalid && s_fb_tready) begin
        if (fb_beat + 1 == fb_length[fb_pair]) begin
          fb_pair = fb_pair + 1;
          fb_beat = 0;
        end else begin
          fb_beat = fb_beat + 1;
        end
      end
      if (!s_fb_tvalid || s_fb_tready) begin
        if ((fb_pair < stop_pairs) && (random_range(0, 99) >= gap_percent)) begin
          s_fb_tvalid <= 1'b1;
          s_fb_tdata  <= beat_value(1, fb_pair, fb_beat);
          s_fb_tuser  <= beat_user(fb_band[fb_pair], fb_change[fb_pair], fb_beat);
          s_fb_tlast  <= (fb_beat + 1 == fb_length[fb_pair]);
        end else begin
          s_fb_tvalid <= 1'b0;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Sequencer model
  // ----------------------------------------------------------------

  int init_wait = 0;
  int take_wait = -1;
  int a_wait = 0;
  int f_wait = 0;
  int read_index = -1;

  always @(posedge clk) begin
    pair_take <= 1'b0;
    fb_rd_en  <= 1'b0;
    if (rst) begin
      init_done  <= 1'b0;
      init_wait  <= random_range(3, 40);
      a_busy     <= 1'b0;
      f_busy     <= 1'b0;
      take_wait  <= -1;
      read_index <= -1;
    end else begin
      if (init_wait > 0) begin
        init_wait <= init_wait - 1;
      end else begin
        init_done <= 1'b1;
      end
      if (pair_ready && !pair_take && (take_wait < 0)) begin
        take_wait <= random_range(0, 12);
      end
      if (take_wait == 0) begin
        pair_take <= 1'b1;
        take_wait <= -1;
      end else if (take_wait > 0) begin
        take_wait <= take_wait - 1;
      end

      // Busy levels rise in the cycle after the take
      if (pair_take) begin
        a_busy     <= 1'b1;
        f_busy     <= 1'b1;
        f_wait     <= random_range(260, 400);
        a_wait     <= random_range(0, 300);
        read_index <= 0;
      end
      if (f_busy) begin
        if (f_wait > 0) begin
          f_wait <= f_wait - 1;
        end else begin
          f_busy <= 1'b0;
        end
      end
      if (a_busy && !f_busy) begin
        if (a_wait > 0) begin
          a_wait <= a_wait - 1;
        end else begin
          a_busy <= 1'b0;
        end
      end
      if ((read_index >= 0) && (read_index < 256)) begin
        fb_rd_en   <= 1'b1;
        fb_rd_addr <= 8'(read_index);
        read_index <= read_index + 1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  logic [47:0] set_a [512];
  int          expect_fwd [$];
  int          expect_fb [$];
  int          fwd_accept_pair = 0;
  int          fwd_accept_beat = 0;
  int          fb_accept_pair = 0;
  int          fb_accept_beat = 0;
  logic [3:0]  enable_before = 4'hF;
  int          outcome = 0;
  int          taken_pair = -1;
  int          ready_count = 0;
  int          drop_count = 0;
  int          silent_count = 0;
  int          beats_accepted = 0;
  int          fwd_run = 0;
  int          fwd_run_longest = 0;
  logic        fb_rd_en_d = 1'b0;
  logic        init_done_d = 1'b0;
  logic        pair_ready_d = 1'b0;
  logic [7:0]  fb_rd_addr_d = '0;

  function automatic logic [47:0] widen(input logic [31:0] value);
    return {{8{value[31]}}, value[31:16], {8{value[15]}}, value[15:0]};
  endfunction

  // Next resolved pair that is not dropped silently
  task automatic next_outcome(output int index, output bit ready_expected);
    ready_expected = 1'b0;
    index = -1;
    while (outcome < generated) begin
      if (pair_bad[outcome]) begin
        index = outcome;
        return;
      end
      if (!enable_seen[outcome]) begin
        index = outcome;
        return;
      end
      if (enable_of[outcome][fwd_band[outcome]]) begin
        index = outcome;
        ready_expected = 1'b1;
        return;
      end
      silent_count++;
      outcome++;
    end
  endtask

  always @(posedge clk) begin
    int index;
    bit ready_expected;
    enable_before <= band_enable;
    fb_rd_en_d    <= fb_rd_en;
    init_done_d   <= init_done;
    pair_ready_d  <= pair_ready;
    fb_rd_addr_d  <= fb_rd_addr;

    // No beat accepted while the logic is in reset or before init
    if (armed && rst && (s_fwd_tready || s_fb_tready)) begin
      fail("tready high while the logic is in reset");
    end
    if (armed && !init_done && !init_done_d && (s_fwd_tready || s_fb_tready)) begin
      fail("tready high before init_done");
    end
    if (fr_wr_en && a_busy) begin
      fail("set A written while busy");
    end
    if (fb_wr_en && f_busy) begin
      fail("bank F written while busy");
    end

    if (armed && $isunknown({s_fwd_tready, s_fb_tready, pair_ready, drop_err, fr_wr_en, fb_wr_en,
                             guard_clear_a})) begin
      fail("control output unknown");
    end

    // Outputs are judged from the edge after the first reset edge
    if (rst) begin
      armed = 1'b1;
    end

    if (rst) begin
      expect_fwd.delete();
      expect_fb.delete();
      fwd_accept_beat = 0;
      fb_accept_beat = 0;
    end else if (armed) begin
      // Accepted beats and the writes they must cause, in order
      if (s_fwd_tvalid && s_fwd_tready) begin
        fwd_run++;
        fwd_run_longest = (fwd_run > fwd_run_longest) ? fwd_run : fwd_run_longest;
      end else begin
        fwd_run = 0;
      end
      if (s_fwd_tvalid && s_fwd_tready) begin
        beats_accepted++;
        if (fwd_accept_beat < 512) begin
          expect_fwd.push_back((fwd_accept_pair << 16) | fwd_accept_beat);
        end
        if (s_fwd_tlast) begin
          fwd_accept_pair++;
          fwd_accept_beat = 0;
        end else begin
          fwd_accept_beat++;
        end
      end
      if (s_fb_tvalid && s_fb_tready) begin
        beats_accepted++;
        if (fb_accept_beat < 256) begin
          expect_fb.push_back((fb_accept_pair << 16) | fb_accept_beat);
        end
        if (s_fb_tlast) begin
          fb_accept_pair++;
          fb_accept_beat = 0;
        end else begin
          fb_accept_beat++;
        end
      end

      if (fr_wr_en) begin
        if (expect_fwd.size() == 0) begin
          fail("set A write without an accepted beat");
        end else begin
          index = expect_fwd.pop_front();
          if ((fr_wr_addr != 9'(index & 32'hFFFF))
              || (fr_wr_data != widen(beat_value(0, index >> 16, index & 32'hFFFF)))) begin
            fail($sformatf("set A write %0d/%0d wrong", index >> 16, index & 32'hFFFF));
          end
          if (guard_clear_a != ((index & 32'hFFFF) == 0)) begin
            fail("guard_clear_a not at the first write of the window");
          end
          if ((index & 32'hFFFF) == 0) begin
            if (!enable_seen[index >> 16]) begin
              enable_seen[index >> 16] = 1'b1;
              enable_of[index >> 16] = enable_before;
            end
          end
        end
        set_a[fr_wr_addr] = fr_wr_data;
      end else if (guard_clear_a) begin
        fail("guard_clear_a without a write");
      end
      if (fb_wr_en) begin
        if (expect_fb.size() == 0) begin
          fail("bank F write without an accepted beat");
        end else begin
          index = expect_fb.pop_front();
          if ((fb_wr_addr != 8'(index & 32'hFFFF))
              || (fb_wr_data != beat_value(1, index >> 16, index & 32'hFFFF))) begin
            fail($sformatf("bank F write %0d/%0d wrong", index >> 16, index & 32'hFFFF));
          end
          if ((index & 32'hFFFF) == 0) begin
            if (!enable_seen[index >> 16]) begin
              enable_seen[index >> 16] = 1'b1;
              enable_of[index >> 16] = enable_before;
            end
          end
        end
      end

      // Pair outcomes in order
      if (drop_err || (pair_ready && !pair_ready_d)) begin
        next_outcome(index, ready_expected);
        if (index < 0) begin
          fail("pair outcome with no pair left");
        end else if (drop_err && !pair_bad[index]) begin
          fail($sformatf("pair %0d dropped with error, expected good", index));
        end else if (!drop_err && !ready_expected) begin
          fail($sformatf("pair %0d ready, expected dropped", index));
        end else if (!drop_err && (pair_band != 2'(fwd_band[index]))) begin
          fail($sformatf("pair %0d band %0d, expected %0d", index, pair_band, fwd_band[index]));
        end else begin
          if (drop_err) begin
            drop_count++;
          end else begin
            ready_count++;
            taken_pair = index;
            for (int n = 0; n < 512; n++) begin
              if (set_a[n] !== widen(beat_value(0, index, n))) begin
                fail($sformatf("set A word %0d of pair %0d wrong at ready", n, index));
                break;
              end
            end
          end
          outcome++;
        end
      end

      // Bank F read back during the update
      if (fb_rd_en_d && (taken_pair >= 0)) begin
        if (fb_rd_data !== beat_value(1, taken_pair, int'(fb_rd_addr_d))) begin
          fail($sformatf("bank F word %0d of pair %0d wrong", fb_rd_addr_d, taken_pair));
        end
      end
    end
  end

  // Band enables change every few hundred cycles, mostly all on
  always @(posedge clk) begin
    if (random_range(0, 199) == 0) begin
      band_enable <= (random_range(0, 1) == 0) ? 4'hF : 4'(random_range(0, 15));
    end
  end

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  task automatic start_epoch(input int count);
    base = (fwd_pair > fb_pair) ? fwd_pair : fb_pair;
    base = (base > generated) ? base : generated;
    for (int index = generated; index < base + count; index++) begin
      make_pair(index);
    end
    generated = base + count;
    fwd_pair = base;
    fwd_beat = 0;
    fb_pair = base;
    fb_beat = 0;
    fwd_accept_pair = base;
    fb_accept_pair = base;
    outcome = base;
    stop_pairs = base + count;
  endtask

  initial begin
    int wait_cycles;
    int quiet;
    int last_index;
    bit last_ready;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pairs=%d", pairs_wanted));
    void'($value$plusargs("resets=%d", resets_wanted));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($urandom(seed));

    repeat (6) @(posedge clk);
    #0.1;
    core_rst_n = 1'b1;

    // Resets in mid-traffic, each followed by a restart at a pair
    for (int round = 0; round < resets_wanted; round++) begin
      start_epoch(3);
      repeat (4) @(posedge clk);
      #0.1;
      sender_reset = 1'b0;
      wait_cycles = random_range(20, 2500);
      repeat (wait_cycles) @(posedge clk);
      #0.1;
      core_rst_n = 1'b0;
      repeat (random_range(0, 6)) @(posedge clk);
      #0.1;
      sender_reset = 1'b1;
      repeat (random_range(4, 12)) @(posedge clk);
      #0.1;
      core_rst_n = 1'b1;
      repeat (random_range(0, 8)) @(posedge clk);
    end

    // Traffic to the end
    start_epoch(pairs_wanted);
    @(posedge clk);
    #0.1;
    sender_reset = 1'b0;
    wait_cycles = 0;
    quiet = 0;
    while ((quiet < 100) && (wait_cycles < 4000000)) begin
      @(posedge clk);
      wait_cycles++;
      if ((fwd_pair == stop_pairs) && (fb_pair == stop_pairs) && !pair_ready && !pair_take
          && !a_busy && !f_busy && (take_wait < 0)) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    next_outcome(last_index, last_ready);
    if (outcome < generated) begin
      fail($sformatf("pair %0d of %0d never resolved", outcome, generated));
    end
    repeat (20) @(posedge clk);
    if (expect_fwd.size() != 0 || expect_fb.size() != 0) begin
      fail("accepted beats never written");
    end
    $display("FIGURE beats_accepted %0d", beats_accepted);
    $display("FIGURE longest_forward_burst %0d", fwd_run_longest);
    $display("FIGURE pairs ready %0d dropped %0d silent %0d cycles %0d", ready_count, drop_count,
             silent_count, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

// ------------------------------------------------------------------
// lane_pair_tb.sv  Unit testbench of two paired bin lanes
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module lane_pair_tb;

  localparam int STEPS = 18;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = !clk;

  // ================================================================
  // Design
  // ================================================================

  logic               start;
  logic [1:0]         lane_start;
  logic [2:0]         pass;
  logic [1:0]         band;
  logic signed [7:0]  exp_x;
  logic signed [7:0]  exp_y;
  logic signed [7:0]  exp_e;
  logic signed [7:0]  exp_g;
  logic [7:0]         step;
  logic [2:0]         smooth;
  logic [15:0]        floor;

  logic [1:0]              busy;
  logic [1:0]              done;
  logic [1:0]              ep_valid;
  logic [1:0][31:0]        ep_value;
  logic [1:0]              guard_clear;
  logic [1:0][1:0]         lane_rd_en;
  logic [1:0][1:0]         lane_rd_set;
  logic [1:0][1:0][8:0]    lane_rd_addr;
  logic [1:0][1:0][47:0]   lane_rd_data;
  logic [1:0][1:0]         lane_wr_en;
  logic [1:0][1:0][8:0]    lane_wr_addr;
  logic [1:0][1:0][47:0]   lane_wr_data;
  logic [1:0]              lane_fb_rd_en;
  logic [1:0][7:0]         lane_fb_rd_addr;
  logic [31:0]             fb_rd_data;
  logic [1:0]              lane_ws_rd_en;
  logic [1:0][9:0]         lane_ws_rd_index;
  logic [1:0]              lane_ws_wr_en;
  logic [1:0]              lane_ws_wr_all;
  logic [1:0][9:0]         lane_ws_wr_index;
  logic [1:0][127:0]       lane_ws_wr_data;
  logic [1:0]              lane_wo_issue;
  logic [1:0]              lane_wo_push;
  logic [1:0][63:0]        lane_wo_data;
  logic [1:0][1:0]         lane_wo_band;
  logic [1:0]              lane_wo_last;

  logic               ws_rd_en;
  logic [9:0]         ws_rd_index;
  logic [127:0]       ws_rd_data;
  logic               ws_wr_en;
  logic               ws_wr_all;
  logic [9:0]         ws_wr_index;
  logic [127:0]       ws_wr_data;
  logic               wo_issue;
  logic               wo_credit;
  logic               wo_push;
  logic [63:0]        wo_data;
  logic [1:0]         wo_band;
  logic               wo_last;
  logic               guard_clear_b;
  logic               fb_rd_en;
  logic [7:0]         fb_rd_addr;
  logic               m_wt_tvalid;
  logic               m_wt_tready;
  logic [63:0]        m_wt_tdata;
  logic [1:0]         m_wt_tuser;
  logic               m_wt_tlast;

  // Lane 1 joins lane 0 in passes 1, 3 and 4 only.
  assign lane_start[0] = start;
  assign lane_start[1] = start && (pass == 3'd1 || pass == 3'd3 || pass == 3'd4);

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    bin_lane #(
      .PAIRED (1'b1),
      .LANE   (1'(lane))
    ) u_lane (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (1'b0),
      .start         (lane_start[lane]),
      .pass          (pass),
      .band          (band),
      .exp_x         (exp_x),
      .exp_y         (exp_y),
      .exp_e         (exp_e),
      .exp_g         (exp_g),
      .step          (step),
      .smooth        (smooth),
      .floor         (floor),
      .busy          (busy[lane]),
      .done          (done[lane]),
      .ep_valid      (ep_valid[lane]),
      .ep_value      (ep_value[lane]),
      .guard_clear_b (guard_clear[lane]),
      .lane_rd_en    (lane_rd_en[lane]),
      .lane_rd_set   (lane_rd_set[lane]),
      .lane_rd_addr  (lane_rd_addr[lane]),
      .lane_rd_data  (lane_rd_data[lane]),
      .lane_wr_en    (lane_wr_en[lane]),
      .lane_wr_addr  (lane_wr_addr[lane]),
      .lane_wr_data  (lane_wr_data[lane]),
      .fb_rd_en      (lane_fb_rd_en[lane]),
      .fb_rd_addr    (lane_fb_rd_addr[lane]),
      .fb_rd_data    (fb_rd_data),
      .ws_rd_en      (lane_ws_rd_en[lane]),
      .ws_rd_index   (lane_ws_rd_index[lane]),
      .ws_rd_data    (ws_rd_data),
      .ws_wr_en      (lane_ws_wr_en[lane]),
      .ws_wr_all     (lane_ws_wr_all[lane]),
      .ws_wr_index   (lane_ws_wr_index[lane]),
      .ws_wr_data    (lane_ws_wr_data[lane]),
      .wo_issue      (lane_wo_issue[lane]),
      .wo_credit     (wo_credit),
      .wo_push       (lane_wo_push[lane]),
      .wo_data       (lane_wo_data[lane]),
      .wo_band       (lane_wo_band[lane]),
      .wo_last       (lane_wo_last[lane])
    );
  end

  // ================================================================
  // Merge of the two lanes
  // ================================================================

  assign ws_rd_en      = lane_ws_rd_en[0];
  assign ws_rd_index   = lane_ws_rd_index[0];
  assign ws_wr_en      = lane_ws_wr_en[0] || lane_ws_wr_en[1];
  assign ws_wr_all     = lane_ws_wr_en[0] ? lane_ws_wr_all[0] : lane_ws_wr_all[1];
  assign ws_wr_index   = lane_ws_wr_en[0] ? lane_ws_wr_index[0] : lane_ws_wr_index[1];
  assign ws_wr_data    = {lane_ws_wr_en[1] ? lane_ws_wr_data[1][127:64] : lane_ws_wr_data[0][127:64],
                          lane_ws_wr_data[0][63:0]};
  assign wo_issue      = lane_wo_issue[0];
  assign wo_push       = lane_wo_push[0] || lane_wo_push[1];
  assign wo_data       = lane_wo_push[1] ? lane_wo_data[1] : lane_wo_data[0];
  assign wo_band       = lane_wo_push[1] ? lane_wo_band[1] : lane_wo_band[0];
  assign wo_last       = lane_wo_push[1] ? lane_wo_last[1] : lane_wo_last[0];
  assign guard_clear_b = guard_clear[0] || guard_clear[1];
  assign fb_rd_en      = lane_fb_rd_en[0];
  assign fb_rd_addr    = lane_fb_rd_addr[0];

  weight_store u_wstore (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .read_enable  (ws_rd_en),
    .read_index   (ws_rd_index),
    .read_data    (ws_rd_data),
    .write_enable (ws_wr_en),
    .write_all    (ws_wr_all),
    .write_index  (ws_wr_index),
    .write_data   (ws_wr_data)
  );

  weight_output u_wout (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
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

  // ================================================================
  // Working sets and feedback bank
  // ================================================================

  logic [47:0] set_a [512];
  logic [47:0] set_b [512];
  logic [31:0] feedback [256];
  logic [1:0][1:0][47:0] read_stage;
  logic [1:0][1:0]       write_pending;
  logic [1:0][1:0][8:0]  write_address;
  logic [1:0][1:0][47:0] write_value;

  function automatic logic [1:0] bank_of(input logic [8:0] a);
    bank_of = {a[1] ^ a[3] ^ a[5] ^ a[7], a[0] ^ a[2] ^ a[4] ^ a[6] ^ a[8]};
  endfunction

  // Reads land two cycles after the request, writes one cycle after it.
  // The top level ties the write enable of lane 1's second port to zero.
  always @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int p = 0; p < 2; p++) begin
        if (lane_rd_en[l][p]) begin
          read_stage[l][p] <= lane_rd_set[l][p] ? set_b[lane_rd_addr[l][p]] : set_a[lane_rd_addr[l][p]];
        end
        lane_rd_data[l][p]  <= read_stage[l][p];
        write_pending[l][p] <= lane_wr_en[l][p] && !(l == 1 && p == 1);
        write_address[l][p] <= lane_wr_addr[l][p];
        write_value[l][p]   <= lane_wr_data[l][p];
        if (write_pending[l][p]) begin
          set_b[write_address[l][p]] <= write_value[l][p];
        end
      end
    end
    if (fb_rd_en) begin
      fb_rd_data <= feedback[fb_rd_addr];
    end
  end

  // ================================================================
  // Vectors
  // ================================================================

  string        folder;
  logic [71:0]  steps [STEPS];
  logic [47:0]  expected_b [512];
  logic [63:0]  expected_beats [512];
  logic [31:0]  expected_energy [1];
  logic [127:0] expected_store [1024];
  int           errors;
  int           ready_mode;
  int           beats;
  int           guard_pulses;
  int           energy_pulses;
  int           step_index;
  int           cycles;
  int           cycle;
  int           set_a_reads;
  int           set_a_cycles;
  int           first_set_a;
  int           last_set_a;
  int           store_writes;
  int           write_count [512];
  int           pair_read_cycle [1024];
  logic         tracking;

  task automatic fail(input string text);
    if (errors < 20) begin
      $display("step %0d: %s", step_index, text);
    end
    errors++;
  endtask

  // ================================================================
  // Weight stream sink
  // ================================================================

  always @(posedge clk) begin
    case (ready_mode)
      0: m_wt_tready <= 1'b1;
      1: m_wt_tready <= ($urandom % 2) == 0;
      2: m_wt_tready <= ($urandom % 64) < 8;
      default: m_wt_tready <= ($urandom % 8) != 0;
    endcase
  end

  always @(posedge clk) begin
    if (!rst && m_wt_tvalid && m_wt_tready) begin
      if (!tracking || beats >= 512) begin
        fail("unexpected weight beat");
      end else if (m_wt_tdata !== expected_beats[beats] || m_wt_tuser !== band || m_wt_tlast !== (beats == 511)) begin
        fail($sformatf("beat %0d got %h/%0d/%0d expected %h", beats, m_wt_tdata, m_wt_tuser, m_wt_tlast,
                       expected_beats[beats]));
      end
      beats <= beats + 1;
    end
  end

  // ================================================================
  // Cycle checks
  // ================================================================

  logic paired_pass;

  assign paired_pass = pass == 3'd1 || pass == 3'd3 || pass == 3'd4;

  always @(posedge clk) begin
    if (!rst) begin
      cycle <= cycle + 1;
    end
    if (tracking) begin
      if (busy) begin
        cycles <= cycles + 1;
      end

      // Lane roles
      if (paired_pass && (busy[0] !== busy[1] || done[0] !== done[1])) begin
        fail($sformatf("cycle %0d: lanes busy %b done %b, expected together", cycle, busy, done));
      end
      if (!paired_pass && (busy[1] || lane_rd_en[1] != 2'b00 || lane_wr_en[1] != 2'b00 || lane_ws_wr_en[1]
                           || lane_wo_push[1] || guard_clear[1])) begin
        fail($sformatf("cycle %0d: lane 1 active in pass %0d", cycle, pass));
      end
      if (lane_wr_en[1][1]) begin
        fail($sformatf("cycle %0d: write on lane 1's second port, whose enable the top ties off", cycle));
      end
      if (ep_valid[1]) begin
        fail($sformatf("cycle %0d: error power from lane 1", cycle));
      end
      if (lane_wo_push[0] && lane_wo_push[1]) begin
        fail($sformatf("cycle %0d: both lanes push a weight", cycle));
      end
      if (lane_ws_wr_en[0] && lane_ws_wr_en[1] && lane_ws_wr_index[0] !== lane_ws_wr_index[1]) begin
        fail($sformatf("cycle %0d: store writes of both lanes at %h and %h", cycle, lane_ws_wr_index[0],
                       lane_ws_wr_index[1]));
      end

      // Working-set requests: one read and one write a bank, and no read of
      // a word in the cycle after its write request, when the bank stores it.
      for (int i = 0; i < 4; i++) begin
        for (int j = i + 1; j < 4; j++) begin
          if (lane_rd_en[i/2][i%2] && lane_rd_en[j/2][j%2] && lane_rd_set[i/2][i%2] == lane_rd_set[j/2][j%2]
              && bank_of(lane_rd_addr[i/2][i%2]) == bank_of(lane_rd_addr[j/2][j%2])) begin
            fail($sformatf("cycle %0d: reads of ports %0d and %0d meet on a bank", cycle, i, j));
          end
          if (lane_wr_en[i/2][i%2] && lane_wr_en[j/2][j%2]
              && bank_of(lane_wr_addr[i/2][i%2]) == bank_of(lane_wr_addr[j/2][j%2])) begin
            fail($sformatf("cycle %0d: writes of ports %0d and %0d meet on a bank", cycle, i, j));
          end
        end
        if (lane_rd_en[i/2][i%2] && lane_rd_set[i/2][i%2]) begin
          for (int j = 0; j < 4; j++) begin
            if (write_pending[j/2][j%2] && write_address[j/2][j%2] == lane_rd_addr[i/2][i%2]) begin
              fail($sformatf("cycle %0d: read of B[%0d] as its write lands", cycle, lane_rd_addr[i/2][i%2]));
            end
          end
        end
      end

      // Issue: X is read from set A once for each bin
      if ((lane_rd_en[0][0] && !lane_rd_set[0][0]) || (lane_rd_en[1][0] && !lane_rd_set[1][0])) begin
        set_a_cycles <= set_a_cycles + 1;
        if (first_set_a < 0) begin
          first_set_a <= cycle;
        end
        last_set_a <= cycle;
      end
      for (int l = 0; l < 2; l++) begin
        for (int p = 0; p < 2; p++) begin
          if (lane_rd_en[l][p] && !lane_rd_set[l][p]) begin
            set_a_reads++;
          end
          if (write_pending[l][p]) begin
            write_count[write_address[l][p]]++;
          end
        end
      end

      // Store schedule: a pass 3 pair is written back 9 cycles after its read
      if (ws_rd_en) begin
        pair_read_cycle[ws_rd_index] = cycle;
      end
      if (ws_wr_en && !ws_wr_all) begin
        store_writes <= store_writes + 1;
        if (pass == 3'd3 && cycle - pair_read_cycle[ws_wr_index] != 9) begin
          fail($sformatf("cycle %0d: pair %h written back %0d cycles after its read", cycle, ws_wr_index,
                         cycle - pair_read_cycle[ws_wr_index]));
        end
      end

      if (guard_clear_b) begin
        guard_pulses <= guard_pulses + 1;
        if (!lane_wr_en[0][0] && !lane_wr_en[1][0]) begin
          fail("guard clear without a write");
        end
      end
      if (ep_valid[0]) begin
        energy_pulses <= energy_pulses + 1;
        if (ep_value[0] !== expected_energy[0]) begin
          fail($sformatf("error power %h expected %h", ep_value[0], expected_energy[0]));
        end
      end
    end
  end

  // ================================================================
  // Weight store contents
  // ================================================================

  function automatic logic [127:0] stored(input int bank, input int word);
    case (bank)
      0:       stored = u_wstore.u_bank0.u_mem.memory[word];
      1:       stored = u_wstore.u_bank1.u_mem.memory[word];
      2:       stored = u_wstore.u_bank2.u_mem.memory[word];
      default: stored = u_wstore.u_bank3.u_mem.memory[word];
    endcase
  endfunction

  task automatic check_store();
    int mismatches;
    mismatches = 0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int word = 0; word < 256; word++) begin
        if (stored(bank, word) !== expected_store[bank * 256 + word]) begin
          if (mismatches < 4) begin
            fail($sformatf("store bank %0d word %0d = %h expected %h", bank, word, stored(bank, word),
                           expected_store[bank * 256 + word]));
          end else begin
            errors++;
          end
          mismatches++;
        end
      end
    end
  endtask

  // ================================================================
  // Sequence
  // ================================================================

  int    limit;
  int    issue_cycles;
  string names [7] = '{"a", "b", "f", "bout", "wt", "ep", "ws"};

  // A missing vector file fails the run instead of leaving zeros.
  task automatic load_check(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      $display("BENCH FAIL missing %s", name);
      $finish;
    end
    $fclose(handle);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "vectors";
    end
    errors     = 0;
    cycle      = 0;
    tracking   = 1'b0;
    start      = 1'b0;
    pass       = 3'd0;
    ready_mode = 0;
    load_check({folder, "/steps.hex"});
    $readmemh({folder, "/steps.hex"}, steps);
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);
    for (int s = 0; s < STEPS; s++) begin
      step_index = s;
      foreach (names[n]) begin
        load_check($sformatf("%s/step%0d_%s.hex", folder, s, names[n]));
      end
      $readmemh($sformatf("%s/step%0d_a.hex", folder, s), set_a);
      $readmemh($sformatf("%s/step%0d_b.hex", folder, s), set_b);
      $readmemh($sformatf("%s/step%0d_f.hex", folder, s), feedback);
      $readmemh($sformatf("%s/step%0d_bout.hex", folder, s), expected_b);
      $readmemh($sformatf("%s/step%0d_wt.hex", folder, s), expected_beats);
      $readmemh($sformatf("%s/step%0d_ep.hex", folder, s), expected_energy);
      $readmemh($sformatf("%s/step%0d_ws.hex", folder, s), expected_store);
      foreach (write_count[a]) begin
        write_count[a] = 0;
      end

      // Inputs change on the falling edge, away from the edge that samples them,
      // so that the lanes' clock gates see start in the same cycle as their flops.
      @(negedge clk);
      pass       <= steps[s][71:68];
      band       <= steps[s][67:64];
      exp_x      <= steps[s][63:56];
      exp_y      <= steps[s][55:48];
      exp_e      <= steps[s][47:40];
      exp_g      <= steps[s][39:32];
      step       <= steps[s][31:24];
      smooth     <= steps[s][23:20];
      floor      <= steps[s][19:4];
      ready_mode <= steps[s][3:0];
      beats         <= 0;
      guard_pulses  <= 0;
      energy_pulses <= 0;
      cycles        <= 0;
      set_a_cycles  <= 0;
      first_set_a   <= -1;
      last_set_a    <= -1;
      store_writes  <= 0;
      set_a_reads   = 0;
      tracking      <= 1'b1;
      start         <= 1'b1;
      @(negedge clk);
      start <= 1'b0;
      @(posedge clk);
      while (busy[0]) begin
        @(posedge clk);
      end
      if (pass == 3'd4) begin
        for (int t = 0; t < 20000 && beats < 512; t++) begin
          @(posedge clk);
        end
        if (beats != 512) begin
          fail($sformatf("%0d weight beats, expected 512", beats));
        end
      end
      repeat (4) @(posedge clk);
      tracking <= 1'b0;
      @(negedge clk);

      // Pass length: passes 1 and 3 issue one pair a cycle
      case (pass)
        3'd0:        limit = 256 + 8;
        3'd1, 3'd3:  limit = 256 + 20;
        3'd2:        limit = 256 + 12;
        default:     limit = 512 + 20;
      endcase
      issue_cycles = (first_set_a < 0) ? 0 : last_set_a - first_set_a + 1;
      $display("step %0d: pass %0d band %0d busy %0d cycles, X read in %0d cycles over %0d, %0d beats, %0d guard clears",
               s, pass, band, cycles, set_a_cycles, issue_cycles, beats, guard_pulses);
      if ((pass != 3'd4 || ready_mode == 0) && cycles > limit) begin
        fail($sformatf("pass took %0d cycles, limit %0d", cycles, limit));
      end
      if ((pass == 3'd1 || pass == 3'd3) && (set_a_reads != 512 || set_a_cycles != 256 || issue_cycles != 256)) begin
        fail($sformatf("%0d reads of X in %0d cycles over %0d, expected 512 in 256 consecutive cycles",
                       set_a_reads, set_a_cycles, issue_cycles));
      end

      // Working set B, by address
      if (pass != 3'd0 && pass != 3'd4) begin
        for (int a = 0; a < 512; a++) begin
          if (set_b[a] !== expected_b[a]) begin
            fail($sformatf("set B[%0d] = %h expected %h", a, set_b[a], expected_b[a]));
          end
          if (write_count[a] != 1) begin
            fail($sformatf("set B[%0d] written %0d times", a, write_count[a]));
          end
        end
        if (guard_pulses != 1) begin
          fail($sformatf("%0d guard clears", guard_pulses));
        end
      end
      if (energy_pulses != ((pass == 3'd2) ? 1 : 0)) begin
        fail($sformatf("%0d error power pulses", energy_pulses));
      end
      if (store_writes != ((pass == 3'd3 || pass == 3'd4) ? 256 : 0)) begin
        fail($sformatf("%0d pair writes to the weight store", store_writes));
      end
      check_store();
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

// ------------------------------------------------------------------
// bin_lane_tb.sv  Unit testbench of the lane, weight store and output
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module bin_lane_tb;

  localparam int STEPS = 18;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = !clk;

  // ================================================================
  // Design
  // ================================================================

  logic               start;
  logic [2:0]         pass;
  logic [1:0]         band;
  logic signed [7:0]  exp_x;
  logic signed [7:0]  exp_y;
  logic signed [7:0]  exp_e;
  logic signed [7:0]  exp_g;
  logic [7:0]         step;
  logic [2:0]         smooth;
  logic [15:0]        floor;
  logic               busy;
  logic               done;
  logic               ep_valid;
  logic [31:0]        ep_value;
  logic               guard_clear_b;
  logic [1:0]         lane_rd_en;
  logic [1:0]         lane_rd_set;
  logic [1:0][8:0]    lane_rd_addr;
  logic [1:0][47:0]   lane_rd_data;
  logic [1:0]         lane_wr_en;
  logic [1:0][8:0]    lane_wr_addr;
  logic [1:0][47:0]   lane_wr_data;
  logic               fb_rd_en;
  logic [7:0]         fb_rd_addr;
  logic [31:0]        fb_rd_data;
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
  logic               m_wt_tvalid;
  logic               m_wt_tready;
  logic [63:0]        m_wt_tdata;
  logic [1:0]         m_wt_tuser;
  logic               m_wt_tlast;

  bin_lane dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .start         (start),
    .pass          (pass),
    .band          (band),
    .exp_x         (exp_x),
    .exp_y         (exp_y),
    .exp_e         (exp_e),
    .exp_g         (exp_g),
    .step          (step),
    .smooth        (smooth),
    .floor         (floor),
    .busy          (busy),
    .done          (done),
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

`ifdef FPE_WEIGHT_256X64
  weight_store_256x64 u_wstore (
`else
  weight_store u_wstore (
`endif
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
  logic [1:0][47:0] read_stage;
  logic [1:0]       write_pending;
  logic [1:0][8:0]  write_address;
  logic [1:0][47:0] write_value;

  function automatic logic [1:0] bank_of(input logic [8:0] a);
    bank_of = {a[1] ^ a[3] ^ a[5] ^ a[7], a[0] ^ a[2] ^ a[4] ^ a[6] ^ a[8]};
  endfunction

  // Reads land two cycles after the request, writes one cycle after it.
  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (lane_rd_en[p]) begin
        read_stage[p] <= lane_rd_set[p] ? set_b[lane_rd_addr[p]] : set_a[lane_rd_addr[p]];
      end
      lane_rd_data[p] <= read_stage[p];
      write_pending[p] <= lane_wr_en[p];
      write_address[p] <= lane_wr_addr[p];
      write_value[p]   <= lane_wr_data[p];
      if (write_pending[p]) begin
        set_b[write_address[p]] <= write_value[p];
      end
    end
    if (fb_rd_en) begin
      fb_rd_data <= feedback[fb_rd_addr];
    end
  end

  assert property (@(posedge clk) disable iff (rst)
    !(lane_wr_en[0] && lane_wr_en[1] && bank_of(lane_wr_addr[0]) == bank_of(lane_wr_addr[1])));
  assert property (@(posedge clk) disable iff (rst)
    !(lane_rd_en[0] && lane_rd_en[1] && lane_rd_set[0] == lane_rd_set[1]
      && bank_of(lane_rd_addr[0]) == bank_of(lane_rd_addr[1])));

  // ================================================================
  // Vectors
  // ================================================================

  string       folder;
  logic [71:0] steps [STEPS];
  logic [47:0] expected_b [512];
  logic [63:0] expected_beats [512];
  logic [31:0] expected_energy [1];
  int          errors;
  int          ready_mode;
  int          beats;
  int          guard_pulses;
  int          energy_pulses;
  int          step_index;
  int          cycles;
  logic        tracking;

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
        $display("step %0d: unexpected weight beat", step_index);
        errors <= errors + 1;
      end else begin
        if (m_wt_tdata !== expected_beats[beats] || m_wt_tuser !== band || m_wt_tlast !== (beats == 511)) begin
          if (errors < 20) begin
            $display("step %0d: beat %0d got %h/%0d/%0d expected %h", step_index, beats,
                     m_wt_tdata, m_wt_tuser, m_wt_tlast, expected_beats[beats]);
          end
          errors <= errors + 1;
        end
      end
      beats <= beats + 1;
    end
  end

  always @(posedge clk) begin
    if (tracking && guard_clear_b) begin
      guard_pulses <= guard_pulses + 1;
      if (!lane_wr_en[0]) begin
        $display("step %0d: guard clear without a write", step_index);
        errors <= errors + 1;
      end
    end
    if (tracking && ep_valid) begin
      energy_pulses <= energy_pulses + 1;
      if (ep_value !== expected_energy[0]) begin
        $display("step %0d: error power %h expected %h", step_index, ep_value, expected_energy[0]);
        errors <= errors + 1;
      end
    end
    if (busy) begin
      cycles <= cycles + 1;
    end
  end

  // ================================================================
  // Sequence
  // ================================================================

  int    limit;
  string names [6] = '{"a", "b", "f", "bout", "wt", "ep"};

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
      folder = "build/unit/bin_lane";
    end
    errors   = 0;
    tracking = 1'b0;
    start    = 1'b0;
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

      // Inputs change on the falling edge, away from the edge that samples them,
      // so that the lane's clock gates see start in the same cycle as its flops.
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
      tracking      <= 1'b1;
      start         <= 1'b1;
      @(negedge clk);
      start <= 1'b0;
      @(posedge clk);
      while (busy) begin
        @(posedge clk);
      end
      if (pass == 3'd4) begin
        for (int t = 0; t < 20000 && beats < 512; t++) begin
          @(posedge clk);
        end
        if (beats != 512) begin
          $display("step %0d: %0d weight beats, expected 512", s, beats);
          errors = errors + 1;
        end
      end
      repeat (4) @(posedge clk);
      tracking <= 1'b0;
      case (pass)
        3'd0:    limit = 256 + 8;
        3'd2:    limit = 256 + 12;
        default: limit = 512 + 20;
      endcase
      $display("step %0d: pass %0d band %0d busy %0d cycles, %0d beats, %0d guard clears",
               s, pass, band, cycles, beats, guard_pulses);
      if ((pass != 3'd4 || ready_mode == 0) && cycles > limit) begin
        $display("step %0d: pass took %0d cycles, limit %0d", s, cycles, limit);
        errors = errors + 1;
      end
      if (pass != 3'd0 && pass != 3'd4) begin
        for (int a = 0; a < 512; a++) begin
          if (set_b[a] !== expected_b[a]) begin
            if (errors < 20) begin
              $display("step %0d: set B[%0d] = %h expected %h", s, a, set_b[a], expected_b[a]);
            end
            errors = errors + 1;
          end
        end
        if (guard_pulses != 1) begin
          $display("step %0d: %0d guard clears", s, guard_pulses);
          errors = errors + 1;
        end
      end
      if (energy_pulses != ((pass == 3'd2) ? 1 : 0)) begin
        $display("step %0d: %0d error power pulses", s, energy_pulses);
        errors = errors + 1;
      end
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

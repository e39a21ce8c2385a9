// ------------------------------------------------------------------
// bin_lane.sv  Bin lane: filter, error, gradient and weight passes
// ------------------------------------------------------------------

// The two-lane build (FPE_LANES_2) takes the first form and every other
// build the second, so that the one-lane netlists stay as released.
`ifdef FPE_LANES_2
`define LANE_PAIR(paired, single) paired
`else
`define LANE_PAIR(paired, single) single
`endif

module bin_lane #(
  parameter bit PAIRED = 1'b0,
  parameter bit LANE   = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  start,
  input  logic [2:0]            pass,
  input  logic [1:0]            band,
  input  logic signed [7:0]     exp_x,
  input  logic signed [7:0]     exp_y,
  input  logic signed [7:0]     exp_e,
  input  logic signed [7:0]     exp_g,
  input  logic [7:0]            step,
  input  logic [2:0]            smooth,
  input  logic [15:0]           floor,
  output logic                  busy,
  output logic                  done,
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

  // Cycles from a bin's read request (stage 0) to the end of its pass
  localparam logic [4:0] DRAIN_CLEAR    = 5'd1;
  localparam logic [4:0] DRAIN_FILTER   = 5'd7;
  localparam logic [4:0] DRAIN_ERROR    = 5'd9;
  localparam logic [4:0] DRAIN_GRADIENT = 5'd17;
  localparam logic [4:0] DRAIN_WEIGHT   = 5'd6;

  localparam int STAGES = 16;

  function automatic logic [8:0] bitrev9(input logic [8:0] value);
    for (int i = 0; i < 9; i++) begin
      bitrev9[i] = value[8 - i];
    end
  endfunction

  function automatic logic [6:0] clamp_count(input logic signed [11:0] value, input logic [6:0] limit);
    if (value < 12'sd0) begin
      clamp_count = 7'd0;
    end else if (value > 12'(limit)) begin
      clamp_count = limit;
    end else begin
      clamp_count = value[6:0];
    end
  endfunction

  function automatic logic [17:0] saturate18(input logic signed [23:0] value);
    if (value > 24'sd131071) begin
      saturate18 = 18'h1ffff;
    end else if (value < -24'sd131072) begin
      saturate18 = 18'h20000;
    end else begin
      saturate18 = value[17:0];
    end
  endfunction

  // ================================================================
  // Pass control
  // ================================================================

  logic       pass_clear;
  logic       pass_filter;
  logic       pass_error;
  logic       pass_gradient;
  logic       pass_weight;
  logic       issuing;
  logic [8:0] count;
  logic       half_pass;
  logic [4:0] drain;
  logic       issue;

  assign issue    = issuing && (!pass_weight || wo_credit);
  assign wo_issue = issue && pass_weight;

`ifndef FPE_LANES_2
  // The paired schedule is built only with the define.
  if (PAIRED) begin : g_paired_refused
    $fatal(1, "bin_lane: PAIRED is built only with FPE_LANES_2");
  end
`endif

`ifdef FPE_LANES_2
  // With two lanes, passes 1 and 3 count pairs and this lane takes bin
  // 2 * pair + LANE. Pass 4 counts every bin in step with the other lane,
  // and this lane issues only the bins of its parity.
  logic       pair_pass;
  logic       own_issue;

  assign pair_pass = PAIRED && (pass_filter || pass_gradient);
  assign own_issue = issue && (!PAIRED || !pass_weight || count[0] == LANE);
`endif

  // ================================================================
  // Clock gates
  // ================================================================

  // Registers with a reset stay on clk. The pipeline runs while a pass
  // is in flight, and the rest load only under their own enables.
  logic       pass_load;
  logic       pipe_clk;
  logic       load_clk;
  logic       ring_load;
  logic [3:0] ring_clk;
  logic       energy_clk;
  logic       result_clk;
  logic       weight_hold_clk;
  logic       ep_load;
  logic       weight_hold_load;

  assign pass_load = start && !busy;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (busy || start),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (pass_load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );


  always_ff @(posedge load_clk) begin
    pass_clear    <= pass == 3'd0;
    pass_filter   <= pass == 3'd1;
    pass_error    <= pass == 3'd2;
    pass_gradient <= pass == 3'd3;
    pass_weight   <= pass == 3'd4;
    half_pass     <= pass == 3'd0 || pass == 3'd2 `LANE_PAIR(|| (PAIRED && (pass == 3'd1 || pass == 3'd3)), );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy    <= 1'b0;
      issuing <= 1'b0;
      drain   <= 5'd0;
      done    <= 1'b0;
    end else begin
      done <= drain == 5'd1;
      if (pass_load) begin
        busy    <= 1'b1;
        issuing <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
      if (issue && count == {!half_pass, 8'hff}) begin
        issuing <= 1'b0;
        drain   <= pass_clear    ? DRAIN_CLEAR    :
                   pass_filter   ? DRAIN_FILTER   :
                   pass_error    ? DRAIN_ERROR    :
                   pass_gradient ? DRAIN_GRADIENT :
                                   DRAIN_WEIGHT;
      end else if (drain != 5'd0) begin
        drain <= drain - 5'd1;
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (pass_load) begin
      count <= 9'd0;
    end else if (issue) begin
      count <= count + 9'd1;
    end
  end

  // ================================================================
  // Pass settings
  // ================================================================

  logic [1:0]         band_hold;
  logic [7:0]         step_hold;
  logic [2:0]         smooth_hold;
  logic [15:0]        floor_hold;
  logic [5:0]         power_count;
  logic [6:0]         align_count;
  logic signed [11:0] gradient_base;

  // Right-shift counts of the two scalers: 16 - e for the power and
  // 24 - e for the alignment, with e the scaling exponent of the step.
  always_ff @(posedge load_clk) begin
    band_hold     <= band;
    step_hold     <= step;
    smooth_hold   <= smooth;
    floor_hold    <= floor;
    power_count   <= 6'(clamp_count(12'sd44 - (12'(exp_x) <<< 1), 7'd53));
    align_count   <= (pass == 3'd2) ? clamp_count(12'sd24 - 12'(exp_y), 7'd78) : clamp_count(12'sd2 - 12'(exp_g), 7'd78);
    gradient_base <= 12'sd52 - 12'(exp_x) - 12'(exp_e);
  end

  // ================================================================
  // Stage tags
  // ================================================================

  logic [STAGES-1:0] stage_valid;
  logic [8:0]        stage_odd;
  logic [4:0]        stage_last;

  always_ff @(posedge clk) begin
    // Tags of the previous pass can still be in the upper stages when
    // the next one starts, and would act under the new pass's decode.
    if (rst || pass_load) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], `LANE_PAIR(own_issue, issue)};
    end
  end

  always_ff @(posedge pipe_clk) begin
    stage_odd  <= {stage_odd[7:0], `LANE_PAIR(pair_pass ? LANE : count[0], count[0])};
    stage_last <= {stage_last[3:0], count == 9'd511};
  end

  // ================================================================
  // Read requests
  // ================================================================

  logic [8:0] error_read_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_rd_en <= 2'b00;
      fb_rd_en   <= 1'b0;
      ws_rd_en   <= 1'b0;
    end else begin
      lane_rd_en[0] <= `LANE_PAIR(own_issue, issue) && !pass_clear;
      lane_rd_en[1] <= stage_valid[5] && pass_gradient;
      fb_rd_en      <= stage_valid[0] && pass_error;
      ws_rd_en      <= `LANE_PAIR(own_issue && (pair_pass || !count[0]), issue && !count[0]) && (pass_filter || pass_gradient || pass_weight);
    end
  end

  // Set A holds X for passes 1 and 3; every other operand is in set B.
  assign lane_rd_set[1] = 1'b1;

  always_ff @(posedge load_clk) begin
    lane_rd_set[0] <= pass == 3'd2 || pass == 3'd4;
  end

  always_ff @(posedge pipe_clk) begin
    if (pass_load) begin
      error_read_count <= 9'd0;
    end else if (stage_valid[5] && pass_gradient) begin
      error_read_count <= error_read_count + 9'd1;
    end
    lane_rd_addr[0] <= pass_error ? {1'b1, count[7:0]} : bitrev9(`LANE_PAIR(pair_pass ? {count[7:0], LANE} : count, count));
    lane_rd_addr[1] <= bitrev9(`LANE_PAIR(pair_pass ? {error_read_count[7:0], LANE} : error_read_count, error_read_count));
    fb_rd_addr      <= lane_rd_addr[0][7:0];
    ws_rd_index     <= {band_hold, `LANE_PAIR(pair_pass ? count[7:0] : count[8:1], count[8:1])};
  end

  // ================================================================
  // Operands (stage 2)
  // ================================================================

  logic signed [17:0] first_re;
  logic signed [17:0] first_im;
  logic signed [23:0] second_re;
  logic signed [23:0] second_im;
  logic signed [23:0] weight_re;
  logic signed [23:0] weight_im;
  logic [15:0]        power_field;
  logic [47:0]        weight_word_even;
  logic [47:0]        weight_word_odd;

  assign first_re         = lane_rd_data[0][17:0];
  assign first_im         = lane_rd_data[0][41:24];
  assign second_re        = 24'(signed'(lane_rd_data[1][17:0]));
  assign second_im        = 24'(signed'(lane_rd_data[1][41:24]));
  assign weight_word_even = ws_rd_data[47:0];
  assign weight_word_odd  = ws_rd_data[111:64];
  assign weight_re        = stage_odd[2] ? ws_rd_data[87:64] : ws_rd_data[23:0];
  assign weight_im        = stage_odd[2] ? ws_rd_data[111:88] : ws_rd_data[47:24];
  assign power_field      = stage_odd[2] ? ws_rd_data[127:112] : ws_rd_data[63:48];

  // ================================================================
  // Carried values
  // ================================================================

  // X waits six cycles for the power chain before the gradient product.
  logic signed [17:0] delayed_re [6];
  logic signed [17:0] delayed_im [6];
  logic [15:0]        power_old [4];
  logic [47:0]        weight_carry [2];
  logic [15:0]        feedback_re [2];
  logic [15:0]        feedback_im [2];

  always_ff @(posedge pipe_clk) begin
    delayed_re[0] <= first_re;
    delayed_im[0] <= first_im;
    for (int i = 1; i < 6; i++) begin
      delayed_re[i] <= delayed_re[i-1];
      delayed_im[i] <= delayed_im[i-1];
    end
  end

  always_ff @(posedge pipe_clk) begin
    power_old[0] <= power_field;
    for (int i = 1; i < 4; i++) begin
      power_old[i] <= power_old[i-1];
    end
    weight_carry[0] <= {weight_im, weight_re};
    weight_carry[1] <= weight_carry[0];
    feedback_re[0]  <= fb_rd_data[15:0];
    feedback_im[0]  <= fb_rd_data[31:16];
    feedback_re[1]  <= feedback_re[0];
    feedback_im[1]  <= feedback_im[0];
  end

  // ================================================================
  // Complex product: X * W (stage 2 to 5), conj(X) * E (8 to 11)
  // ================================================================

  logic signed [42:0] product_re;
  logic signed [42:0] product_im;

  lane_cmul u_cmul (
    .clk        (pipe_clk),
    .conjugate  (pass_gradient),
    .round      (pass_filter),
    .a_re       (pass_gradient ? delayed_re[5] : first_re),
    .a_im       (pass_gradient ? delayed_im[5] : first_im),
    .b_re       (pass_gradient ? second_re : weight_re),
    .b_im       (pass_gradient ? second_im : weight_im),
    .product_re (product_re),
    .product_im (product_im)
  );

  // ================================================================
  // Squared magnitude: |X|^2 (stage 2 to 4), |e|^2 (5 to 7)
  // ================================================================

  logic [35:0] magnitude;

  lane_square u_square (
    .clk       (pipe_clk),
    .value_re  (pass_gradient ? first_re : lane_wr_data[0][17:0]),
    .value_im  (pass_gradient ? first_im : lane_wr_data[0][41:24]),
    .magnitude (magnitude)
  );

  // ================================================================
  // Power chain (stage 4 to 11)
  // ================================================================

  logic [15:0] power_in;
  logic [15:0] power_new;
  logic [16:0] scale;
  logic [3:0]  leading;

  lane_shift #(
    .INPUT_WIDTH   (37),
    .OUTPUT_WIDTH  (16),
    .HEADROOM      (17),
    .COUNT_WIDTH   (6),
    .SIGNED_OUTPUT (1'b0)
  ) u_power_shift (
    .clk    (pipe_clk),
    .value  ({1'b0, magnitude}),
    .count  (power_count),
    .result (power_in)
  );

  lane_power u_power (
    .clk         (pipe_clk),
    .power_in    (power_in),
    .power_old   (power_old[3]),
    .smooth      (smooth_hold),
    .power_floor (floor_hold),
    .power_new   (power_new)
  );

  lane_normalize u_normalize (
    .clk     (pipe_clk),
    .power   (power_new),
    .step    (step_hold),
    .scale   (scale),
    .leading (leading)
  );

  // ================================================================
  // Gradient scale (stage 11 to 13)
  // ================================================================

  logic signed [53:0] scaled_re;
  logic signed [53:0] scaled_im;
  logic [6:0]         gradient_count [2];

  lane_scale u_scale (
    .clk         (pipe_clk),
    .gradient_re (37'(product_re)),
    .gradient_im (37'(product_im)),
    .scale       (scale),
    .product_re  (scaled_re),
    .product_im  (scaled_im)
  );

  always_ff @(posedge pipe_clk) begin
    gradient_count[0] <= clamp_count(gradient_base + 12'(leading), 7'd78);
    gradient_count[1] <= gradient_count[0];
  end

  // ================================================================
  // Alignment: y (stage 2 to 4), G (2 to 4), gradient (13 to 15)
  // ================================================================

  logic [23:0] aligned_re;
  logic [23:0] aligned_im;
  logic [6:0]  align_select;

  assign align_select = pass_gradient ? gradient_count[1] : align_count;

  lane_shift #(
    .INPUT_WIDTH   (54),
    .OUTPUT_WIDTH  (24),
    .HEADROOM      (25),
    .COUNT_WIDTH   (7),
    .SIGNED_OUTPUT (1'b1)
  ) u_align_re (
    .clk    (pipe_clk),
    .value  (pass_gradient ? scaled_re : 54'(first_re)),
    .count  (align_select),
    .result (aligned_re)
  );

  lane_shift #(
    .INPUT_WIDTH   (54),
    .OUTPUT_WIDTH  (24),
    .HEADROOM      (25),
    .COUNT_WIDTH   (7),
    .SIGNED_OUTPUT (1'b1)
  ) u_align_im (
    .clk    (pipe_clk),
    .value  (pass_gradient ? scaled_im : 54'(first_im)),
    .count  (align_select),
    .result (aligned_im)
  );

  // ================================================================
  // Working-set results
  // ================================================================

  logic signed [18:0] error_re;
  logic signed [18:0] error_im;
  logic [17:0]        result_re;
  logic [17:0]        result_im;
  logic [17:0]        filter_re;
  logic [17:0]        filter_im;

  assign filter_re = (product_re[42:40] == 3'b000 || product_re[42:40] == 3'b111)
                   ? product_re[40:23]
                   : (product_re[42] ? 18'h20000 : 18'h1ffff);
  assign filter_im = (product_im[42:40] == 3'b000 || product_im[42:40] == 3'b111)
                   ? product_im[40:23]
                   : (product_im[42] ? 18'h20000 : 18'h1ffff);
  assign error_re  = 19'(signed'(feedback_re[1])) - 19'(signed'(saturate18(aligned_re)));
  assign error_im  = 19'(signed'(feedback_im[1])) - 19'(signed'(saturate18(aligned_im)));

  always_comb begin
    if (pass_filter) begin
      result_re = filter_re;
      result_im = filter_im;
    end else if (pass_error) begin
      result_re = saturate18(24'(error_re));
      result_im = saturate18(24'(error_im));
    end else begin
      result_re = saturate18(aligned_re);
      result_im = saturate18(aligned_im);
    end
  end

  logic [8:0] write_count;
  logic       clear_pending;
  logic       lane_wr_en_next;

  assign lane_wr_en_next = (pass_filter && stage_valid[5])
                        || (pass_error && stage_valid[4])
                        || (pass_gradient && stage_valid[15]);

  always_ff @(posedge pipe_clk) begin
    lane_wr_data[0] <= {24'(signed'(result_im)), 24'(signed'(result_re))};
    if (pass_load) begin
      write_count <= 9'd0;
    end else if (lane_wr_en_next) begin
      write_count <= write_count + 9'd1;
    end
    lane_wr_addr[0] <= pass_error ? {1'b1, write_count[7:0]} : bitrev9(`LANE_PAIR(pair_pass ? {write_count[7:0], LANE} : write_count, write_count));
    lane_wr_addr[1] <= {1'b0, write_count[7:0]};
  end

  // Pass 2 writes the zero half through the second port.
  assign lane_wr_data[1] = 48'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_wr_en    <= 2'b00;
      guard_clear_b <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      lane_wr_en[0] <= lane_wr_en_next;
      lane_wr_en[1] <= pass_error && stage_valid[4];
      guard_clear_b <= lane_wr_en_next && clear_pending;
      if (pass_load) begin
        clear_pending <= pass != 3'd0 && pass != 3'd4;
      end else if (lane_wr_en_next) begin
        clear_pending <= 1'b0;
      end
    end
  end

  // ================================================================
  // Error power
  // ================================================================

  logic [43:0] error_energy;
  logic [36:0] error_energy_rounded;

  assign error_energy_rounded = 37'((45'(error_energy) + 45'd128) >> 8);

  clock_gate u_energy_gate (
    .clk         (clk),
    .enable      (pass_load || (pass_error && stage_valid[7])),
    .test_enable (scan_en),
    .gated_clk   (energy_clk)
  );

  always_ff @(posedge energy_clk) begin
    if (pass_load) begin
      error_energy <= 44'd0;
    end else begin
      error_energy <= error_energy + 44'(magnitude);
    end
  end

  assign ep_load = pass_error && drain == 5'd1;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (ep_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ep_valid <= 1'b0;
    end else begin
      ep_valid <= ep_load;
    end
  end

  always_ff @(posedge result_clk) begin
    ep_value <= (error_energy_rounded[36:32] != 5'd0) ? 32'hffff_ffff : error_energy_rounded[31:0];
  end

  // ================================================================
  // Weight update (stage 5)
  // ================================================================

  logic signed [24:0] sum_re;
  logic signed [24:0] sum_im;
  logic [47:0]        updated_weight;
  logic [15:0]        updated_power;

  assign sum_re = 25'(signed'(weight_carry[1][23:0])) + 25'(signed'(aligned_re));
  assign sum_im = 25'(signed'(weight_carry[1][47:24])) + 25'(signed'(aligned_im));

  always_ff @(posedge pipe_clk) begin
    if (sum_re[24] != sum_re[23]) begin
      updated_weight[23:0] <= sum_re[24] ? 24'h80_0000 : 24'h7f_ffff;
    end else begin
      updated_weight[23:0] <= sum_re[23:0];
    end
    if (sum_im[24] != sum_im[23]) begin
      updated_weight[47:24] <= sum_im[24] ? 24'h80_0000 : 24'h7f_ffff;
    end else begin
      updated_weight[47:24] <= sum_im[23:0];
    end
    updated_power <= power_old[1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wo_push <= 1'b0;
    end else begin
      wo_push <= pass_weight && stage_valid[4];
    end
  end

  always_ff @(posedge pipe_clk) begin
    wo_last <= stage_last[4];
  end

  assign wo_data = {updated_power, updated_weight};
  assign wo_band = band_hold;

  // ================================================================
  // Weight-store write-back
  // ================================================================

  // Pass 3 writes a pair back in the cycle its odd bin leaves the power
  // chain, 9 cycles after the pair's read, and pass 4 after 6 cycles or
  // more. Reads of one bank are 8 cycles apart in pass 3 and at least
  // 7 cycles after the odd bin's issue in pass 4, so a write-back never
  // meets a read of its bank. Pass 3 keeps each pair's weights in a
  // four-entry ring until then, because the word is written whole.
  logic [3:0][95:0] ring;
  logic [1:0]  ring_write;
  logic [1:0]  ring_read;
  logic [15:0] hold_power;
  logic [47:0] hold_weight;
  logic [7:0]  pair_count;
  logic        write_back;

  // With two lanes both bins of a pair issue together, so their powers are
  // ready 8 cycles after the pair's read, when the next read would be of the
  // same bank. The power waits one cycle in hold_power, which keeps the
  // write-back 9 cycles after the read.
  assign write_back = (pass_gradient && `LANE_PAIR((PAIRED ? stage_valid[8] : stage_valid[7] && stage_odd[7]), stage_valid[7] && stage_odd[7]))
                   || (pass_weight && stage_valid[4] && stage_odd[4]);

  assign ring_load        = pass_gradient && stage_valid[2] && `LANE_PAIR((PAIRED || !stage_odd[2]), !stage_odd[2]);
  assign weight_hold_load = pass_weight && stage_valid[5] && !stage_odd[5];

  // One gate for each ring entry, so that an entry loads without a data mux
  for (genvar entry = 0; entry < `LANE_PAIR((PAIRED ? 0 : 4), 4); entry++) begin : g_ring
    clock_gate u_gate (
      .clk         (clk),
      .enable      (ring_load && ring_write == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (ring_clk[entry])
    );

    always_ff @(posedge ring_clk[entry]) begin
      ring[entry] <= {weight_word_odd, weight_word_even};
    end
  end

`ifdef FPE_LANES_2
  // Two lanes take a pair every cycle, so each lane keeps its own bin's
  // weights in eight entries, loaded at t + 3 and read at t + 10.
  logic [47:0] pair_weight;

  if (PAIRED) begin : g_pair_ring
    logic [7:0][47:0] entries;
    logic [7:0]       entry_clk;
    logic [2:0]       entry_write;
    logic [2:0]       entry_read;
    logic [3:0]       level;
    logic             entry_read_enable;

    assign entry_read_enable = ws_wr_en && pass_gradient;
    assign pair_weight       = entries[entry_read];

    for (genvar entry = 0; entry < 8; entry++) begin : g_entry
      clock_gate u_gate (
        .clk         (clk),
        .enable      (ring_load && entry_write == 3'(entry)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[entry])
      );

      always_ff @(posedge entry_clk[entry]) begin
        entries[entry] <= {weight_im, weight_re};
      end
    end

    always_ff @(posedge pipe_clk) begin
      if (pass_load) begin
        entry_write <= 3'd0;
        entry_read  <= 3'd0;
      end else begin
        if (ring_load) begin
          entry_write <= entry_write + 3'd1;
        end
        if (entry_read_enable) begin
          entry_read <= entry_read + 3'd1;
        end
      end
    end

    // Entries in flight, for the check below only. The check is armed by
    // four cycles of reset, as the store's is.
    /* verilator lint_off PROCASSINIT */
    logic [2:0] reset_cycles = 3'd0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk) begin
      if (rst && reset_cycles != 3'd4) begin
        reset_cycles <= reset_cycles + 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst || pass_load) begin
        level <= 4'd0;
      end else if (ring_load && !entry_read_enable) begin
        level <= level + 4'd1;
      end else if (entry_read_enable && !ring_load) begin
        level <= level - 4'd1;
      end
    end

    no_ring_overrun: assert property (@(posedge clk) disable iff (rst || reset_cycles != 3'd4)
      !(ring_load && !entry_read_enable && level == 4'd8));
  end else begin : g_single_ring
    assign pair_weight = 48'd0;
  end
`endif

  clock_gate u_weight_hold_gate (
    .clk         (clk),
    .enable      (weight_hold_load),
    .test_enable (scan_en),
    .gated_clk   (weight_hold_clk)
  );

  always_ff @(posedge weight_hold_clk) begin
    hold_weight <= updated_weight;
  end

  always_ff @(posedge pipe_clk) begin
    if (pass_load) begin
      ring_write <= 2'd0;
      ring_read  <= 2'd0;
      pair_count <= 8'd0;
    end else begin
      if (ring_load) begin
        ring_write <= ring_write + 2'd1;
      end
      if (ws_wr_en && pass_gradient) begin
        ring_read <= ring_read + 2'd1;
      end
      if (write_back) begin
        pair_count <= pair_count + 8'd1;
      end
    end
    if (pass_gradient && stage_valid[8] && `LANE_PAIR((PAIRED || !stage_odd[8]), !stage_odd[8])) begin
      hold_power <= power_new;
    end
    if (weight_hold_load) begin
      hold_power <= updated_power;
    end
    ws_wr_index <= pass_clear ? {count[7:0], 2'b00} : {band_hold, pair_count};
    ws_wr_all   <= pass_clear;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ws_wr_en <= 1'b0;
    end else begin
      ws_wr_en <= write_back || (issue && pass_clear);
    end
  end

  always_comb begin
    if (pass_clear) begin
      ws_wr_data = {floor_hold, 48'd0, floor_hold, 48'd0};
    end else if (pass_gradient) begin
      ws_wr_data = `LANE_PAIR(PAIRED ? {hold_power, pair_weight, hold_power, pair_weight} :, )
                   {power_new, ring[ring_read][95:48], hold_power, ring[ring_read][47:0]};
    end else begin
      ws_wr_data = {updated_power, updated_weight, hold_power, hold_weight};
    end
  end

endmodule

`undef LANE_PAIR

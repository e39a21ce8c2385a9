// ------------------------------------------------------------------
// sequencer_tb.sv  Unit testbench of the update sequencer
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module sequencer_tb #(
  parameter int LANES = 1
);

  localparam int UPDATES = 60;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = !clk;

  // ================================================================
  // Design
  // ================================================================

  logic              pair_ready;
  logic [1:0]        pair_band;
  logic              pair_take;
  logic              init_done;
  logic              a_busy;
  logic              f_busy;
  logic              update_done;
  logic [1:0]        update_band;
  logic [7:0]        config_step;
  logic [2:0]        config_smooth;
  logic [15:0]       config_floor;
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

  sequencer #(.LANES(LANES)) dut (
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
  // Expected program
  // ================================================================

  typedef enum logic {TRANSFORM, LANE_PASS} kind_t;

  typedef struct {
    kind_t      kind;
    logic       inverse;
    logic       set;
    logic       zero_upper;
    logic [2:0] pass;
    logic       paired;
  } step_t;

  // Kind, inverse, set B, upper half zero, lane pass, lane 1 started too
  step_t update_steps [9] = '{
    '{TRANSFORM, 1'b0, 1'b0, 1'b0, 3'd0, 1'b0},
    '{LANE_PASS, 1'b0, 1'b0, 1'b0, 3'd1, 1'b1},
    '{TRANSFORM, 1'b1, 1'b1, 1'b0, 3'd0, 1'b0},
    '{LANE_PASS, 1'b0, 1'b0, 1'b0, 3'd2, 1'b0},
    '{TRANSFORM, 1'b0, 1'b1, 1'b0, 3'd0, 1'b0},
    '{LANE_PASS, 1'b0, 1'b0, 1'b0, 3'd3, 1'b1},
    '{TRANSFORM, 1'b1, 1'b1, 1'b1, 3'd0, 1'b0},
    '{TRANSFORM, 1'b0, 1'b1, 1'b0, 3'd0, 1'b0},
    '{LANE_PASS, 1'b0, 1'b0, 1'b0, 3'd4, 1'b1}
  };

  // ================================================================
  // Checks in every cycle
  // ================================================================

  int          errors;
  int          cycle;
  int          update_index;
  int          step_index;
  int          update_pulses;
  int          second_pulses;
  logic [26:0] config_before;

  task automatic fail(input string text);
    if (errors < 20) begin
      $display("cycle %0d, update %0d step %0d: %s", cycle, update_index, step_index + 1, text);
    end
    errors++;
  endtask

  always @(posedge clk) begin
    config_before <= {config_step, config_smooth, config_floor};
    if (rst) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
      if (second_start !== (LANES == 2 && lane_start === 1'b1
                            && (lane_pass == 3'd1 || lane_pass == 3'd3 || lane_pass == 3'd4))) begin
        fail($sformatf("second_start %b with lane_start %b in pass %0d", second_start, lane_start, lane_pass));
      end
      if (fft_start && lane_start) begin
        fail("transform and lane started together");
      end
      if ($isunknown({fft_start, lane_start, second_start, pair_take, init_done, update_done})) begin
        fail("unknown control output");
      end
      second_pulses <= second_pulses + second_start;
    end
  end

  // ================================================================
  // Transform and lane
  // ================================================================

  // Done after a random time, with the transform's total shift
  task automatic finish(input kind_t kind, input logic signed [7:0] shift, input bit take_next,
                        input logic [1:0] next_band);
    repeat ($urandom_range(1, 30)) @(negedge clk);
    if (take_next) begin
      pair_ready <= 1'b1;
      pair_band  <= next_band;
    end
    if (kind == TRANSFORM) begin
      fft_done        <= 1'b1;
      fft_shift_total <= shift;
    end else begin
      lane_done <= 1'b1;
    end
    @(negedge clk);
    fft_done        <= 1'b0;
    fft_shift_total <= 'x;
    lane_done       <= 1'b0;
  endtask

  // Outputs in the cycle of a start
  typedef struct {
    kind_t             kind;
    logic              inverse;
    logic              set;
    logic              zero_upper;
    logic [2:0]        pass;
    logic              second;
    logic              a_busy;
    logic              f_busy;
    logic [26:0]       settings;
    logic [1:0]        band;
    logic signed [7:0] exp_x;
    logic signed [7:0] exp_y;
    logic signed [7:0] exp_e;
    logic signed [7:0] exp_g;
  } seen_t;

  seen_t seen;

  function automatic seen_t outputs();
    outputs = '{fft_start ? TRANSFORM : LANE_PASS, fft_inverse, fft_set, fft_zero_upper, lane_pass,
                second_start, a_busy, f_busy, {step, smooth, floor}, update_band, exp_x, exp_y, exp_e, exp_g};
  endfunction

  // Waits for the next start, which must come within two cycles of the
  // previous step's done
  task automatic await_start();
    for (int wait_cycles = 0; wait_cycles < 3; wait_cycles++) begin
      @(posedge clk);
      if (fft_start === 1'b1 || lane_start === 1'b1) begin
        seen = outputs();
        return;
      end
    end
    fail("no start");
    seen = outputs();
  endtask

  // ================================================================
  // Sequence
  // ================================================================

  logic signed [7:0] shift [9];
  logic [1:0]        band;
  logic [1:0]        next_band;
  bit                back_to_back;
  logic [26:0]       sampled;

  // Configuration changes every few cycles; an update uses its value at the take.
  initial begin
    config_step   = 8'h20;
    config_smooth = 3'd3;
    config_floor  = 16'h0100;
    forever begin
      repeat ($urandom_range(1, 9)) @(negedge clk);
      config_step   <= 8'($urandom);
      config_smooth <= 3'($urandom);
      config_floor  <= 16'($urandom_range(1, 65535));
    end
  end

  initial begin
    errors          = 0;
    update_index    = -1;
    step_index      = -1;
    update_pulses   = 0;
    second_pulses   = 0;
    pair_ready      = 1'b0;
    pair_band       = 2'd0;
    fft_done        = 1'b0;
    fft_shift_total = 'x;
    lane_done       = 1'b0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst <= 1'b0;

    // Weight-store clear on lane 0 with the reset floor
    await_start();
    if (seen.kind != LANE_PASS || seen.pass !== 3'd0 || seen.second !== 1'b0 || seen.settings[15:0] !== 16'h0010) begin
      fail($sformatf("clear started as %s pass %0d second %b floor %h", seen.kind.name(), seen.pass, seen.second,
                     seen.settings[15:0]));
    end
    if (init_done !== 1'b0) begin
      fail("init_done before the clear");
    end
    finish(LANE_PASS, 0, 0, 0);
    repeat (2) @(posedge clk);
    if (init_done !== 1'b1) begin
      fail("no init_done after the clear");
    end

    back_to_back = 0;
    next_band    = 2'($urandom);
    for (int u = 0; u < UPDATES; u++) begin
      update_index = u;
      step_index   = -1;
      band         = next_band;

      // Pair from the framer, unless it was offered with the last pass's done
      if (!back_to_back) begin
        repeat ($urandom_range(0, 20)) @(negedge clk);
        pair_ready <= 1'b1;
        pair_band  <= band;
      end
      for (int wait_cycles = 0; wait_cycles < 4 && pair_take !== 1'b1; wait_cycles++) begin
        @(posedge clk);
      end
      if (pair_take !== 1'b1) begin
        fail("pair not taken");
      end

      // The forward transform starts with the take.
      if (fft_start !== 1'b1) begin
        fail("forward transform not started with the take");
      end
      seen    = outputs();
      sampled = config_before;
      @(negedge clk);
      pair_ready <= 1'b0;
      pair_band  <= 'x;
      foreach (shift[s]) begin
        shift[s] = 8'($urandom_range(0, 12)) - 8'sd3;
      end
      next_band    = 2'($urandom);
      back_to_back = ($urandom % 3) == 0 && u < UPDATES - 1;

      for (int s = 0; s < 9; s++) begin
        step_index = s;
        if (s > 0) begin
          await_start();
        end
        if (seen.kind != update_steps[s].kind) begin
          fail($sformatf("%s started, expected %s", seen.kind.name(), update_steps[s].kind.name()));
        end
        if (seen.a_busy !== (s < 6) || seen.f_busy !== (s < 4)) begin
          fail($sformatf("a_busy %b f_busy %b", seen.a_busy, seen.f_busy));
        end
        if (seen.kind == TRANSFORM) begin
          if (seen.inverse !== update_steps[s].inverse || seen.set !== update_steps[s].set
              || seen.zero_upper !== update_steps[s].zero_upper) begin
            fail($sformatf("transform inverse %b set %b zero %b expected %b %b %b", seen.inverse, seen.set,
                           seen.zero_upper, update_steps[s].inverse, update_steps[s].set, update_steps[s].zero_upper));
          end
        end else begin
          if (seen.pass !== update_steps[s].pass) begin
            fail($sformatf("lane_pass %0d expected %0d", seen.pass, update_steps[s].pass));
          end
          if (seen.second !== (update_steps[s].paired && LANES == 2)) begin
            fail($sformatf("second_start %b", seen.second));
          end
          if (seen.settings !== sampled || seen.band !== band) begin
            fail($sformatf("step %h smooth %0d floor %h band %0d expected %h %0d %h %0d", seen.settings[26:19],
                           seen.settings[18:16], seen.settings[15:0], seen.band, sampled[26:19], sampled[18:16],
                           sampled[15:0], band));
          end

          // Exponents: eX, y at eX + sY - 8, eE, and G at sg - 25 + sG
          case (update_steps[s].pass)
            3'd1: if (seen.exp_x !== shift[0]) begin
              fail($sformatf("exp_x %0d expected %0d", seen.exp_x, shift[0]));
            end
            3'd2: if (seen.exp_y !== 8'(shift[0] + shift[2] - 8'sd8)) begin
              fail($sformatf("exp_y %0d expected %0d", seen.exp_y, 8'(shift[0] + shift[2] - 8'sd8)));
            end
            3'd3: if (seen.exp_x !== shift[0] || seen.exp_e !== shift[4]) begin
              fail($sformatf("exp_x %0d exp_e %0d expected %0d %0d", seen.exp_x, seen.exp_e, shift[0], shift[4]));
            end
            default: if (seen.exp_g !== 8'(shift[6] + shift[7] - 8'sd25)) begin
              fail($sformatf("exp_g %0d expected %0d", seen.exp_g, 8'(shift[6] + shift[7] - 8'sd25)));
            end
          endcase
        end
        finish(seen.kind, shift[s], s == 8 && back_to_back, next_band);
      end

      // The done of pass 4 ends the update in its own cycle.
      @(posedge clk);
      if (update_pulses != u + 1) begin
        fail($sformatf("%0d update_done pulses after %0d updates", update_pulses, u + 1));
      end
    end

    repeat (10) @(posedge clk);
    if (fft_start || lane_start || pair_take) begin
      fail("start without a pair");
    end
    if (second_pulses != ((LANES == 2) ? 3 * UPDATES : 0)) begin
      fail($sformatf("%0d second_start pulses", second_pulses));
    end
    $display("LANES %0d: %0d updates, %0d second_start pulses, %0d cycles", LANES, update_pulses,
             second_pulses, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // update_done with the band of the update that ends
  always @(posedge clk) begin
    if (!rst && update_done === 1'b1) begin
      update_pulses <= update_pulses + 1;
      if (step_index != 8 || lane_done !== 1'b1 || update_band !== band) begin
        fail($sformatf("update_done in step %0d, band %0d expected %0d", step_index + 1, update_band, band));
      end
    end
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

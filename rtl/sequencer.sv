// ------------------------------------------------------------------
// sequencer.sv  Update program and block exponents
// ------------------------------------------------------------------

module sequencer #(
  parameter int LANES = 1
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              pair_ready,
  input  logic [1:0]        pair_band,
  output logic              pair_take,
  output logic              init_done,
  output logic              a_busy,
  output logic              f_busy,
  output logic              update_done,
  output logic [1:0]        update_band,

  input  logic [7:0]        config_step,
  input  logic [2:0]        config_smooth,
  input  logic [15:0]       config_floor,

  output logic              fft_start,
  output logic              fft_inverse,
  output logic              fft_set,
  output logic              fft_zero_upper,
  input  logic              fft_done,
  input  logic signed [7:0] fft_shift_total,

  output logic              lane_start,
  output logic              second_start,
  output logic [2:0]        lane_pass,
  output logic signed [7:0] exp_x,
  output logic signed [7:0] exp_y,
  output logic signed [7:0] exp_e,
  output logic signed [7:0] exp_g,
  output logic [7:0]        step,
  output logic [2:0]        smooth,
  output logic [15:0]       floor,
  input  logic              lane_done
);

  localparam logic [15:0] FLOOR_DEFAULT = 16'h0010;

  typedef enum logic [3:0] {
    CLEAR_START,
    CLEAR_WAIT,
    IDLE,
    FORWARD_X,
    FILTER,
    INVERSE_Y,
    ERROR_FORM,
    FORWARD_E,
    GRADIENT,
    INVERSE_G,
    FORWARD_G,
    WEIGHT
  } state_t;

  state_t state;
  logic   step_done;
  logic   take;

  // Transforms and lane passes alternate, so one done input ends a step.
  assign step_done = fft_done || lane_done;
  assign take      = pair_ready && (state == IDLE || (state == WEIGHT && lane_done));

  // The done of pass 4 is passed on in its own cycle, before a pair taken
  // on the same edge replaces the update band.
  assign update_done = state == WEIGHT && lane_done;

  // ================================================================
  // Program
  // ================================================================

  // Every start is a register loaded by the edge that sees the previous
  // step's done, one cycle after its last write request, so the next
  // step's first read comes at least two cycles after that write.
  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= CLEAR_START;
      fft_start  <= 1'b0;
      lane_start <= 1'b0;
      pair_take  <= 1'b0;
      init_done  <= 1'b0;
      a_busy     <= 1'b0;
      f_busy     <= 1'b0;
    end else begin
      fft_start  <= 1'b0;
      lane_start <= 1'b0;
      pair_take  <= 1'b0;
      // The four unused state codes are never entered.
      /* verilator lint_off CASEINCOMPLETE */
      case (state)
        CLEAR_START: begin
          lane_start <= 1'b1;
          state      <= CLEAR_WAIT;
        end
        CLEAR_WAIT: begin
          if (lane_done) begin
            init_done <= 1'b1;
            state     <= IDLE;
          end
        end
        IDLE: begin
        end
        FORWARD_X: begin
          if (step_done) begin
            lane_start <= 1'b1;
            state      <= FILTER;
          end
        end
        FILTER: begin
          if (step_done) begin
            fft_start <= 1'b1;
            state     <= INVERSE_Y;
          end
        end
        INVERSE_Y: begin
          if (step_done) begin
            lane_start <= 1'b1;
            state      <= ERROR_FORM;
          end
        end
        ERROR_FORM: begin
          if (step_done) begin
            fft_start <= 1'b1;
            f_busy    <= 1'b0;
            state     <= FORWARD_E;
          end
        end
        FORWARD_E: begin
          if (step_done) begin
            lane_start <= 1'b1;
            state      <= GRADIENT;
          end
        end
        GRADIENT: begin
          if (step_done) begin
            fft_start <= 1'b1;
            a_busy    <= 1'b0;
            state     <= INVERSE_G;
          end
        end
        INVERSE_G: begin
          if (step_done) begin
            fft_start <= 1'b1;
            state     <= FORWARD_G;
          end
        end
        FORWARD_G: begin
          if (step_done) begin
            lane_start <= 1'b1;
            state      <= WEIGHT;
          end
        end
        WEIGHT: begin
          if (step_done) begin
            state <= IDLE;
          end
        end
      endcase
      /* verilator lint_on CASEINCOMPLETE */
      if (take) begin
        pair_take <= 1'b1;
        fft_start <= 1'b1;
        a_busy    <= 1'b1;
        f_busy    <= 1'b1;
        state     <= FORWARD_X;
      end
    end
  end

  // The second lane takes passes 1, 3 and 4. The clear and pass 2 run on
  // the first lane alone.
  assign second_start = LANES == 2 && lane_start && (lane_pass == 3'd1 || lane_pass == 3'd3 || lane_pass == 3'd4);

  // ================================================================
  // Transform and pass settings
  // ================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_pass <= 3'd0;
    end else if (step_done) begin
      case (state)
        FORWARD_X: lane_pass <= 3'd1;
        INVERSE_Y: lane_pass <= 3'd2;
        FORWARD_E: lane_pass <= 3'd3;
        default:   lane_pass <= 3'd4;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      fft_inverse    <= 1'b0;
      fft_set        <= 1'b0;
      fft_zero_upper <= 1'b0;
    end else if (step_done) begin
      fft_inverse    <= state == FILTER || state == GRADIENT;
      fft_set        <= 1'b1;
      fft_zero_upper <= state == GRADIENT;
    end
  end

  // ================================================================
  // Block exponents
  // ================================================================

  // eY = eX + 1 and the inverse adds its shifts less 9, so y sits at
  // eX + shifts - 8. The gradient block starts at -16.
  always_ff @(posedge clk) begin
    if (fft_done) begin
      case (state)
        FORWARD_X: exp_x <= fft_shift_total;
        INVERSE_Y: exp_y <= exp_x + fft_shift_total - 8'sd8;
        FORWARD_E: exp_e <= fft_shift_total;
        INVERSE_G: exp_g <= fft_shift_total - 8'sd25;
        default:   exp_g <= exp_g + fft_shift_total;
      endcase
    end
  end

  // ================================================================
  // Update parameters
  // ================================================================

  // The weight-store clear after reset writes the default floor, so the
  // lane sees the default until the first update samples the copy.
  always_ff @(posedge clk) begin
    if (rst) begin
      floor <= FLOOR_DEFAULT;
    end else if (take) begin
      floor <= config_floor;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      step        <= config_step;
      smooth      <= config_smooth;
      update_band <= pair_band;
    end
  end

endmodule

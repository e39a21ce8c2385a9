// ------------------------------------------------------------------
// stream_skid.sv  Pin register and two-entry skid buffer
// ------------------------------------------------------------------

module stream_skid #(
  parameter int WIDTH = 35
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             ready_clear,
  input  logic             allow,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  // Pin register
  logic             pin_valid;
  logic [WIDTH-1:0] pin_data;

  always_ff @(posedge clk) begin
    pin_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= in_valid && in_ready;
    end
  end

  // Head of the buffer
  // The consumer takes the head in every cycle in which allow is high, and
  // the pin register bypasses the skid entries when they are empty.
  logic [1:0]       count;
  logic [WIDTH-1:0] entry0;
  logic [WIDTH-1:0] entry1;
  logic             pop;
  logic [1:0]       count_next;

  assign out_valid  = (count != 2'd0) || pin_valid;
  assign out_data   = (count != 2'd0) ? entry0 : pin_data;
  assign pop        = out_valid && allow;
  assign count_next = count + {1'b0, pin_valid} - {1'b0, pop};

  // Skid entries
  // Each entry has a gate of its own, so that only entry 0 keeps a mux.
  logic entry0_load;
  logic entry1_load;
  logic entry0_clk;
  logic entry1_clk;

  assign entry0_load = (count == 2'd0) ? pin_valid && !pop
                     : (count == 2'd1) ? pin_valid && pop
                     :                   pop;
  assign entry1_load = (count == 2'd1) ? pin_valid && !pop
                     : (count == 2'd0) ? 1'b0
                     :                   pin_valid && pop;

  clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (entry0_load),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (entry1_load),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0 <= (count == 2'd0 || count == 2'd1) ? pin_data : entry1;
  end

  always_ff @(posedge entry1_clk) begin
    entry1 <= pin_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  // Ready flop
  // Ready follows allow one cycle late. When allow falls, the beat in the
  // pin register and the one accepted in that cycle are the only beats
  // still to come, and the two skid entries hold them.
  always_ff @(posedge clk) begin
    if (rst || ready_clear) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= allow;
    end
  end

  // Armed by four cycles of reset, longer than any reset pulse that a random
  // start state can leave in the synchronizer; feeds only the assertion.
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
      assert (!((count == 2'd2) && pin_valid && !pop));
    end
  end

endmodule

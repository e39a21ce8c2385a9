// ------------------------------------------------------------------
// skid_tb.sv  Unit testbench of the stream skid buffer
// ------------------------------------------------------------------

`timescale 1ns/1ps

module skid_tb;

  logic clk = 1'b0;

  always #0.4165 clk = !clk;

  int unsigned seed = 1;
  int          cycles_wanted = 200000;
  int          errors = 0;

  logic        rst = 1'b1;
  logic        ready_clear = 1'b0;
  logic        allow = 1'b0;
  logic        in_valid = 1'b0;
  logic [15:0] in_data = '0;
  logic        in_ready;
  logic        out_valid;
  logic [15:0] out_data;

  stream_skid #(.WIDTH(16)) u_skid (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .ready_clear (ready_clear),
    .allow       (allow),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_ready    (in_ready),
    .out_valid   (out_valid),
    .out_data    (out_data)
  );

  // Sender keeps a beat until it is taken
  logic [15:0] next_value = '0;
  logic [15:0] expect_value = '0;
  int          sent = 0;
  int          received = 0;
  int          allow_percent = 50;
  int          valid_percent = 70;

  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      sent++;
      next_value = next_value + 16'd1;
    end
    if (!in_valid || in_ready) begin
      in_valid <= ($urandom % 100) < valid_percent;
      in_data  <= next_value;
    end

    // Allow in random runs, from rare to steady
    if (($urandom % 64) == 0) begin
      allow_percent = $urandom % 101;
      valid_percent = $urandom % 101;
    end
    allow <= ($urandom % 100) < allow_percent;

    if (out_valid && allow && !rst) begin
      if (out_data != expect_value) begin
        errors++;
        $display("FAIL: beat %0d taken, expected %0d", out_data, expect_value);
      end
      expect_value = expect_value + 16'd1;
      received++;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles_wanted));
    void'($urandom(seed));
    repeat (3) @(posedge clk);
    #0.1;
    rst = 1'b0;
    repeat (cycles_wanted) @(posedge clk);
    #0.1;
    valid_percent = 0;
    allow_percent = 100;
    in_valid = 1'b0;
    repeat (10) @(posedge clk);
    $display("FIGURE beats sent %0d received %0d", sent, received);
    if ((errors == 0) && (sent == received) && (sent > cycles_wanted / 10)) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

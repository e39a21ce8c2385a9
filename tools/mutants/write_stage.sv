// ------------------------------------------------------------------
// write_stage.sv  One working bank behind its registered write port
// ------------------------------------------------------------------

module write_stage (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [47:0] read_data,
  input  logic        write_request,
  input  logic [6:0]  request_address,
  input  logic [47:0] request_data
);

  logic        write_enable;
  logic [6:0]  write_address;
  logic [47:0] write_data;

  // The crossbar drives the write port from flip-flops on core_clk
  always_ff @(posedge clk) begin
    write_enable  <= write_request;
    write_address <= request_address;
    write_data    <= request_data;
  end

  workbank u_bank (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

endmodule

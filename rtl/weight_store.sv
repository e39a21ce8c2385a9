// ------------------------------------------------------------------
// weight_store.sv  Four striped weight banks with one read register
// ------------------------------------------------------------------

module weight_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         read_enable,
  input  logic [9:0]   read_index,
  output logic [127:0] read_data,
  input  logic         write_enable,
  input  logic         write_all,
  input  logic [9:0]   write_index,
  input  logic [127:0] write_data
);

  // An index is {band, pair}; the pair's two low bits pick the bank and
  // the word is {band, pair[7:2]}.
  logic [1:0] read_bank;
  logic [7:0] read_word;
  logic [1:0] write_bank;
  logic [7:0] write_word;

  assign read_bank  = read_index[1:0];
  assign read_word  = {read_index[9:8], read_index[7:2]};
  assign write_bank = write_index[1:0];
  assign write_word = {write_index[9:8], write_index[7:2]};

  // ================================================================
  // Banks
  // ================================================================

  logic [127:0] bank_data [4];
  logic [3:0]   bank_read;
  logic [3:0]   bank_write;
  logic [7:0]   bank_address [4];

  for (genvar b = 0; b < 4; b++) begin : g_select
    assign bank_read[b]    = read_enable && (read_bank == 2'(b));
    assign bank_write[b]   = write_enable && (write_all || (write_bank == 2'(b)));
    assign bank_address[b] = bank_write[b] ? write_word : read_word;
  end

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

  // The lane schedules write-backs away from reads of the same bank.
  assert property (@(posedge clk) disable iff (rst || !checks_armed) (bank_read & bank_write) == 4'd0);

  weightbank u_bank0 (
    .clk          (clk),
    .enable       (bank_read[0] || bank_write[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (write_data),
    .read_data    (bank_data[0])
  );

  weightbank u_bank1 (
    .clk          (clk),
    .enable       (bank_read[1] || bank_write[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (write_data),
    .read_data    (bank_data[1])
  );

  weightbank u_bank2 (
    .clk          (clk),
    .enable       (bank_read[2] || bank_write[2]),
    .write_enable (bank_write[2]),
    .address      (bank_address[2]),
    .write_data   (write_data),
    .read_data    (bank_data[2])
  );

  weightbank u_bank3 (
    .clk          (clk),
    .enable       (bank_read[3] || bank_write[3]),
    .write_enable (bank_write[3]),
    .address      (bank_address[3]),
    .write_data   (write_data),
    .read_data    (bank_data[3])
  );

  // ================================================================
  // Read register
  // ================================================================

  logic       read_pending;
  logic [1:0] pending_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
    pending_bank <= read_bank;
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= bank_data[pending_bank];
  end

endmodule

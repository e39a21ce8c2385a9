// ------------------------------------------------------------------
// weight_store_256x64.sv  Eight striped 256x64 weight banks, one bin a word
// ------------------------------------------------------------------

module weight_store_256x64 (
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

  // An index is {band, pair}. Bin 2 * pair lies in bank {pair[1:0], 0} and bin
  // 2 * pair + 1 in bank {pair[1:0], 1}, both at word {band, pair[7:2]}, so
  // the two banks of a pair are always accessed together.
  logic [1:0] read_pair;
  logic [7:0] read_word;
  logic [1:0] write_pair;
  logic [7:0] write_word;

  assign read_pair  = read_index[1:0];
  assign read_word  = {read_index[9:8], read_index[7:2]};
  assign write_pair = write_index[1:0];
  assign write_word = {write_index[9:8], write_index[7:2]};

  // ================================================================
  // Banks
  // ================================================================

  logic [63:0] bank_data [8];
  logic [7:0]  bank_read;
  logic [7:0]  bank_write;
  logic [7:0]  bank_address [4];

  for (genvar b = 0; b < 8; b++) begin : g_select
    assign bank_read[b]  = read_enable && (read_pair == 2'(b / 2));
    assign bank_write[b] = write_enable && (write_all || (write_pair == 2'(b / 2)));
  end

  for (genvar p = 0; p < 4; p++) begin : g_address
    assign bank_address[p] = bank_write[2 * p] ? write_word : read_word;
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
  assert property (@(posedge clk) disable iff (rst || !checks_armed) (bank_read & bank_write) == 8'd0);

  weightbank_256x64 u_bank0 (
    .clk          (clk),
    .enable       (bank_read[0] || bank_write[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (write_data[63:0]),
    .read_data    (bank_data[0])
  );

  weightbank_256x64 u_bank1 (
    .clk          (clk),
    .enable       (bank_read[1] || bank_write[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[0]),
    .write_data   (write_data[127:64]),
    .read_data    (bank_data[1])
  );

  weightbank_256x64 u_bank2 (
    .clk          (clk),
    .enable       (bank_read[2] || bank_write[2]),
    .write_enable (bank_write[2]),
    .address      (bank_address[1]),
    .write_data   (write_data[63:0]),
    .read_data    (bank_data[2])
  );

  weightbank_256x64 u_bank3 (
    .clk          (clk),
    .enable       (bank_read[3] || bank_write[3]),
    .write_enable (bank_write[3]),
    .address      (bank_address[1]),
    .write_data   (write_data[127:64]),
    .read_data    (bank_data[3])
  );

  weightbank_256x64 u_bank4 (
    .clk          (clk),
    .enable       (bank_read[4] || bank_write[4]),
    .write_enable (bank_write[4]),
    .address      (bank_address[2]),
    .write_data   (write_data[63:0]),
    .read_data    (bank_data[4])
  );

  weightbank_256x64 u_bank5 (
    .clk          (clk),
    .enable       (bank_read[5] || bank_write[5]),
    .write_enable (bank_write[5]),
    .address      (bank_address[2]),
    .write_data   (write_data[127:64]),
    .read_data    (bank_data[5])
  );

  weightbank_256x64 u_bank6 (
    .clk          (clk),
    .enable       (bank_read[6] || bank_write[6]),
    .write_enable (bank_write[6]),
    .address      (bank_address[3]),
    .write_data   (write_data[63:0]),
    .read_data    (bank_data[6])
  );

  weightbank_256x64 u_bank7 (
    .clk          (clk),
    .enable       (bank_read[7] || bank_write[7]),
    .write_enable (bank_write[7]),
    .address      (bank_address[3]),
    .write_data   (write_data[127:64]),
    .read_data    (bank_data[7])
  );

  // ================================================================
  // Read register
  // ================================================================

  logic       read_pending;
  logic [1:0] pending_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
    pending_pair <= read_pair;
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= {bank_data[{pending_pair, 1'b1}], bank_data[{pending_pair, 1'b0}]};
  end

endmodule

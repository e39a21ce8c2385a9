// ------------------------------------------------------------------
// fft_engine_tb.sv  Unit test of the FFT engine and bank crossbar
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module fft_engine_tb;

  localparam int  LANES        = 1;
  localparam int  MAX_WORDS    = 1 << 16;
  localparam int  CYCLE_LIMIT  = 1242;
  localparam real PERIOD_NS    = 0.833;
  localparam logic [47:0] END_MARK = {48{1'b1}};

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ================================================================
  // Design under test
  // ================================================================

  logic                     start = 1'b0;
  logic                     inverse = 1'b0;
  logic                     set = 1'b0;
  logic                     zero_upper = 1'b0;
  logic                     busy;
  logic                     done;
  logic signed [7:0]        shift_total;

  logic                     fft_rd_en;
  logic                     fft_rd_set;
  logic [3:0][8:0]          fft_rd_addr;
  logic [3:0][47:0]         fft_rd_data;
  logic [3:0]               fft_wr_en;
  logic                     fft_wr_set;
  logic [3:0][8:0]          fft_wr_addr;
  logic [3:0][47:0]         fft_wr_data;

  logic [2*LANES-1:0]       lane_rd_en = '0;
  logic [2*LANES-1:0]       lane_rd_set = '0;
  logic [2*LANES-1:0][8:0]  lane_rd_addr = '0;
  logic [2*LANES-1:0][47:0] lane_rd_data;
  logic [2*LANES-1:0]       lane_wr_en = '0;
  logic [2*LANES-1:0][8:0]  lane_wr_addr = '0;
  logic [2*LANES-1:0][47:0] lane_wr_data = '0;
  logic                     fr_wr_en = 1'b0;
  logic [8:0]               fr_wr_addr = '0;
  logic [47:0]              fr_wr_data = '0;

  logic [1:0]               load_clear = 2'b00;
  logic [1:0]               engine_clear;
  logic [1:0]               guard_big1;
  logic [1:0]               guard_big2;

  logic [7:0]               bank_read_enable;
  logic [7:0][6:0]          bank_read_address;
  logic [7:0][47:0]         bank_read_data;
  logic [7:0]               bank_write_enable;
  logic [7:0][6:0]          bank_write_address;
  logic [7:0][47:0]         bank_write_data;

  fft_engine u_fft (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .start        (start),
    .inverse      (inverse),
    .set          (set),
    .zero_upper   (zero_upper),
    .busy         (busy),
    .done         (done),
    .shift_total  (shift_total),
    .fft_rd_en    (fft_rd_en),
    .fft_rd_set   (fft_rd_set),
    .fft_rd_addr  (fft_rd_addr),
    .fft_rd_data  (fft_rd_data),
    .fft_wr_en    (fft_wr_en),
    .fft_wr_set   (fft_wr_set),
    .fft_wr_addr  (fft_wr_addr),
    .fft_wr_data  (fft_wr_data),
    .guard_big1   (guard_big1),
    .guard_big2   (guard_big2),
    .guard_clear  (engine_clear)
  );

  bank_crossbar #(.LANES(LANES)) u_xbar (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .fft_rd_en          (fft_rd_en),
    .fft_rd_set         (fft_rd_set),
    .fft_rd_addr        (fft_rd_addr),
    .fft_rd_data        (fft_rd_data),
    .fft_wr_en          (fft_wr_en),
    .fft_wr_set         (fft_wr_set),
    .fft_wr_addr        (fft_wr_addr),
    .fft_wr_data        (fft_wr_data),
    .lane_rd_en         (lane_rd_en),
    .lane_rd_set        (lane_rd_set),
    .lane_rd_addr       (lane_rd_addr),
    .lane_rd_data       (lane_rd_data),
    .lane_wr_en         (lane_wr_en),
    .lane_wr_addr       (lane_wr_addr),
    .lane_wr_data       (lane_wr_data),
    .fr_wr_en           (fr_wr_en),
    .fr_wr_addr         (fr_wr_addr),
    .fr_wr_data         (fr_wr_data),
    .guard_clear        (load_clear | engine_clear),
    .guard_big1         (guard_big1),
    .guard_big2         (guard_big2),
    .bank_read_enable   (bank_read_enable),
    .bank_read_address  (bank_read_address),
    .bank_read_data     (bank_read_data),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data)
  );

  working_set u_wset_a (
    .clk           (clk),
    .read_enable   (bank_read_enable[3:0]),
    .read_address  (bank_read_address[3:0]),
    .read_data     (bank_read_data[3:0]),
    .write_enable  (bank_write_enable[3:0]),
    .write_address (bank_write_address[3:0]),
    .write_data    (bank_write_data[3:0])
  );

  working_set u_wset_b (
    .clk           (clk),
    .read_enable   (bank_read_enable[7:4]),
    .read_address  (bank_read_address[7:4]),
    .read_data     (bank_read_data[7:4]),
    .write_enable  (bank_write_enable[7:4]),
    .write_address (bank_write_address[7:4]),
    .write_data    (bank_write_data[7:4])
  );

  // ================================================================
  // Checks on every cycle
  // ================================================================

  int errors = 0;

  // A macro must never read and write one word in the same cycle.
  always @(negedge clk) begin
    if (!rst) begin
      for (int bank = 0; bank < 8; bank++) begin
        if (bank_read_enable[bank] && bank_write_enable[bank]
            && bank_read_address[bank] == bank_write_address[bank]) begin
          $error("bank %0d reads and writes word %0d in one cycle", bank, bank_read_address[bank]);
          errors++;
        end
      end
    end
  end

  // ================================================================
  // Case file
  // ================================================================

  logic [47:0] vectors [MAX_WORDS];
  string       vector_file;
  int          file;
  int          position;
  int          cycles;
  int          worst_cycles;
  int          case_count;

  task automatic load_block(input logic target);
    for (int address = 0; address < 512; address++) begin
      @(negedge clk);
      load_clear <= (address == 0) ? (target ? 2'b10 : 2'b01) : 2'b00;
      if (target) begin
        lane_wr_en[0]   <= 1'b1;
        lane_wr_addr[0] <= 9'(address);
        lane_wr_data[0] <= vectors[position];
      end else begin
        fr_wr_en   <= 1'b1;
        fr_wr_addr <= 9'(address);
        fr_wr_data <= vectors[position];
      end
      position++;
    end
    @(negedge clk);
    load_clear    <= 2'b00;
    lane_wr_en[0] <= 1'b0;
    fr_wr_en      <= 1'b0;
  endtask

  task automatic check_block(input logic target, input string name);
    int mismatches = 0;
    for (int step = 0; step < 514; step++) begin
      @(negedge clk);
      if (step >= 2) begin
        if (lane_rd_data[1] !== vectors[position + step - 2]) begin
          if (mismatches < 5) begin
            $error("%s: address %0d is %h, expected %h", name, step - 2, lane_rd_data[1], vectors[position + step - 2]);
          end
          mismatches++;
        end
      end
      lane_rd_en[1]   <= step < 512;
      lane_rd_set[1]  <= target;
      lane_rd_addr[1] <= 9'(step);
    end
    position += 512;
    errors += mismatches;
  endtask

  task automatic run_transform(input logic [47:0] header);
    @(negedge clk);
    set        <= header[0];
    inverse    <= header[1];
    zero_upper <= header[2];
    start      <= 1'b1;
    @(negedge clk);
    start  <= 1'b0;
    cycles = 1;
    if (!busy) begin
      $error("engine not busy after start");
      errors++;
    end
    while (!done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 2 * CYCLE_LIMIT) begin
        $fatal(1, "engine never finished");
      end
    end
    if (busy) begin
      $error("engine still busy at done");
      errors++;
    end
    if (cycles > worst_cycles) begin
      worst_cycles = cycles;
    end
    if (shift_total !== 8'(header[15:8])) begin
      $error("total shift %0d, expected %0d", shift_total, header[15:8]);
      errors++;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    file = $fopen(vector_file, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", vector_file);
    end
    $fclose(file);
    for (int index = 0; index < MAX_WORDS; index++) begin
      vectors[index] = END_MARK;
    end
    $readmemh(vector_file, vectors);

    repeat (4) @(negedge clk);
    rst <= 1'b0;
    repeat (2) @(negedge clk);

    position     = 0;
    worst_cycles = 0;
    case_count   = 0;
    while (vectors[position] !== END_MARK) begin
      logic [47:0] header;
      string       name;
      header = vectors[position];
      position++;
      if (position + 1024 >= MAX_WORDS) begin
        $fatal(1, "case file ends without its end mark");
      end
      name = $sformatf("case %0d (%s, set %s)", case_count, header[1] ? "inverse" : "forward", header[0] ? "B" : "A");
      if (header[3]) begin
        load_block(header[0]);
      end
      run_transform(header);
      check_block(header[0], name);
      $display("%s: %0d cycles, total shift %0d", name, cycles, shift_total);
      case_count++;
    end

    if (worst_cycles > CYCLE_LIMIT) begin
      $error("transform took %0d cycles, more than %0d", worst_cycles, CYCLE_LIMIT);
      errors++;
    end
    $display("FIGURE transform_cycles %0d", worst_cycles);
    if (errors == 0 && case_count > 0) begin
      $display("BENCH PASS %0d cases", case_count);
    end else begin
      $display("BENCH FAIL %0d errors in %0d cases", errors, case_count);
      $fatal(1, "unit test failed");
    end
    $finish;
  end

endmodule

// ------------------------------------------------------------------
// crossbar_tb.sv  Unit testbench of the working-bank crossbar
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module crossbar_tb #(
  parameter int LANES = 1
);

  localparam int LANE_PORTS = 2 * LANES;
  localparam int CYCLES     = 20000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = !clk;

  // ================================================================
  // Design
  // ================================================================

  logic                        fft_rd_en;
  logic                        fft_rd_set;
  logic [3:0][8:0]             fft_rd_addr;
  logic [3:0][47:0]            fft_rd_data;
  logic [3:0]                  fft_wr_en;
  logic                        fft_wr_set;
  logic [3:0][8:0]             fft_wr_addr;
  logic [3:0][47:0]            fft_wr_data;
  logic [LANE_PORTS-1:0]       lane_rd_en;
  logic [LANE_PORTS-1:0]       lane_rd_set;
  logic [LANE_PORTS-1:0][8:0]  lane_rd_addr;
  logic [LANE_PORTS-1:0][47:0] lane_rd_data;
  logic [LANE_PORTS-1:0]       lane_wr_en;
  logic [LANE_PORTS-1:0][8:0]  lane_wr_addr;
  logic [LANE_PORTS-1:0][47:0] lane_wr_data;
  logic                        fr_wr_en;
  logic [8:0]                  fr_wr_addr;
  logic [47:0]                 fr_wr_data;
  logic [1:0]                  guard_clear;
  logic [1:0]                  guard_big1;
  logic [1:0]                  guard_big2;
  logic [7:0]                  bank_read_enable;
  logic [7:0][6:0]             bank_read_address;
  logic [7:0][47:0]            bank_read_data;
  logic [7:0]                  bank_write_enable;
  logic [7:0][6:0]             bank_write_address;
  logic [7:0][47:0]            bank_write_data;

  bank_crossbar #(.LANES(LANES)) dut (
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
    .guard_clear        (guard_clear),
    .guard_big1         (guard_big1),
    .guard_big2         (guard_big2),
    .bank_read_enable   (bank_read_enable),
    .bank_read_address  (bank_read_address),
    .bank_read_data     (bank_read_data),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data)
  );

  // ================================================================
  // Banks
  // ================================================================

  logic [47:0] bank_memory [8][128];
  int          errors;
  int          cycle;

  task automatic fail(input string text);
    if (errors < 20) begin
      $display("cycle %0d: %s", cycle, text);
    end
    errors++;
  endtask

  // Synchronous reads that hold until the next one. A read and a write of
  // one word in one cycle is outside the macro's use.
  always @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (bank_read_enable[b]) begin
        bank_read_data[b] <= bank_memory[b][bank_read_address[b]];
      end
      if (bank_write_enable[b]) begin
        bank_memory[b][bank_write_address[b]] <= bank_write_data[b];
        if (!rst && bank_read_enable[b] && bank_read_address[b] == bank_write_address[b]) begin
          fail($sformatf("bank %0d word %0d read and written in one cycle", b, bank_write_address[b]));
        end
      end
    end
  end

  // ================================================================
  // Reference
  // ================================================================

  // Port numbers: 0 to 3 the transform's, then the lanes'; the framer is
  // the last write port.
  localparam int READ_PORTS  = 4 + LANE_PORTS;
  localparam int WRITE_PORTS = 5 + LANE_PORTS;

  typedef struct {
    logic       valid;
    logic       set;
    logic [8:0] address;
    logic [47:0] data;
  } request_t;

  logic [47:0] reference [8][128];
  request_t    reads [READ_PORTS];
  request_t    writes [WRITE_PORTS];
  request_t    writes_before [WRITE_PORTS];
  request_t    expected_read [2][READ_PORTS];
  logic [1:0]  clear_before;
  logic [1:0]  flags1_before;
  logic [1:0]  flags2_before;
  logic [1:0]  flags;
  logic [1:0]  visible1;
  logic [1:0]  visible2;
  logic        checking;
  int          reads_checked;
  int          writes_done;
  int          clears_done;
  int          paired_clears;
  logic [1:0]  lanes_writing;
  int          flags_seen [2][2];

  function automatic logic [1:0] bank_of(input logic [8:0] a);
    bank_of = {a[1] ^ a[3] ^ a[5] ^ a[7], a[0] ^ a[2] ^ a[4] ^ a[6] ^ a[8]};
  endfunction

  function automatic int bank_index(input logic set, input logic [8:0] a);
    bank_index = {set, bank_of(a)};
  endfunction

  function automatic string set_name(input logic set);
    set_name = set ? "B" : "A";
  endfunction

  // Flags of one write: a component outside 16 bits, or outside 17 bits
  function automatic logic [1:0] flags_of(input logic [47:0] data);
    logic signed [23:0] re;
    logic signed [23:0] im;
    re = data[23:0];
    im = data[47:24];
    flags_of[0] = re < -24'sd32768 || re > 24'sd32767 || im < -24'sd32768 || im > 24'sd32767;
    flags_of[1] = re < -24'sd65536 || re > 24'sd65535 || im < -24'sd65536 || im > 24'sd65535;
  endfunction

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      reads[p]  = '{fft_rd_en, fft_rd_set, fft_rd_addr[p], 48'd0};
      writes[p] = '{fft_wr_en[p], fft_wr_set, fft_wr_addr[p], fft_wr_data[p]};
    end
    for (int p = 0; p < LANE_PORTS; p++) begin
      reads[4 + p]  = '{lane_rd_en[p], lane_rd_set[p], lane_rd_addr[p], 48'd0};
      writes[4 + p] = '{lane_wr_en[p], 1'b1, lane_wr_addr[p], lane_wr_data[p]};
    end
    writes[WRITE_PORTS - 1] = '{fr_wr_en, 1'b0, fr_wr_addr, fr_wr_data};
  end

  // A read issued in cycle t sees the writes requested up to t - 2, and its
  // data is at the port in t + 2. The flags in cycle t + 2 cover the writes
  // requested from the last clear up to t, a clear keeping the writes of
  // its own cycle.
  always @(posedge clk) begin
    if (rst) begin
      cycle    <= 0;
      checking <= 1'b0;
      visible1 <= 2'b00;
      visible2 <= 2'b00;
      clear_before <= 2'b00;
      foreach (writes_before[p]) writes_before[p].valid = 1'b0;
      foreach (expected_read[s, p]) expected_read[s][p].valid = 1'b0;
    end else begin
      cycle    <= cycle + 1;
      checking <= 1'b1;

      // Read data of the requests two cycles back
      for (int p = 0; p < READ_PORTS; p++) begin
        logic [47:0] got;
        got = (p < 4) ? fft_rd_data[p] : lane_rd_data[p - 4];
        if (expected_read[1][p].valid) begin
          reads_checked++;
          if (got !== expected_read[1][p].data) begin
            fail($sformatf("port %0d read of set %s address %0d got %h expected %h", p,
                           set_name(expected_read[1][p].set), expected_read[1][p].address, got,
                           expected_read[1][p].data));
          end
        end
      end
      expected_read[1] = expected_read[0];
      for (int p = 0; p < READ_PORTS; p++) begin
        expected_read[0][p] = reads[p];
        if (reads[p].valid) begin
          expected_read[0][p].data = reference[bank_index(reads[p].set, reads[p].address)][reads[p].address[8:2]];
        end
      end

      // Guard flags
      if (checking && (guard_big1 !== visible1 || guard_big2 !== visible2)) begin
        fail($sformatf("guard flags %b/%b expected %b/%b", guard_big1, guard_big2, visible1, visible2));
      end
      for (int s = 0; s < 2; s++) begin
        flags_seen[s][0] += visible1[s];
        flags_seen[s][1] += visible2[s];
      end
      flags1_before = 2'b00;
      flags2_before = 2'b00;
      for (int p = 0; p < WRITE_PORTS; p++) begin
        if (writes_before[p].valid) begin
          flags = flags_of(writes_before[p].data);
          flags1_before[writes_before[p].set] |= flags[0];
          flags2_before[writes_before[p].set] |= flags[1];
        end
      end
      for (int s = 0; s < 2; s++) begin
        visible1[s] <= clear_before[s] ? flags1_before[s] : visible1[s] | flags1_before[s];
        visible2[s] <= clear_before[s] ? flags2_before[s] : visible2[s] | flags2_before[s];
      end

      // Writes of the previous cycle reach the banks at this edge.
      for (int p = 0; p < WRITE_PORTS; p++) begin
        if (writes_before[p].valid) begin
          reference[bank_index(writes_before[p].set, writes_before[p].address)][writes_before[p].address[8:2]]
            = writes_before[p].data;
          writes_done++;
        end
      end
      writes_before = writes;
      clear_before  <= guard_clear;
      clears_done   += guard_clear[0] + guard_clear[1];
      lanes_writing = 2'b00;
      for (int p = 0; p < LANE_PORTS; p++) begin
        lanes_writing[p / 2] |= lane_wr_en[p];
      end
      paired_clears += guard_clear[1] && lanes_writing == 2'b11;
    end
  end

  // ================================================================
  // Requests
  // ================================================================

  logic [7:0]  read_taken;
  logic [7:0]  write_taken;
  logic [8:0]  last_written [2][$];

  // A write value with both components sign-extended from 18 bits, mostly
  // inside 16 bits so that the flags stay clear for a while after a clear.
  function automatic logic [23:0] component();
    int kind;
    int value;
    kind = $urandom % 256;
    if (kind < 2) begin
      value = $urandom_range(65536, 131071);
    end else if (kind < 5) begin
      value = $urandom_range(32768, 65535);
    end else begin
      value = $urandom_range(0, 32767);
    end
    if ($urandom % 2) begin
      value = -value - (kind < 5 ? 1 : 0);
    end
    component = 24'(value);
  endfunction

  function automatic logic [47:0] write_value();
    write_value = {component(), component()};
  endfunction

  function automatic logic was_written(input logic set, input logic [8:0] address);
    for (int i = 0; i < last_written[set].size(); i++) begin
      if (last_written[set][i] == address) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A free read address of the set, away from the words written in the cycle
  // before, or the last try when none was found
  function automatic logic [8:0] free_read(input logic set, output logic found);
    logic [8:0] address;
    found = 1'b0;
    for (int attempt = 0; attempt < 16 && !found; attempt++) begin
      address = 9'($urandom);
      found = !read_taken[bank_index(set, address)] && !was_written(set, address);
    end
    return address;
  endfunction

  function automatic logic [8:0] free_write(input logic set, output logic found);
    logic [8:0] address;
    found = 1'b0;
    for (int attempt = 0; attempt < 16 && !found; attempt++) begin
      address = 9'($urandom);
      found = !write_taken[bank_index(set, address)];
    end
    return address;
  endfunction

  task automatic idle();
    fft_rd_en   <= 1'b0;
    fft_wr_en   <= 4'd0;
    lane_rd_en  <= '0;
    lane_wr_en  <= '0;
    fr_wr_en    <= 1'b0;
    guard_clear <= 2'b00;
  endtask

  // Requests of one cycle, driven on the falling edge
  task automatic random_cycle(input int busy_percent);
    logic       found;
    logic       set;
    logic [8:0] address;
    read_taken  = 8'd0;
    write_taken = 8'd0;
    idle();

    // Transform reads: four operands in the four banks of one set
    if ($urandom % 100 < busy_percent) begin
      set = 1'($urandom);
      found = 1'b1;
      for (int p = 0; p < 4 && found; p++) begin
        address = free_read(set, found);
        fft_rd_addr[p] <= address;
        read_taken[bank_index(set, address)] = found;
      end
      if (found) begin
        fft_rd_en  <= 1'b1;
        fft_rd_set <= set;
      end else begin
        read_taken = 8'd0;
      end
    end
    for (int p = 0; p < LANE_PORTS; p++) begin
      if ($urandom % 100 < busy_percent) begin
        set = 1'($urandom);
        address = free_read(set, found);
        if (found) begin
          lane_rd_en[p]   <= 1'b1;
          lane_rd_set[p]  <= set;
          lane_rd_addr[p] <= address;
          read_taken[bank_index(set, address)] = 1'b1;
        end
      end
    end

    // Writes: the transform's to one set, the lanes' to B, the framer's to A
    set = 1'($urandom);
    fft_wr_set <= set;
    for (int p = 0; p < 4; p++) begin
      if ($urandom % 100 < busy_percent) begin
        address = free_write(set, found);
        if (found) begin
          fft_wr_en[p]   <= 1'b1;
          fft_wr_addr[p] <= address;
          fft_wr_data[p] <= write_value();
          write_taken[bank_index(set, address)] = 1'b1;
        end
      end
    end
    for (int p = 0; p < LANE_PORTS; p++) begin
      if ($urandom % 100 < busy_percent) begin
        address = free_write(1'b1, found);
        if (found) begin
          lane_wr_en[p]   <= 1'b1;
          lane_wr_addr[p] <= address;
          lane_wr_data[p] <= write_value();
          write_taken[bank_index(1'b1, address)] = 1'b1;
        end
      end
    end
    if ($urandom % 100 < busy_percent / 2) begin
      address = free_write(1'b0, found);
      if (found) begin
        fr_wr_en   <= 1'b1;
        fr_wr_addr <= address;
        fr_wr_data <= write_value();
        write_taken[bank_index(1'b0, address)] = 1'b1;
      end
    end

    // Clears
    for (int s = 0; s < 2; s++) begin
      guard_clear[s] <= ($urandom % 24) == 0;
    end
  endtask

  // Words written in this cycle, which no read of the next cycle may address
  always @(negedge clk) begin
    #0.1;
    last_written[0].delete();
    last_written[1].delete();
    for (int p = 0; p < WRITE_PORTS; p++) begin
      if (writes[p].valid) begin
        last_written[writes[p].set].push_back(writes[p].address);
      end
    end
  end

  // ================================================================
  // Sequence
  // ================================================================

  string image_file;
  string expected_file;
  logic [47:0] image [1024];
  logic [47:0] expected_image [1024];

  initial begin
    if (!$value$plusargs("image=%s", image_file)) begin
      image_file = "image.hex";
    end
    if (!$value$plusargs("expected=%s", expected_file)) begin
      expected_file = image_file;
    end
    foreach (image[i]) begin
      image[i] = 'x;
      expected_image[i] = 'x;
    end
    $readmemh(image_file, image);
    $readmemh(expected_file, expected_image);
    for (int i = 0; i < 1024; i++) begin
      if ($isunknown(image[i]) || $isunknown(expected_image[i])) begin
        $display("BENCH FAIL image word %0d missing", i);
        $finish;
      end
      bank_memory[bank_index(1'(i / 512), 9'(i))][9'(i) >> 2] = image[i];
      reference[bank_index(1'(i / 512), 9'(i))][9'(i) >> 2]   = expected_image[i];
    end
    errors = 0;
    reads_checked = 0;
    writes_done = 0;
    clears_done = 0;
    paired_clears = 0;
    flags_seen = '{'{0, 0}, '{0, 0}};
    fft_rd_addr  = '0;
    fft_wr_addr  = '0;
    fft_wr_data  = '0;
    lane_rd_set  = '0;
    lane_rd_addr = '0;
    lane_wr_addr = '0;
    lane_wr_data = '0;
    fr_wr_addr   = '0;
    fr_wr_data   = '0;
    fft_rd_set   = 1'b0;
    fft_wr_set   = 1'b0;
    idle();
    repeat (6) @(posedge clk);
    rst <= 1'b0;

    // Every word read once through the transform's ports, then once through
    // each lane port, before anything is written
    for (int set = 0; set < 2; set++) begin
      for (int word = 0; word < 128; word++) begin
        @(negedge clk);
        idle();
        fft_rd_en  <= 1'b1;
        fft_rd_set <= 1'(set);
        for (int p = 0; p < 4; p++) begin
          fft_rd_addr[p] <= 9'({word[6:0], 2'(p)});
        end
      end
    end
    for (int p = 0; p < LANE_PORTS; p++) begin
      for (int i = 0; i < 1024; i++) begin
        @(negedge clk);
        idle();
        lane_rd_en[p]   <= 1'b1;
        lane_rd_set[p]  <= 1'(i / 512);
        lane_rd_addr[p] <= 9'(i);
      end
    end

    // Random traffic at three loads
    for (int c = 0; c < CYCLES; c++) begin
      @(negedge clk);
      random_cycle((c / 2000) % 3 == 0 ? 30 : ((c / 2000) % 3 == 1 ? 60 : 95));
    end
    @(negedge clk);
    idle();
    repeat (4) @(posedge clk);

    // Bank contents against the reference, which places words by the hash
    for (int set = 0; set < 2; set++) begin
      for (int a = 0; a < 512; a++) begin
        if (bank_memory[bank_index(1'(set), 9'(a))][a >> 2] !== reference[bank_index(1'(set), 9'(a))][a >> 2]) begin
          fail($sformatf("set %s address %0d holds %h expected %h", set_name(1'(set)), a,
                         bank_memory[bank_index(1'(set), 9'(a))][a >> 2],
                         reference[bank_index(1'(set), 9'(a))][a >> 2]));
        end
      end
    end

    $display("LANES %0d: %0d reads checked, %0d writes, %0d clears (%0d of set B with writes of both lanes)",
             LANES, reads_checked, writes_done, clears_done, paired_clears);
    $display("LANES %0d: flags set in %0d/%0d cycles (set A) and %0d/%0d (set B)", LANES, flags_seen[0][0],
             flags_seen[0][1], flags_seen[1][0], flags_seen[1][1]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

// ------------------------------------------------------------------
// weight_output.sv  Weight FIFO, issue credits and stream master
// ------------------------------------------------------------------

module weight_output #(
  parameter int DEPTH         = 9,
  parameter int POINTER_WIDTH = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        issue,
  output logic        credit,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic [1:0]  push_band,
  input  logic        push_last,
  output logic        m_wt_tvalid,
  input  logic        m_wt_tready,
  output logic [63:0] m_wt_tdata,
  output logic [1:0]  m_wt_tuser,
  output logic        m_wt_tlast
);

  // ================================================================
  // Credits
  // ================================================================

  // One credit per FIFO entry. A bin takes one when the lane issues it
  // and gives it back one cycle after it leaves the FIFO, because the
  // pop is registered before it reaches the counter to keep
  // m_wt_tready's load small. DEPTH covers the nine cycles a credit is
  // away, so the lane issues a bin every cycle without back-pressure.
  logic [POINTER_WIDTH:0] credits;
  logic                   popped;

  assign credit = credits != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= (POINTER_WIDTH + 1)'(DEPTH);
    end else if (issue && !popped) begin
      credits <= credits - 1'b1;
    end else if (popped && !issue) begin
      credits <= credits + 1'b1;
    end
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

  assert property (@(posedge clk) disable iff (rst || !checks_armed) !(issue && !credit));

  // ================================================================
  // FIFO
  // ================================================================

  logic [DEPTH-1:0][66:0]   entry;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic                     write_lap;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic                     read_lap;
  logic                     empty;
  logic                     load;
  logic                     pop;

  assign empty = (write_pointer == read_pointer) && (write_lap == read_lap);

  // m_wt_tready acts in its own cycle, on these two enables only.
  assign load = !m_wt_tvalid || m_wt_tready;
  assign pop  = load && !empty;

  // One gate for each entry, so that an entry loads without a data mux
  logic [DEPTH-1:0] entry_clk;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_WIDTH'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      entry[index] <= {push_last, push_band, push_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      write_lap     <= 1'b0;
    end else if (push) begin
      if (write_pointer == POINTER_WIDTH'(DEPTH - 1)) begin
        write_pointer <= '0;
        write_lap     <= !write_lap;
      end else begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      read_lap     <= 1'b0;
    end else if (pop) begin
      if (read_pointer == POINTER_WIDTH'(DEPTH - 1)) begin
        read_pointer <= '0;
        read_lap     <= !read_lap;
      end else begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      popped <= 1'b0;
    end else begin
      popped <= pop;
    end
  end

  // ================================================================
  // Output register
  // ================================================================

  logic [66:0] head;

  assign head = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      m_wt_tvalid <= 1'b0;
      m_wt_tuser  <= 2'd0;
      m_wt_tlast  <= 1'b0;
    end else begin
      if (load) begin
        m_wt_tvalid <= !empty;
      end
      if (pop) begin
        m_wt_tuser <= head[65:64];
        m_wt_tlast <= head[66];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      m_wt_tdata <= head[63:0];
    end
  end

endmodule

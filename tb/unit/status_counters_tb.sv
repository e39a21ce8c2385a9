// ------------------------------------------------------------------
// status_counters_tb.sv  Unit testbench of the UPDATES and DROPS counters
// ------------------------------------------------------------------

`timescale 1ns/1ps

module status_counters_tb;

  // ----------------------------------------------------------------
  // Clocks, resets and settings
  // ----------------------------------------------------------------

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  string expectation = "";
  bit    saturate = 1'b0;
  int    approach = 65520;
  int    burst = 300;
  int    errors = 0;

  initial begin
    forever #0.4165 core_clk = !core_clk;
  end

  initial begin
    #0.13;
    forever #1.6665 fab_clk = !fab_clk;
  end

  task automatic fail(input string message);
    errors++;
    $display("FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= 50) begin
      $display("COUNTERS FAIL, %0d errors, %s expected", errors, expectation);
      $fatal(1, "too many errors");
    end
  endtask

  // ----------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------

  logic         ready_clear;
  logic         rst;
  logic         update_done = 1'b0;
  logic         drop_err = 1'b0;

  logic         clear_pending;
  logic         config_in_sync;
  logic         status_error;
  logic         status_ready;
  logic [15:0]  status_updates;
  logic [15:0]  status_drops;
  logic [127:0] status_error_power;
  logic [3:0]   band_enable;
  logic [7:0]   step;
  logic [2:0]   smooth;
  logic [15:0]  floor;

  reset_sync u_rst (
    .clk         (core_clk),
    .reset_n     (core_rst_n),
    .scan_mode   (1'b0),
    .ready_clear (ready_clear),
    .rst         (rst)
  );

  cfg_status_cdc u_cdc (
    .fab_clk            (fab_clk),
    .fab_rst_n          (fab_rst_n),
    .fab_band_enable    (4'hF),
    .fab_step           (8'h20),
    .fab_smooth         (3'd3),
    .fab_floor          (16'h0010),
    .config_write       (1'b0),
    .clear_request      (1'b0),
    .clear_pending      (clear_pending),
    .config_in_sync     (config_in_sync),
    .status_error       (status_error),
    .status_ready       (status_ready),
    .status_updates     (status_updates),
    .status_drops       (status_drops),
    .status_error_power (status_error_power),
    .clk                (core_clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .band_enable        (band_enable),
    .step               (step),
    .smooth             (smooth),
    .floor              (floor),
    .drop_err           (drop_err),
    .update_done        (update_done),
    .update_band        (2'd0),
    .ep_valid           (1'b0),
    .ep_value           (32'd0),
    .init_done          (1'b1)
  );

  // ----------------------------------------------------------------
  // Events and counter model
  // ----------------------------------------------------------------

  int          updates_waiting = 0;
  int          drops_waiting = 0;
  logic [15:0] expect_updates = '0;
  logic [15:0] expect_drops = '0;
  longint      updates_sent = 0;
  longint      drops_sent = 0;

  function automatic logic [15:0] counted(input logic [15:0] count);
    if (saturate && (count == 16'hFFFF)) begin
      return count;
    end
    return count + 16'd1;
  endfunction

  // One event of each kind per core cycle while any is waiting
  always @(posedge core_clk) begin
    update_done <= 1'b0;
    drop_err    <= 1'b0;
    if (rst) begin
      expect_updates = '0;
      expect_drops = '0;
    end else begin
      if (updates_waiting > 0) begin
        update_done <= 1'b1;
        expect_updates = counted(expect_updates);
        updates_waiting--;
        updates_sent++;
      end
      if (drops_waiting > 0) begin
        drop_err <= 1'b1;
        expect_drops = counted(expect_drops);
        drops_waiting--;
        drops_sent++;
      end
    end
  end

  // ----------------------------------------------------------------
  // Saturation monitors
  // ----------------------------------------------------------------

  // Core side: a full counter holds until reset
  logic [15:0] core_updates_last = '0;
  logic [15:0] core_drops_last = '0;
  logic        rst_last = 1'b1;

  always @(posedge core_clk) begin
    if (saturate && !rst && !rst_last) begin
      if ((core_updates_last == 16'hFFFF) && (u_cdc.core_updates !== 16'hFFFF)) begin
        fail($sformatf("core UPDATES left 0xFFFF for %h", u_cdc.core_updates));
      end
      if ((core_drops_last == 16'hFFFF) && (u_cdc.core_drops !== 16'hFFFF)) begin
        fail($sformatf("core DROPS left 0xFFFF for %h", u_cdc.core_drops));
      end
    end
    core_updates_last <= u_cdc.core_updates;
    core_drops_last   <= u_cdc.core_drops;
    rst_last          <= rst;
  end

  // Register side: a full copy holds until either reset. The monitor arms
  // only while the model is full, so that the stale copy left after a core
  // reset is not taken for a full counter.
  bit updates_full = 1'b0;
  bit drops_full = 1'b0;

  always @(posedge fab_clk) begin
    if (rst || !fab_rst_n || !saturate) begin
      updates_full <= 1'b0;
      drops_full   <= 1'b0;
    end else begin
      if (updates_full && (status_updates !== 16'hFFFF)) begin
        fail($sformatf("UPDATES copy left 0xFFFF for %h", status_updates));
        updates_full <= 1'b0;
      end else begin
        updates_full <= updates_full || ((status_updates === 16'hFFFF) && (expect_updates == 16'hFFFF));
      end
      if (drops_full && (status_drops !== 16'hFFFF)) begin
        fail($sformatf("DROPS copy left 0xFFFF for %h", status_drops));
        drops_full <= 1'b0;
      end else begin
        drops_full <= drops_full || ((status_drops === 16'hFFFF) && (expect_drops == 16'hFFFF));
      end
    end
  end

  // ----------------------------------------------------------------
  // Steps
  // ----------------------------------------------------------------

  task automatic send(input int updates, input int drops);
    @(negedge core_clk);
    updates_waiting = updates;
    drops_waiting = drops;
    wait ((updates_waiting == 0) && (drops_waiting == 0));
  endtask

  // The copies follow the last event within two status transfers, and
  // the first transfer after a core reset waits 15 core cycles. 100
  // fab_clk cycles cover both with a wide margin.
  task automatic check_counts(input string label);
    repeat (100) @(posedge fab_clk);
    #0.1;
    $display("%s: UPDATES %h DROPS %h, core %h %h", label, status_updates, status_drops, u_cdc.core_updates,
             u_cdc.core_drops);
    if ((status_updates !== expect_updates) || (u_cdc.core_updates !== expect_updates)) begin
      fail($sformatf("%s: UPDATES copy %h, core %h, expected %h", label, status_updates, u_cdc.core_updates,
                     expect_updates));
    end
    if ((status_drops !== expect_drops) || (u_cdc.core_drops !== expect_drops)) begin
      fail($sformatf("%s: DROPS copy %h, core %h, expected %h", label, status_drops, u_cdc.core_drops,
                     expect_drops));
    end
  endtask

  task automatic pulse_core_reset;
    @(negedge fab_clk);
    core_rst_n = 1'b0;
    #20;
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_fab_reset;
    @(posedge fab_clk);
    #0.1;
    fab_rst_n = 1'b0;
    repeat (3) @(posedge fab_clk);
    #0.1;
    fab_rst_n = 1'b1;
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  initial begin
    void'($value$plusargs("counters=%s", expectation));
    if ((expectation != "wrap") && (expectation != "saturate")) begin
      $display("COUNTERS FAIL, +counters=wrap or +counters=saturate is required");
      $fatal(1, "no expectation");
    end
    saturate = (expectation == "saturate");
    void'($value$plusargs("burst=%d", burst));
    $display("Counters expected to %s after 0xFFFF", expectation);

    // Both resets
    repeat (4) @(posedge fab_clk);
    #0.1;
    fab_rst_n = 1'b1;
    core_rst_n = 1'b1;
    check_counts("reset");

    // Near the top at full rate
    send(approach, approach);
    send(8, 0);
    check_counts("approach");

    // UPDATES through 0xFFFF one at a time, then a burst
    for (int count = 1; count <= 11; count++) begin
      send(1, 0);
      check_counts($sformatf("update %0d", count));
    end
    send(burst, 0);
    check_counts("update burst");

    // DROPS likewise, the burst with updates in the same cycles
    for (int count = 1; count <= 19; count++) begin
      send(0, 1);
      check_counts($sformatf("drop %0d", count));
    end
    send(burst, burst);
    check_counts("both burst");

    // Register reset alone keeps the counts
    pulse_fab_reset();
    check_counts("fab reset");

    // Core reset clears, and counting starts again
    pulse_core_reset();
    check_counts("core reset");
    send(3, 5);
    check_counts("after core reset");

    $display("FIGURE updates_sent %0d drops_sent %0d", updates_sent, drops_sent);
    if (errors == 0) begin
      $display("COUNTERS PASS, %s", expectation);
      $finish;
    end else begin
      $display("COUNTERS FAIL, %0d errors, %s expected", errors, expectation);
      $fatal(1, "counter expectation not met");
    end
  end

  initial begin
    #2ms;
    fail("watchdog");
    $display("COUNTERS FAIL, watchdog");
    $fatal(1, "watchdog");
  end

endmodule

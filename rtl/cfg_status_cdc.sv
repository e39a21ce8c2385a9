// ------------------------------------------------------------------
// cfg_status_cdc.sv  Configuration and status handshakes between clocks
// ------------------------------------------------------------------

module cfg_status_cdc (
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic [3:0]   fab_band_enable,
  input  logic [7:0]   fab_step,
  input  logic [2:0]   fab_smooth,
  input  logic [15:0]  fab_floor,
  input  logic         config_write,
  input  logic         clear_request,
  output logic         clear_pending,
  output logic         config_in_sync,
  output logic         status_error,
  output logic         status_ready,
  output logic [15:0]  status_updates,
  output logic [15:0]  status_drops,
  output logic [127:0] status_error_power,

  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  output logic [3:0]   band_enable,
  output logic [7:0]   step,
  output logic [2:0]   smooth,
  output logic [15:0]  floor,
  input  logic         drop_err,
  input  logic         update_done,
  input  logic [1:0]   update_band,
  input  logic         ep_valid,
  input  logic [31:0]  ep_value,
  input  logic         init_done
);

  logic fab_rst;

  assign fab_rst = !fab_rst_n;

  // ----------------------------------------------------------------
  // Configuration sender (fab_clk)
  // ----------------------------------------------------------------

  logic        config_req;
  logic        config_ack_sync;
  logic        copy_request_sync;
  logic        config_dirty;
  logic        config_idle;
  logic        config_load;
  logic        config_complete;
  logic        config_acked;
  logic        clear_waiting;
  logic        clear_in_flight;
  logic [31:0] config_hold;

  assign config_idle     = !config_req && !config_ack_sync;
  assign config_load     = config_idle && (config_dirty || copy_request_sync) && !fab_rst;
  assign config_complete = config_req && config_ack_sync;

  // The holding register has no reset: a fab reset in mid-transfer must
  // leave it stable until the core has taken it.
  always_ff @(posedge fab_clk) begin
    if (config_load) begin
      config_hold <= {clear_waiting, fab_floor, fab_smooth, fab_step, fab_band_enable};
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      config_req      <= 1'b0;
      config_dirty    <= 1'b1;
      config_acked    <= 1'b0;
      clear_waiting   <= 1'b0;
      clear_in_flight <= 1'b0;
    end else begin
      if (config_load) begin
        config_req <= 1'b1;
      end else if (config_complete) begin
        config_req <= 1'b0;
      end
      config_dirty <= config_write || (config_dirty && !config_load);
      // A write after the load leaves the transfer carrying old values
      if (config_write || config_load) begin
        config_acked <= 1'b0;
      end else if (config_complete && !config_dirty) begin
        config_acked <= 1'b1;
      end
      clear_waiting <= clear_request || (clear_waiting && !config_load);
      if (config_load) begin
        clear_in_flight <= clear_waiting;
      end else if (config_complete) begin
        clear_in_flight <= 1'b0;
      end
    end
  end

  // In sync once the last transfer is over, held current values and
  // reached a core that is not waiting for a full copy
  assign config_in_sync = config_acked && config_idle && !copy_request_sync;
  assign clear_pending  = clear_waiting || clear_in_flight;

  // ----------------------------------------------------------------
  // Configuration receiver (core_clk)
  // ----------------------------------------------------------------

  logic config_req_sync;
  logic config_ack;
  logic config_capture;
  logic copy_request;
  logic clear_error;

  sync_2ff u_config_req_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (config_req),
    .q   (config_req_sync)
  );

  // The acknowledge follows the request through a core reset, so the
  // handshake never stalls; a capture missed in reset is made good by
  // the copy request.
  always_ff @(posedge clk) begin
    config_ack <= config_req_sync;
  end

  assign config_capture = config_req_sync && !config_ack && !rst;
  assign clear_error    = config_capture && config_hold[31];

  always_ff @(posedge clk) begin
    if (rst) begin
      band_enable  <= 4'hF;
      step         <= 8'h20;
      smooth       <= 3'd3;
      floor        <= 16'h0010;
      copy_request <= 1'b1;
    end else if (config_capture) begin
      band_enable  <= config_hold[3:0];
      step         <= config_hold[11:4];
      smooth       <= config_hold[14:12];
      floor        <= config_hold[30:15];
      copy_request <= 1'b0;
    end
  end

  sync_2ff u_config_ack_sync (
    .clk (fab_clk),
    .rst (fab_rst),
    .d   (config_ack),
    .q   (config_ack_sync)
  );

  sync_2ff u_copy_request_sync (
    .clk (fab_clk),
    .rst (fab_rst),
    .d   (copy_request),
    .q   (copy_request_sync)
  );

  // ----------------------------------------------------------------
  // Core status (core_clk)
  // ----------------------------------------------------------------

  logic         core_error;
  logic         core_ready;
  logic [15:0]  core_updates;
  logic [15:0]  core_drops;
  logic [127:0] core_error_power;
  logic         status_event;

  assign status_event = drop_err || update_done || ep_valid || clear_error
                     || (init_done != core_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      core_error       <= 1'b0;
      core_ready       <= 1'b0;
      core_updates     <= 16'd0;
      core_drops       <= 16'd0;
      core_error_power <= 128'd0;
    end else begin
      if (drop_err) begin
        core_error <= 1'b1;
      end else if (clear_error) begin
        core_error <= 1'b0;
      end
      core_ready <= init_done;
      if (update_done) begin
`ifdef FPE_REV_02
        if (core_updates != 16'hFFFF) begin
          core_updates <= core_updates + 16'd1;
        end
`else
        core_updates <= core_updates + 16'd1;
`endif
      end
      if (drop_err) begin
`ifdef FPE_REV_02
        if (core_drops != 16'hFFFF) begin
          core_drops <= core_drops + 16'd1;
        end
`else
        core_drops <= core_drops + 16'd1;
`endif
      end
      // Constant part selects per band. One RTL reader lowers a variable
      // part-select write with a 32-bit mask and so loses bands 1 to 3.
      for (int band = 0; band < 4; band++) begin
        if (ep_valid && update_band == 2'(band)) begin
          core_error_power[32*band +: 32] <= ep_value;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Status sender (core_clk)
  // ----------------------------------------------------------------

  logic         status_req;
  logic         status_ack;
  logic         status_need;
  logic         status_ack_sync;
  logic         status_need_sync;
  logic         status_dirty;
  logic [3:0]   status_wait;
  logic         status_load;
  logic [161:0] status_hold;

  // After a core reset the first load waits 15 cycles, so that an
  // acknowledge of a request cut short by the reset has arrived (at most
  // 2 fab_clk and 3 core_clk cycles) and is not taken for the new one.
  assign status_load = !status_req && !status_ack_sync && (status_wait == 4'd0)
                    && (status_dirty || status_need_sync) && !rst;

  logic status_clk;

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_hold <= {core_error, core_ready, core_updates, core_drops, core_error_power};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_req   <= 1'b0;
      status_dirty <= 1'b1;
      status_wait  <= 4'd15;
    end else begin
      if (status_load) begin
        status_req <= 1'b1;
      end else if (status_req && status_ack_sync) begin
        status_req <= 1'b0;
      end
      status_dirty <= status_event || (status_dirty && !status_load);
      if (status_wait != 4'd0) begin
        status_wait <= status_wait - 4'd1;
      end
    end
  end

  sync_2ff u_status_ack_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  sync_2ff u_status_need_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (status_need),
    .q   (status_need_sync)
  );

  // ----------------------------------------------------------------
  // Status receiver (fab_clk)
  // ----------------------------------------------------------------

  logic status_req_sync;
  logic status_capture;

  sync_2ff u_status_req_sync (
    .clk (fab_clk),
    .rst (fab_rst),
    .d   (status_req),
    .q   (status_req_sync)
  );

  always_ff @(posedge fab_clk) begin
    status_ack <= status_req_sync;
  end

  assign status_capture = status_req_sync && !status_ack && !fab_rst;

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      status_error       <= 1'b0;
      status_ready       <= 1'b0;
      status_updates     <= 16'd0;
      status_drops       <= 16'd0;
      status_error_power <= 128'd0;
      status_need        <= 1'b1;
    end else if (status_capture) begin
      status_error       <= status_hold[161];
      status_ready       <= status_hold[160];
      status_updates     <= status_hold[159:144];
      status_drops       <= status_hold[143:128];
      status_error_power <= status_hold[127:0];
      status_need        <= 1'b0;
    end
  end

endmodule

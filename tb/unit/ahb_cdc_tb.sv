// ------------------------------------------------------------------
// ahb_cdc_tb.sv  Unit testbench of the register file and crossings
// ------------------------------------------------------------------

`timescale 1ns/1ps

module ahb_cdc_tb;

  // ----------------------------------------------------------------
  // Clocks, resets and settings
  // ----------------------------------------------------------------

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  int unsigned seed = 1;
  int          sweep = 48;
  int          random_transfers = 3000;
  int          errors = 0;
  real         core_phase = 0.1;
  real         core_reset_ns = 10.0;
  real         core_period_ps = 833.0;

  // The 1.3 GHz grade runs the same crossings at +core_period_ps=769.
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("core_period_ps=%f", core_period_ps));
    void'($urandom(seed));
    core_phase = 0.05 + real'($urandom % 750) / 1000.0;
    #(core_phase);
    forever #(core_period_ps / 2000.0) core_clk = !core_clk;
  end

  initial begin
    forever #1.6665 fab_clk = !fab_clk;
  end

  task automatic fail(input string message);
    errors++;
    $display("FAIL at %0.3f ns: %s", $realtime, message);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // ----------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------

  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;

  logic [3:0]   fab_band_enable;
  logic [7:0]   fab_step;
  logic [2:0]   fab_smooth;
  logic [15:0]  fab_floor;
  logic         config_write;
  logic         clear_request;
  logic         clear_pending;
  logic         config_in_sync;
  logic         status_error;
  logic         status_ready;
  logic [15:0]  status_updates;
  logic [15:0]  status_drops;
  logic [127:0] status_error_power;

  logic         ready_clear;
  logic         rst;
  logic [3:0]   band_enable;
  logic [7:0]   step;
  logic [2:0]   smooth;
  logic [15:0]  floor;
  logic         drop_err = 1'b0;
  logic         update_done = 1'b0;
  logic [1:0]   update_band = '0;
  logic         ep_valid = 1'b0;
  logic [31:0]  ep_value = '0;
  logic         init_done = 1'b0;

  reset_sync u_rst (
    .clk         (core_clk),
    .reset_n     (core_rst_n),
    .scan_mode   (1'b0),
    .ready_clear (ready_clear),
    .rst         (rst)
  );

  ahb_regfile u_regs (
    .clk                (fab_clk),
    .rst_n              (fab_rst_n),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hreadyout),
    .hreadyout          (hreadyout),
    .hrdata             (hrdata),
    .hresp              (hresp),
    .band_enable        (fab_band_enable),
    .step               (fab_step),
    .smooth             (fab_smooth),
    .floor              (fab_floor),
    .config_write       (config_write),
    .clear_request      (clear_request),
    .clear_pending      (clear_pending),
    .config_in_sync     (config_in_sync),
    .status_error       (status_error),
    .status_ready       (status_ready),
    .status_updates     (status_updates),
    .status_drops       (status_drops),
    .status_error_power (status_error_power)
  );

  cfg_status_cdc u_cdc (
    .fab_clk            (fab_clk),
    .fab_rst_n          (fab_rst_n),
    .fab_band_enable    (fab_band_enable),
    .fab_step           (fab_step),
    .fab_smooth         (fab_smooth),
    .fab_floor          (fab_floor),
    .config_write       (config_write),
    .clear_request      (clear_request),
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
    .update_band        (update_band),
    .ep_valid           (ep_valid),
    .ep_value           (ep_value),
    .init_done          (init_done)
  );

  // ----------------------------------------------------------------
  // AHB-Lite master and register model
  // ----------------------------------------------------------------

  typedef struct {
    int          id;
    bit          sel;
    bit   [1:0]  trans;
    bit          write;
    bit   [11:0] addr;
    bit   [2:0]  size;
    bit   [31:0] wdata;
    bit          error;
    bit          check;
    bit   [31:0] rdata;
    bit   [31:0] mask;
  } transfer_t;

  transfer_t   bus_queue [$];
  transfer_t   address_phase;
  transfer_t   data_phase;
  bit          address_valid = 1'b0;
  bit          data_valid = 1'b0;
  bit          error_seen = 1'b0;
  int          next_id = 0;
  bit   [31:0] result_data [int];
  bit          result_error [int];
  bit          result_done [int];

  logic [3:0]  model_band = 4'hF;
  logic [7:0]  model_step = 8'h20;
  logic [2:0]  model_smooth = 3'd3;
  logic [15:0] model_floor = 16'h0010;
  int          transfers_done = 0;
  int          error_responses = 0;

`ifdef FPE_REV_02
  localparam logic [31:0] ID_VALUE = 32'h4650_4502;
`else
  localparam logic [31:0] ID_VALUE = 32'h4650_4501;
`endif

  // Response and read value expected when an address phase is accepted
  task automatic model_address(inout transfer_t item);
    bit [3:0] index;
    bit       mapped;
    index = item.addr[5:2];
    mapped = (item.addr[11:6] == 0) && (item.addr[1:0] == 0) && (index <= 11);
    item.error = item.sel && item.trans[1]
              && ((item.size != 3'd2) || !mapped || (item.write && !((index >= 1) && (index <= 4))));
    item.check = item.sel && item.trans[1] && !item.write && !item.error;
    item.mask = 32'hFFFF_FFFF;
    case (index)
      4'd0: item.rdata = ID_VALUE;
      4'd1: begin
        item.rdata = {28'd0, model_band};
        item.mask = 32'hFFFF_FEFF;
      end
      4'd2: item.rdata = {24'd0, model_step};
      4'd3: item.rdata = {29'd0, model_smooth};
      4'd4: item.rdata = {16'd0, model_floor};
      default: begin
        item.rdata = 32'd0;
        item.mask = 32'd0;
      end
    endcase
  endtask

  task automatic model_write(input transfer_t item);
    if (item.sel && item.trans[1] && item.write && !item.error) begin
      case (item.addr[5:2])
        4'd1: model_band = item.wdata[3:0];
        4'd2: model_step = item.wdata[7:0];
        4'd3: model_smooth = item.wdata[2:0];
        4'd4: model_floor = (item.wdata[15:0] == 0) ? 16'd1 : item.wdata[15:0];
        default: ;
      endcase
    end
  endtask

  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      // Registers return to defaults, data phases are abandoned
      model_band = 4'hF;
      model_step = 8'h20;
      model_smooth = 3'd3;
      model_floor = 16'h0010;
      data_valid = 1'b0;
      error_seen = 1'b0;
      address_valid = 1'b0;
    end else if (!hreadyout) begin
      // First cycle of an ERROR response
      if (!data_valid || !data_phase.error || !hresp || error_seen) begin
        fail("unexpected wait state");
      end
      error_seen = 1'b1;
    end else begin
      if (data_valid) begin
        if (data_phase.error) begin
          if (!hresp || !error_seen) begin
            fail($sformatf("transfer %0d at %h: two-cycle ERROR expected", data_phase.id, data_phase.addr));
          end
          error_responses++;
        end else if (hresp) begin
          fail($sformatf("transfer %0d at %h: unexpected ERROR", data_phase.id, data_phase.addr));
        end else if (data_phase.check && ((hrdata & data_phase.mask) != (data_phase.rdata & data_phase.mask))) begin
          fail($sformatf("transfer %0d read %h: %h, expected %h", data_phase.id, data_phase.addr, hrdata,
                         data_phase.rdata));
        end
        model_write(data_phase);
        result_data[data_phase.id] = hrdata;
        result_error[data_phase.id] = hresp;
        result_done[data_phase.id] = 1'b1;
        transfers_done++;
      end
      error_seen = 1'b0;
      data_valid = address_valid;
      if (address_valid) begin
        data_phase = address_phase;
        model_address(data_phase);
      end
      address_valid = 1'b0;
    end

    // Next address phase, taken when the bus moves on or in reset
    if (!address_valid && (bus_queue.size() != 0)) begin
      address_phase = bus_queue.pop_front();
      address_valid = 1'b1;
    end
    #0.2;
    hsel   = address_valid && address_phase.sel;
    htrans = address_valid ? address_phase.trans : 2'b00;
    hwrite = address_valid && address_phase.write;
    haddr  = address_valid ? address_phase.addr : 12'h0;
    hsize  = address_valid ? address_phase.size : 3'd2;
    if (data_valid && data_phase.write) begin
      hwdata = data_phase.wdata;
    end else begin
      hwdata = $urandom;
    end
  end

  // The reset value of hreadyout and hresp
  always @(posedge fab_clk) begin
    logic in_reset;
    in_reset = !fab_rst_n;
    #0.3;
    if (in_reset && (!hreadyout || hresp)) begin
      fail("response not OKAY in reset");
    end
  end

  function automatic int queue_transfer(input bit sel, input bit [1:0] trans, input bit write,
                                        input bit [11:0] addr, input bit [2:0] size, input bit [31:0] wdata);
    transfer_t item;
    item.id = next_id;
    item.sel = sel;
    item.trans = trans;
    item.write = write;
    item.addr = addr;
    item.size = size;
    item.wdata = wdata;
    bus_queue.push_back(item);
    next_id++;
    return item.id;
  endfunction

  task automatic wait_transfer(input int id);
    int limit;
    limit = 0;
    while (!result_done.exists(id) && (limit < 1000)) begin
      @(posedge fab_clk);
      limit++;
    end
    if (!result_done.exists(id)) begin
      fail($sformatf("transfer %0d never completed", id));
    end
  endtask

  task automatic ahb_write(input bit [11:0] addr, input bit [31:0] data);
    wait_transfer(queue_transfer(1'b1, 2'b10, 1'b1, addr, 3'd2, data));
  endtask

  task automatic ahb_read(input bit [11:0] addr, output bit [31:0] data);
    int id;
    id = queue_transfer(1'b1, 2'b10, 1'b0, addr, 3'd2, 32'd0);
    wait_transfer(id);
    data = result_data[id];
  endtask

  // ----------------------------------------------------------------
  // Core side model
  // ----------------------------------------------------------------

  int          init_wait = 0;
  int          expect_updates = 0;
  int          expect_drops = 0;
  bit   [31:0] expect_power [4];
  bit          events_on = 1'b0;
  bit          request_drop = 1'b0;
  bit          request_update = 1'b0;
  int          event_percent = 2;

  always @(posedge core_clk) begin
    drop_err    <= request_drop;
    update_done <= request_update;
    ep_valid    <= 1'b0;
    request_drop = 1'b0;
    request_update = 1'b0;
    if (rst) begin
      init_done <= 1'b0;
      init_wait = 5 + $urandom % 60;
      expect_updates = 0;
      expect_drops = 0;
      for (int band = 0; band < 4; band++) begin
        expect_power[band] = 32'd0;
      end
    end else begin
      if (init_wait > 0) begin
        init_wait--;
      end else begin
        init_done <= 1'b1;
      end
      if (drop_err) begin
        expect_drops++;
      end
      if (update_done) begin
        expect_updates++;
      end
      if (ep_valid) begin
        expect_power[update_band] = ep_value;
      end
      if (events_on && (($urandom % 100) < event_percent)) begin
        case ($urandom % 3)
          0: drop_err <= 1'b1;
          1: begin
            ep_valid    <= 1'b1;
            ep_value    <= $urandom;
            update_band <= 2'($urandom);
          end
          default: update_done <= 1'b1;
        endcase
      end
    end
  end

  // ----------------------------------------------------------------
  // Crossing invariants
  // ----------------------------------------------------------------

  // Monitors start once both resets have acted
  bit armed = 1'b0;

  // The core only ever holds a configuration that the registers held
  bit          config_history [bit [31:0]];
  bit          status_history [string];
  logic [31:0] core_config_last = '0;
  logic [161:0] fab_status_last = '0;
  int          config_changes = 0;
  int          status_changes = 0;

  always @(posedge fab_clk) begin
    config_history[{1'b0, fab_floor, fab_smooth, fab_step, fab_band_enable}] = 1'b1;
  end

  always @(posedge core_clk) begin
    logic [31:0] now;
    now = {1'b0, floor, smooth, step, band_enable};
    config_history[{1'b0, 16'h0010, 3'd3, 8'h20, 4'hF}] = 1'b1;
    if (armed && (now !== core_config_last)) begin
      config_changes++;
      if (!config_history.exists(now)) begin
        fail($sformatf("core configuration %h was never written", now));
      end
    end
    core_config_last <= now;
    status_history[$sformatf("%h", {u_cdc.core_error, u_cdc.core_ready, u_cdc.core_updates,
                                     u_cdc.core_drops, u_cdc.core_error_power})] = 1'b1;
  end

  always @(posedge fab_clk) begin
    logic [161:0] now;
    now = {status_error, status_ready, status_updates, status_drops, status_error_power};
    if (armed && fab_rst_n && (now !== fab_status_last)) begin
      status_changes++;
      if ((now != 162'd0) && !status_history.exists($sformatf("%h", now))) begin
        fail($sformatf("status copy %h was never the core's", now));
      end
    end
    fab_status_last <= now;
  end

  // Holding registers change only while both handshake lines have been
  // low for two cycles of the sender's clock
  logic [31:0]  config_hold_last;
  logic [161:0] status_hold_last;
  logic [1:0]   config_quiet = '0;
  logic [1:0]   status_quiet = '0;

  always @(posedge fab_clk) begin
    if (armed && (u_cdc.config_hold !== config_hold_last) && (config_quiet != 2'b11)) begin
      fail("configuration hold changed during a handshake");
    end
    config_hold_last <= u_cdc.config_hold;
    config_quiet <= {config_quiet[0], !u_cdc.config_req && !u_cdc.config_ack};
  end

  always @(posedge core_clk) begin
    if (armed && (u_cdc.status_hold !== status_hold_last) && (status_quiet != 2'b11)) begin
      fail("status hold changed during a handshake");
    end
    status_hold_last <= u_cdc.status_hold;
    status_quiet <= {status_quiet[0], !u_cdc.status_req && !u_cdc.status_ack};
  end

  always @(posedge fab_clk) begin
    if (armed && $isunknown({hreadyout, hresp, hrdata, config_in_sync, clear_pending, status_error,
                             status_ready, status_updates, status_drops, status_error_power})) begin
      fail("fab_clk output unknown");
    end
  end

  always @(posedge core_clk) begin
    if (armed && $isunknown({band_enable, step, smooth, floor, ready_clear, rst})) begin
      fail("core_clk output unknown");
    end
  end

  // In sync means the core holds the register values, once the copy
  // request after a core reset has crossed (three fab_clk cycles)
  int core_reset_age = 0;

  always @(posedge fab_clk) begin
    core_reset_age <= rst ? 0 : core_reset_age + 1;
    if (armed && fab_rst_n && config_in_sync && (core_reset_age >= 3) && !rst
        && ({band_enable, step, smooth, floor} != {fab_band_enable, fab_step, fab_smooth, fab_floor})) begin
      fail($sformatf("configuration in sync while the core holds %h, registers %h", {band_enable, step, smooth, floor}, {fab_band_enable, fab_step, fab_smooth, fab_floor}));
    end
  end

  // ----------------------------------------------------------------
  // Settled state checks
  // ----------------------------------------------------------------

  task automatic settle_config(input string label);
    bit [31:0] value;
    int        limit;
    limit = 0;
    value = 32'd0;
    // STATUS[1] lags a core reset by the copy request's synchronizer
    repeat (4) @(posedge fab_clk);
    while (!value[1] && (limit < 400)) begin
      ahb_read(12'h014, value);
      limit++;
    end
    if (!value[1]) begin
      fail($sformatf("%s: configuration never in sync", label));
    end
    repeat (2) @(posedge fab_clk);
    if ({band_enable, step, smooth, floor} != {model_band, model_step, model_smooth, model_floor}) begin
      fail($sformatf("%s: core configuration %h %h %h %h, registers %h %h %h %h", label, band_enable, step,
                     smooth, floor, model_band, model_step, model_smooth, model_floor));
    end
  endtask

  task automatic settle_status(input string label);
    bit [31:0] value;
    bit [31:0] updates;
    bit [31:0] drops;
    bit [31:0] power;
    int        limit;
    limit = 0;
    value = 32'd0;
    updates = 32'd0;
    drops = 32'd0;
    while (!(value[2] && (updates == 32'(expect_updates & 16'hFFFF)) && (drops == 32'(expect_drops & 16'hFFFF)))
           && (limit < 400)) begin
      ahb_read(12'h014, value);
      ahb_read(12'h018, updates);
      ahb_read(12'h01C, drops);
      limit++;
    end
    ahb_read(12'h014, value);
    ahb_read(12'h018, updates);
    ahb_read(12'h01C, drops);
    if (!value[2] || (updates != 32'(expect_updates & 16'hFFFF)) || (drops != 32'(expect_drops & 16'hFFFF))) begin
      fail($sformatf("%s: status %h updates %0d drops %0d, expected ready, %0d, %0d", label, value,
                     updates, drops, expect_updates, expect_drops));
    end
    if (value[0] != u_cdc.core_error) begin
      fail($sformatf("%s: sticky error %0d, core has %0d", label, value[0], u_cdc.core_error));
    end
    for (int band = 0; band < 4; band++) begin
      ahb_read(12'(12'h020 + 4 * band), power);
      if (power != expect_power[band]) begin
        fail($sformatf("%s: error power %0d is %h, expected %h", label, band, power, expect_power[band]));
      end
    end
  endtask

  task automatic pulse_core_reset;
    #(0.01 + real'($urandom % 800) / 1000.0);
    core_rst_n = 1'b0;
    #(core_reset_ns);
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
    bit [31:0] value;
    int        id;
    int        last;
    static bit [11:0] addresses [16] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C,
                                 12'h020, 12'h02C, 12'h030, 12'h03C, 12'h800, 12'h006, 12'h0FC, 12'h004};
    void'($value$plusargs("sweep=%d", sweep));
    void'($value$plusargs("core_reset_ns=%f", core_reset_ns));
    void'($value$plusargs("transfers=%d", random_transfers));

    // Both resets, then the first access in the first cycle after fab reset
    repeat (3) @(posedge fab_clk);
    #0.1;
    core_rst_n = 1'b1;
    repeat (1) @(posedge fab_clk);
    #0.3;
    id = queue_transfer(1'b1, 2'b10, 1'b0, 12'h000, 3'd2, 32'd0);
    last = queue_transfer(1'b1, 2'b10, 1'b1, 12'h008, 3'd2, 32'h0000_0041);
    last = queue_transfer(1'b1, 2'b10, 1'b0, 12'h008, 3'd2, 32'd0);
    @(posedge fab_clk);
    #0.1;
    fab_rst_n = 1'b1;
    armed = 1'b1;
    wait_transfer(last);
    if (result_data[id] != ID_VALUE || result_data[last] != 32'h41) begin
      fail($sformatf("first access after fab reset: %h %h", result_data[id], result_data[last]));
    end
    settle_config("start");
    settle_status("start");

    // Protocol: random IDLE, BUSY, reads, writes and errors back to back
    for (int count = 0; count < random_transfers; count++) begin
      bit [1:0] trans;
      trans = ($urandom % 4 == 0) ? 2'(($urandom % 2)) : 2'b10;
      last = queue_transfer(($urandom % 16) != 0, trans, ($urandom % 2) == 0, addresses[$urandom % 16],
                            (($urandom % 10) == 0) ? 3'($urandom % 4) : 3'd2, $urandom);
      if ($urandom % 8 == 0) begin
        wait_transfer(last);
      end
    end
    wait_transfer(last);
    settle_config("protocol");

    // Read after write of the same register, including a zero floor
    for (int index = 1; index <= 4; index++) begin
      last = queue_transfer(1'b1, 2'b10, 1'b1, 12'(4 * index), 3'd2, 32'h0000_0000);
      last = queue_transfer(1'b1, 2'b10, 1'b0, 12'(4 * index), 3'd2, 32'd0);
      last = queue_transfer(1'b1, 2'b10, 1'b1, 12'(4 * index), 3'd2, 32'h5A5A_A5A5);
      last = queue_transfer(1'b1, 2'b10, 1'b0, 12'(4 * index), 3'd2, 32'd0);
    end
    wait_transfer(last);
    settle_config("before a status read");
    last = queue_transfer(1'b1, 2'b10, 1'b1, 12'h008, 3'd2, 32'h0000_0033);
    last = queue_transfer(1'b1, 2'b10, 1'b0, 12'h014, 3'd2, 32'd0);
    wait_transfer(last);
    if (result_data[last][1]) begin
      fail("STATUS[1] set in the data phase of a write");
    end
    settle_config("read after write");

    // Status: an error alone must reach STATUS[0]
    request_drop = 1'b1;
    settle_status("drop only");
    ahb_read(12'h014, value);
    if (!value[0]) begin
      fail("error not readable after a drop");
    end

    // clear_error: pending until the core has taken it
    // The transfer needs the acknowledge's synchronizer, so three reads
    // back to back all fall before it completes
    last = queue_transfer(1'b1, 2'b10, 1'b1, 12'h004, 3'd2, 32'h0000_010F);
    id = queue_transfer(1'b1, 2'b10, 1'b0, 12'h004, 3'd2, 32'd0);
    last = queue_transfer(1'b1, 2'b10, 1'b0, 12'h004, 3'd2, 32'd0);
    last = queue_transfer(1'b1, 2'b10, 1'b0, 12'h004, 3'd2, 32'd0);
    wait_transfer(last);
    for (int item = id; item <= last; item++) begin
      if (result_data[item] != 32'h0000_010F) begin
        fail($sformatf("CTRL read %0d after the clear write %h", item - id, result_data[item]));
      end
    end
    settle_config("clear");
    ahb_read(12'h004, value);
    if (value[8]) begin
      fail("clear_error still pending after the transfer");
    end
    settle_status("clear");
    ahb_read(12'h014, value);
    if (value[0]) begin
      fail("sticky error not cleared");
    end

    // Random traffic on both sides
    events_on = 1'b1;
    for (int count = 0; count < 200; count++) begin
      ahb_write(12'(4 * (1 + $urandom % 4)), $urandom);
      repeat ($urandom % 20) @(posedge fab_clk);
    end
    events_on = 1'b0;
    settle_config("traffic");
    settle_status("traffic");

    // Each reset alone in each cycle of a configuration transfer
    for (int offset = 0; offset < sweep; offset++) begin
      ahb_write(12'h008, 32'(8'h40 + offset));
      repeat (offset) @(posedge core_clk);
      pulse_core_reset();
      settle_config($sformatf("core reset at %0d in a configuration transfer", offset));
      ahb_write(12'h010, 32'(16'h0100 + offset));
      repeat (offset) @(posedge core_clk);
      pulse_fab_reset();
      settle_config($sformatf("fab reset at %0d in a configuration transfer", offset));
    end

    // Each reset alone in each cycle of a status transfer
    for (int offset = 0; offset < sweep; offset++) begin
      settle_status("before status sweep");
      request_update = 1'b1;
      @(posedge core_clk);
      repeat (offset) @(posedge core_clk);
      pulse_core_reset();
      settle_status($sformatf("core reset at %0d in a status transfer", offset));
      request_drop = 1'b1;
      @(posedge core_clk);
      repeat (offset) @(posedge core_clk);
      pulse_fab_reset();
      settle_config($sformatf("fab reset at %0d in a status transfer", offset));
      settle_status($sformatf("fab reset at %0d in a status transfer", offset));
    end

    // Both resets together, in mid-traffic
    events_on = 1'b1;
    for (int round = 0; round < 8; round++) begin
      ahb_write(12'h00C, 32'($urandom % 8));
      repeat ($urandom % 30) @(posedge core_clk);
      fork
        pulse_core_reset();
        pulse_fab_reset();
      join
      repeat ($urandom % 100) @(posedge fab_clk);
    end
    events_on = 1'b0;
    settle_config("both resets");
    settle_status("both resets");

    $display("FIGURE transfers %0d error_responses %0d config_changes %0d status_changes %0d",
             transfers_done, error_responses, config_changes, status_changes);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

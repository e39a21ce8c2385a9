// ------------------------------------------------------------------
// ahb_regfile.sv  AHB-Lite slave and fabric clock registers
// ------------------------------------------------------------------

module ahb_regfile (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  output logic [3:0]   band_enable,
  output logic [7:0]   step,
  output logic [2:0]   smooth,
  output logic [15:0]  floor,
  output logic         config_write,
  output logic         clear_request,
  input  logic         clear_pending,
  input  logic         config_in_sync,

  input  logic         status_error,
  input  logic         status_ready,
  input  logic [15:0]  status_updates,
  input  logic [15:0]  status_drops,
  input  logic [127:0] status_error_power
);

  // ----------------------------------------------------------------
  // Address phase decode
  // ----------------------------------------------------------------

`ifdef FPE_REV_02
  localparam logic [31:0] ID_VALUE = 32'h4650_4502;
`else
  localparam logic [31:0] ID_VALUE = 32'h4650_4501;
`endif

  logic       access;
  logic [3:0] index;
  logic       mapped;
  logic       writable;
  logic       error_now;

  assign access   = hsel && hready && htrans[1];
  assign index    = haddr[5:2];
  assign mapped   = (haddr[11:6] == 6'd0) && (haddr[1:0] == 2'd0) && (index <= 4'd11);
  assign writable = (index >= 4'd1) && (index <= 4'd4);

  assign error_now = access && ((hsize != 3'b010) || !mapped || (hwrite && !writable));

  // ----------------------------------------------------------------
  // Data phase write
  // ----------------------------------------------------------------

  logic       write_pending;
  logic [3:0] write_index;
  logic       write_ctrl;
  logic       write_step;
  logic       write_smooth;
  logic       write_floor;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= hreadyout && access && hwrite && !error_now;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      write_index <= index;
    end
  end

  assign write_ctrl   = write_pending && (write_index == 4'd1);
  assign write_step   = write_pending && (write_index == 4'd2);
  assign write_smooth = write_pending && (write_index == 4'd3);
  assign write_floor  = write_pending && (write_index == 4'd4);

  // Values after this edge, also read by a coinciding address phase
  logic [3:0]  band_enable_next;
  logic [7:0]  step_next;
  logic [2:0]  smooth_next;
  logic [15:0] floor_next;
  logic        clear_next;
  logic        in_sync_next;

  assign band_enable_next = write_ctrl ? hwdata[3:0] : band_enable;
  assign step_next        = write_step ? hwdata[7:0] : step;
  assign smooth_next      = write_smooth ? hwdata[2:0] : smooth;
  assign clear_next       = (write_ctrl && hwdata[8]) || clear_pending;
  assign in_sync_next     = config_in_sync && !write_pending;

  // A floor of zero is stored as one
  always_comb begin
    floor_next = floor;
    if (write_floor) begin
      floor_next = (hwdata[15:0] == 16'd0) ? 16'd1 : hwdata[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_enable <= 4'hF;
      step        <= 8'h20;
      smooth      <= 3'd3;
      floor       <= 16'h0010;
    end else begin
      band_enable <= band_enable_next;
      step        <= step_next;
      smooth      <= smooth_next;
      floor       <= floor_next;
    end
  end

  assign config_write  = write_pending;
  assign clear_request = write_ctrl && hwdata[8];

  // ----------------------------------------------------------------
  // Response flops
  // ----------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    case (index)
      4'd0:    read_value = ID_VALUE;
      4'd1:    read_value = {23'd0, clear_next, 4'd0, band_enable_next};
      4'd2:    read_value = {24'd0, step_next};
      4'd3:    read_value = {29'd0, smooth_next};
      4'd4:    read_value = {16'd0, floor_next};
      4'd5:    read_value = {29'd0, status_ready, in_sync_next, status_error};
      4'd6:    read_value = {16'd0, status_updates};
      4'd7:    read_value = {16'd0, status_drops};
      4'd8:    read_value = status_error_power[31:0];
      4'd9:    read_value = status_error_power[63:32];
      4'd10:   read_value = status_error_power[95:64];
      default: read_value = status_error_power[127:96];
    endcase
  end

  // ERROR takes two cycles, the first with hreadyout low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      hrdata    <= 32'd0;
    end else if (!hreadyout) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b1;
      hrdata    <= 32'd0;
    end else if (error_now) begin
      hreadyout <= 1'b0;
      hresp     <= 1'b1;
      hrdata    <= 32'd0;
    end else begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      hrdata    <= (access && !hwrite) ? read_value : 32'd0;
    end
  end

endmodule

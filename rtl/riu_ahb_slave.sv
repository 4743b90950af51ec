// AHB-Lite slave front end of the control pocket's register bank.
module riu_ahb_slave
  import riu_ctrl_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-LITE
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // REGISTER BANK
  input  logic        core_blocked,   // core data domain in reset
  input  logic        status_ready,   // status copy taken after the last reset of either domain
  input  logic        report_ready,   // sensor report taken after the fabric reset
  input  logic        start_blocked,  // start handshake in flight or launching
  output logic [3:0]  read_index,
  input  logic [31:0] read_data,
  output logic        write_enable,
  output logic [3:0]  write_index
);

  logic       transfer;
  logic [3:0] address_index;
  logic       address_legal;
  logic       address_core;
  logic       address_wait;
  logic       waiting;
  logic       write_pending;
  logic [3:0] held_index;
  logic       held_write;
  logic       held_core;
  logic       held_wait;

  // ADDRESS PHASE DECODE
  assign transfer = hsel && hready && htrans[1];
  assign address_index = haddr[5:2];
  assign address_legal = (haddr[11:6] == 6'd0) && (address_index <= REG_LAST) && (haddr[1:0] == 2'd0) && (hsize == 3'b010);

  function automatic logic is_core(input logic [3:0] index);
    is_core = (index == REG_CTRL) || (index == REG_STATUS) || ((index >= REG_UNIQUE_COUNT0) && (index <= REG_BATCH_CYCLES));
  endfunction

  // Status reads wait for a fresh copy, and a start waits for the start handshake
  function automatic logic needs_wait(input logic [3:0] index, input logic write, input logic status_fresh,
                                      input logic report_fresh, input logic start_held_back);
    logic status_read;
    logic report_read;
    logic start_write;
    status_read = !write && (index != REG_CTRL) && is_core(index) && !status_fresh;
    report_read = !write && (index == REG_SENSOR_CODE) && !report_fresh;
    start_write = write && (index == REG_CTRL) && start_held_back;
    needs_wait = status_read || report_read || start_write;
  endfunction

  assign address_core = is_core(address_index);
  assign address_wait = needs_wait(address_index, hwrite, status_ready, report_ready, start_blocked);
  assign held_core = is_core(held_index);
  assign held_wait = needs_wait(held_index, held_write, status_ready, report_ready, start_blocked);

  // REGISTER BANK ACCESS
  assign read_index = waiting ? held_index : address_index;
  assign write_enable = write_pending;
  assign write_index = held_index;

  // DATA PHASE
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= 32'd0;
      waiting <= 1'b0;
      write_pending <= 1'b0;
      held_index <= 4'd0;
      held_write <= 1'b0;
    end else if (waiting) begin
      if (held_core && core_blocked) begin
        waiting <= 1'b0;
        hresp <= 1'b1;
      end else if (!held_wait) begin
        waiting <= 1'b0;
        hreadyout <= 1'b1;
        write_pending <= held_write;
        if (!held_write) begin
          hrdata <= read_data;
        end
      end
    end else if (!hreadyout) begin
      hreadyout <= 1'b1;
    end else begin
      write_pending <= 1'b0;
      hresp <= 1'b0;
      if (transfer) begin
        held_index <= address_index;
        held_write <= hwrite;
        if (!address_legal || (address_core && core_blocked)) begin
          hreadyout <= 1'b0;
          hresp <= 1'b1;
        end else if (address_wait) begin
          hreadyout <= 1'b0;
          waiting <= 1'b1;
        end else if (hwrite) begin
          write_pending <= 1'b1;
        end else begin
          hrdata <= read_data;
        end
      end
    end
  end

endmodule

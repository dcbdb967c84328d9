`timescale 1ns/1ps

// AXI4-Lite master on axi_clk, one transaction at a time and reads beside it

module slc_axi_master
  import slc_model_pkg::*;
(
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        checking,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [15:0] axi_awaddr,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [15:0] axi_araddr,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp
);

  localparam bit [2:0] DROPPED = 3'b100;

  // Knobs
  int ready_delay_max = 2;

  // Transaction state, seen by the checks
  bit write_waiting = 0;
  bit read_waiting = 0;
  bit address_taken = 0;
  longint address_cycle = 0;
  int transactions = 0;

  initial begin
    axi_awvalid = 0;
    axi_awaddr = '0;
    axi_wvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = '0;
    axi_rready = 0;
  end

  // Each axi_clk cycle has two points: inputs change at the falling core edge in
  // its high phase, and outputs are read at the falling core edge in its low
  // phase, after any path from our inputs has settled.
  task automatic drive_point();
    do
      @(negedge core_clk);
    while (axi_clk !== 1'b1);
  endtask

  task automatic sample_point();
    do
      @(negedge core_clk);
    while (axi_clk !== 1'b0);
  endtask

  function automatic void idle_outputs();
    axi_awvalid <= 0;
    axi_wvalid <= 0;
    axi_bready <= 0;
    axi_arvalid <= 0;
    axi_rready <= 0;
  endfunction

  // Order 0 sends address and data together, 1 the address first, 2 the data first
  task automatic write_transaction(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobes,
                       output bit [2:0] response, input int order = 0);
    bit address_done;
    bit data_done;
    int delay;
    drive_point();
    address_done = 0;
    data_done = 0;
    address_taken = 0;
    write_waiting = 1;
    axi_awaddr <= address;
    axi_wdata <= data;
    axi_wstrb <= strobes;
    axi_awvalid <= order != 2;
    axi_wvalid <= order != 1;
    forever begin
      sample_point();
      if (!axi_rst_n) begin
        write_waiting = 0;
        idle_outputs();
        response = DROPPED;
        return;
      end
      if (axi_awvalid && axi_awready === 1'b1) begin
        address_done = 1;
        address_taken = 1;
        address_cycle = cycle;
      end
      if (axi_wvalid && axi_wready === 1'b1)
        data_done = 1;
      drive_point();
      axi_awvalid <= !address_done && (order != 2 || data_done);
      axi_wvalid <= !data_done && (order != 1 || address_done);
      if (address_done && data_done)
        break;
    end
    delay = random_range(0, ready_delay_max);
    forever begin
      if (delay == 0)
        axi_bready <= 1;
      sample_point();
      if (!axi_rst_n) begin
        write_waiting = 0;
        idle_outputs();
        response = DROPPED;
        return;
      end
      if (axi_bvalid === 1'b1 && axi_bready)
        break;
      if (delay > 0)
        delay--;
      drive_point();
    end
    response = {1'b0, axi_bresp};
    drive_point();
    axi_bready <= 0;
    write_waiting = 0;
    transactions++;
  endtask

  task automatic read_transaction(input bit [15:0] address, output bit [31:0] data, output bit [2:0] response);
    int delay;
    drive_point();
    address_taken = 0;
    read_waiting = 1;
    axi_araddr <= address;
    axi_arvalid <= 1;
    forever begin
      sample_point();
      if (!axi_rst_n) begin
        read_waiting = 0;
        idle_outputs();
        response = DROPPED;
        data = '0;
        return;
      end
      if (axi_arvalid && axi_arready === 1'b1)
        break;
      drive_point();
    end
    address_taken = 1;
    address_cycle = cycle;
    drive_point();
    axi_arvalid <= 0;
    delay = random_range(0, ready_delay_max);
    forever begin
      if (delay == 0)
        axi_rready <= 1;
      sample_point();
      if (!axi_rst_n) begin
        read_waiting = 0;
        idle_outputs();
        response = DROPPED;
        data = '0;
        return;
      end
      if (axi_rvalid === 1'b1 && axi_rready)
        break;
      if (delay > 0)
        delay--;
      drive_point();
    end
    data = axi_rdata;
    response = {1'b0, axi_rresp};
    drive_point();
    axi_rready <= 0;
    read_waiting = 0;
    transactions++;
  endtask

  // The runs hand their transactions to this one process, so that the
  // simulator builds the transaction code once rather than at every call.
  bit access_pending = 0;
  bit access_write = 0;
  bit [15:0] access_address = 0;
  bit [31:0] access_data = 0;
  bit [3:0] access_strobes = 0;
  int access_order = 0;
  bit [2:0] access_response = 0;

  initial forever begin
    @(negedge core_clk);
    if (access_pending) begin
      if (access_write)
        write_transaction(access_address, access_data, access_strobes, access_response, access_order);
      else
        read_transaction(access_address, access_data, access_response);
      access_pending = 0;
    end
  end

  task automatic access(input bit write, input bit [15:0] address, inout bit [31:0] data,
                        input bit [3:0] strobes, input int order, output bit [2:0] response);
    while (access_pending)
      @(negedge core_clk);
    access_write = write;
    access_address = address;
    access_data = data;
    access_strobes = strobes;
    access_order = order;
    address_taken = 0;
    access_pending = 1;
    while (access_pending)
      @(negedge core_clk);
    data = access_data;
    response = access_response;
  endtask

  // A second process runs reads beside the main one's transactions, to
  // exercise the order between a read and a write that arrive together.
  bit side_pending = 0;
  bit [15:0] side_address = 0;
  bit [31:0] side_data = 0;
  bit [2:0] side_response = 0;

  initial forever begin
    @(negedge core_clk);
    if (side_pending) begin
      read_transaction(side_address, side_data, side_response);
      side_pending = 0;
    end
  end

  task automatic side_read(input bit [15:0] address, output bit [31:0] data, output bit [2:0] response);
    while (side_pending)
      @(negedge core_clk);
    side_address = address;
    side_pending = 1;
    while (side_pending)
      @(negedge core_clk);
    data = side_data;
    response = side_response;
  endtask

  // Responses only for a transaction in flight, held until taken
  bit b_held = 0;
  bit r_held = 0;
  logic [1:0] b_value = '0;
  logic [33:0] r_value = '0;

  always @(negedge core_clk) begin
    if (axi_clk === 1'b0 && axi_rst_n && checking) begin
      if (axi_bvalid === 1'b1 && !write_waiting)
        report_error("axi_bvalid with no write in flight");
      if (axi_rvalid === 1'b1 && !read_waiting)
        report_error("axi_rvalid with no read in flight");
      if (b_held && (axi_bvalid !== 1'b1 || axi_bresp !== b_value))
        report_error("axi_bvalid or axi_bresp changed before axi_bready");
      if (r_held && (axi_rvalid !== 1'b1 || {axi_rresp, axi_rdata} !== r_value))
        report_error("axi_rvalid, axi_rresp or axi_rdata changed before axi_rready");
      b_held = axi_bvalid === 1'b1 && !axi_bready;
      b_value = axi_bresp;
      r_held = axi_rvalid === 1'b1 && !axi_rready;
      r_value = {axi_rresp, axi_rdata};
    end else if (!axi_rst_n) begin
      b_held = 0;
      r_held = 0;
    end
  end

endmodule

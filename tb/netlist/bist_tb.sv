`timescale 1ns/100fs

// BIST of the slice netlist in functional mode, started and read back over the register port
module tb;

    localparam real CORE_HIGH = 0.4505;
    localparam real CORE_LOW  = 0.4504;
    localparam real TEST_HIGH = 0.6667;
    localparam real TEST_LOW  = 0.6666;

    localparam [15:0] ID_ADDRESS     = 16'h0000;
    localparam [15:0] STATUS_ADDRESS = 16'h0004;
    localparam [15:0] BIST_ADDRESS   = 16'h000C;
    localparam [15:0] RESULT_ADDRESS = 16'h0010;
    localparam [31:0] ID_VALUE       = 32'h534C_4301;

    localparam RESET_CYCLES  = 16;
    localparam READY_TIMEOUT = 2000;
    localparam BIST_TIMEOUT  = 20000;
    localparam AXI_TIMEOUT   = 200;

    reg core_clk   = 1'b0;
    reg axi_clk    = 1'b0;
    reg test_clk   = 1'b0;
    reg core_rst_n = 1'b0;
    reg axi_rst_n  = 1'b0;

    always begin
        #(CORE_LOW);
        core_clk = 1'b1;
        #(CORE_HIGH);
        core_clk = 1'b0;
    end

    // axi_clk is core_clk divided by two, rising with it
    always @(posedge core_clk)
        axi_clk <= !axi_clk;

    always begin
        #(TEST_LOW);
        test_clk = 1'b1;
        #(TEST_HIGH);
        test_clk = 1'b0;
    end

    reg         axi_awvalid = 1'b0;
    reg  [15:0] axi_awaddr  = 16'b0;
    reg         axi_wvalid  = 1'b0;
    reg  [31:0] axi_wdata   = 32'b0;
    reg  [3:0]  axi_wstrb   = 4'b0;
    reg         axi_bready  = 1'b0;
    reg         axi_arvalid = 1'b0;
    reg  [15:0] axi_araddr  = 16'b0;
    reg         axi_rready  = 1'b0;
    wire        axi_awready;
    wire        axi_wready;
    wire        axi_bvalid;
    wire [1:0]  axi_bresp;
    wire        axi_arready;
    wire        axi_rvalid;
    wire [31:0] axi_rdata;
    wire [1:0]  axi_rresp;

    slc_slice dut (
        .core_clk        (core_clk),
        .axi_clk         (axi_clk),
        .test_clk        (test_clk),
        .core_rst_n      (core_rst_n),
        .axi_rst_n       (axi_rst_n),
        .mesh_req_valid  (1'b0),
        .mesh_req        (96'b0),
        .mesh_req_wdata  (512'b0),
        .mesh_req_wbe    (64'b0),
        .mesh_req_credit (),
        .mesh_rsp_valid  (),
        .mesh_rsp_hdr    (),
        .mesh_rsp_data   (),
        .mesh_rsp_credit (1'b0),
        .mem_cmd_valid   (),
        .mem_cmd_ready   (1'b1),
        .mem_cmd         (),
        .mem_wb_valid    (),
        .mem_wb_ready    (1'b1),
        .mem_wb_data     (),
        .mem_fill_valid  (1'b0),
        .mem_fill_ready  (),
        .mem_fill_data   (512'b0),
        .mem_fill_poison (1'b0),
        .axi_awvalid     (axi_awvalid),
        .axi_awready     (axi_awready),
        .axi_awaddr      (axi_awaddr),
        .axi_wvalid      (axi_wvalid),
        .axi_wready      (axi_wready),
        .axi_wdata       (axi_wdata),
        .axi_wstrb       (axi_wstrb),
        .axi_bvalid      (axi_bvalid),
        .axi_bready      (axi_bready),
        .axi_bresp       (axi_bresp),
        .axi_arvalid     (axi_arvalid),
        .axi_arready     (axi_arready),
        .axi_araddr      (axi_araddr),
        .axi_rvalid      (axi_rvalid),
        .axi_rready      (axi_rready),
        .axi_rdata       (axi_rdata),
        .axi_rresp       (axi_rresp),
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         (126'b0),
        .scan_out        ()
    );

`ifdef STUCK_CHECK_BIT
    // Bank 2, sub-bank 1, check bits of group 2, which is macro 30 * 2 + 15 + 11 + 2 = 88. Only the
    // stuck-bit copy of the model has this parameter.
    defparam dut.u_bank2.\u_subbank1.u_check_g2.u_cell .STUCK_HIGH = 32'h0000_0001;
`endif

    // Register port
    // Inputs change at the falling core edge in the first half of an AXI cycle, and
    // outputs are read at the falling core edge in its second half.
    task automatic drive_point();
        do @(negedge core_clk); while (axi_clk !== 1'b1);
    endtask

    task automatic sample_point();
        do @(negedge core_clk); while (axi_clk !== 1'b0);
    endtask

    task automatic axi_write(input [15:0] address, input [31:0] data);
        bit address_taken;
        bit data_taken;
        int cycles;
        drive_point();
        axi_awvalid = 1'b1;
        axi_awaddr = address;
        axi_wvalid = 1'b1;
        axi_wdata = data;
        axi_wstrb = 4'hF;
        address_taken = 1'b0;
        data_taken = 1'b0;
        cycles = 0;
        while (!(address_taken && data_taken)) begin
            sample_point();
            if (axi_awvalid && axi_awready === 1'b1)
                address_taken = 1'b1;
            if (axi_wvalid && axi_wready === 1'b1)
                data_taken = 1'b1;
            drive_point();
            if (address_taken)
                axi_awvalid = 1'b0;
            if (data_taken)
                axi_wvalid = 1'b0;
            if (++cycles > AXI_TIMEOUT)
                $fatal(1, "write of 0x%04h: address or data never taken", address);
        end
        axi_bready = 1'b1;
        cycles = 0;
        do begin
            sample_point();
            if (++cycles > AXI_TIMEOUT)
                $fatal(1, "write of 0x%04h: no response", address);
        end while (axi_bvalid !== 1'b1);
        if (axi_bresp !== 2'b00)
            $fatal(1, "write of 0x%04h answered %b", address, axi_bresp);
        drive_point();
        axi_bready = 1'b0;
    endtask

    task automatic axi_read(input [15:0] address, output [31:0] data);
        int cycles;
        drive_point();
        axi_arvalid = 1'b1;
        axi_araddr = address;
        cycles = 0;
        do begin
            sample_point();
            if (++cycles > READY_TIMEOUT)
                $fatal(1, "read of 0x%04h: address never taken", address);
        end while (axi_arready !== 1'b1);
        drive_point();
        axi_arvalid = 1'b0;
        axi_rready = 1'b1;
        cycles = 0;
        do begin
            sample_point();
            if (++cycles > AXI_TIMEOUT)
                $fatal(1, "read of 0x%04h: no data", address);
        end while (axi_rvalid !== 1'b1);
        if (axi_rresp !== 2'b00)
            $fatal(1, "read of 0x%04h answered %b", address, axi_rresp);
        data = axi_rdata;
        drive_point();
        axi_rready = 1'b0;
    endtask

    longint core_cycles = 0;
    always @(posedge core_clk)
        core_cycles <= core_cycles + 1;

    reg [31:0] value;
    reg [31:0] status;
    reg [31:0] result;
    longint    start_cycle;

    initial begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        axi_rst_n = 1'b1;

        // The register port stalls until the reset sweep has ended.
        axi_read(ID_ADDRESS, value);
        if (value !== ID_VALUE)
            $fatal(1, "ID reads 0x%08h", value);
        axi_read(STATUS_ADDRESS, value);
        if (value !== 32'h1)
            $fatal(1, "STATUS after reset reads 0x%08h", value);
        $display("ready %0d core cycles after reset", core_cycles - RESET_CYCLES);

        axi_write(BIST_ADDRESS, 32'h1);
        start_cycle = core_cycles;
        do begin
            axi_read(STATUS_ADDRESS, value);
            if (core_cycles - start_cycle > BIST_TIMEOUT)
                $fatal(1, "no bist_done after %0d cycles, STATUS 0x%08h", BIST_TIMEOUT, value);
        end while (value[2] !== 1'b1);
        $display("bist_done %0d core cycles after the start", core_cycles - start_cycle);
        status = value;
        axi_read(RESULT_ADDRESS, result);
        $display("STATUS 0x%08h: bist_fail %0d, bist_refused %0d; BIST_RESULT 0x%08h: valid %0d, first failing macro %0d",
                 status, status[3], status[4], result, result[8], result[6:0]);
        if ((^status === 1'bx) || (^result === 1'bx))
            $fatal(1, "unknown bits in STATUS or BIST_RESULT");
        if (status[4])
            $fatal(1, "the start was refused");
        if (status[3] || result[8])
            $fatal(1, "BIST failed, first failing macro %0d", result[6:0]);
        $display("BIST on the netlist PASSED");
        $finish;
    end

endmodule

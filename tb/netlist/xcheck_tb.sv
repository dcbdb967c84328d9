`timescale 1ns/100fs

// Four-state reset check of the slice, RTL or netlist
module tb;

    localparam real CORE_HIGH = 0.4505;
    localparam real CORE_LOW  = 0.4504;
    localparam real TEST_HIGH = 0.6667;
    localparam real TEST_LOW  = 0.6666;

    localparam RESET_CYCLES    = 8;
    localparam CHECK_CYCLES    = 240;
    localparam SWEEP_LIMIT     = 200;
    localparam REQUEST_CREDITS = 12;
    localparam REPORTED        = 10;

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

    always @(posedge core_clk)
        axi_clk <= !axi_clk;

    always begin
        #(TEST_LOW);
        test_clk = 1'b1;
        #(TEST_HIGH);
        test_clk = 1'b0;
    end

    wire mesh_req_credit;
    wire mesh_rsp_valid;
    wire mem_cmd_valid;
    wire mem_wb_valid;
    wire mem_fill_ready;
    wire axi_awready;
    wire axi_wready;
    wire axi_bvalid;
    wire axi_arready;
    wire axi_rvalid;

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
        .mesh_req_credit (mesh_req_credit),
        .mesh_rsp_valid  (mesh_rsp_valid),
        .mesh_rsp_hdr    (),
        .mesh_rsp_data   (),
        .mesh_rsp_credit (1'b0),
        .mem_cmd_valid   (mem_cmd_valid),
        .mem_cmd_ready   (1'b1),
        .mem_cmd         (),
        .mem_wb_valid    (mem_wb_valid),
        .mem_wb_ready    (1'b1),
        .mem_wb_data     (),
        .mem_fill_valid  (1'b0),
        .mem_fill_ready  (mem_fill_ready),
        .mem_fill_data   (512'b0),
        .mem_fill_poison (1'b0),
        .axi_awvalid     (1'b0),
        .axi_awready     (axi_awready),
        .axi_awaddr      (16'b0),
        .axi_wvalid      (1'b0),
        .axi_wready      (axi_wready),
        .axi_wdata       (32'b0),
        .axi_wstrb       (4'b0),
        .axi_bvalid      (axi_bvalid),
        .axi_bready      (1'b0),
        .axi_bresp       (),
        .axi_arvalid     (1'b0),
        .axi_arready     (axi_arready),
        .axi_araddr      (16'b0),
        .axi_rvalid      (axi_rvalid),
        .axi_rready      (1'b0),
        .axi_rdata       (),
        .axi_rresp       (),
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         (126'b0),
        .scan_out        ()
    );

    wire [4:0] core_controls = {mesh_req_credit, mesh_rsp_valid, mem_cmd_valid, mem_wb_valid, mem_fill_ready};
    wire [4:0] axi_controls  = {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid};

    int errors = 0;
    int core_checks = 0;
    int axi_checks = 0;
    int credits = 0;
    int first_credit = -1;
    int last_credit = -1;
    int cycle = 0;
    bit core_released = 1'b0;
    bit axi_released = 1'b0;

    task automatic fault(string message);
        errors++;
        if (errors <= REPORTED)
            $error("cycle %0d after the core reset: %s", cycle, message);
    endtask

    // Outputs are read at the falling core edge, after every path has settled.
    always @(negedge core_clk) begin
        if (core_released) begin
            cycle++;
            if ($isunknown(core_controls))
                fault($sformatf("mesh_req_credit mesh_rsp_valid mem_cmd_valid mem_wb_valid mem_fill_ready = %b",
                                core_controls));
            else if (mesh_rsp_valid || mem_cmd_valid || mem_wb_valid)
                fault($sformatf("a valid rose with nothing asked: %b", core_controls));
            core_checks++;
            if (mesh_req_credit === 1'b1) begin
                if (first_credit < 0)
                    first_credit = cycle;
                else if (last_credit != cycle - 1)
                    fault("the request credits are not consecutive");
                last_credit = cycle;
                credits++;
            end
        end
        if (axi_released) begin
            if ($isunknown(axi_controls))
                fault($sformatf("axi_awready axi_wready axi_bvalid axi_arready axi_rvalid = %b", axi_controls));
            else if (axi_bvalid || axi_rvalid)
                fault($sformatf("an AXI response with nothing asked: %b", axi_controls));
            axi_checks++;
        end
    end

    initial begin
        // An all-unknown start shows on the outputs before the first clock edge.
        #(CORE_LOW / 2);
        if (!$isunknown({core_controls, axi_controls}))
            $display("note: the control outputs were known before any clock edge: %b %b", core_controls, axi_controls);
        else
            $display("control outputs before the first edge: %b %b", core_controls, axi_controls);

        // Both resets are held for eight cycles of their own clocks, with the clocks running.
        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_released = 1'b1;
        repeat (RESET_CYCLES) @(posedge axi_clk);
        @(negedge core_clk);
        axi_rst_n = 1'b1;
        axi_released = 1'b1;

        wait (cycle >= CHECK_CYCLES);
        @(posedge core_clk);

        $display("core controls checked in %0d cycles, AXI controls in %0d core cycles", core_checks, axi_checks);
        $display("%0d request credits, cycles %0d to %0d after the core reset", credits, first_credit, last_credit);
        if (credits != REQUEST_CREDITS)
            fault($sformatf("%0d request credits came, expected %0d", credits, REQUEST_CREDITS));
        if (first_credit < 0 || first_credit > SWEEP_LIMIT + 1)
            fault($sformatf("the first request credit came in cycle %0d, the limit is %0d", first_credit, SWEEP_LIMIT + 1));
        if (errors != 0)
            $fatal(1, "X check FAILED with %0d errors", errors);
        $display("X check PASSED");
        $finish;
    end

endmodule

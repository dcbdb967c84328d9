// Top of one system-cache slice. It holds the four bank partitions, the mesh ingress and egress,
// the memory interface, the control block, the reset synchronizers and the test clock generator
// with the group clock muxes. In test mode every bank and the top's own logic are clocked from
// test_clk through their group gates instead of core_clk and axi_clk.
// The banks take their size from the same macro, so that no instance of a
// hardened partition overrides a parameter.
module slc_slice #(
`ifdef SLC_SUB_BANKS
    parameter SUB_BANKS = `SLC_SUB_BANKS
`else
    parameter SUB_BANKS = 2
`endif
) (
    input  wire         core_clk,
    input  wire         axi_clk,
    input  wire         test_clk,
    input  wire         core_rst_n,
    input  wire         axi_rst_n,

    input  wire         mesh_req_valid,
    input  wire [95:0]  mesh_req,
    input  wire [511:0] mesh_req_wdata,
    input  wire [63:0]  mesh_req_wbe,
    output wire         mesh_req_credit,
    output wire         mesh_rsp_valid,
    output wire [31:0]  mesh_rsp_hdr,
    output wire [511:0] mesh_rsp_data,
    input  wire         mesh_rsp_credit,

    output wire         mem_cmd_valid,
    input  wire         mem_cmd_ready,
    output wire [63:0]  mem_cmd,
    output wire         mem_wb_valid,
    input  wire         mem_wb_ready,
    output wire [511:0] mem_wb_data,
    input  wire         mem_fill_valid,
    output wire         mem_fill_ready,
    input  wire [511:0] mem_fill_data,
    input  wire         mem_fill_poison,

    input  wire         axi_awvalid,
    output wire         axi_awready,
    input  wire [15:0]  axi_awaddr,
    input  wire         axi_wvalid,
    output wire         axi_wready,
    input  wire [31:0]  axi_wdata,
    input  wire [3:0]   axi_wstrb,
    output wire         axi_bvalid,
    input  wire         axi_bready,
    output wire [1:0]   axi_bresp,
    input  wire         axi_arvalid,
    output wire         axi_arready,
    input  wire [15:0]  axi_araddr,
    output wire         axi_rvalid,
    input  wire         axi_rready,
    output wire [31:0]  axi_rdata,
    output wire [1:0]   axi_rresp,

    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [125:0] scan_in,
    output wire [125:0] scan_out
);

    // Clocks
    wire [3:0] bank_test_clk;
    wire       top_test_clk;
    wire       scan_enable;
    wire [3:0] bank_clk;
    wire       core_tree_clk;
    wire       axi_tree_clk;

    slc_test_clock u_test_clock (
        .test_clk    (test_clk),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .bank_clk    (bank_test_clk),
        .top_clk     (top_test_clk),
        .scan_enable (scan_enable)
    );

    slc_clock_mux u_clock_mux_bank0 (
        .clk0    (core_clk),
        .clk1    (bank_test_clk[0]),
        .select  (test_mode),
        .clk_out (bank_clk[0])
    );

    slc_clock_mux u_clock_mux_bank1 (
        .clk0    (core_clk),
        .clk1    (bank_test_clk[1]),
        .select  (test_mode),
        .clk_out (bank_clk[1])
    );

    slc_clock_mux u_clock_mux_bank2 (
        .clk0    (core_clk),
        .clk1    (bank_test_clk[2]),
        .select  (test_mode),
        .clk_out (bank_clk[2])
    );

    slc_clock_mux u_clock_mux_bank3 (
        .clk0    (core_clk),
        .clk1    (bank_test_clk[3]),
        .select  (test_mode),
        .clk_out (bank_clk[3])
    );

    slc_clock_mux u_clock_mux_core (
        .clk0    (core_clk),
        .clk1    (top_test_clk),
        .select  (test_mode),
        .clk_out (core_tree_clk)
    );

    slc_clock_mux u_clock_mux_axi (
        .clk0    (axi_clk),
        .clk1    (top_test_clk),
        .select  (test_mode),
        .clk_out (axi_tree_clk)
    );

    // Resets
    wire       core_rst_sync_n;
    wire       axi_rst_sync_n;
    wire [3:0] bank_rst_n;

    slc_reset u_reset (
        .core_clk        (core_tree_clk),
        .axi_clk         (axi_tree_clk),
        .core_rst_n      (core_rst_n),
        .axi_rst_n       (axi_rst_n),
        .core_rst_sync_n (core_rst_sync_n),
        .axi_rst_sync_n  (axi_rst_sync_n),
        .bank_rst_n      (bank_rst_n)
    );

    // Bank pins
    wire [3:0]    cmd_valid;
    wire [299:0]  cmd_req;
    wire [2047:0] cmd_wdata;
    wire [255:0]  cmd_wbe;
    wire [3:0]    fill_valid;
    wire [11:0]   fill_id;
    reg  [3:0]    fill_poison;
    wire [3:0]    cmd_credit;
    wire [3:0]    out_valid;
    wire [7:0]    out_kind;
    wire [255:0]  out_hdr;
    wire [2047:0] out_data;
    wire [3:0]    out_ready;
    wire [3:0]    banks_ready;
    wire [3:0]    banks_busy;

    // Control pins
    wire          policy_valid;
    wire [3:0]    policy_class;
    wire [7:0]    policy_insert;
    wire [7:0]    policy_promote;
    wire [3:0]    occ_class;
    wire [79:0]   occ_count;
    wire          sample_valid;
    wire [45:0]   sample_line;
    wire [3:0]    sample_class;
    wire          slice_idle;
    wire          hold_dispatch;
    wire          control_ready;
    wire          bist_start;
    wire [3:0]    bank_bist_done;
    wire [3:0]    bank_bist_fail;
    wire [19:0]   bank_bist_fail_macro;
    wire [7:0]    ecc_corrected;
    wire [7:0]    ecc_uncorrected;
    wire [3:0]    inject_tag;
    wire [3:0]    inject_data;
    wire [3:0]    inject_double;

    // Datapath links
    wire          started;
    wire          ingress_busy;
    wire          egress_busy;
    wire          memory_busy;
    wire [1:0]    memory_valid;
    wire [1:0]    memory_write;
    wire [3:0]    memory_bank;
    wire [113:0]  memory_hdr;
    wire [1023:0] memory_data;
    wire [1:0]    memory_take;
    wire [3:0]    route_fill_valid;
    wire [2:0]    route_fill_id;
    wire [511:0]  route_fill_data;
    wire          route_fill_poison;

    slc_ingress #(
        .SUB_BANKS (SUB_BANKS)
    ) u_ingress (
        .clk             (core_tree_clk),
        .rst_n           (core_rst_sync_n),
        .mesh_req_valid  (mesh_req_valid),
        .mesh_req        (mesh_req),
        .mesh_req_wdata  (mesh_req_wdata),
        .mesh_req_wbe    (mesh_req_wbe),
        .mesh_req_credit (mesh_req_credit),
        .control_ready   (control_ready),
        .hold_dispatch   (hold_dispatch),
        .started         (started),
        .sample_valid    (sample_valid),
        .sample_line     (sample_line),
        .sample_class    (sample_class),
        .fill_valid      (route_fill_valid),
        .fill_id         (route_fill_id),
        .fill_data       (route_fill_data),
        .bank_cmd_credit (cmd_credit),
        .bank_cmd_valid  (cmd_valid),
        .bank_cmd_req    (cmd_req),
        .bank_cmd_wdata  (cmd_wdata),
        .bank_cmd_wbe    (cmd_wbe),
        .bank_fill_valid (fill_valid),
        .bank_fill_id    (fill_id),
        .busy            (ingress_busy)
    );

    slc_egress u_egress (
        .clk             (core_tree_clk),
        .rst_n           (core_rst_sync_n),
        .bank_out_valid  (out_valid),
        .bank_out_kind   (out_kind),
        .bank_out_hdr    (out_hdr),
        .bank_out_data   (out_data),
        .bank_out_ready  (out_ready),
        .mesh_rsp_valid  (mesh_rsp_valid),
        .mesh_rsp_hdr    (mesh_rsp_hdr),
        .mesh_rsp_data   (mesh_rsp_data),
        .mesh_rsp_credit (mesh_rsp_credit),
        .memory_valid    (memory_valid),
        .memory_write    (memory_write),
        .memory_bank     (memory_bank),
        .memory_hdr      (memory_hdr),
        .memory_data     (memory_data),
        .memory_take     (memory_take),
        .busy            (egress_busy)
    );

    slc_mem_if u_mem_if (
        .clk            (core_tree_clk),
        .rst_n          (core_rst_sync_n),
        .started        (started),
        .memory_valid   (memory_valid),
        .memory_write   (memory_write),
        .memory_bank    (memory_bank),
        .memory_hdr     (memory_hdr),
        .memory_data    (memory_data),
        .memory_take    (memory_take),
        .mem_cmd_valid  (mem_cmd_valid),
        .mem_cmd_ready  (mem_cmd_ready),
        .mem_cmd        (mem_cmd),
        .mem_wb_valid   (mem_wb_valid),
        .mem_wb_ready   (mem_wb_ready),
        .mem_wb_data    (mem_wb_data),
        .mem_fill_valid (mem_fill_valid),
        .mem_fill_ready (mem_fill_ready),
        .mem_fill_data  (mem_fill_data),
        .mem_fill_poison (mem_fill_poison),
        .fill_valid     (route_fill_valid),
        .fill_id        (route_fill_id),
        .fill_data      (route_fill_data),
        .fill_poison    (route_fill_poison),
        .busy           (memory_busy)
    );

    // Fill poison to the banks, in step with the ingress dispatch registers
    always @(posedge core_tree_clk)
        fill_poison <= route_fill_valid & {4{route_fill_poison}};

    // Idle for a BIST start
    // The request pin is left out to keep it off the start logic: a request that
    // arrives in the cycle of an accepted start reaches the ingress register as
    // hold_dispatch rises, and waits in the buffer with later ones.
    assign slice_idle = !(ingress_busy || egress_busy || memory_busy || (banks_busy != 4'b0));

    slc_control u_control (
        .core_clk             (core_tree_clk),
        .axi_clk              (axi_tree_clk),
        .core_rst_sync_n      (core_rst_sync_n),
        .axi_rst_sync_n       (axi_rst_sync_n),
        .scan_en              (scan_enable),
        .axi_awvalid          (axi_awvalid),
        .axi_awready          (axi_awready),
        .axi_awaddr           (axi_awaddr),
        .axi_wvalid           (axi_wvalid),
        .axi_wready           (axi_wready),
        .axi_wdata            (axi_wdata),
        .axi_wstrb            (axi_wstrb),
        .axi_bvalid           (axi_bvalid),
        .axi_bready           (axi_bready),
        .axi_bresp            (axi_bresp),
        .axi_arvalid          (axi_arvalid),
        .axi_arready          (axi_arready),
        .axi_araddr           (axi_araddr),
        .axi_rvalid           (axi_rvalid),
        .axi_rready           (axi_rready),
        .axi_rdata            (axi_rdata),
        .axi_rresp            (axi_rresp),
        .policy_valid         (policy_valid),
        .policy_class         (policy_class),
        .policy_insert        (policy_insert),
        .policy_promote       (policy_promote),
        .occ_class            (occ_class),
        .occ_count            (occ_count),
        .sample_valid         (sample_valid),
        .sample_line          (sample_line),
        .sample_class         (sample_class),
        .banks_ready          (banks_ready),
        .slice_idle           (slice_idle),
        .hold_dispatch        (hold_dispatch),
        .ready                (control_ready),
        .bist_start           (bist_start),
        .bank_bist_done       (bank_bist_done),
        .bank_bist_fail       (bank_bist_fail),
        .bank_bist_fail_macro (bank_bist_fail_macro),
        .ecc_corrected        (ecc_corrected),
        .ecc_uncorrected      (ecc_uncorrected),
        .inject_tag           (inject_tag),
        .inject_data          (inject_data),
        .inject_double        (inject_double)
    );

    // Banks
    slc_bank u_bank0 (
        .clk             (bank_clk[0]),
        .rst_n           (bank_rst_n[0]),
        .test_mode       (test_mode),
        .scan_en         (scan_enable),
        .scan_in         (scan_in[24:0]),
        .scan_out        (scan_out[24:0]),
        .cmd_valid       (cmd_valid[0]),
        .cmd_req         (cmd_req[74:0]),
        .cmd_wdata       (cmd_wdata[511:0]),
        .cmd_wbe         (cmd_wbe[63:0]),
        .fill_valid      (fill_valid[0]),
        .fill_id         (fill_id[2:0]),
        .fill_poison     (fill_poison[0]),
        .cmd_credit      (cmd_credit[0]),
        .out_valid       (out_valid[0]),
        .out_kind        (out_kind[1:0]),
        .out_hdr         (out_hdr[63:0]),
        .out_data        (out_data[511:0]),
        .out_ready       (out_ready[0]),
        .policy_valid    (policy_valid),
        .policy_class    (policy_class),
        .policy_insert   (policy_insert),
        .policy_promote  (policy_promote),
        .occ_class       (occ_class),
        .occ_count0      (occ_count[9:0]),
        .occ_count1      (occ_count[19:10]),
        .bist_start      (bist_start),
        .bist_done       (bank_bist_done[0]),
        .bist_fail       (bank_bist_fail[0]),
        .bist_fail_macro (bank_bist_fail_macro[4:0]),
        .ready           (banks_ready[0]),
        .busy            (banks_busy[0]),
        .ecc_corrected   (ecc_corrected[1:0]),
        .ecc_uncorrected (ecc_uncorrected[1:0]),
        .inject_tag      (inject_tag[0]),
        .inject_data     (inject_data[0]),
        .inject_double   (inject_double[0])
    );

    slc_bank u_bank1 (
        .clk             (bank_clk[1]),
        .rst_n           (bank_rst_n[1]),
        .test_mode       (test_mode),
        .scan_en         (scan_enable),
        .scan_in         (scan_in[49:25]),
        .scan_out        (scan_out[49:25]),
        .cmd_valid       (cmd_valid[1]),
        .cmd_req         (cmd_req[149:75]),
        .cmd_wdata       (cmd_wdata[1023:512]),
        .cmd_wbe         (cmd_wbe[127:64]),
        .fill_valid      (fill_valid[1]),
        .fill_id         (fill_id[5:3]),
        .fill_poison     (fill_poison[1]),
        .cmd_credit      (cmd_credit[1]),
        .out_valid       (out_valid[1]),
        .out_kind        (out_kind[3:2]),
        .out_hdr         (out_hdr[127:64]),
        .out_data        (out_data[1023:512]),
        .out_ready       (out_ready[1]),
        .policy_valid    (policy_valid),
        .policy_class    (policy_class),
        .policy_insert   (policy_insert),
        .policy_promote  (policy_promote),
        .occ_class       (occ_class),
        .occ_count0      (occ_count[29:20]),
        .occ_count1      (occ_count[39:30]),
        .bist_start      (bist_start),
        .bist_done       (bank_bist_done[1]),
        .bist_fail       (bank_bist_fail[1]),
        .bist_fail_macro (bank_bist_fail_macro[9:5]),
        .ready           (banks_ready[1]),
        .busy            (banks_busy[1]),
        .ecc_corrected   (ecc_corrected[3:2]),
        .ecc_uncorrected (ecc_uncorrected[3:2]),
        .inject_tag      (inject_tag[1]),
        .inject_data     (inject_data[1]),
        .inject_double   (inject_double[1])
    );

    slc_bank u_bank2 (
        .clk             (bank_clk[2]),
        .rst_n           (bank_rst_n[2]),
        .test_mode       (test_mode),
        .scan_en         (scan_enable),
        .scan_in         (scan_in[74:50]),
        .scan_out        (scan_out[74:50]),
        .cmd_valid       (cmd_valid[2]),
        .cmd_req         (cmd_req[224:150]),
        .cmd_wdata       (cmd_wdata[1535:1024]),
        .cmd_wbe         (cmd_wbe[191:128]),
        .fill_valid      (fill_valid[2]),
        .fill_id         (fill_id[8:6]),
        .fill_poison     (fill_poison[2]),
        .cmd_credit      (cmd_credit[2]),
        .out_valid       (out_valid[2]),
        .out_kind        (out_kind[5:4]),
        .out_hdr         (out_hdr[191:128]),
        .out_data        (out_data[1535:1024]),
        .out_ready       (out_ready[2]),
        .policy_valid    (policy_valid),
        .policy_class    (policy_class),
        .policy_insert   (policy_insert),
        .policy_promote  (policy_promote),
        .occ_class       (occ_class),
        .occ_count0      (occ_count[49:40]),
        .occ_count1      (occ_count[59:50]),
        .bist_start      (bist_start),
        .bist_done       (bank_bist_done[2]),
        .bist_fail       (bank_bist_fail[2]),
        .bist_fail_macro (bank_bist_fail_macro[14:10]),
        .ready           (banks_ready[2]),
        .busy            (banks_busy[2]),
        .ecc_corrected   (ecc_corrected[5:4]),
        .ecc_uncorrected (ecc_uncorrected[5:4]),
        .inject_tag      (inject_tag[2]),
        .inject_data     (inject_data[2]),
        .inject_double   (inject_double[2])
    );

    slc_bank u_bank3 (
        .clk             (bank_clk[3]),
        .rst_n           (bank_rst_n[3]),
        .test_mode       (test_mode),
        .scan_en         (scan_enable),
        .scan_in         (scan_in[99:75]),
        .scan_out        (scan_out[99:75]),
        .cmd_valid       (cmd_valid[3]),
        .cmd_req         (cmd_req[299:225]),
        .cmd_wdata       (cmd_wdata[2047:1536]),
        .cmd_wbe         (cmd_wbe[255:192]),
        .fill_valid      (fill_valid[3]),
        .fill_id         (fill_id[11:9]),
        .fill_poison     (fill_poison[3]),
        .cmd_credit      (cmd_credit[3]),
        .out_valid       (out_valid[3]),
        .out_kind        (out_kind[7:6]),
        .out_hdr         (out_hdr[255:192]),
        .out_data        (out_data[2047:1536]),
        .out_ready       (out_ready[3]),
        .policy_valid    (policy_valid),
        .policy_class    (policy_class),
        .policy_insert   (policy_insert),
        .policy_promote  (policy_promote),
        .occ_class       (occ_class),
        .occ_count0      (occ_count[69:60]),
        .occ_count1      (occ_count[79:70]),
        .bist_start      (bist_start),
        .bist_done       (bank_bist_done[3]),
        .bist_fail       (bank_bist_fail[3]),
        .bist_fail_macro (bank_bist_fail_macro[19:15]),
        .ready           (banks_ready[3]),
        .busy            (banks_busy[3]),
        .ecc_corrected   (ecc_corrected[7:6]),
        .ecc_uncorrected (ecc_uncorrected[7:6]),
        .inject_tag      (inject_tag[3]),
        .inject_data     (inject_data[3]),
        .inject_double   (inject_double[3])
    );

    // The top's own chains are stitched in the layout.
    assign scan_out[125:100] = 26'b0;

    wire unused_scan = &{1'b0, scan_in[125:100]};

endmodule

// Reset synchronizers and the bank reset registers
module slc_reset (
    input  wire       core_clk,
    input  wire       axi_clk,
    input  wire       core_rst_n,
    input  wire       axi_rst_n,
    output wire       core_rst_sync_n,
    output wire       axi_rst_sync_n,
    output reg  [3:0] bank_rst_n
);

    slc_sync2 u_core_sync (
        .clk (core_clk),
        .d   (core_rst_n),
        .q   (core_rst_sync_n)
    );

    slc_sync2 u_axi_sync (
        .clk (axi_clk),
        .d   (axi_rst_n),
        .q   (axi_rst_sync_n)
    );

    // One register a bank, so that each can be placed next to its bank. The bank registers it again.
    always @(posedge core_clk)
        bank_rst_n <= {4{core_rst_sync_n}};

endmodule

// fakeram7_64x256 with its march test collar
module slc_sram_64x256 (
    input  wire         clk,
    input  wire         ce,
    input  wire         we,
    input  wire [5:0]   addr,
    input  wire [255:0] wdata,
    output wire [255:0] rdata,

    input  wire         bist_mode,
    input  wire         bist_clear,
    input  wire         bist_we,
    input  wire         bist_re,
    input  wire [7:0]   bist_addr,
    input  wire         bist_bit,
    output wire         bist_error
);

    wire [5:0] collar_address;
    wire       collar_write;
    wire       collar_read;

    slc_bist_collar #(
        .WIDTH     (256),
        .ADDR_BITS (6)
    ) u_collar (
        .clk        (clk),
        .bist_mode  (bist_mode),
        .bist_clear (bist_clear),
        .bist_we    (bist_we),
        .bist_re    (bist_re),
        .bist_addr  (bist_addr),
        .bist_bit   (bist_bit),
        .read_data  (rdata),
        .address    (collar_address),
        .write      (collar_write),
        .read       (collar_read),
        .bist_error (bist_error)
    );

    // Test mux in front of the macro
    wire         macro_ce    = bist_mode ? (collar_write | collar_read) : ce;
    wire         macro_we    = bist_mode ? collar_write : we;
    wire [5:0]   macro_addr  = bist_mode ? collar_address : addr;
    wire [255:0] macro_wdata = bist_mode ? {256{bist_bit}} : wdata;

    fakeram7_64x256 u_cell (
        .clk     (clk),
        .ce_in   (macro_ce),
        .we_in   (macro_we),
        .addr_in (macro_addr),
        .wd_in   (macro_wdata),
        .rd_out  (rdata)
    );

endmodule

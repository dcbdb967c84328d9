// fakeregfile_64x64 with its march test collar
module slc_rf_64x64 (
    input  wire        clk,
    input  wire        re,
    input  wire [5:0]  raddr,
    output wire [63:0] rdata,
    input  wire        we,
    input  wire [5:0]  waddr,
    input  wire [63:0] wdata,
    input  wire [63:0] wmask,

    input  wire        bist_mode,
    input  wire        bist_clear,
    input  wire        bist_we,
    input  wire        bist_re,
    input  wire [7:0]  bist_addr,
    input  wire        bist_bit,
    output wire        bist_error
);

    wire [5:0] collar_address;
    wire       collar_write;
    wire       collar_read;

    slc_bist_collar #(
        .WIDTH     (64),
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
    wire        macro_re    = bist_mode ? collar_read : re;
    wire [5:0]  macro_raddr = bist_mode ? collar_address : raddr;
    wire        macro_we    = bist_mode ? collar_write : we;
    wire [5:0]  macro_waddr = bist_mode ? collar_address : waddr;
    wire [63:0] macro_wdata = bist_mode ? {64{bist_bit}} : wdata;
    wire [63:0] macro_wmask = bist_mode ? {64{1'b1}} : wmask;

    fakeregfile_64x64 u_cell (
        .rclk      (clk),
        .ren_in    (macro_re),
        .raddr_in  (macro_raddr),
        .rdata_out (rdata),
        .wclk      (clk),
        .wen_in    (macro_we),
        .waddr_in  (macro_waddr),
        .wdata_in  (macro_wdata),
        .wmask_in  (macro_wmask)
    );

endmodule

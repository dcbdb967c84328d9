// Control block of the top: register port, policy controller, shadow monitor
// and the top's BIST, with the three SRAMs of the shadow monitor.
// Only the AXI front end runs on axi_clk; everything else is on core_clk.
module slc_control (
    input  wire         core_clk,
    input  wire         axi_clk,
    input  wire         core_rst_sync_n,
    input  wire         axi_rst_sync_n,
    input  wire         scan_en,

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

    output wire         policy_valid,
    output wire [3:0]   policy_class,
    output wire [7:0]   policy_insert,
    output wire [7:0]   policy_promote,
    output wire [3:0]   occ_class,
    input  wire [79:0]  occ_count,

    input  wire         sample_valid,
    input  wire [45:0]  sample_line,
    input  wire [3:0]   sample_class,

    input  wire [3:0]   banks_ready,
    input  wire         slice_idle,
    output wire         hold_dispatch,
    output reg          ready,

    output wire         bist_start,
    input  wire [3:0]   bank_bist_done,
    input  wire [3:0]   bank_bist_fail,
    input  wire [19:0]  bank_bist_fail_macro,

    input  wire [7:0]   ecc_corrected,
    input  wire [7:0]   ecc_uncorrected,
    output wire [3:0]   inject_tag,
    output wire [3:0]   inject_data,
    output wire [3:0]   inject_double
);

    // Register port crossing
    wire        request;
    wire        request_write;
    wire [13:0] request_address;
    wire [18:0] request_wdata;
    wire [2:0]  request_wstrb;
    wire        core_open;
    wire        core_idle;
    wire        core_ack;
    wire [31:0] core_rdata;
    wire        core_error;

    slc_axi_front u_axi_front (
        .clk             (axi_clk),
        .rst_n           (axi_rst_sync_n),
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
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_wdata   (request_wdata),
        .request_wstrb   (request_wstrb),
        .core_open       (core_open),
        .core_idle       (core_idle),
        .core_ack        (core_ack),
        .core_rdata      (core_rdata),
        .core_error      (core_error)
    );

    // Ready
    reg [3:0] banks_ready_in;
    wire      swept;

    always @(posedge core_clk) begin
        if (!core_rst_sync_n) begin
            banks_ready_in <= 4'd0;
            ready          <= 1'b0;
        end else begin
            banks_ready_in <= banks_ready;
            ready          <= (&banks_ready_in) & swept;
        end
    end

    // Registers
    wire         policy_enable;
    wire         shadow_enable;
    wire         register_shadow_clear;
    wire [7:0]   insert_base;
    wire [7:0]   promote_base;
    wire [2:0]   gain;
    wire [207:0] target;
    wire         bist_start_write;
    wire         bist_clear_write;
    wire         bist_done;
    wire         bist_fail;
    wire         bist_refused;
    wire [7:0]   bist_result;
    wire [31:0]  epoch_count;
    wire [207:0] held;
    wire [255:0] prob;
    wire [511:0] shadow_access;
    wire [31:0]  shadow_drops;
    wire         hits_read;
    wire [8:0]   hits_index;
    wire         hits_done;
    wire [15:0]  hits_data;

    slc_regs u_regs (
        .clk              (core_clk),
        .rst_n            (core_rst_sync_n),
        .scan_en          (scan_en),
        .request          (request),
        .request_write    (request_write),
        .request_address  (request_address),
        .request_wdata    (request_wdata),
        .request_wstrb    (request_wstrb),
        .core_open        (core_open),
        .core_idle        (core_idle),
        .core_ack         (core_ack),
        .core_rdata       (core_rdata),
        .core_error       (core_error),
        .ready            (ready),
        .policy_enable    (policy_enable),
        .shadow_enable    (shadow_enable),
        .shadow_clear     (register_shadow_clear),
        .insert_base      (insert_base),
        .promote_base     (promote_base),
        .gain             (gain),
        .target           (target),
        .bist_start_write (bist_start_write),
        .bist_clear_write (bist_clear_write),
        .bist_busy        (hold_dispatch),
        .bist_done        (bist_done),
        .bist_fail        (bist_fail),
        .bist_refused     (bist_refused),
        .bist_result      (bist_result),
        .epoch_count      (epoch_count),
        .held             (held),
        .prob             (prob),
        .shadow_access    (shadow_access),
        .shadow_drops     (shadow_drops),
        .hits_read        (hits_read),
        .hits_index       (hits_index),
        .hits_done        (hits_done),
        .hits_data        (hits_data),
        .ecc_corrected    (ecc_corrected),
        .ecc_uncorrected  (ecc_uncorrected),
        .inject_tag       (inject_tag),
        .inject_data      (inject_data),
        .inject_double    (inject_double)
    );

    // Policy controller
    slc_policy u_policy (
        .clk            (core_clk),
        .rst_n          (core_rst_sync_n),
        .scan_en        (scan_en),
        .run            (core_open),
        .enable         (policy_enable),
        .insert_base    (insert_base),
        .promote_base   (promote_base),
        .gain           (gain),
        .target         (target),
        .occ_class      (occ_class),
        .occ_count      (occ_count),
        .policy_valid   (policy_valid),
        .policy_class   (policy_class),
        .policy_insert  (policy_insert),
        .policy_promote (policy_promote),
        .held           (held),
        .prob           (prob),
        .epoch_count    (epoch_count)
    );

    // Top BIST
    wire       march;
    wire       bist_mode;
    wire       bist_clear;
    wire       bist_we;
    wire       bist_re;
    wire [7:0] bist_addr;
    wire       bist_bit;
    wire [2:0] collar_error;
    wire       bist_shadow_clear;
    wire       shadow_sweeping;

    slc_top_bist u_top_bist (
        .clk                  (core_clk),
        .rst_n                (core_rst_sync_n),
        .start_write          (bist_start_write),
        .clear_write          (bist_clear_write),
        .slice_idle           (slice_idle),
        .hold_dispatch        (hold_dispatch),
        .bist_start           (bist_start),
        .march                (march),
        .bank_bist_done       (bank_bist_done),
        .bank_bist_fail       (bank_bist_fail),
        .bank_bist_fail_macro (bank_bist_fail_macro),
        .bist_mode            (bist_mode),
        .bist_clear           (bist_clear),
        .bist_we              (bist_we),
        .bist_re              (bist_re),
        .bist_addr            (bist_addr),
        .bist_bit             (bist_bit),
        .collar_error         (collar_error),
        .shadow_clear         (bist_shadow_clear),
        .shadow_sweeping      (shadow_sweeping),
        .done                 (bist_done),
        .fail                 (bist_fail),
        .refused              (bist_refused),
        .result               (bist_result)
    );

    // Shadow monitor
    wire         stack_ce;
    wire         stack_we;
    wire [5:0]   stack_addr;
    wire [255:0] stack_wdata0;
    wire [255:0] stack_wdata1;
    wire [255:0] stack_rdata0;
    wire [255:0] stack_rdata1;
    wire         counter_re;
    wire [6:0]   counter_raddr;
    wire [63:0]  counter_rdata;
    wire         counter_we;
    wire [6:0]   counter_waddr;
    wire [63:0]  counter_wdata;
    wire [63:0]  counter_wmask;

    slc_shadow u_shadow (
        .clk           (core_clk),
        .rst_n         (core_rst_sync_n),
        .scan_en       (scan_en),
        .enable        (shadow_enable),
        .clear         (register_shadow_clear | bist_shadow_clear),
        .halt          (march),
        .sample_valid  (sample_valid),
        .sample_line   (sample_line),
        .sample_class  (sample_class),
        .hits_read     (hits_read),
        .hits_index    (hits_index),
        .hits_done     (hits_done),
        .hits_data     (hits_data),
        .access        (shadow_access),
        .drops         (shadow_drops),
        .sweeping      (shadow_sweeping),
        .swept         (swept),
        .stack_ce      (stack_ce),
        .stack_we      (stack_we),
        .stack_addr    (stack_addr),
        .stack_wdata0  (stack_wdata0),
        .stack_wdata1  (stack_wdata1),
        .stack_rdata0  (stack_rdata0),
        .stack_rdata1  (stack_rdata1),
        .counter_re    (counter_re),
        .counter_raddr (counter_raddr),
        .counter_rdata (counter_rdata),
        .counter_we    (counter_we),
        .counter_waddr (counter_waddr),
        .counter_wdata (counter_wdata),
        .counter_wmask (counter_wmask)
    );

    slc_sram_64x256 u_shadow_stack0 (
        .clk        (core_clk),
        .ce         (stack_ce),
        .we         (stack_we),
        .addr       (stack_addr),
        .wdata      (stack_wdata0),
        .rdata      (stack_rdata0),
        .bist_mode  (bist_mode),
        .bist_clear (bist_clear),
        .bist_we    (bist_we),
        .bist_re    (bist_re),
        .bist_addr  (bist_addr),
        .bist_bit   (bist_bit),
        .bist_error (collar_error[0])
    );

    slc_sram_64x256 u_shadow_stack1 (
        .clk        (core_clk),
        .ce         (stack_ce),
        .we         (stack_we),
        .addr       (stack_addr),
        .wdata      (stack_wdata1),
        .rdata      (stack_rdata1),
        .bist_mode  (bist_mode),
        .bist_clear (bist_clear),
        .bist_we    (bist_we),
        .bist_re    (bist_re),
        .bist_addr  (bist_addr),
        .bist_bit   (bist_bit),
        .bist_error (collar_error[1])
    );

    slc_rf_128x64 u_shadow_hits (
        .clk        (core_clk),
        .re         (counter_re),
        .raddr      (counter_raddr),
        .rdata      (counter_rdata),
        .we         (counter_we),
        .waddr      (counter_waddr),
        .wdata      (counter_wdata),
        .wmask      (counter_wmask),
        .bist_mode  (bist_mode),
        .bist_clear (bist_clear),
        .bist_we    (bist_we),
        .bist_re    (bist_re),
        .bist_addr  (bist_addr),
        .bist_bit   (bist_bit),
        .bist_error (collar_error[2])
    );

endmodule

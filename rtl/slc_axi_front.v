// AXI4-Lite slave of the register port, on axi_clk.
// We take one transaction at a time and hand it to the core domain as a level
// request that stays stable until the core side acknowledges it. Both sides
// send only flop outputs across, so every crossing path has a full core cycle.
// A transaction cut off by a core reset is answered with SLVERR once the core
// side is open again.
module slc_axi_front (
    input  wire        clk,
    input  wire        rst_n,

    // Address bits 1:0 are ignored, and no register has a field above bit 18.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        axi_awvalid,
    output wire        axi_awready,
    input  wire [15:0] axi_awaddr,
    input  wire        axi_wvalid,
    output wire        axi_wready,
    input  wire [31:0] axi_wdata,
    input  wire [3:0]  axi_wstrb,
    output reg         axi_bvalid,
    input  wire        axi_bready,
    output wire [1:0]  axi_bresp,
    input  wire        axi_arvalid,
    output wire        axi_arready,
    input  wire [15:0] axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         axi_rvalid,
    input  wire        axi_rready,
    output reg  [31:0] axi_rdata,
    output wire [1:0]  axi_rresp,

    output reg         request,
    output reg         request_write,
    output reg  [13:0] request_address,
    output reg  [18:0] request_wdata,
    output reg  [2:0]  request_wstrb,

    input  wire        core_open,
    input  wire        core_idle,
    input  wire        core_ack,
    input  wire [31:0] core_rdata,
    input  wire        core_error
);

    localparam [2:0] ACCEPT  = 3'd0;
    localparam [2:0] HANDOFF   = 3'd1;
    localparam [2:0] WAIT    = 3'd2;
    localparam [2:0] ABORT   = 3'd3;
    localparam [2:0] RESPOND = 3'd4;

    // Responses are OKAY (00) or SLVERR (10)
    reg bresp_error;
    reg rresp_error;

    assign axi_bresp = {bresp_error, 1'b0};
    assign axi_rresp = {rresp_error, 1'b0};

    reg [2:0] state;
    reg       have_address;
    reg       have_data;
    reg       offer_read;
    reg       aborted;

    // Core side, sampled on axi_clk
    reg open_seen;
    reg idle_seen;
    reg ack_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            open_seen <= 1'b0;
            idle_seen <= 1'b0;
            ack_seen  <= 1'b0;
        end else begin
            open_seen <= core_open;
            idle_seen <= core_idle;
            ack_seen  <= core_ack;
        end
    end

    // Ready signals
    wire accepting = (state == ACCEPT) & open_seen;

    assign axi_awready = accepting & ~have_address & ~offer_read;
    assign axi_wready  = accepting & ~have_data & ~offer_read;
    assign axi_arready = accepting & offer_read;

    wire aw_handshake = axi_awvalid & axi_awready;
    wire w_handshake  = axi_wvalid & axi_wready;
    wire ar_handshake = axi_arvalid & axi_arready;

    wire address_in = have_address | aw_handshake;
    wire data_in    = have_data | w_handshake;
    wire write_idle = ~have_address & ~have_data & ~aw_handshake & ~w_handshake;

    wire read_done  = axi_rvalid & axi_rready;
    wire write_done = axi_bvalid & axi_bready;

    always @(posedge clk) begin
        if (!rst_n) begin
            state         <= ACCEPT;
            have_address  <= 1'b0;
            have_data     <= 1'b0;
            offer_read    <= 1'b0;
            aborted       <= 1'b0;
            request       <= 1'b0;
            request_write <= 1'b0;
            axi_bvalid    <= 1'b0;
            bresp_error   <= 1'b0;
            axi_rvalid    <= 1'b0;
            axi_rdata     <= 32'd0;
            rresp_error   <= 1'b0;
        end else begin
            case (state)
                ACCEPT: begin
                    if (aw_handshake) begin
                        have_address    <= 1'b1;
                        request_address <= axi_awaddr[15:2];
                    end
                    if (w_handshake) begin
                        have_data     <= 1'b1;
                        request_wdata <= axi_wdata[18:0];
                        request_wstrb <= axi_wstrb[2:0];
                    end

                    if (ar_handshake) begin
                        request_address <= axi_araddr[15:2];
                        request_write   <= 1'b0;
                        offer_read      <= 1'b0;
                        state           <= HANDOFF;
                    end else if (address_in & data_in) begin
                        request_write <= 1'b1;
                        state         <= HANDOFF;
                    end else if (!offer_read && write_idle && axi_arvalid && !axi_awvalid && !axi_wvalid) begin
                        offer_read <= 1'b1;
                    end else if (offer_read && !axi_arvalid) begin
                        offer_read <= 1'b0;
                    end

                    // A half-accepted write is cut off by a core reset as well.
                    if (!open_seen && (have_address || have_data))
                        aborted <= 1'b1;
                end

                HANDOFF: begin
                    if (aborted || !open_seen) begin
                        aborted <= 1'b1;
                        state   <= ABORT;
                    end else if (idle_seen && !ack_seen) begin
                        request <= 1'b1;
                        state   <= WAIT;
                    end
                end

                WAIT: begin
                    if (!open_seen) begin
                        request <= 1'b0;
                        aborted <= 1'b1;
                        state   <= ABORT;
                    end else if (ack_seen) begin
                        request <= 1'b0;
                        state   <= RESPOND;
                        if (request_write) begin
                            axi_bvalid <= 1'b1;
                            bresp_error <= core_error;
                        end else begin
                            axi_rvalid <= 1'b1;
                            axi_rdata  <= core_rdata;
                            rresp_error <= core_error;
                        end
                    end
                end

                ABORT: begin
                    if (open_seen) begin
                        state <= RESPOND;
                        if (request_write) begin
                            axi_bvalid <= 1'b1;
                            bresp_error <= 1'b1;
                        end else begin
                            axi_rvalid <= 1'b1;
                            axi_rdata  <= 32'd0;
                            rresp_error <= 1'b1;
                        end
                    end
                end

                default: begin
                    if (read_done || write_done) begin
                        axi_bvalid   <= 1'b0;
                        axi_rvalid   <= 1'b0;
                        have_address <= 1'b0;
                        have_data    <= 1'b0;
                        aborted      <= 1'b0;
                        state        <= ACCEPT;
                        // Offer a waiting read first after a write, so writes
                        // in a row cannot starve it.
                        offer_read   <= request_write & axi_arvalid;
                    end
                end
            endcase
        end
    end

endmodule

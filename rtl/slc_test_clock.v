// Test clock generator: a five-slot ring on test_clk and the sampled scan enable. While the sampled
// enable is high the ring turns every test_clk and each scan group's gate opens in its own slot,
// so banks 0 to 3 and then the top get one pulse a frame, one test_clk period apart. The pin is
// sampled only in the last slot, so every group sees whole frames. While the sampled enable is
// low the ring rests in slot 0, every gate is open and the pin is sampled on every edge.
module slc_test_clock (
    input  wire       test_clk,
    input  wire       test_mode,
    input  wire       scan_en,
    output wire [3:0] bank_clk,
    output wire       top_clk,
    output wire       scan_enable
);

    reg [4:0] ring;
    reg       sampled_enable;

    // The pin reaches sampled_enable over a five-cycle multicycle path: in shift it is only
    // sampled in the last slot, and in capture the tester stops test_clk around each change.
    wire sample_now = !sampled_enable || ring[4];

    // Holding the ring in slot 0 also clears any bad state (no slot or two slots set).
    always @(posedge test_clk) begin
        sampled_enable <= test_mode && (sample_now ? scan_en : sampled_enable);
        ring           <= sampled_enable ? {ring[3:0], ring[4]} : 5'b00001;
    end

    wire [4:0] gate_enable = ring | {5{!sampled_enable}};

    // Group gates
    slc_clock_gate u_gate_bank0 (
        .clk         (test_clk),
        .enable      (gate_enable[0]),
        .test_enable (1'b0),
        .gated_clk   (bank_clk[0])
    );

    slc_clock_gate u_gate_bank1 (
        .clk         (test_clk),
        .enable      (gate_enable[1]),
        .test_enable (1'b0),
        .gated_clk   (bank_clk[1])
    );

    slc_clock_gate u_gate_bank2 (
        .clk         (test_clk),
        .enable      (gate_enable[2]),
        .test_enable (1'b0),
        .gated_clk   (bank_clk[2])
    );

    slc_clock_gate u_gate_bank3 (
        .clk         (test_clk),
        .enable      (gate_enable[3]),
        .test_enable (1'b0),
        .gated_clk   (bank_clk[3])
    );

    slc_clock_gate u_gate_top (
        .clk         (test_clk),
        .enable      (gate_enable[4]),
        .test_enable (1'b0),
        .gated_clk   (top_clk)
    );

    // Gating with test_mode keeps the scan enable low in functional mode even with test_clk stopped.
    assign scan_enable = sampled_enable && test_mode;

endmodule

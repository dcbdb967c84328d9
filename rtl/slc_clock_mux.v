// Static clock select built from kit cells
module slc_clock_mux (
    input  wire clk0,
    input  wire clk1,
    input  wire select,
    output wire clk_out
);

    // The select only changes between modes with the clocks stopped, so the mux has no glitch guard.
    wire select_n;

    INVx2_ASAP7_75t_R u_invert (
        .Y (select_n),
        .A (select)
    );

    AO22x2_ASAP7_75t_R u_cell (
        .Y  (clk_out),
        .A1 (clk0),
        .A2 (select_n),
        .B1 (clk1),
        .B2 (select)
    );

endmodule

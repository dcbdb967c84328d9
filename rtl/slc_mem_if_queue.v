// Two-entry output queue towards a memory port
module slc_mem_if_queue #(
    parameter WIDTH = 64
) (
    input  wire             clk,
    input  wire             rst_n,

    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    output wire             room,

    output wire             out_valid,
    output wire [WIDTH-1:0] out_data,
    input  wire             out_ready
);

    reg             held0;
    reg             held1;
    reg             write_pointer;
    reg [WIDTH-1:0] slot0;
    reg [WIDTH-1:0] slot1;

    // The ready pin only moves the read pointer copies, so it never drives the wide slot enables. Room is
    // taken from the registers alone, so the pin never reaches the pushing side either.
    wire pop = held0 && out_ready;

    assign room      = !held1;
    assign out_valid = held0;

    // Output select in copies
    // The pins have only a third of the period, so each copy of the read
    // pointer selects 32 bits rather than one flop driving every output mux.
    localparam COPIES = (WIDTH + 31) / 32;

    reg [COPIES-1:0] read_copy;

    always @(posedge clk) begin
        if (!rst_n)
            read_copy <= {COPIES{1'b0}};
        else if (pop)
            read_copy <= ~read_copy;
    end

    genvar part;
    generate
        for (part = 0; part < COPIES; part = part + 1) begin : g_select
            localparam LOW  = 32 * part;
            localparam HIGH = (LOW + 31 < WIDTH) ? LOW + 31 : WIDTH - 1;
            assign out_data[HIGH:LOW] = read_copy[part] ? slot1[HIGH:LOW] : slot0[HIGH:LOW];
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            held0         <= 1'b0;
            held1         <= 1'b0;
            write_pointer <= 1'b0;
        end else begin
            if (!held0) begin
                held0 <= push;
            end else if (!held1) begin
                held0 <= !pop || push;
                held1 <= !pop && push;
            end else if (pop) begin
                held1 <= 1'b0;
            end
            if (push)
                write_pointer <= !write_pointer;
        end
    end

    always @(posedge clk) begin
        if (push && !write_pointer)
            slot0 <= push_data;
        if (push && write_pointer)
            slot1 <= push_data;
    end

endmodule

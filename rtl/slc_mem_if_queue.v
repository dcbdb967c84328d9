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

    // The oldest entry stands in the head register, which drives the port directly, and a second
    // entry waits in the spare register. Only the head's load enable sees the ready pin. The spare
    // loads the pushing side's bus whenever it is free, and room is taken from the registers alone,
    // so the pin never reaches the pushing side.
    reg             held0;
    reg             held1;
    reg [WIDTH-1:0] head;
    reg [WIDTH-1:0] spare;

    wire pop = held0 && out_ready;

    assign room      = !held1;
    assign out_valid = held0;
    assign out_data  = head;

    always @(posedge clk) begin
        if (!rst_n) begin
            held0 <= 1'b0;
            held1 <= 1'b0;
        end else begin
            if (!held0) begin
                held0 <= push;
            end else if (!held1) begin
                held0 <= !pop || push;
                held1 <= !pop && push;
            end else if (pop) begin
                held1 <= 1'b0;
            end
        end
    end

    // An empty or emptied head takes the spare first, else the pushed entry
    always @(posedge clk) begin
        if (!held0 || pop)
            head <= held1 ? spare : push_data;
        if (!held1)
            spare <= push_data;
    end

endmodule

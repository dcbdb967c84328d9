// Behavioural model of fakeregfile_128x64, used in simulation in place of the kit's model.
// A bench can plant a stuck-at bit (+stuck_bit:PATH=WORD,BIT,VALUE), which reads
// of WORD return as VALUE, or a coupling fault (+coupled_bit:PATH=FROM,TO,BIT), where
// a write that raises BIT of word FROM also sets BIT of word TO. PATH is the
// instance below the design, such as u_bank1.u_subbank0.u_tag0.u_cell.
module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] mem [0:127];

    // Planted faults, none by default
    integer stuck_word      = -1;
    integer stuck_bit       = 0;
    integer stuck_value     = 0;
    integer coupled_from    = -1;
    integer coupled_to      = -1;
    integer coupled_bit     = 0;
    string  instance_path;
    string  fault_spec;
    integer position;
    integer dots;
    string  plain_path;
    bit     name_start;

    // The plusargs name this instance by its path below the design, which is
    // its full name less the bench and the design instance.
    initial begin
        instance_path = $sformatf("%m");
        dots = 0;
        for (position = 0; position < instance_path.len() && dots < 2; position = position + 1)
            if (instance_path[position] == ".") begin
                dots = dots + 1;
                if (dots == 2)
                    instance_path = instance_path.substr(position + 1, instance_path.len() - 1);
            end

        // A flattened netlist keeps a block or macro under an escaped name of
        // u_ and its old name (\u_u_bank0 for u_bank0), so that prefix and the
        // escapes are taken off each name of the path.
        plain_path = "";
        name_start = 1;
        for (position = 0; position < instance_path.len(); position = position + 1)
            if (instance_path[position] != "\\" && instance_path[position] != " ") begin
                if (name_start && instance_path.substr(position, position + 3) == "u_u_")
                    position = position + 2;
                plain_path = {plain_path, instance_path.substr(position, position)};
                name_start = instance_path[position] == ".";
            end
        instance_path = plain_path;
        if ($value$plusargs({"stuck_bit:", instance_path, "=%s"}, fault_spec))
            void'($sscanf(fault_spec, "%d,%d,%d", stuck_word, stuck_bit, stuck_value));
        if ($value$plusargs({"coupled_bit:", instance_path, "=%s"}, fault_spec))
            void'($sscanf(fault_spec, "%d,%d,%d", coupled_from, coupled_to, coupled_bit));
    end

    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= mem[raddr_in];
            if (raddr_in == stuck_word)
                rdata_out[stuck_bit] <= stuck_value[0];
        end
    end

    always @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
            if (waddr_in == coupled_from && wmask_in[coupled_bit] && wdata_in[coupled_bit] &&
                !mem[waddr_in][coupled_bit])
                mem[coupled_to][coupled_bit] <= 1'b1;
        end
    end

endmodule

`timescale 1ns/100fs

// Staggered scan shift through every chain of the placed slice
module tb;

    parameter BANK_CHAINS = 25;
    parameter TOP_CHAINS  = 26;

    localparam BANKS       = 4;
    localparam GROUPS      = BANKS + 1;
    localparam CHAINS      = BANKS * BANK_CHAINS + TOP_CHAINS;
    localparam MAX_LENGTH  = 1000;
    localparam MAX_PULSES  = 4096;
    localparam MIN_COMPARE = 64;
    localparam MONITORS    = GROUPS + 1;

    localparam real PERIOD    = 1.3333;
    localparam real HIGH_TIME = 0.6667;
    localparam real LOW_TIME  = PERIOD - HIGH_TIME;
    localparam real TOLERANCE = 0.001;

    localparam IDLE    = 0;
    localparam CAPTURE = 1;
    localparam SHIFT   = 2;

    reg               test_clk  = 1'b0;
    reg               test_mode = 1'b0;
    reg               scan_en   = 1'b0;
    reg  [CHAINS-1:0] scan_in   = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    slc_slice dut (
        .core_clk        (1'b0),
        .axi_clk         (1'b0),
        .test_clk        (test_clk),
        .core_rst_n      (1'b1),
        .axi_rst_n       (1'b1),
        .mesh_req_valid  (1'b0),
        .mesh_req        (96'b0),
        .mesh_req_wdata  (512'b0),
        .mesh_req_wbe    (64'b0),
        .mesh_req_credit (),
        .mesh_rsp_valid  (),
        .mesh_rsp_hdr    (),
        .mesh_rsp_data   (),
        .mesh_rsp_credit (1'b0),
        .mem_cmd_valid   (),
        .mem_cmd_ready   (1'b0),
        .mem_cmd         (),
        .mem_wb_valid    (),
        .mem_wb_ready    (1'b0),
        .mem_wb_data     (),
        .mem_fill_valid  (1'b0),
        .mem_fill_ready  (),
        .mem_fill_data   (512'b0),
        .mem_fill_poison (1'b0),
        .axi_awvalid     (1'b0),
        .axi_awready     (),
        .axi_awaddr      (16'b0),
        .axi_wvalid      (1'b0),
        .axi_wready      (),
        .axi_wdata       (32'b0),
        .axi_wstrb       (4'b0),
        .axi_bvalid      (),
        .axi_bready      (1'b0),
        .axi_bresp       (),
        .axi_arvalid     (1'b0),
        .axi_arready     (),
        .axi_araddr      (16'b0),
        .axi_rvalid      (),
        .axi_rready      (1'b0),
        .axi_rdata       (),
        .axi_rresp       (),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // Chain and group layout
    function automatic int group_of_chain(int chain);
        return (chain < BANKS * BANK_CHAINS) ? chain / BANK_CHAINS : BANKS;
    endfunction

    function automatic int first_chain(int group);
        return group * BANK_CHAINS;
    endfunction

    function automatic int chain_count(int group);
        return (group < BANKS) ? BANK_CHAINS : TOP_CHAINS;
    endfunction

    function automatic string group_name(int group);
        return (group < BANKS) ? $sformatf("bank%0d", group) : "top";
    endfunction

    // Clock monitors
    // The top group is seen on both of its trees, which must pulse together.
    wire [MONITORS-1:0] monitored = {
        dut.\u_clock_mux_axi.u_cell .Y,
        dut.\u_clock_mux_core.u_cell .Y,
        dut.u_bank3.clk,
        dut.u_bank2.clk,
        dut.u_bank1.clk,
        dut.u_bank0.clk
    };

    function automatic string monitor_name(int monitor);
        if (monitor < BANKS)
            return $sformatf("bank%0d clk", monitor);
        return (monitor == BANKS) ? "top core tree" : "top AXI tree";
    endfunction

    function automatic int group_of_monitor(int monitor);
        return (monitor < BANKS) ? monitor : BANKS;
    endfunction

    int  phase = IDLE;
    int  slot = 0;
    real edge_time = 0.0;
    int  errors = 0;

    int  capture_pulses [MONITORS];
    int  shift_pulses [MONITORS];
    int  frame_pulses [MONITORS];
    real last_rise [MONITORS];

    genvar m;
    generate
        for (m = 0; m < MONITORS; m = m + 1) begin : g_monitor
            always @(posedge monitored[m]) begin
                if (monitored[m] !== 1'b1 || phase == IDLE) begin
                    errors++;
                    $error("%s: unexpected edge to %b at %0.4f ns", monitor_name(m), monitored[m], $realtime);
                end else if (phase == CAPTURE) begin
                    capture_pulses[m]++;
                end else begin
                    shift_pulses[m]++;
                    frame_pulses[m]++;
                    if (group_of_monitor(m) != slot) begin
                        errors++;
                        $error("%s pulsed in slot %0d", monitor_name(m), slot);
                    end
                    if ($realtime - edge_time > TOLERANCE) begin
                        errors++;
                        $error("%s pulsed %0.4f ns after its test_clk edge", monitor_name(m), $realtime - edge_time);
                    end
                    if (m > 0 && m <= BANKS && shift_pulses[m - 1] > 0 &&
                        ($realtime - last_rise[m - 1] < PERIOD - TOLERANCE ||
                         $realtime - last_rise[m - 1] > PERIOD + TOLERANCE)) begin
                        errors++;
                        $error("%s pulsed %0.4f ns after the group before it", monitor_name(m), $realtime - last_rise[m - 1]);
                    end
                end
                last_rise[m] = $realtime;
            end
        end
    endgenerate

    // Streams, one bit per pulse of the chain's group
    bit   [MAX_PULSES-1:0] stream_in  [CHAINS];
    logic [MAX_PULSES-1:0] stream_out [CHAINS];
    int                    group_pulses [GROUPS];

    task automatic pulse();
        edge_time = $realtime;
        test_clk = 1'b1;
        #(HIGH_TIME);
        test_clk = 1'b0;
        #(LOW_TIME);
    endtask

    task automatic pause(int periods);
        #(PERIOD * periods);
    endtask

    // In each shift pulse the slot's group records its outputs and takes new inputs at the falling edge.
    task automatic shift_pulse(bit last_of_shift);
        int group;
        int pulse_index;
        group = slot;
        pulse_index = group_pulses[group];
        edge_time = $realtime;
        test_clk = 1'b1;
        #(HIGH_TIME);
        test_clk = 1'b0;
        for (int chain = first_chain(group); chain < first_chain(group) + chain_count(group); chain++) begin
            stream_out[chain][pulse_index] = scan_out[chain];
            stream_in[chain][pulse_index + 1] = $urandom_range(1, 0);
            scan_in[chain] = stream_in[chain][pulse_index + 1];
        end
        group_pulses[group]++;
        if (group == BANKS) begin
            for (int monitor = 0; monitor < MONITORS; monitor++) begin
                if (frame_pulses[monitor] != 1) begin
                    errors++;
                    $error("%s got %0d pulses in a frame", monitor_name(monitor), frame_pulses[monitor]);
                end
                frame_pulses[monitor] = 0;
            end
            // the tester's window for scan_en is the period after the top group's pulse
            if (last_of_shift)
                scan_en = 1'b0;
        end
        slot = (slot + 1) % GROUPS;
        #(LOW_TIME);
    endtask

    task automatic check_capture_pulse(string when);
        for (int monitor = 0; monitor < MONITORS; monitor++) begin
            if (capture_pulses[monitor] != 1) begin
                errors++;
                $error("%s: %s got %0d pulses, expected one in every group", when, monitor_name(monitor), capture_pulses[monitor]);
            end
            capture_pulses[monitor] = 0;
        end
    endtask

    // Length and polarity search
    int found_length [CHAINS];
    bit found_inverted [CHAINS];

    task automatic analyse_chain(int chain);
        int group;
        int pulses;
        int fits;
        logic [MAX_PULSES-1:0] mask;
        logic [MAX_PULSES-1:0] seen;
        logic [MAX_PULSES-1:0] expected;
        group = group_of_chain(chain);
        pulses = group_pulses[group];
        fits = 0;
        found_length[chain] = 0;
        // After pulse t the chain's last flop holds what scan_in carried at pulse t - (length - 1).
        for (int delay = 0; delay <= pulses - MIN_COMPARE; delay++) begin
            mask = '0;
            for (int bit_index = delay; bit_index < pulses; bit_index++)
                mask[bit_index] = 1'b1;
            seen = stream_out[chain] & mask;
            for (int inverted = 0; inverted < 2; inverted++) begin
                expected = ((stream_in[chain] << delay) ^ {MAX_PULSES{inverted[0]}}) & mask;
                if (seen === expected) begin
                    fits++;
                    found_length[chain] = delay + 1;
                    found_inverted[chain] = inverted[0];
                end
            end
        end
        if (fits == 0) begin
            errors++;
            $error("chain %0d (%s): scan_out follows scan_in at no length up to %0d", chain, group_name(group),
                   pulses - MIN_COMPARE + 1);
            return;
        end
        if (fits > 1) begin
            errors++;
            $error("chain %0d (%s): %0d lengths or polarities fit the streams", chain, group_name(group), fits);
            return;
        end
        mask = '0;
        for (int bit_index = found_length[chain] - 1; bit_index < pulses; bit_index++)
            mask[bit_index] = 1'b1;
        seen = stream_out[chain] & mask;
        if ($countones(seen) == 0 || $countones(~seen & mask) == 0) begin
            errors++;
            $error("chain %0d (%s): scan_out never toggled", chain, group_name(group));
        end
        if (found_length[chain] > MAX_LENGTH) begin
            errors++;
            $error("chain %0d (%s): %0d flops, the limit is %0d", chain, group_name(group), found_length[chain], MAX_LENGTH);
        end
        $display("chain %3d  %s  scan_in[%0d]  length %4d  %s", chain, group_name(group), chain,
                 found_length[chain], found_inverted[chain] ? "inverted" : "not inverted");
    endtask

    int frames;
    int bank_flops;
    int top_flops;

    initial begin
        if (!$value$plusargs("frames=%d", frames))
            frames = MAX_LENGTH + 100;
        if (frames + 1 >= MAX_PULSES)
            $fatal(1, "at most %0d frames fit the stream buffers", MAX_PULSES - 2);
        if (!$value$plusargs("bank_flops=%d", bank_flops) || !$value$plusargs("top_flops=%d", top_flops))
            $fatal(1, "+bank_flops and +top_flops must give the netlists' scan flop counts");

        for (int monitor = 0; monitor < MONITORS; monitor++) begin
            capture_pulses[monitor] = 0;
            shift_pulses[monitor] = 0;
            frame_pulses[monitor] = 0;
        end
        for (int group = 0; group < GROUPS; group++)
            group_pulses[group] = 0;

        // The generator's flops have no reset, so a few test clocks with test_mode low clear them first.
        repeat (4) pulse();
        pause(2);
        test_mode = 1'b1;
        pause(5);

        // Entry into shift, with test_clk stopped for five periods around the rise of scan_en
        for (int chain = 0; chain < CHAINS; chain++) begin
            stream_in[chain][0] = $urandom_range(1, 0);
            scan_in[chain] = stream_in[chain][0];
        end
        scan_en = 1'b1;
        pause(5);
        phase = CAPTURE;
        pulse();
        check_capture_pulse("entry into shift");

        phase = SHIFT;
        slot = 0;
        for (int frame = 0; frame <= frames; frame++)
            for (int group = 0; group < GROUPS; group++)
                shift_pulse(frame == frames - 1);

        // The last frame sampled scan_en low, so the next pulse is a capture in all groups again.
        phase = IDLE;
        pause(5);
        phase = CAPTURE;
        pulse();
        check_capture_pulse("after leaving shift");
        phase = IDLE;

        for (int monitor = 0; monitor < MONITORS; monitor++)
            $display("group clock %s: %0d shift pulses in %0d frames", monitor_name(monitor), shift_pulses[monitor],
                     frames + 1);
        for (int monitor = 0; monitor < MONITORS; monitor++) begin
            if (shift_pulses[monitor] != frames + 1) begin
                errors++;
                $error("%s got %0d shift pulses in %0d frames", monitor_name(monitor), shift_pulses[monitor], frames + 1);
            end
        end

        for (int chain = 0; chain < CHAINS; chain++)
            analyse_chain(chain);

        // A chain cut into a loop still shifts, only shorter, so every scan flop must be found on a chain.
        for (int group = 0; group < GROUPS; group++) begin
            int total;
            int netlist_flops;
            total = 0;
            for (int chain = first_chain(group); chain < first_chain(group) + chain_count(group); chain++)
                total += found_length[chain];
            netlist_flops = (group < BANKS) ? bank_flops : top_flops;
            $display("group %s  %0d chains hold %0d flops, the netlist has %0d", group_name(group), chain_count(group),
                     total, netlist_flops);
            if (total != netlist_flops) begin
                errors++;
                $error("%s: the chains hold %0d flops, the netlist %0d", group_name(group), total, netlist_flops);
            end
        end

        if (errors != 0)
            $fatal(1, "scan shift FAILED with %0d errors", errors);
        $display("scan shift PASSED: %0d chains, %0d frames", CHAINS, frames + 1);
        $finish;
    end

endmodule

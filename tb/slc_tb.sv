`timescale 1ns/1ps

// Self-checking testbench of the slice

// Sign-off simulates the design with its own sizes, so a size reaches the
// design and the bench only in a build that defines SLC_SUB_BANKS.
module slc_tb #(
`ifdef SLC_SUB_BANKS
  parameter int SUB_BANKS = `SLC_SUB_BANKS
`else
  parameter int SUB_BANKS = 2
`endif
);
  import slc_model_pkg::*;

  // Registers
  localparam bit [15:0] ID = 16'h0000;
  localparam bit [15:0] STATUS = 16'h0004;
  localparam bit [15:0] CONTROL = 16'h0008;
  localparam bit [15:0] BIST = 16'h000C;
  localparam bit [15:0] BIST_RESULT = 16'h0010;
  localparam bit [15:0] EPOCH = 16'h0014;
  localparam bit [15:0] POLICY = 16'h0018;
  localparam bit [15:0] ECC_CORRECTED = 16'h0020;
  localparam bit [15:0] ECC_UNCORRECTED = 16'h0024;
  localparam bit [15:0] ECC_INJECT = 16'h0028;
  localparam bit [15:0] SHADOW_DROPS = 16'h002C;
  localparam bit [15:0] TARGET = 16'h0100;
  localparam bit [15:0] HELD = 16'h0140;
  localparam bit [15:0] PROB = 16'h0180;
  localparam bit [15:0] SHADOW_ACCESS = 16'h01C0;
  localparam bit [15:0] SHADOW_HITS = 16'h1000;

  localparam bit [31:0] ID_VALUE = 32'h534C_4301;
  localparam bit [31:0] POLICY_DEFAULT = 32'h0003_8080;
  localparam bit [2:0] OKAY = 3'b000;
  localparam bit [2:0] SLVERR = 3'b010;

  localparam int EPOCH_CYCLES = 4096;

  // Core cycles from a reset pin falling until the logic behind a port must
  // be quiet. A reset acts within the eight cycles of its own clock that it
  // must be held for, and the AXI readies follow a core reset through the
  // crossing to axi_clk.
  localparam int CORE_RESET_GRACE = 8;
  localparam int AXI_RESET_GRACE = 16;
  localparam int CORE_TO_AXI_GRACE = 12;

  // Clocks
  real period_ns = 0.9009;
  real test_period_ns = 1.3333;
  logic core_clk = 0;
  logic axi_clk = 0;
  logic test_clk = 0;
  bit test_clock_running = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9009;
    sample_delay = period_ns / 4.0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1;
      axi_clk = 1;
      #(period_ns / 2.0);
      core_clk = 0;
      #(period_ns / 2.0);
      core_clk = 1;
      axi_clk = 0;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  // The test clock is asynchronous and stops low when asked
  initial begin
    #0.371;
    forever begin
      #(test_period_ns / 2.0);
      if (test_clk || test_clock_running)
        test_clk = ~test_clk;
    end
  end

  always @(posedge core_clk)
    cycle++;

  // Pins
  logic core_rst_n = 0;
  logic axi_rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [125:0] scan_in = '0;
  wire [125:0] scan_out;

  wire mesh_req_valid;
  wire [95:0] mesh_req;
  wire [511:0] mesh_req_wdata;
  wire [63:0] mesh_req_wbe;
  wire mesh_req_credit;
  wire mesh_rsp_valid;
  wire [31:0] mesh_rsp_hdr;
  wire [511:0] mesh_rsp_data;
  wire mesh_rsp_credit;

  wire mem_cmd_valid;
  wire mem_cmd_ready;
  wire [63:0] mem_cmd;
  wire mem_wb_valid;
  wire mem_wb_ready;
  wire [511:0] mem_wb_data;
  wire mem_fill_valid;
  wire mem_fill_ready;
  wire [511:0] mem_fill_data;
  wire mem_fill_poison;

  wire axi_awvalid;
  wire axi_awready;
  wire [15:0] axi_awaddr;
  wire axi_wvalid;
  wire axi_wready;
  wire [31:0] axi_wdata;
  wire [3:0] axi_wstrb;
  wire axi_bvalid;
  wire axi_bready;
  wire [1:0] axi_bresp;
  wire axi_arvalid;
  wire axi_arready;
  wire [15:0] axi_araddr;
  wire axi_rvalid;
  wire axi_rready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  // Bench state
  bit checking = 1;
  bit slice_up = 0;
  string test_name = "random";
  int seed = 1;

  slc_slice dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .test_clk(test_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .mesh_req_valid(mesh_req_valid),
    .mesh_req(mesh_req),
    .mesh_req_wdata(mesh_req_wdata),
    .mesh_req_wbe(mesh_req_wbe),
    .mesh_req_credit(mesh_req_credit),
    .mesh_rsp_valid(mesh_rsp_valid),
    .mesh_rsp_hdr(mesh_rsp_hdr),
    .mesh_rsp_data(mesh_rsp_data),
    .mesh_rsp_credit(mesh_rsp_credit),
    .mem_cmd_valid(mem_cmd_valid),
    .mem_cmd_ready(mem_cmd_ready),
    .mem_cmd(mem_cmd),
    .mem_wb_valid(mem_wb_valid),
    .mem_wb_ready(mem_wb_ready),
    .mem_wb_data(mem_wb_data),
    .mem_fill_valid(mem_fill_valid),
    .mem_fill_ready(mem_fill_ready),
    .mem_fill_data(mem_fill_data),
    .mem_fill_poison(mem_fill_poison),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  slc_mesh_stop u_mesh (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .checking(checking),
    .mesh_req_valid(mesh_req_valid),
    .mesh_req(mesh_req),
    .mesh_req_wdata(mesh_req_wdata),
    .mesh_req_wbe(mesh_req_wbe),
    .mesh_req_credit(mesh_req_credit),
    .mesh_rsp_valid(mesh_rsp_valid),
    .mesh_rsp_hdr(mesh_rsp_hdr),
    .mesh_rsp_data(mesh_rsp_data),
    .mesh_rsp_credit(mesh_rsp_credit)
  );

  slc_memory_agent u_memory (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .checking(checking),
    .slice_up(slice_up),
    .mem_cmd_valid(mem_cmd_valid),
    .mem_cmd_ready(mem_cmd_ready),
    .mem_cmd(mem_cmd),
    .mem_wb_valid(mem_wb_valid),
    .mem_wb_ready(mem_wb_ready),
    .mem_wb_data(mem_wb_data),
    .mem_fill_valid(mem_fill_valid),
    .mem_fill_ready(mem_fill_ready),
    .mem_fill_data(mem_fill_data),
    .mem_fill_poison(mem_fill_poison)
  );

  slc_axi_master u_axi (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .checking(checking),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  //--------------------------------------------------------------------------
  // Resets and the checks around them
  //--------------------------------------------------------------------------

  longint core_reset_fall = 0;
  longint core_reset_rise = -1;
  longint axi_reset_fall = 0;
  longint first_axi_ready_after_reset = -1;
  longint first_fill_ready_after_reset = -1;
  int startup_credits = 0;
  bit [31:0] policy_value = POLICY_DEFAULT;
  int target_value[16] = '{default: 0};

  function automatic void reset_register_model();
    policy_value = POLICY_DEFAULT;
    for (int class_id = 0; class_id < 16; class_id++)
      target_value[class_id] = 256;
  endfunction

  // Outstanding requests are dropped, dirty lines lost, and the memory agent
  // drops its queue with the same reset.
  always @(negedge core_rst_n) begin
    core_reset_fall = cycle;
    core_reset_rise = -1;
    slice_up = 0;
    drop_outstanding();
    clear_cache();
    shadow_clear();
    reset_register_model();
  end

  always @(posedge core_rst_n) begin
    core_reset_rise = cycle;
    first_axi_ready_after_reset = -1;
    first_fill_ready_after_reset = -1;
    startup_credits = 0;
  end

  always @(negedge axi_rst_n)
    axi_reset_fall = cycle;

  always @(negedge core_clk) begin
    #(sample_delay);
    if (checking)
      reset_checks();
  end

  function automatic void reset_checks();
    bit axi_ready;
    axi_ready = axi_awready === 1'b1 || axi_wready === 1'b1 || axi_arready === 1'b1;

    // Nothing leaves and nothing is accepted while the core reset pin is low
    if (!core_rst_n && cycle - core_reset_fall >= CORE_RESET_GRACE) begin
      if (mem_cmd_valid !== 1'b0 || mem_wb_valid !== 1'b0)
        report_error("mem_cmd_valid or mem_wb_valid not low during core reset");
      if (mesh_req_credit !== 1'b0 || mesh_rsp_valid !== 1'b0)
        report_error("mesh_req_credit or mesh_rsp_valid not low during core reset");
      if (mem_fill_ready !== 1'b0)
        report_error("mem_fill_ready not low during core reset");
    end
    if (!core_rst_n && cycle - core_reset_fall >= CORE_TO_AXI_GRACE && axi_ready)
      report_error("AXI ready high during core reset");

    // After the core reset, until the sweep has ended and the credits come
    if (core_rst_n && core_reset_rise >= 0 && !slice_up) begin
      if (mem_cmd_valid !== 1'b0 || mem_wb_valid !== 1'b0)
        report_error("mem_cmd_valid or mem_wb_valid before the reset sweep ended");
      if (mesh_rsp_valid !== 1'b0)
        report_error("mesh_rsp_valid before the reset sweep ended");
      if (axi_ready && first_axi_ready_after_reset < 0)
        first_axi_ready_after_reset = cycle;
      if (mem_fill_ready === 1'b1 && first_fill_ready_after_reset < 0)
        first_fill_ready_after_reset = cycle;
      if (mesh_req_credit === 1'b1) begin
        slice_up = 1;
        if (cycle - core_reset_rise > 200)
          report_error($sformatf("first request credit %0d cycles after core_rst_n rose, limit 200",
                                 cycle - core_reset_rise));
        if (first_axi_ready_after_reset >= 0 && first_axi_ready_after_reset < cycle - 4)
          report_error($sformatf("AXI ready high in cycle %0d, before the reset sweep ended (first credit %0d)",
                                 first_axi_ready_after_reset, cycle));
        if (first_fill_ready_after_reset >= 0 && first_fill_ready_after_reset < cycle - 4)
          report_error($sformatf("mem_fill_ready high in cycle %0d, before the reset sweep ended (first credit %0d)",
                                 first_fill_ready_after_reset, cycle));
      end else if ($isunknown(mesh_req_credit))
        report_error("mesh_req_credit unknown after reset");
    end

    // The credits return one a cycle after the sweep
    if (slice_up && startup_credits < REQUEST_CREDITS) begin
      if (mesh_req_credit === 1'b1)
        startup_credits++;
      else begin
        report_error($sformatf("request credits after the sweep were not one a cycle: %0d, then a gap",
                               startup_credits));
        startup_credits = REQUEST_CREDITS;
      end
    end

    // The front end accepts and answers nothing while the AXI reset pin is low
    if (!axi_rst_n && cycle - axi_reset_fall >= AXI_RESET_GRACE) begin
      if (axi_ready)
        report_error("AXI ready high during AXI reset");
      if (axi_bvalid === 1'b1 || axi_rvalid === 1'b1)
        report_error("AXI response during AXI reset");
    end

    // Known outputs once out of reset
    if (core_rst_n && core_reset_rise >= 0 && cycle - core_reset_rise > 2)
      if ($isunknown({mesh_req_credit, mesh_rsp_valid, mem_cmd_valid, mem_wb_valid, mem_fill_ready}))
        report_error("unknown value on a valid, ready or credit output");
    if (axi_rst_n && core_rst_n && core_reset_rise >= 0 && cycle - core_reset_rise > 2)
      if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
        report_error("unknown value on an AXI valid or ready output");
  endfunction

  //--------------------------------------------------------------------------
  // Watchdogs
  //--------------------------------------------------------------------------

  longint cycle_limit = 150000;
  longint last_progress = 0;
  longint last_responses = 0;

  always @(posedge core_clk) begin
    if (model.responses_checked != last_responses || model.outstanding.size() == 0) begin
      last_responses = model.responses_checked;
      last_progress = cycle;
    end
    if (checking && cycle - last_progress > 20000) begin
      report_error($sformatf("no response for 20000 cycles with %0d requests in flight", model.outstanding.size()));
      finish_run();
    end
    if (cycle > cycle_limit) begin
      report_error($sformatf("run exceeded %0d cycles", cycle_limit));
      finish_run();
    end
    if (error_count > 40) begin
      $display("NOTE: stopping after %0d errors", error_count);
      finish_run();
    end
  end

  function automatic void finish_run();
    $display("NOTE: test %s seed %0d slice %0d: %0d responses checked, %0d cycles",
             test_name, seed, slice_select, model.responses_checked, cycle);
    if (u_memory.early_transfers > 1)
      $display("NOTE: writeback data came ahead of its command %0d times", u_memory.early_transfers);
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $error("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  //--------------------------------------------------------------------------
  // Helpers
  //--------------------------------------------------------------------------

  longint next_tag = 1;
  bit set_taken[int];

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // One held fill goes at the given cycle, the rest flow as usual
  task automatic release_fill(longint when);
    u_memory.fill_at = when;
    u_memory.fills_released = 1;
    while (u_memory.fills_released > 0)
      @(posedge core_clk);
    u_memory.hold_fills = 0;
  endtask

  // The memory agent holds the read command of this line at its head
  task automatic wait_read_command(line_t line);
    longint start;
    start = cycle;
    while (!(u_memory.reads.size() > 0 && u_memory.reads[0].line == line && u_memory.reads[0].ready)) begin
      @(posedge core_clk);
      if (cycle - start > 2000) begin
        report_error($sformatf("no read command for line %h within 2000 cycles", line));
        finish_run();
      end
    end
  endtask

  function automatic int class_of(line_t line);
    return int'(mix64(64'(line)) & 64'hF);
  endfunction

  function automatic line_t new_line(int bank, int subbank, int set);
    line_t line;
    line = make_line(bank, subbank, set, next_tag);
    next_tag += random_range(1, 3000);
    return line;
  endfunction

  // A set of a sub-bank that no earlier step of the run has used. With one
  // sub-bank both folds of a bank share its sets.
  function automatic int fresh_set(int bank, int subbank, bit sampled = 0);
    int set;
    int key;
    for (int attempt = 0; attempt < 4096; attempt++) begin
      set = random_below(64);
      if (sampled)
        set = set & 6'h38;
      else if ((set & 7) == 0)
        continue;
      key = bank * 128 + (SUB_BANKS == 2 ? subbank : 0) * 64 + set;
      if (!set_taken.exists(key)) begin
        set_taken[key] = 1;
        return set;
      end
    end
    report_error("bench ran out of fresh sets");
    return 1;
  endfunction

  function automatic enables_t random_enables();
    case (random_below(8))
      0: return '1;
      1: return '0;
      2: return enables_t'(1) << random_below(64);
      3: return enables_t'(8'hFF) << (8 * random_below(8));
      4: return ~(enables_t'(1) << random_below(64));
      default: return enables_t'(random64());
    endcase
  endfunction

  function automatic enables_t partial_enables();
    enables_t enables;
    enables = random_enables();
    if (&enables)
      enables[random_below(64)] = 0;
    return enables;
  endfunction

  function automatic void send_read(line_t line, int class_id = -1, longint not_before = 0);
    u_mesh.push(line, 0, 4'(class_id < 0 ? class_of(line) : class_id), '0, '0, not_before);
  endfunction

  function automatic void send_write(line_t line, enables_t enables, int class_id = -1, longint not_before = 0);
    u_mesh.push(line, 1, 4'(class_id < 0 ? class_of(line) : class_id), random_data(), enables, not_before);
  endfunction

  function automatic void send_random(line_t line, int write_percent = 40);
    if (random_percent(write_percent))
      send_write(line, random_percent(40) ? '1 : random_enables());
    else
      send_read(line);
  endfunction

  task automatic wait_idle(int limit = 20000, string what = "traffic");
    longint start;
    start = cycle;
    while (!u_mesh.idle() || u_memory.busy()) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        report_error($sformatf("%s did not drain within %0d cycles: %0d queued, %0d in flight, %0d reads at memory",
                               what, limit, u_mesh.send_queue.size(), model.outstanding.size(), u_memory.reads.size()));
        finish_run();
      end
    end
  endtask

  // Writebacks drained too, with memory taking everything
  task automatic wait_quiet();
    int saved_command;
    int saved_data;
    saved_command = u_memory.cmd_ready_percent;
    saved_data = u_memory.wb_ready_percent;
    u_memory.cmd_ready_percent = 100;
    u_memory.wb_ready_percent = 100;
    wait_idle();
    wait_cycles(60);
    wait_idle();
    u_memory.cmd_ready_percent = saved_command;
    u_memory.wb_ready_percent = saved_data;
  endtask

  task automatic axi_read(input bit [15:0] address, output bit [31:0] value, output bit [2:0] response);
    value = 0;
    u_axi.access(0, address, value, 4'h0, 0, response);
  endtask

  task automatic axi_write(input bit [15:0] address, input bit [31:0] value, input bit [3:0] strobes,
                           output bit [2:0] response, input int order = 0);
    bit [31:0] data;
    data = value;
    u_axi.access(1, address, data, strobes, order, response);
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] value);
    bit [2:0] response;
    axi_read(address, value, response);
    if (response != OKAY)
      report_error($sformatf("register read of %h answered %b", address, response));
  endtask

  task automatic reg_expect(input bit [15:0] address, input bit [31:0] expected, input string name);
    bit [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      report_error($sformatf("%s (%h) reads %h, expected %h", name, address, value, expected));
  endtask

  task automatic reg_write(input bit [15:0] address, input bit [31:0] value, input bit [3:0] strobes = 4'hF,
                           input int order = 0);
    bit [2:0] response;
    axi_write(address, value, strobes, response, order);
    if (response != OKAY)
      report_error($sformatf("register write of %h answered %b", address, response));
  endtask

  task automatic wait_slice_ready();
    longint start;
    start = cycle;
    while (!slice_up) begin
      @(posedge core_clk);
      if (cycle - start > 400) begin
        report_error("no request credit within 400 cycles of reset");
        finish_run();
      end
    end
    wait_cycles(REQUEST_CREDITS + 2);
    if (u_mesh.send_queue.size() == 0 && u_mesh.last_send_cycle < core_reset_rise && u_mesh.credits != REQUEST_CREDITS)
      report_error($sformatf("mesh stop holds %0d request credits after reset, expected %0d",
                             u_mesh.credits, REQUEST_CREDITS));
  endtask

  task automatic reset_both(int length = 20);
    @(negedge core_clk);
    core_rst_n = 0;
    axi_rst_n = 0;
    wait_cycles(length);
    @(negedge core_clk);
    core_rst_n = 1;
    axi_rst_n = 1;
    wait_slice_ready();
  endtask

  // Polls EPOCH until it passes the given value, then waits for the update
  // of all classes to finish.
  task automatic wait_epoch(input int after, output longint seen);
    bit [31:0] value;
    longint start;
    start = cycle;
    seen = -1;
    do begin
      wait_cycles(40);
      reg_read(EPOCH, value);
      if (cycle - start > EPOCH_CYCLES + 2000) begin
        report_error($sformatf("EPOCH stayed at %0d", value));
        return;
      end
    end while (value <= after);
    seen = cycle;
    wait_cycles(300);
  endtask

  //--------------------------------------------------------------------------
  // Faults planted in the SRAM models
  //--------------------------------------------------------------------------

  // A run's plusargs may plant faults in the SRAM models (see tb/macros): a
  // stuck-at bit, +stuck_bit:PATH=WORD,BIT,VALUE, or a coupling fault,
  // +coupled_bit:PATH=FROM,TO,BIT. The bench keeps its traffic out of the
  // sets whose words are faulty, and the run ends with a BIST that must
  // name the lowest numbered faulty macro. Faults in the top's macros are
  // for runs that send no request to a sampled set.
  int first_faulty_macro = -1;
  int stuck_tag_macro = -1;
  int stuck_tag_word = 0;
  int stuck_tag_bit = 0;
  int stuck_tag_value = 0;
  int stuck_data_macro = -1;
  int stuck_data_word = 0;
  int stuck_data_bit = 0;
  int stuck_data_value = 0;

  // Macro numbers: 30b + 15s + i in the banks, 120 to 122 at the top
  function automatic string macro_path(int number);
    string bank_macros[15] = '{"u_tag0", "u_tag1", "u_rrpv", "u_data_g0_h0", "u_data_g0_h1", "u_data_g1_h0",
                               "u_data_g1_h1", "u_data_g2_h0", "u_data_g2_h1", "u_data_g3_h0", "u_data_g3_h1",
                               "u_check_g0", "u_check_g1", "u_check_g2", "u_check_g3"};
    string top_macros[3] = '{"u_shadow_stack0", "u_shadow_stack1", "u_shadow_hits"};
    if (number >= 120)
      return $sformatf("u_control.%s.u_cell", top_macros[number - 120]);
    return $sformatf("u_bank%0d.u_subbank%0d.%s.u_cell", number / 30, (number % 30) / 15, bank_macros[number % 15]);
  endfunction

  // Tag and RRPV words are sets, data and check words hold a set in bits 7:2
  function automatic void reserve_word(int number, int word);
    int set;
    if (number >= 120)
      return;
    set = (number % 15 < 3) ? word : word / 4;
    set_taken[(number / 30) * 128 + ((number % 30) / 15) * 64 + set] = 1;
  endfunction

  function automatic void find_planted_faults();
    string spec;
    int first;
    int second;
    int third;
    for (int number = 0; number < 123; number++) begin
      bit planted;
      planted = 0;
      if ($value$plusargs({"stuck_bit:", macro_path(number), "=%s"}, spec)) begin
        void'($sscanf(spec, "%d,%d,%d", first, second, third));
        reserve_word(number, first);
        note($sformatf("macro %0d (%s): word %0d bit %0d stuck at %0d", number, macro_path(number), first, second,
                       third));
        if (number < 120 && number % 15 < 2 && stuck_tag_macro < 0) begin
          stuck_tag_macro = number;
          stuck_tag_word = first;
          stuck_tag_bit = second;
          stuck_tag_value = third;
        end
        if (number < 120 && number % 15 >= 3 && number % 15 < 11 && stuck_data_macro < 0) begin
          stuck_data_macro = number;
          stuck_data_word = first;
          stuck_data_bit = second;
          stuck_data_value = third;
        end
        planted = 1;
      end
      if ($value$plusargs({"coupled_bit:", macro_path(number), "=%s"}, spec)) begin
        void'($sscanf(spec, "%d,%d,%d", first, second, third));
        reserve_word(number, first);
        reserve_word(number, second);
        note($sformatf("macro %0d (%s): raising bit %0d of word %0d sets it in word %0d", number, macro_path(number),
                       third, first, second));
        planted = 1;
      end
      if (planted && first_faulty_macro < 0)
        first_faulty_macro = number;
    end
  endfunction

  // A whole BIST run from an idle slice, and its report: no failure for a
  // negative macro number
  task automatic expect_bist(int failing, string step);
    bit [31:0] status;
    longint start;

    wait_quiet();
    reg_write(BIST, 32'h1);
    clear_cache();
    shadow_clear();
    start = cycle;
    do begin
      wait_cycles(100);
      reg_read(STATUS, status);
    end while (!status[2] && cycle - start < 6000);
    if (failing < 0 && status[4:0] != 5'b00101)
      report_error($sformatf("%s: STATUS %h, expected ready and bist_done", step, status));
    if (failing >= 0 && status[4:0] != 5'b01101)
      report_error($sformatf("%s: STATUS %h, expected ready, bist_done and bist_fail", step, status));
    reg_expect(BIST_RESULT, failing < 0 ? 32'h0 : 32'h100 | failing, $sformatf("BIST_RESULT, %s", step));
    reg_write(BIST, 32'h2);
    reg_expect(STATUS, 32'h1, $sformatf("STATUS after clearing the BIST flags, %s", step));
  endtask

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    seed_random(seed);
    model.sub_banks = SUB_BANKS;
    model.high_hash = test_name == "pressure" || test_name == "rate";
    slice_select = random_below(64);
    reset_register_model();
    shadow_clear();
    u_memory.drop_queue();
    $display("NOTE: test %s seed %0d slice %0d period %0.4f ns SUB_BANKS %0d", test_name, seed, slice_select, period_ns,
             SUB_BANKS);
    find_planted_faults();

    reset_both();

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "rate": run_rate();
      "collide": run_collide();
      "pressure": begin
        run_pressure();
        run_rate();
      end
      "ecc": run_ecc();
      "policy": run_policy();
      "shadow": run_shadow();
      "bist": run_bist();
      "scan": run_scan();
      "reset": run_reset();
      "regs": run_regs();
      "random": run_random();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    if (first_faulty_macro >= 0)
      expect_bist(first_faulty_macro, "BIST with planted faults");
    wait_idle();
    if (test_name != "ecc")
      expect_no_ecc_events();
    finish_run();
  end

  // Only the ecc run plants errors, so every other run must end with both
  // event counters at zero.
  task automatic expect_no_ecc_events();
    reg_expect(ECC_CORRECTED, 0, "ECC_CORRECTED with no error planted");
    reg_expect(ECC_UNCORRECTED, 0, "ECC_UNCORRECTED with no error planted");
  endtask

  //--------------------------------------------------------------------------
  // Read hits over all banks with some fills (workload)
  //--------------------------------------------------------------------------

  task automatic run_workload();
    line_t resident[8][$];
    int open_sets[8][$];
    int set_fill[int];
    int order[8];
    line_t line;
    longint window_start;
    longint window_end;
    longint reads_start;
    longint reads_end;
    int rate;
    int set;

    u_memory.cmd_ready_percent = 90;
    u_memory.wb_ready_percent = 90;
    u_mesh.drain_percent = 100;

    // Four lines in each of eight sets of every sub-bank
    for (int unit = 0; unit < 8; unit++)
      for (int index = 0; index < 8; index++) begin
        set = fresh_set(unit / 2, unit % 2);
        for (int way = 0; way < 4; way++) begin
          line = new_line(unit / 2, unit % 2, set);
          resident[unit].push_back(line);
          send_read(line);
        end
        open_sets[unit].push_back(set);
        set_fill[unit * 64 + set] = 4;
      end
    wait_idle();

    // Every eight requests visit the eight sub-banks in a random order, and
    // about one in forty misses into a set that still has room.
    for (int group = 0; group < 400; group++) begin
      for (int unit = 0; unit < 8; unit++)
        order[unit] = unit;
      for (int unit = 7; unit > 0; unit--) begin
        int other;
        int swap;
        other = random_below(unit + 1);
        swap = order[unit];
        order[unit] = order[other];
        order[other] = swap;
      end
      foreach (order[position]) begin
        int unit;
        unit = order[position];
        if (random_percent(3) && open_sets[unit].size() > 0) begin
          int pick;
          pick = random_below(open_sets[unit].size());
          set = open_sets[unit][pick];
          line = new_line(unit / 2, unit % 2, set);
          resident[unit].push_back(line);
          set_fill[unit * 64 + set]++;
          if (set_fill[unit * 64 + set] == 8)
            open_sets[unit].delete(pick);
        end else
          line = resident[unit][random_below(resident[unit].size())];
        send_read(line);
      end
    end

    // Steady window after the pipeline has filled
    while (model.read_responses < 256 + 400)
      @(posedge core_clk);
    window_start = cycle;
    reads_start = model.read_responses;
    wait_cycles(2000);
    window_end = cycle;
    reads_end = model.read_responses;
    if (u_mesh.send_queue.size() == 0)
      report_error("workload ran out of requests inside the measuring window");
    rate = int'((reads_end - reads_start) * 1000 / (window_end - window_start));
    $display("FIGURE read_lines_per_kcycle %0d", rate);
    $display("FIGURE window_start_ns %0d", longint'(real'(window_start) * period_ns));
    $display("FIGURE window_end_ns %0d", longint'(real'(window_end) * period_ns));
    if (rate < 970)
      note($sformatf("read rate %0d lines per 1000 cycles is below the goal of 970", rate));
    wait_idle();
  endtask

  //--------------------------------------------------------------------------
  // Lone read hits in both slot phases of every sub-bank (latency)
  //--------------------------------------------------------------------------

  task automatic run_latency();
    line_t line[8];
    int worst;
    int latency;
    int seen[int];
    longint when;

    for (int unit = 0; unit < 8; unit++) begin
      line[unit] = new_line(unit / 2, unit % 2, fresh_set(unit / 2, unit % 2));
      send_read(line[unit]);
    end
    wait_quiet();

    worst = 0;
    for (int repeat_index = 0; repeat_index < 3; repeat_index++)
      for (int unit = 0; unit < 8; unit++)
        for (int phase = 0; phase < 2; phase++) begin
          wait_quiet();
          wait_cycles(random_range(20, 40));
          when = cycle + 4;
          if ((when & 1) != phase)
            when++;
          send_read(line[unit], -1, when);
          wait_idle();
          latency = u_mesh.last_latency;
          seen[latency] = seen.exists(latency) ? seen[latency] + 1 : 1;
          if (latency > worst)
            worst = latency;
          if (latency > 12 || latency < 11)
            report_error($sformatf("read hit in bank %0d sub-bank %0d, phase %0d: %0d cycles, expected 11 or 12",
                                   unit / 2, unit % 2, phase, latency));
        end
    foreach (seen[cycles])
      note($sformatf("%0d lone read hits answered after %0d cycles", seen[cycles], cycles));
    $display("FIGURE hit_latency_cycles %0d", worst);
  endtask

  //--------------------------------------------------------------------------
  // Read hits into one sub-bank and into one bank (rate, also in pressure)
  //--------------------------------------------------------------------------

  // Reads of the lines in random order, one in every cycle that holds a
  // request credit, with every response credit returned in the next cycle.
  // The window opens once the first 64 answers are in.
  // With rounds set, every line is read once in each round, in a new random
  // order; otherwise each request draws its line at random.
  task automatic hit_rate(line_t lines[$], int requests, bit rounds, string figure, int floor);
    longint window_start;
    longint reads_start;
    longint start_answers;
    int rate;
    line_t order[$];
    line_t swap;
    int other;

    u_mesh.send_percent = 100;
    u_mesh.drain_percent = 100;
    start_answers = model.read_responses;
    for (int index = 0; index < requests; index++) begin
      if (!rounds) begin
        send_read(lines[random_below(lines.size())]);
        continue;
      end
      if (order.size() == 0) begin
        order = lines;
        for (int last = order.size() - 1; last > 0; last--) begin
          other = random_below(last + 1);
          swap = order[last];
          order[last] = order[other];
          order[other] = swap;
        end
      end
      send_read(order.pop_front());
    end
    while (model.read_responses < start_answers + 64)
      @(posedge core_clk);
    window_start = cycle;
    reads_start = model.read_responses;
    wait_cycles(2000);
    rate = int'((model.read_responses - reads_start) * 1000 / (cycle - window_start));
    if (u_mesh.send_queue.size() == 0)
      report_error($sformatf("%s: the requests ran out inside the measuring window", figure));
    $display("FIGURE %s %0d", figure, rate);
    if (rate < floor)
      report_error($sformatf("%s: %0d lines per 1000 cycles of read hits, expected at least %0d", figure, rate, floor));
    wait_idle(40000);
  endtask

  // A sub-bank delivers at most one line per two-cycle slot, and a bank whose
  // sub-banks both have work about one line per cycle. The lines of sub-bank 1
  // take the sets and tags of those of sub-bank 0, so with one sub-bank a bank
  // every set holds four pairs of lines that differ only in fold bit 0 (under
  // the high hash, whose line[5:0] does not follow it).
  task automatic run_rate();
    line_t lines[$];
    line_t line;
    int bank;
    int set;
    int count;

    bank = random_below(4);
    for (int index = 0; index < 8; index++) begin
      set = fresh_set(bank, 0);
      set_taken[bank * 128 + 64 + set] = 1;
      for (int way = 0; way < 4; way++) begin
        line = new_line(bank, 0, set);
        lines.push_back(line);
        send_read(line);
      end
    end
    wait_quiet();
    hit_rate(lines, 1400, 1, "subbank_lines_per_kcycle", 490);

    count = lines.size();
    for (int index = 0; index < count; index++) begin
      line = make_line(bank, 1, set_of(lines[index]), longint'(lines[index][45:15]));
      lines.push_back(line);
      send_read(line);
    end
    wait_quiet();
    hit_rate(lines, 2600, 1, "bank_lines_per_kcycle", SUB_BANKS == 2 ? 950 : 490);
    hit_rate(lines, 2600, 0, "bank_random_lines_per_kcycle", SUB_BANKS == 2 ? 850 : 490);
  endtask

  //--------------------------------------------------------------------------
  // Same line and same set in consecutive slots (collide)
  //--------------------------------------------------------------------------

  // Every line inserted distant and never promoted, so a full set always
  // evicts way 0 and the victim is known.
  task automatic fixed_victim_policy();
    longint seen;
    reg_write(CONTROL, 32'h2);
    reg_write(POLICY, 32'h0003_0000);
    wait_epoch(0, seen);
    for (int class_id = 0; class_id < 16; class_id++)
      reg_expect(PROB + 16'(4 * class_id), 32'h0, $sformatf("PROB[%0d]", class_id));
  endtask

  // Tags from new_line share their high bits, so the wide variant draws
  // every tag bit at random for the tag words written and forwarded.
  function automatic line_t wide_line(int bank, int subbank, int set);
    return make_line(bank, subbank, set, longint'(random64() & 64'h7FFF_FFFF));
  endfunction

  task automatic same_line_bursts(bit wide_tags = 0);
    line_t line;
    line_t others[3];
    longint start;
    int set;
    int unit;

    for (int index = 0; index < 24; index++) begin
      unit = index % 8;
      set = fresh_set(unit / 2, unit % 2);
      line = wide_tags ? wide_line(unit / 2, unit % 2, set) : new_line(unit / 2, unit % 2, set);
      for (int other = 0; other < 3; other++)
        others[other] = wide_tags ? wide_line(unit / 2, unit % 2, set) : new_line(unit / 2, unit % 2, set);
      if (index % 3 == 0) begin
        send_read(line);
        wait_idle();
      end
      wait_cycles(4);
      start = cycle + 6 + (index & 1);
      for (int step = 0; step < 10; step++) begin
        case (random_below(6))
          0: send_read(line, -1, start + step);
          1: send_write(line, '1, -1, start + step);
          2: send_write(line, partial_enables(), -1, start + step);
          3: send_read(others[random_below(3)], -1, start + step);
          4: send_write(others[random_below(3)], partial_enables(), -1, start + step);
          default: send_write(line, '0, -1, start + step);
        endcase
      end
      wait_idle();
    end
  endtask

  // Fill of line A into a set against a write of line B, already present in
  // the same set, at a given offset from the fill's transfer.
  task automatic fill_against_write(int offset, int unit);
    line_t present;
    line_t missing;
    line_t filler;
    int set;
    longint fill_cycle;

    set = fresh_set(unit / 2, unit % 2);
    present = new_line(unit / 2, unit % 2, set);
    missing = new_line(unit / 2, unit % 2, set);
    send_read(present);
    wait_quiet();

    u_memory.hold_fills = 1;
    u_memory.fills_released = 0;
    send_read(missing);
    wait_read_command(missing);
    fill_cycle = cycle + 16;
    send_write(present, (offset % 2 != 0) ? partial_enables() : '1, -1, fill_cycle + offset);
    if (offset % 3 == 0)
      send_write(missing, partial_enables(), -1, fill_cycle + offset + 1);
    release_fill(fill_cycle);
    wait_idle();

    // Both lines are still there and the written one is dirty. Six more lines
    // fill the set and the seventh evicts way 0, which must be written back.
    send_read(missing);
    send_read(present);
    wait_idle();
    for (int index = 0; index < 6; index++) begin
      filler = new_line(unit / 2, unit % 2, set);
      send_read(filler);
      wait_idle();
    end
    wait_quiet();
    u_memory.writeback_log.delete();
    send_read(new_line(unit / 2, unit % 2, set));
    wait_quiet();
    expect_writebacks(present, $sformatf("fill against write, offset %0d", offset));
    send_read(present);
    wait_idle();
  endtask

  // The writebacks since the log was cleared are exactly this line
  function automatic void expect_writebacks(line_t line, string step);
    if (u_memory.writeback_log.size() != 1 || u_memory.writeback_log[0].line != line) begin
      report_error($sformatf("%s: expected one writeback, of line %h (way 0), saw %0d", step, line,
                             u_memory.writeback_log.size()));
      foreach (u_memory.writeback_log[index])
        note($sformatf("writeback of line %h", u_memory.writeback_log[index].line));
    end
  endfunction

  // Fill that evicts the dirty line of way 0 against a read of that line
  task automatic fill_against_victim_read(int offset, int unit, int pressure);
    line_t victim;
    line_t filler;
    line_t missing;
    int set;
    longint fill_cycle;

    set = fresh_set(unit / 2, unit % 2);
    victim = new_line(unit / 2, unit % 2, set);
    send_write(victim, random_percent(50) ? '1 : partial_enables());
    wait_quiet();
    for (int way = 1; way < 8; way++) begin
      filler = new_line(unit / 2, unit % 2, set);
      if (random_percent(30))
        send_write(filler, random_enables());
      else
        send_read(filler);
    end
    wait_quiet();

    missing = new_line(unit / 2, unit % 2, set);
    u_memory.hold_fills = 1;
    u_memory.fills_released = 0;
    send_read(missing);
    wait_read_command(missing);
    fill_cycle = cycle + 16;
    u_memory.writeback_log.delete();
    send_read(victim, -1, fill_cycle + offset);

    // Memory back-pressure holds the writeback command or its data
    if (pressure == 1)
      u_memory.cmd_ready_percent = 0;
    if (pressure == 2)
      u_memory.wb_ready_percent = 0;
    release_fill(fill_cycle);
    if (pressure != 0) begin
      wait_cycles(offset + 120);
      u_memory.cmd_ready_percent = 80;
      u_memory.wb_ready_percent = 80;
    end
    wait_quiet();
    expect_writebacks(victim, $sformatf("fill against a read of its victim, offset %0d", offset));
    send_read(victim);
    wait_idle();
  endtask

  task automatic run_collide();
    same_line_bursts();
    fixed_victim_policy();
    for (int offset = -8; offset <= 8; offset++)
      fill_against_write(offset, (offset + 8) % 8);
    for (int offset = -6; offset <= 10; offset++)
      fill_against_victim_read(offset, (offset + 14) % 8, 0);
    for (int offset = 0; offset <= 6; offset++) begin
      fill_against_victim_read(offset, offset % 8, 1);
      fill_against_victim_read(offset, (offset + 3) % 8, 2);
    end
    same_line_bursts();
    same_line_bursts(1);
    forwarded_tag_words();
  endtask

  // Full-line write hits, one a slot, over four lines of a set whose tags
  // are two complementary pairs. Most lookups take the tag word written in
  // the slot before by forwarding, and the forwarded words carry both values
  // of the tag bits.
  task automatic forwarded_tag_words();
    line_t lines[4];
    longint tag;
    longint start;
    int set;

    for (int unit = 0; unit < 8; unit++)
      for (int round = 0; round < 3; round++) begin
        set = fresh_set(unit / 2, unit % 2);
        for (int pair = 0; pair < 2; pair++) begin
          tag = longint'(random64() & 64'h7FFF_FFFF);
          lines[2 * pair] = make_line(unit / 2, unit % 2, set, tag);
          lines[2 * pair + 1] = make_line(unit / 2, unit % 2, set, tag ^ 64'h7FFF_FFFF);
        end
        foreach (lines[index])
          send_read(lines[index]);
        wait_idle();
        start = cycle + 6;
        for (int step = 0; step < 16; step++)
          send_write(lines[step % 4], '1, -1, start + step);
        wait_idle();
      end
  endtask

  //--------------------------------------------------------------------------
  // Miss registers exhausted, a hot line and memory back-pressure (pressure)
  //--------------------------------------------------------------------------

  task automatic run_pressure();
    line_t hot;
    line_t misses[$];
    line_t crowded[$];
    line_t line;
    int set;
    int dirty_sets[8];

    u_memory.latency_min = 60;
    u_memory.latency_max = 100;
    u_memory.cmd_ready_percent = 50;
    u_memory.wb_ready_percent = 50;
    u_mesh.drain_percent = 60;

    // Many misses to one sub-bank, back to back
    u_memory.busiest_unit = 2;
    for (int index = 0; index < 24; index++) begin
      line = new_line(1, 0, fresh_set(1, 0));
      misses.push_back(line);
      if (random_percent(30))
        send_write(line, random_enables());
      else
        send_read(line);
    end

    // A hot line with many waiters
    hot = new_line(2, 1, fresh_set(2, 1));
    for (int index = 0; index < 30; index++)
      send_random(hot, 50);

    // Dirty lines that overflow one set, so victims queue for writeback
    set = fresh_set(3, 1);
    for (int index = 0; index < 14; index++)
      crowded.push_back(new_line(3, 1, set));
    for (int index = 0; index < 40; index++)
      send_write(crowded[random_below(crowded.size())], random_enables());
    wait_cycles(200);
    if (u_memory.busiest_peak == 0 || u_memory.busiest_peak < u_memory.busiest_registers.size())
      report_error($sformatf("bank 1 sub-bank 0 had at most %0d of its %0d miss registers in use at once",
                             u_memory.busiest_peak, u_memory.busiest_registers.size()));
    note($sformatf("bank 1 sub-bank 0 had %0d read commands outstanding at once", u_memory.busiest_peak));

    // Memory stops taking commands while traffic continues
    u_memory.cmd_ready_percent = 0;
    for (int index = 0; index < 200; index++) begin
      case (random_below(4))
        0: send_random(hot, 50);
        1: send_random(crowded[random_below(crowded.size())], 60);
        2: send_random(misses[random_below(misses.size())], 30);
        default: begin
          int unit;
          unit = random_below(8);
          send_random(new_line(unit / 2, unit % 2, fresh_set(unit / 2, unit % 2)), 30);
        end
      endcase
    end
    wait_cycles(400);
    u_memory.cmd_ready_percent = 50;
    wait_cycles(300);
    u_memory.wb_ready_percent = 0;
    wait_cycles(300);
    u_memory.wb_ready_percent = 50;
    wait_idle(40000);

    // And the lines read back
    send_read(hot);
    foreach (crowded[index])
      send_read(crowded[index]);
    wait_idle(40000);

    // A full set of dirty lines in every sub-bank, then misses into those
    // sets while the mesh takes no response, so that writebacks and read
    // commands queue behind held responses at each bank's out register.
    u_memory.latency_min = 4;
    u_memory.latency_max = 20;
    u_memory.cmd_ready_percent = 100;
    u_memory.wb_ready_percent = 100;
    u_mesh.drain_percent = 100;
    for (int unit = 0; unit < 8; unit++) begin
      int dirty_set;
      dirty_set = fresh_set(unit / 2, unit % 2);
      dirty_sets[unit] = dirty_set;
      for (int way = 0; way < 8; way++)
        send_write(new_line(unit / 2, unit % 2, dirty_set), random_percent(50) ? '1 : random_enables());
    end
    wait_quiet();
    u_mesh.drain_percent = 0;
    for (int index = 0; index < 4; index++)
      for (int unit = 0; unit < 8; unit++)
        send_read(new_line(unit / 2, unit % 2, dirty_sets[unit]));
    wait_cycles(400);
    u_mesh.drain_percent = 100;
    wait_quiet();
  endtask

  //--------------------------------------------------------------------------
  // Planted errors in tags and data (ecc)
  //--------------------------------------------------------------------------

  task automatic expect_counters(int corrected, int uncorrected_low, int uncorrected_high, string step);
    bit [31:0] value;
    reg_read(ECC_CORRECTED, value);
    if (value != corrected)
      report_error($sformatf("%s: ECC_CORRECTED %0d, expected %0d", step, value, corrected));
    reg_read(ECC_UNCORRECTED, value);
    if (value < uncorrected_low || value > uncorrected_high)
      report_error($sformatf("%s: ECC_UNCORRECTED %0d, expected %0d to %0d", step, value, uncorrected_low,
                             uncorrected_high));
  endtask

  // The arm bits clear once the bank has them, two cycles after the write
  task automatic arm_error(bit [5:0] arm);
    reg_write(ECC_INJECT, {26'd0, arm});
    reg_expect(ECC_INJECT, {26'd0, arm & 6'h3C}, "ECC_INJECT after arming");
  endtask

  // Arms an error and sends the request whose write plants it
  task automatic plant(bit [5:0] arm, line_t line, bit write);
    arm_error(arm);
    if (write)
      send_write(line, '1);
    else
      send_read(line);
    wait_quiet();
    reg_expect(ECC_INJECT, {26'd0, arm & 6'h3C}, "ECC_INJECT after the error was planted");
  endtask

  task automatic run_ecc();
    line_t line;
    line_t filler;
    bit [31:0] uncorrected;
    int set;
    int found;
    data_t stored;
    data_t expected;

    fixed_victim_policy();
    expect_counters(0, 0, 0, "start");

    // Single data error in bank 0, corrected on every read and never rewritten
    line = new_line(0, 1, fresh_set(0, 1));
    plant(6'h02, line, 1);
    plant_data_error(line, 0);
    send_read(line);
    wait_idle();
    expect_counters(1, 0, 0, "first read of a single data error");
    send_read(line);
    wait_idle();
    expect_counters(2, 0, 0, "second read of a single data error");

    // Double data error in bank 1, then a partial write into it and a full one
    line = new_line(1, 0, fresh_set(1, 0));
    plant(6'h16, line, 1);
    plant_data_error(line, 1);
    send_read(line);
    wait_idle();
    expect_counters(2, 1, 1, "read of a double data error");
    send_write(line, 64'h8000_0100_0000_1008);
    wait_idle();
    send_read(line);
    wait_idle();
    expect_counters(2, 2, 3, "read after a partial write into a double error");
    reg_read(ECC_UNCORRECTED, uncorrected);
    send_write(line, '1);
    wait_idle();
    send_read(line);
    wait_idle();
    expect_counters(2, uncorrected, uncorrected, "read after a full-line write over a double error");

    // Poisoned line in way 0 of a fresh set, pushed out by eight more
    set = fresh_set(1, 1);
    line = new_line(1, 1, set);
    plant(6'h16, line, 1);
    plant_data_error(line, 1);
    send_write(line, 64'h0000_0000_0000_0004);
    wait_idle();
    send_read(line);
    wait_idle();
    u_memory.writeback_log.delete();
    for (int index = 0; index < 8; index++) begin
      filler = new_line(1, 1, set);
      send_read(filler);
      wait_idle();
    end
    wait_quiet();
    found = 0;
    foreach (u_memory.writeback_log[index])
      if (u_memory.writeback_log[index].line == line) begin
        found = 1;
        if (!u_memory.writeback_log[index].poison)
          report_error($sformatf("line %h with an uncorrectable word written back without poison", line));
      end
    if (found == 0)
      report_error($sformatf("poisoned line %h was not written back after eight more lines in its set", line));
    stored = memory_line(line);
    expected = golden_line(line);
    if (stored[511:64] != expected[511:64])
      report_error($sformatf("poisoned writeback of %h: the good words 1 to 7 differ", line));

    // Single tag error in bank 2, the lookup replays and still hits
    reg_read(ECC_UNCORRECTED, uncorrected);
    line = new_line(2, 0, fresh_set(2, 0));
    plant(6'h21, line, 0);
    send_read(line);
    wait_idle();
    expect_counters(3, uncorrected, uncorrected, "lookup of a single tag error");
    send_read(line);
    wait_idle();
    expect_counters(3, uncorrected, uncorrected, "lookup after the tag was corrected");

    // Double tag error in bank 3 drops the way with its written data
    line = new_line(3, 1, fresh_set(3, 1));
    plant(6'h35, line, 1);
    plant_tag_double(line);
    send_read(line);
    wait_idle();
    expect_counters(3, uncorrected + 1, uncorrected + 1, "lookup of a double tag error");
    send_read(line);
    send_write(line, partial_enables());
    send_read(line);
    wait_idle();
    expect_counters(3, uncorrected + 1, uncorrected + 1, "after the dropped way was refilled");

    // A single tag error in every sub-bank, planted by a fill or a write
    for (int unit = 0; unit < 8; unit++) begin
      line = new_line(unit / 2, unit % 2, fresh_set(unit / 2, unit % 2));
      plant({2'(unit / 2), 4'b0001}, line, unit % 2 == 0);
      send_read(line);
      wait_idle();
      expect_counters(4 + unit, uncorrected + 1, uncorrected + 1,
                      $sformatf("lookup of a single tag error in bank %0d sub-bank %0d", unit / 2, unit % 2));
    end

    // A full-line write that replays after a tag error keeps its own data
    // while more writes of its sub-bank wait at the head
    for (int unit = 0; unit < 8; unit++) begin
      line_t queued[2];
      bit [31:0] corrected;
      longint start;
      line = new_line(unit / 2, unit % 2, fresh_set(unit / 2, unit % 2));
      plant({2'(unit / 2), 4'b0001}, line, 0);
      foreach (queued[index])
        queued[index] = new_line(unit / 2, unit % 2, fresh_set(unit / 2, unit % 2));
      reg_read(ECC_CORRECTED, corrected);
      start = cycle + 4;
      send_write(line, '1, -1, start);
      foreach (queued[index])
        send_write(queued[index], '1, -1, start + 1 + longint'(index));
      wait_idle();
      send_read(line);
      foreach (queued[index])
        send_read(queued[index]);
      wait_idle();
      expect_counters(corrected + 1, uncorrected + 1, uncorrected + 1,
                      $sformatf("full-line write replayed over a tag error in bank %0d sub-bank %0d", unit / 2,
                                unit % 2));
    end

    // One arming against two writes in the same slot, then a poisoned line
    // through memory and back
    for (int kind = 0; kind < 3; kind++)
      for (int gap = 1; gap <= 2; gap++)
        for (int phase = 0; phase < 2; phase++)
          one_word_per_arming(kind == 0 ? 6'h01 : kind == 1 ? 6'h02 : 6'h05, gap, phase);
    poisoned_round_trip();

    if (stuck_tag_macro >= 0)
      stuck_tag_lookups();
    if (stuck_data_macro >= 0)
      stuck_data_lookups();
  endtask

  // Full-line write hits to a clean line in each sub-bank of one bank, a
  // given number of cycles apart at the pins and starting in a given cycle
  // parity, so that in one of the parities both sub-banks write in the same
  // slot. One arming corrupts exactly one tag word or one first data word,
  // and the reads that follow show which.
  task automatic one_word_per_arming(bit [5:0] kind, int gap, int phase);
    line_t lines[2];
    bit [31:0] corrected_before;
    bit [31:0] uncorrected_before;
    bit [31:0] header;
    longint start;
    int bank;
    int flagged;
    int lost;
    string step;

    bank = random_below(4);
    for (int subbank = 0; subbank < 2; subbank++) begin
      lines[subbank] = new_line(bank, subbank, fresh_set(bank, subbank));
      send_read(lines[subbank]);
    end
    wait_quiet();
    reg_read(ECC_CORRECTED, corrected_before);
    reg_read(ECC_UNCORRECTED, uncorrected_before);

    arm_error(kind | 6'(bank << 4));
    start = cycle + 6;
    if ((start & 1) != phase)
      start++;
    step = $sformatf("ECC_INJECT %h against write hits in cycles %0d and %0d", kind | 6'(bank << 4), start, start + gap);
    send_write(lines[0], '1, -1, start);
    send_write(lines[1], '1, -1, start + gap);
    wait_idle();

    // A data error leaves the flags to be judged here, a double tag error
    // the data and hit as well
    foreach (lines[index]) begin
      if (kind[2])
        model.open_outcome[lines[index]] = 1;
      else if (kind[1])
        model.open_flags[lines[index]] = 1;
      send_read(lines[index]);
    end
    wait_idle();
    model.open_outcome.delete();
    model.open_flags.delete();

    flagged = 0;
    lost = 0;
    foreach (lines[index]) begin
      header = model.last_header.exists(lines[index]) ? model.last_header[lines[index]] : '0;
      if (kind[1] && header[31]) begin
        flagged++;
        plant_data_error(lines[index], 0);
      end
      if (header[30] || (!kind[1] && header[31]))
        report_error($sformatf("%s: read of line %h answered with error %0d corrected %0d", step, lines[index],
                               header[30], header[31]));
      if (kind[2]) begin
        if (model.last_data[lines[index]] == memory_line(lines[index]) && !header[29]) begin
          lost++;
          lost_and_fetched(lines[index]);
        end else if (model.last_data[lines[index]] != golden_line(lines[index]) || !header[29])
          report_error($sformatf("%s: read of line %h answered hit %0d with neither the written line nor memory's",
                                 step, lines[index], header[29]));
      end
    end

    if (kind[1] && flagged != 1)
      report_error($sformatf("%s: %0d of the two lines read back corrected, expected exactly one", step, flagged));
    if (kind[2] && lost != 1)
      report_error($sformatf("%s: %0d of the two lines lost, expected exactly one", step, lost));
    expect_counters(corrected_before + (kind[2] ? 0 : 1), uncorrected_before + (kind[2] ? 1 : 0),
                    uncorrected_before + (kind[2] ? 1 : 0), step);
  endtask

  // Eight more lines into a full set whose victim is way 0
  task automatic push_out(line_t line, bit poison, string step);
    int found;
    u_memory.writeback_log.delete();
    for (int index = 0; index < 8; index++) begin
      send_read(new_line(bank_of(line), subbank_of(line), set_of(line)));
      wait_idle();
    end
    wait_quiet();
    found = 0;
    foreach (u_memory.writeback_log[index])
      if (u_memory.writeback_log[index].line == line) begin
        found++;
        if (u_memory.writeback_log[index].poison != poison)
          report_error($sformatf("%s: line %h written back with poison %0d, expected %0d", step, line,
                                 u_memory.writeback_log[index].poison, poison));
      end
    if (found != 1)
      report_error($sformatf("%s: line %h written back %0d times after eight more lines in its set, expected once",
                             step, line, found));
  endtask

  // A write miss installs a line dirty with its first word uncorrectable, and
  // its eviction takes poison to memory. Memory returns the mark with the
  // fill, so the read that fetches it back and every later read flag the
  // error, a partial write keeps it, and a full-line write clears it. The
  // next writeback leaves without poison and memory drops the mark.
  task automatic poisoned_round_trip();
    line_t line;
    int bank;
    int subbank;
    bit [31:0] uncorrected_before;
    bit [31:0] corrected_before;

    bank = random_below(4);
    subbank = random_below(2);
    line = new_line(bank, subbank, fresh_set(bank, subbank));
    arm_error(6'h06 | 6'(bank << 4));
    send_write(line, 64'h0000_0000_0000_FF00);
    wait_quiet();
    plant_data_error(line, 1);
    push_out(line, 1, "dirty line with a double error");

    // The read served by the poisoned fill is not counted, each later read of
    // the line counts once, and writes count nothing.
    reg_read(ECC_UNCORRECTED, uncorrected_before);
    reg_read(ECC_CORRECTED, corrected_before);
    send_read(line);
    wait_idle();
    expect_round_trip_counts(uncorrected_before, corrected_before, "read served by the poisoned fill");
    send_read(line);
    wait_idle();
    expect_round_trip_counts(uncorrected_before + 1, corrected_before, "read hit of the poisoned line");
    send_write(line, 64'h0000_0000_00FF_000F);
    send_read(line);
    wait_idle();
    expect_round_trip_counts(uncorrected_before + 2, corrected_before, "partial write and read of the poisoned line");
    send_write(line, '1);
    send_read(line);
    wait_idle();
    push_out(line, 0, "poisoned line after a full-line write");
    send_read(line);
    wait_idle();
    expect_round_trip_counts(uncorrected_before + 2, corrected_before, "full-line write, eviction and read");
  endtask

  task automatic expect_round_trip_counts(longint uncorrected, longint corrected, string step);
    bit [31:0] value;
    reg_read(ECC_UNCORRECTED, value);
    if (value != uncorrected)
      report_error($sformatf("%s: ECC_UNCORRECTED %0d, expected %0d", step, value, uncorrected));
    reg_read(ECC_CORRECTED, value);
    if (value != corrected)
      report_error($sformatf("%s: ECC_CORRECTED %0d, expected %0d", step, value, corrected));
  endtask

  // A stuck bit in a tag array reaches bits that the injector never flips.
  // Ways below the faulty one are filled first, so that a dirty line whose
  // tag bit differs from the stuck value lands in the faulty way. Every
  // lookup of the set then corrects the bit, and the line keeps its data.
  task automatic stuck_tag_lookups();
    int bank;
    int subbank;
    int way;
    int code_bit;
    longint tag;
    line_t line;
    bit [31:0] corrected_before;
    bit [31:0] uncorrected_before;
    bit [31:0] value;

    bank = stuck_tag_macro / 30;
    subbank = (stuck_tag_macro % 30) / 15;
    way = 4 * (stuck_tag_macro % 15) + stuck_tag_bit / 64;
    code_bit = stuck_tag_bit % 64;

    // Code bits 43:13 hold line bits 45:15
    if (code_bit < 13 || code_bit > 43) begin
      report_error($sformatf("stuck tag bit %0d is not a bit of the stored line address", code_bit));
      return;
    end

    reg_read(ECC_CORRECTED, corrected_before);
    reg_read(ECC_UNCORRECTED, uncorrected_before);
    for (int index = 0; index < way; index++) begin
      send_read(new_line(bank, subbank, stuck_tag_word));
      wait_idle();
    end
    tag = longint'(random64() & 64'h7FFF_FFFF);
    tag[code_bit - 13] = !stuck_tag_value;
    line = make_line(bank, subbank, stuck_tag_word, tag);
    send_write(line, '1);
    wait_idle();
    for (int index = 0; index < 3; index++) begin
      send_read(line);
      wait_idle();
    end
    send_write(line, partial_enables());
    send_read(line);
    wait_idle();

    reg_read(ECC_UNCORRECTED, value);
    if (value != uncorrected_before)
      report_error($sformatf("lookups over tag bit %0d stuck at %0d in way %0d: ECC_UNCORRECTED %0d, expected %0d",
                             code_bit, stuck_tag_value, way, value, uncorrected_before));
    reg_read(ECC_CORRECTED, value);
    if (value < corrected_before + 4)
      report_error($sformatf("lookups over tag bit %0d stuck at %0d in way %0d: ECC_CORRECTED %0d, expected %0d or more",
                             code_bit, stuck_tag_value, way, value, corrected_before + 4));
  endtask

  // A stuck bit in a data array reaches columns that the injector never
  // flips. A line whose data differs from the stuck value is placed in the
  // faulty word, read, and then merged by a partial write that leaves the
  // faulty byte alone. The merge must store check bits of the corrected
  // word, so that later reads still correct the bit.
  task automatic stuck_data_lookups();
    int bank;
    int subbank;
    int macro;
    int set;
    int way;
    int line_bit;
    line_t line;
    enables_t enables;
    bit [31:0] corrected_before;
    bit [31:0] uncorrected_before;
    bit [31:0] value;
    data_t stored;
    bit differs;

    // Data words are {set, way bit 0, half}, and the h1 macro holds bits 255:128 of a half
    bank = stuck_data_macro / 30;
    subbank = (stuck_data_macro % 30) / 15;
    macro = stuck_data_macro % 15 - 3;
    set = stuck_data_word / 4;
    way = 2 * (macro / 2) + (stuck_data_word / 2) % 2;
    line_bit = 256 * (stuck_data_word % 2) + 128 * (macro % 2) + stuck_data_bit;

    reg_read(ECC_CORRECTED, corrected_before);
    reg_read(ECC_UNCORRECTED, uncorrected_before);
    for (int index = 0; index < way; index++) begin
      send_read(new_line(bank, subbank, set));
      wait_idle();
    end

    line = new_line(bank, subbank, set);
    differs = 0;
    for (int attempt = 0; attempt < 16 && !differs; attempt++) begin
      send_write(line, '1);
      wait_idle();
      stored = golden_line(line);
      differs = stored[line_bit] != stuck_data_value[0];
    end
    if (!differs) begin
      report_error($sformatf("no written line differs from data bit %0d stuck at %0d", line_bit, stuck_data_value));
      return;
    end
    plant_data_error(line, 0);
    for (int index = 0; index < 2; index++) begin
      send_read(line);
      wait_idle();
    end

    enables = partial_enables();
    enables[line_bit / 8] = 0;
    send_write(line, enables);
    send_read(line);
    wait_idle();
    enables = partial_enables();
    enables[line_bit / 8] = 0;
    send_write(line, enables);
    send_read(line);
    wait_idle();

    reg_read(ECC_UNCORRECTED, value);
    if (value != uncorrected_before)
      report_error($sformatf("lookups over data bit %0d stuck at %0d in way %0d: ECC_UNCORRECTED %0d, expected %0d",
                             line_bit, stuck_data_value, way, value, uncorrected_before));
    reg_read(ECC_CORRECTED, value);
    if (value < corrected_before + 4)
      report_error($sformatf("lookups over data bit %0d stuck at %0d in way %0d: ECC_CORRECTED %0d, expected %0d or more",
                             line_bit, stuck_data_value, way, value, corrected_before + 4));
  endtask

  //--------------------------------------------------------------------------
  // Targets, epoch updates, and HELD and PROB against the formula (policy)
  //--------------------------------------------------------------------------

  int held_model[16] = '{default: 0};

  // Installs lines of a class, one to a fresh set, so none is ever evicted
  task automatic install_lines(int class_id, int count);
    line_t line;
    int unit;
    for (int index = 0; index < count; index++) begin
      unit = random_below(8);
      line = new_line(unit / 2, unit % 2, fresh_set(unit / 2, unit % 2));
      if (random_percent(30))
        send_write(line, random_enables(), class_id);
      else
        send_read(line, class_id);
      // A later hit of another class leaves the line's class as it is
      if (random_percent(20))
        send_read(line, random_below(16));
      held_model[class_id]++;
    end
  endtask

  task automatic check_policy(bit enable, string step);
    bit [31:0] held;
    bit [31:0] probabilities;
    bit [15:0] expected;
    for (int class_id = 0; class_id < 16; class_id++) begin
      reg_read(HELD + 16'(4 * class_id), held);
      if (held != held_model[class_id])
        report_error($sformatf("%s: HELD[%0d] %0d, expected %0d", step, class_id, held, held_model[class_id]));
      reg_read(PROB + 16'(4 * class_id), probabilities);
      expected = policy_probabilities(target_value[class_id], held_model[class_id], policy_value, enable);
      if (probabilities != {16'd0, expected})
        report_error($sformatf("%s: PROB[%0d] %h, expected %h (target %0d, held %0d, policy %h)", step, class_id,
                               probabilities, expected, target_value[class_id], held_model[class_id], policy_value));
    end
  endtask

  task automatic set_target(int class_id, int value);
    target_value[class_id] = value;
    reg_write(TARGET + 16'(4 * class_id), value);
  endtask

  task automatic run_policy();
    int first_counts[16] = '{0, 1, 3, 7, 12, 20, 33, 41, 5, 9, 2, 17, 25, 0, 30, 6};
    int first_targets[16] = '{0, 256, 5, 100, 12, 0, 8191, 0, 3, 200, 2, 17, 1000, 7, 29, 6};
    int second_targets[16] = '{8191, 0, 300, 1, 40, 8000, 0, 50, 4095, 9, 0, 100, 3, 2, 45, 700};
    longint seen;
    longint first_ready;

    first_ready = u_mesh.first_credit_cycle;
    reg_expect(EPOCH, 0, "EPOCH after reset");
    for (int class_id = 0; class_id < 16; class_id++) begin
      reg_expect(PROB + 16'(4 * class_id), 32'h8080, "PROB after reset");
      reg_expect(HELD + 16'(4 * class_id), 0, "HELD after reset");
      held_model[class_id] = 0;
    end

    // First epoch with gain 3, positive and negative errors
    for (int class_id = 0; class_id < 16; class_id++)
      set_target(class_id, first_targets[class_id]);
    for (int class_id = 0; class_id < 16; class_id++)
      install_lines(class_id, first_counts[class_id]);
    wait_quiet();
    wait_epoch(0, seen);
    if (seen < first_ready + EPOCH_CYCLES - 60 || seen > first_ready + EPOCH_CYCLES + 400)
      report_error($sformatf("first epoch update seen %0d cycles after the sweep ended, expected about %0d",
                             seen - first_ready, EPOCH_CYCLES));
    check_policy(1, "first epoch");

    // Second epoch with gain 0 and bases that clamp at both ends
    policy_value = 32'h0000_F010;
    reg_write(POLICY, policy_value);
    for (int class_id = 0; class_id < 16; class_id++)
      set_target(class_id, second_targets[class_id]);
    for (int class_id = 0; class_id < 16; class_id += 3)
      install_lines(class_id, 4 + class_id);
    wait_quiet();
    wait_epoch(1, seen);
    check_policy(1, "second epoch");
    policy_value = 32'h0005_20E0;
    reg_write(POLICY, policy_value);
    wait_epoch(2, seen);
    check_policy(1, "third epoch");

    // Policy off, so the bases go to every class
    reg_write(CONTROL, 32'h2);
    reg_expect(CONTROL, 32'h2, "CONTROL");
    wait_epoch(3, seen);
    check_policy(0, "epoch with the policy off");
    reg_expect(EPOCH, 4, "EPOCH");

    // With zero bases every line goes in distant and is never promoted, so
    // a full set evicts way 0. Each sub-bank then holds one line of every
    // class and evicts two classes, a line of the same class taking the
    // victim's place, so a lost decrement or increment shows in HELD.
    policy_value = 32'h0003_0000;
    reg_write(POLICY, policy_value);
    wait_epoch(4, seen);
    for (int unit = 0; unit < 8; unit++)
      for (int half = 0; half < 2; half++) begin
        int set;
        int first_class;
        first_class = (unit + 8 * half) % 16;
        set = fresh_set(unit / 2, unit % 2);
        for (int way = 0; way < 8; way++) begin
          send_read(new_line(unit / 2, unit % 2, set), (first_class + way) % 16);
          held_model[(first_class + way) % 16]++;
          wait_idle();
        end
        send_read(new_line(unit / 2, unit % 2, set), first_class);
        wait_idle();
      end
    wait_quiet();
    wait_epoch(5, seen);
    check_policy(0, "every class in every sub-bank with evictions");

    lfsr_draws();
  endtask

  // Start values of the sub-banks' LFSRs (slc_bank's SEED parameters)
  localparam bit [15:0] LFSR_SEEDS[2] = '{16'hACE1, 16'h5EED};

  // With the bases at 0 and no gain, the draw class gets 128 for both
  // probabilities and every other class 0. A hit of the draw class on a
  // distant line then promotes it exactly when bit 7 of the sub-bank's LFSR
  // is 0 in the hit's decision cycle, a fixed time before the response.
  // Each sub-bank holds a set of eight distant dirty lines. A hit goes to the
  // lowest distant way, and the next write miss evicts that way or, if the
  // hit promoted it, the next distant one, as its writeback shows. The
  // promotions of all sub-banks must fit their LFSR sequences at one offset
  // from the reset.
  task automatic lfsr_draws();
    localparam int DRAW = 1;
    localparam int FILLER = 2;
    line_t holder[8][8];
    bit distant[8][8];
    int draw_unit[$];
    longint draw_cycle[$];
    bit draw_promoted[$];
    bit sequence_bit[2][];
    bit [15:0] value;
    bit [31:0] epoch;
    longint seen;
    longint length;
    int fitting;
    int offset_found;
    int promotions;

    policy_value = 32'h0000_0000;
    reg_write(POLICY, policy_value);
    reg_write(CONTROL, 32'h3);
    for (int class_id = 0; class_id < 16; class_id++)
      set_target(class_id, class_id == DRAW ? held_model[DRAW] + 128 : 0);
    reg_read(EPOCH, epoch);
    wait_epoch(epoch, seen);
    check_policy(1, "probabilities for the LFSR draws");

    u_memory.latency_min = 4;
    u_memory.latency_max = 8;
    for (int unit = 0; unit < 8; unit++) begin
      int set;
      set = fresh_set(unit / 2, unit % 2);
      for (int way = 0; way < 8; way++) begin
        holder[unit][way] = new_line(unit / 2, unit % 2, set);
        distant[unit][way] = 1;
      end
    end
    for (int way = 0; way < 8; way++) begin
      for (int unit = 0; unit < 8; unit++) begin
        send_write(holder[unit][way], '1, FILLER);
        held_model[FILLER]++;
      end
      wait_idle();
    end
    wait_quiet();

    for (int round = 0; round < 10; round++) begin
      int hit_way[8];
      line_t newcomer[8];

      // One hit at a time, so that each response comes a fixed time after its decision
      for (int unit = 0; unit < 8; unit++) begin
        int others;
        hit_way[unit] = -1;
        others = 0;
        for (int way = 7; way >= 0; way--)
          if (distant[unit][way]) begin
            if (hit_way[unit] >= 0)
              others++;
            hit_way[unit] = way;
          end
        if (others == 0) begin
          hit_way[unit] = -1;
          continue;
        end
        send_read(holder[unit][hit_way[unit]], DRAW);
        wait_idle();
        draw_unit.push_back(unit);
        draw_cycle.push_back(u_mesh.last_sent.sent_cycle + u_mesh.last_latency);
      end

      u_memory.writeback_log.delete();
      for (int unit = 0; unit < 8; unit++)
        if (hit_way[unit] >= 0) begin
          newcomer[unit] = new_line(unit / 2, unit % 2, set_of(holder[unit][0]));
          send_write(newcomer[unit], '1, FILLER);
        end
      wait_quiet();

      for (int unit = 0; unit < 8; unit++) begin
        int victim;
        if (hit_way[unit] < 0)
          continue;
        victim = -1;
        foreach (u_memory.writeback_log[index])
          for (int way = 0; way < 8; way++)
            if (u_memory.writeback_log[index].line == holder[unit][way])
              victim = way;
        if (victim < 0 || !distant[unit][victim] || victim < hit_way[unit]) begin
          report_error($sformatf("LFSR draws, bank %0d sub-bank %0d: a miss evicted way %0d, expected way %0d or the next distant one",
                                 unit / 2, unit % 2, victim, hit_way[unit]));
          return;
        end
        draw_promoted.push_back(victim != hit_way[unit]);
        if (victim != hit_way[unit])
          distant[unit][hit_way[unit]] = 0;
        holder[unit][victim] = newcomer[unit];
      end
    end

    // Bit 7 of each LFSR by cycles from its reset
    length = cycle + 16;
    foreach (sequence_bit[subbank]) begin
      sequence_bit[subbank] = new[length];
      value = LFSR_SEEDS[subbank];
      for (longint step = 0; step < length; step++) begin
        sequence_bit[subbank][step] = value[7];
        value = {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
      end
    end

    fitting = 0;
    offset_found = 0;
    for (int offset = 0; offset < 200; offset++) begin
      bit fits;
      fits = 1;
      foreach (draw_cycle[index])
        if (sequence_bit[draw_unit[index] % 2][draw_cycle[index] - offset] == draw_promoted[index])
          fits = 0;
      if (fits) begin
        fitting++;
        offset_found = offset;
      end
    end
    promotions = 0;
    foreach (draw_promoted[index])
      promotions += draw_promoted[index];
    note($sformatf("%0d LFSR draws, %0d promoted; %0d offsets fit, the last %0d cycles", draw_cycle.size(),
                   promotions, fitting, offset_found));
    if (fitting == 0)
      report_error($sformatf("the promotions of %0d hits fit no offset of the sub-banks' LFSR sequences from their seeds",
                             draw_cycle.size()));
  endtask

  //--------------------------------------------------------------------------
  // Recency stacks of the sampled sets (shadow)
  //--------------------------------------------------------------------------

  task automatic check_shadow(string step);
    bit [31:0] value;
    for (int class_id = 0; class_id < 16; class_id++) begin
      reg_read(SHADOW_ACCESS + 16'(4 * class_id), value);
      if (value != model.shadow_access[class_id])
        report_error($sformatf("%s: SHADOW_ACCESS[%0d] %0d, expected %0d", step, class_id, value,
                               model.shadow_access[class_id]));
      for (int position = 0; position < SHADOW_DEPTH; position++) begin
        reg_read(SHADOW_HITS + 16'(4 * (32 * class_id + position)), value);
        if (value != model.shadow_hits[class_id][position])
          report_error($sformatf("%s: SHADOW_HITS[%0d][%0d] %0d, expected %0d", step, class_id, position, value,
                                 model.shadow_hits[class_id][position]));
      end
    end
  endtask

  task automatic run_shadow();
    line_t lines[3][40];
    line_t burst_lines[$];
    int units[3] = '{0, 5, 6};
    int sets[3];
    bit [31:0] access_before[16];
    bit [31:0] access_after;
    bit [31:0] drops_after;
    int sent;
    int access_gain;
    line_t line;

    // Two lines in a sampled set of every sub-bank, for a burst of hits
    for (int unit = 0; unit < 8; unit++) begin
      int set;
      set = fresh_set(unit / 2, unit % 2, 1);
      burst_lines.push_back(new_line(unit / 2, unit % 2, set));
      burst_lines.push_back(new_line(unit / 2, unit % 2, set));
    end

    // Lines of three sampled sets with partial tags 1 to 40
    for (int group = 0; group < 3; group++) begin
      sets[group] = fresh_set(units[group] / 2, units[group] % 2, 1);
      for (int index = 0; index < 40; index++)
        lines[group][index] = make_line(units[group] / 2, units[group] % 2, sets[group], longint'(index + 1) << 15 | 1);
    end

    // One request at a time, so the monitor's queue never overflows
    shadow_clear();
    model.shadow_tracking = 1;
    u_mesh.one_at_a_time = 1;
    u_memory.latency_min = 4;
    u_memory.latency_max = 12;
    foreach (burst_lines[index])
      send_read(burst_lines[index], 5);
    for (int group = 0; group < 3; group++)
      for (int index = 0; index < 40; index++)
        send_random(lines[group][index], 30);
    for (int index = 0; index < 300; index++) begin
      int group;
      group = random_below(3);
      if (random_percent(15)) begin
        int unit;
        unit = random_below(8);
        send_read(new_line(unit / 2, unit % 2, fresh_set(unit / 2, unit % 2)));
      end else begin
        line = lines[group][random_percent(60) ? random_below(12) : random_below(40)];
        if (random_percent(30))
          send_write(line, random_enables(), random_below(16));
        else
          send_read(line, random_below(16));
      end
    end
    wait_idle(60000);
    wait_quiet();
    reg_expect(SHADOW_DROPS, 0, "SHADOW_DROPS with paced traffic");
    check_shadow("paced traffic");

    // A burst of hits over all sub-banks overflows the queue of four
    model.shadow_tracking = 0;
    u_mesh.one_at_a_time = 0;
    for (int class_id = 0; class_id < 16; class_id++)
      reg_read(SHADOW_ACCESS + 16'(4 * class_id), access_before[class_id]);
    sent = 24;
    for (int index = 0; index < sent; index++)
      send_read(burst_lines[index % burst_lines.size()], 5);
    wait_quiet();
    reg_read(SHADOW_DROPS, drops_after);
    reg_read(SHADOW_ACCESS + 16'(4 * 5), access_after);
    access_gain = int'(access_after - access_before[5]);
    if (drops_after == 0)
      report_error($sformatf("%0d sampled requests back to back dropped none", sent));
    if (access_gain + int'(drops_after) != sent)
      report_error($sformatf("burst of %0d: SHADOW_ACCESS rose by %0d with %0d drops", sent, access_gain, drops_after));

    // Clear, then a short known sequence
    reg_write(CONTROL, 32'h7);
    reg_expect(CONTROL, 32'h3, "CONTROL after shadow_clear");
    shadow_clear();
    for (int class_id = 0; class_id < 16; class_id++)
      reg_expect(SHADOW_ACCESS + 16'(4 * class_id), 0, "SHADOW_ACCESS after shadow_clear");
    for (int index = 0; index < 64; index++) begin
      int class_id;
      int position;
      class_id = random_below(16);
      position = random_below(SHADOW_DEPTH);
      reg_expect(SHADOW_HITS + 16'(4 * (32 * class_id + position)), 0, "SHADOW_HITS after shadow_clear");
    end
    model.shadow_tracking = 1;
    u_mesh.one_at_a_time = 1;
    send_read(lines[1][3], 9);
    send_read(lines[1][4], 9);
    send_write(lines[1][3], partial_enables(), 9);
    send_read(lines[2][7], 2);
    send_read(lines[2][7], 2);
    wait_quiet();
    reg_expect(SHADOW_HITS + 16'(4 * (32 * 9 + 1)), 1, "SHADOW_HITS[9][1] after clear");
    reg_expect(SHADOW_HITS + 16'(4 * (32 * 2 + 0)), 1, "SHADOW_HITS[2][0] after clear");
    reg_expect(SHADOW_ACCESS + 16'(4 * 9), 3, "SHADOW_ACCESS[9] after clear");
    reg_expect(SHADOW_ACCESS + 16'(4 * 2), 2, "SHADOW_ACCESS[2] after clear");

    // Monitor off, sampled requests are neither monitored nor counted
    model.shadow_tracking = 0;
    reg_write(CONTROL, 32'h1);
    reg_read(SHADOW_DROPS, drops_after);
    u_mesh.one_at_a_time = 0;
    for (int index = 0; index < 16; index++)
      send_read(lines[2][index], 2);
    wait_quiet();
    reg_expect(SHADOW_ACCESS + 16'(4 * 2), 2, "SHADOW_ACCESS[2] with the monitor off");
    reg_expect(SHADOW_DROPS, drops_after, "SHADOW_DROPS with the monitor off");
    reg_write(CONTROL, 32'h3);
  endtask

  //--------------------------------------------------------------------------
  // BIST refused while busy, then accepted with requests held (bist)
  //--------------------------------------------------------------------------

  longint bist_accepted = -1;
  longint bist_last_busy = -1;
  longint bist_first_activity = -1;

  always @(negedge core_clk) begin
    #(sample_delay);
    if (bist_accepted >= 0 && bist_first_activity < 0 && (mem_cmd_valid === 1'b1 || mesh_rsp_valid === 1'b1))
      bist_first_activity = cycle;
  end

  task automatic run_bist();
    line_t lines[$];
    line_t line;
    bit [31:0] status;
    bit [31:0] value;
    int held_after[16];
    bit counted[line_t];
    longint seen;
    longint done_cycle;
    int unit;

    // Traffic first, sampled sets included, dirty lines left behind
    for (int index = 0; index < 48; index++) begin
      unit = random_below(8);
      lines.push_back(new_line(unit / 2, unit % 2, fresh_set(unit / 2, unit % 2, index < 8)));
    end
    for (int index = 0; index < 300; index++)
      send_random(lines[random_below(lines.size())], 50);
    wait_quiet();
    reg_read(SHADOW_ACCESS + 16'(4 * class_of(lines[0])), value);
    if (value == 0)
      report_error("no sampled request counted before BIST");

    // Refused while misses are outstanding
    u_memory.hold_fills = 1;
    u_memory.fills_released = 0;
    for (int index = 0; index < 8; index++) begin
      unit = random_below(8);
      send_read(new_line(unit / 2, unit % 2, fresh_set(unit / 2, unit % 2)));
    end
    while (u_memory.reads.size() < 4)
      @(posedge core_clk);
    reg_write(BIST, 32'h1);
    reg_read(STATUS, status);
    if (status[4:1] != 4'b1000)
      report_error($sformatf("STATUS %h after a start with misses outstanding, expected bist_refused alone", status));
    u_memory.hold_fills = 0;
    wait_quiet();
    reg_read(STATUS, status);
    if (status[4:0] != 5'b10001)
      report_error($sformatf("STATUS %h after the refused start, expected ready and bist_refused", status));
    reg_write(BIST, 32'h2);
    reg_expect(STATUS, 32'h1, "STATUS after clearing the BIST flags");

    // Refused with only hits in the request buffer and the banks
    for (int index = 0; index < 200; index++)
      send_read(lines[random_below(lines.size())]);
    while (model.outstanding.size() == 0)
      @(posedge core_clk);
    reg_write(BIST, 32'h1);
    reg_read(STATUS, status);
    if (status[4:1] != 4'b1000)
      report_error($sformatf("STATUS %h after a start with hits in flight, expected bist_refused alone", status));
    wait_quiet();
    reg_write(BIST, 32'h2);
    reg_expect(STATUS, 32'h1, "STATUS after clearing bist_refused");

    // Accepted when idle, requests are held until BIST and its sweep end
    wait_quiet();
    reg_write(BIST, 32'h1);
    bist_accepted = cycle;
    clear_cache();
    shadow_clear();
    for (int class_id = 0; class_id < 16; class_id++)
      held_after[class_id] = 0;
    fork
      begin
        for (int index = 0; index < 40; index++) begin
          line = lines[8 + random_below(lines.size() - 8)];
          if (!counted.exists(line)) begin
            counted[line] = 1;
            held_after[class_of(line)]++;
          end
          send_random(line, 40);
          wait_cycles(random_range(20, 120));
        end
      end
      begin
        do begin
          longint issued;
          issued = cycle;
          reg_read(STATUS, status);
          if (status[1]) begin
            if (status[2])
              report_error($sformatf("STATUS %h: busy and done together", status));
            bist_last_busy = issued;
          end
          wait_cycles(30);
        end while (!status[2] && cycle - bist_accepted < 20000);
        done_cycle = cycle;
      end
    join
    if (bist_last_busy < 0)
      report_error("STATUS never showed bist_busy after an accepted start");
    if (status[4:0] != 5'b00101)
      report_error($sformatf("STATUS %h at the end of BIST, expected ready and bist_done", status));
    reg_expect(BIST_RESULT, 0, "BIST_RESULT");
    $display("FIGURE bist_cycles %0d", done_cycle - bist_accepted);
    if (bist_first_activity >= 0 && bist_first_activity <= bist_last_busy)
      report_error($sformatf("memory command or response in cycle %0d while BIST was still running", bist_first_activity));
    wait_quiet();

    // The run cleared the shadow monitor and the class counters
    for (int class_id = 0; class_id < 16; class_id++)
      reg_expect(SHADOW_ACCESS + 16'(4 * class_id), 0, "SHADOW_ACCESS after BIST");
    for (int index = 0; index < 32; index++)
      reg_expect(SHADOW_HITS + 16'(4 * random_below(512)), 0, "SHADOW_HITS after BIST");
    reg_read(EPOCH, value);
    wait_epoch(value, seen);
    for (int class_id = 0; class_id < 16; class_id++)
      reg_expect(HELD + 16'(4 * class_id), held_after[class_id], $sformatf("HELD[%0d] after BIST", class_id));
    reg_write(BIST, 32'h2);
    reg_expect(STATUS, 32'h1, "STATUS after clearing bist_done");

    // Normal service afterwards, and a second run over arrays that the sweep
    // and the traffic have written
    for (int index = 0; index < 200; index++)
      send_random(lines[random_below(lines.size())], 50);
    expect_bist(-1, "second BIST");
    for (int index = 0; index < 100; index++)
      send_random(lines[random_below(lines.size())], 50);
  endtask

  //--------------------------------------------------------------------------
  // Staggered shift, capture and shift, then reset and normal function (scan)
  //--------------------------------------------------------------------------

  // The tester's view of the sampled enable. In capture every pulse samples
  // scan_en, and the pulse that sees it high enters shift and captures in every
  // group. In shift, bank 0 to the top pulse in turn and the top's pulse, the
  // last slot of the frame, samples scan_en again.
  bit sampled_enable = 0;
  int shift_pulses = 0;
  realtime last_test_rise = -1.0e9;
  realtime last_scan_change = -1.0e9;
  int rises_since_change = 100;

  always @(posedge test_clk) begin
    if (test_mode === 1'b1) begin
      if ($realtime - last_scan_change < 5.0 * test_period_ns)
        report_error("test_clk pulse within five periods of a scan_en change");
      if (!sampled_enable) begin
        if (scan_en) begin
          sampled_enable = 1;
          shift_pulses = 0;
        end
      end else begin
        shift_pulses++;
        if (shift_pulses % 5 == 0 && !scan_en)
          sampled_enable = 0;
      end
    end else
      sampled_enable = 0;
    last_test_rise = $realtime;
    rises_since_change++;
  end

  // The tester stops test_clk for five periods around every change of scan_en,
  // and in shift changes it only after the top's pulse, so that scan_en is held
  // for the five-cycle multicycle path.
  always @(scan_en) begin
    if (test_mode === 1'b1) begin
      if ($realtime - last_test_rise < 5.0 * test_period_ns)
        report_error("scan_en changed within five periods of a test_clk pulse");
      if (rises_since_change < 5)
        report_error($sformatf("scan_en held for %0d test clocks, fewer than five", rises_since_change));
      if (sampled_enable && shift_pulses % 5 != 0)
        report_error($sformatf("scan_en changed in shift %0d pulses into a frame", shift_pulses % 5));
    end
    last_scan_change = $realtime;
    rises_since_change = 0;
  end

  task automatic test_clock_stop();
    test_clock_running = 0;
    #(6.0 * test_period_ns);
  endtask

  task automatic test_clock_start();
    #(6.0 * test_period_ns);
    test_clock_running = 1;
  endtask

  // Entry pulse and whole frames, new data at every falling edge
  task automatic shift(int frames);
    repeat (5 * frames + 1) begin
      @(negedge test_clk);
      for (int chain = 0; chain < 126; chain++)
        scan_in[chain] = random_percent(50);
    end
  endtask

  task automatic run_scan();
    line_t lines[$];
    int unit;

    // Some state before the mode change
    for (int index = 0; index < 40; index++) begin
      unit = random_below(8);
      lines.push_back(new_line(unit / 2, unit % 2, fresh_set(unit / 2, unit % 2)));
      send_random(lines[index], 50);
    end
    wait_quiet();

    checking = 0;
    test_clock_stop();
    test_mode = 1;
    #(10.0 * test_period_ns);
    scan_en = 1;
    test_clock_start();
    shift(1100);
    if ($isunknown(scan_out))
      report_error("scan_out unknown after the chains were loaded");
    test_clock_stop();
    scan_en = 0;
    test_clock_start();
    repeat (12) @(negedge test_clk);
    if (sampled_enable)
      report_error("bench still in shift after a frame with scan_en low");
    test_clock_stop();
    scan_en = 1;
    test_clock_start();
    shift(1100);
    if ($isunknown(scan_out))
      report_error("scan_out unknown after unloading");
    test_clock_stop();
    scan_en = 0;
    #(10.0 * test_period_ns);
    test_mode = 0;
    test_clock_running = 1;
    scan_in = '0;

    // Functional again after a reset of both domains
    @(negedge core_clk);
    core_rst_n = 0;
    axi_rst_n = 0;
    wait_cycles(20);
    checking = 1;
    wait_cycles(5);
    @(negedge core_clk);
    core_rst_n = 1;
    axi_rst_n = 1;
    wait_slice_ready();
    reg_expect(ID, ID_VALUE, "ID after test mode");
    reg_expect(CONTROL, 32'h3, "CONTROL after test mode");
    for (int index = 0; index < 300; index++)
      send_random(lines[random_below(lines.size())], 50);
  endtask

  //--------------------------------------------------------------------------
  // Each reset alone in mid-traffic (reset)
  //--------------------------------------------------------------------------

  task automatic start_traffic(line_t lines[$], int count);
    for (int index = 0; index < count; index++)
      send_random(lines[random_below(lines.size())], 50);
  endtask

  task automatic wait_address_taken();
    do
      @(negedge core_clk);
    while (!u_axi.address_taken);
  endtask

  task automatic run_reset();
    line_t lines[$];
    line_t probe;
    bit [31:0] value;
    bit [2:0] response;
    bit read_done;
    longint response_cycle;
    longint rise_cycle;
    int unit;

    u_memory.latency_min = 30;
    u_memory.latency_max = 60;
    u_mesh.drain_percent = 70;
    for (int index = 0; index < 64; index++) begin
      unit = random_below(8);
      lines.push_back(new_line(unit / 2, unit % 2, fresh_set(unit / 2, unit % 2)));
    end
    reg_write(TARGET + 16'(4 * 5), 77);
    reg_write(POLICY, 32'h0001_4060);

    // Core reset alone, with a register read in flight as it arrives
    start_traffic(lines, 400);
    wait_cycles(300);
    if (model.outstanding.size() == 0)
      report_error("no request in flight when the core reset came");
    read_done = 0;
    fork
      begin
        axi_read(TARGET + 16'(4 * 5), value, response);
        response_cycle = cycle;
        read_done = 1;
      end
    join_none
    wait_address_taken();
    core_rst_n = 0;
    if (trace)
      $display("TRACE cycle %0d: core reset with the read's address taken in cycle %0d", cycle, u_axi.address_cycle);
    wait_cycles(12);
    u_mesh.send_queue.delete();
    probe = lines[0];
    send_read(probe);
    #(period_ns * (0.1 + 0.8 * real'(random_below(100)) / 100.0));
    core_rst_n = 1;
    rise_cycle = cycle;
    wait_slice_ready();
    while (!read_done)
      @(posedge core_clk);
    if (trace)
      $display("TRACE cycle %0d: read answered in cycle %0d, reset rose in %0d", cycle, response_cycle, rise_cycle);
    if (response_cycle >= rise_cycle) begin
      if (response != SLVERR || value != 0)
        report_error($sformatf("register read in flight at core reset answered %b with %h after the reset, expected SLVERR and zero",
                               response, value));
    end else if (response_cycle > core_reset_fall + CORE_TO_AXI_GRACE)
      report_error("register read in flight at core reset answered during the reset");
    else if (!(response == OKAY && value == 77) && !(response == SLVERR && value == 0))
      report_error($sformatf("register read in flight at core reset answered %b with %h", response, value));
    wait_idle();
    if (u_mesh.last_sent.line != probe || u_mesh.last_sent.sent_cycle != u_mesh.first_credit_cycle + 1)
      report_error($sformatf("first request after reset sent in cycle %0d, first credit in %0d",
                             u_mesh.last_sent.sent_cycle, u_mesh.first_credit_cycle));
    reg_expect(TARGET + 16'(4 * 5), 256, "TARGET[5] after core reset");
    reg_expect(POLICY, POLICY_DEFAULT, "POLICY after core reset");

    // A register write in flight at a core reset ends with SLVERR and no effect
    start_traffic(lines, 200);
    wait_cycles(150);
    read_done = 0;
    fork
      begin
        axi_write(TARGET + 16'(4 * 6), 99, 4'hF, response);
        response_cycle = cycle;
        read_done = 1;
      end
    join_none
    wait_address_taken();
    core_rst_n = 0;
    wait_cycles(10);
    u_mesh.send_queue.delete();
    #(period_ns * (0.1 + 0.8 * real'(random_below(100)) / 100.0));
    core_rst_n = 1;
    rise_cycle = cycle;
    wait_slice_ready();
    while (!read_done)
      @(posedge core_clk);
    if (response_cycle >= rise_cycle && response != SLVERR)
      report_error($sformatf("register write in flight at core reset answered %b after the reset, expected SLVERR", response));
    else if (response_cycle < rise_cycle && response_cycle > core_reset_fall + CORE_TO_AXI_GRACE)
      report_error("register write in flight at core reset answered during the reset");
    reg_expect(TARGET + 16'(4 * 6), 256, "TARGET[6] after a write cut by a core reset");
    wait_idle();

    // A register read issued during a core reset waits for the sweep
    start_traffic(lines, 200);
    wait_cycles(150);
    @(negedge core_clk);
    core_rst_n = 0;
    wait_cycles(CORE_TO_AXI_GRACE + 2);
    u_mesh.send_queue.delete();
    read_done = 0;
    fork
      begin
        axi_read(STATUS, value, response);
        read_done = 1;
      end
    join_none
    wait_cycles(20);
    @(negedge core_clk);
    core_rst_n = 1;
    wait_slice_ready();
    while (!read_done)
      @(posedge core_clk);
    if (response != OKAY || value[0] != 1'b1)
      report_error($sformatf("STATUS read issued during core reset answered %b with %h, expected ready", response, value));
    start_traffic(lines, 100);
    wait_idle();

    // AXI reset alone, with traffic and registers untouched
    reg_write(TARGET + 16'(4 * 7), 123);
    reg_write(POLICY, 32'h0002_3344);
    start_traffic(lines, 400);
    wait_cycles(200);
    read_done = 0;
    fork
      begin
        bit [2:0] write_response;
        axi_write(TARGET + 16'(4 * 9), 55, 4'hF, write_response, 1);
        if (write_response != 3'b100)
          report_error($sformatf("register write cut by the AXI reset answered %b", write_response));
        read_done = 1;
      end
    join_none
    wait_address_taken();
    axi_rst_n = 0;
    while (!read_done)
      @(posedge core_clk);
    repeat (10)
      u_axi.drive_point();
    axi_rst_n = 1;
    reg_expect(TARGET + 16'(4 * 7), 123, "TARGET[7] read in the first cycle after the AXI reset");
    reg_expect(POLICY, 32'h0002_3344, "POLICY after the AXI reset");
    if (model.outstanding.size() == 0 && u_mesh.send_queue.size() == 0)
      report_error("traffic had drained before the AXI reset ended");
    wait_idle();
  endtask

  //--------------------------------------------------------------------------
  // Reset values, access types, strobes and unmapped addresses (regs)
  //--------------------------------------------------------------------------

  task automatic expect_slverr(bit [15:0] address);
    bit [31:0] value;
    bit [2:0] response;
    axi_read(address, value, response);
    if (response != SLVERR || value != 0)
      report_error($sformatf("read of unmapped %h answered %b with %h, expected SLVERR and zero", address, response, value));
    axi_write(address, 32'hFFFF_FFFF, 4'hF, response);
    if (response != SLVERR)
      report_error($sformatf("write of unmapped %h answered %b, expected SLVERR", address, response));
  endtask

  task automatic read_only(bit [15:0] address, bit [31:0] expected, string name);
    reg_expect(address, expected, name);
    reg_write(address, ~expected);
    reg_expect(address, expected, {name, " after a write"});
  endtask

  task automatic run_regs();
    bit [31:0] value;
    bit [2:0] response;

    // Reset values, read-only first while no epoch has passed
    reg_expect(EPOCH, 0, "EPOCH");
    for (int class_id = 0; class_id < 16; class_id++) begin
      read_only(PROB + 16'(4 * class_id), 32'h8080, $sformatf("PROB[%0d]", class_id));
      read_only(HELD + 16'(4 * class_id), 0, $sformatf("HELD[%0d]", class_id));
      read_only(SHADOW_ACCESS + 16'(4 * class_id), 0, $sformatf("SHADOW_ACCESS[%0d]", class_id));
      reg_expect(TARGET + 16'(4 * class_id), 256, $sformatf("TARGET[%0d]", class_id));
    end
    read_only(ID, ID_VALUE, "ID");
    read_only(STATUS, 32'h1, "STATUS");
    read_only(BIST_RESULT, 0, "BIST_RESULT");
    read_only(EPOCH, 0, "EPOCH");
    read_only(ECC_CORRECTED, 0, "ECC_CORRECTED");
    read_only(ECC_UNCORRECTED, 0, "ECC_UNCORRECTED");
    read_only(SHADOW_DROPS, 0, "SHADOW_DROPS");
    reg_expect(CONTROL, 32'h3, "CONTROL");
    reg_expect(POLICY, POLICY_DEFAULT, "POLICY");
    reg_expect(ECC_INJECT, 0, "ECC_INJECT");
    axi_read(BIST, value, response);
    if (response != OKAY)
      report_error($sformatf("read of the write-only BIST register answered %b", response));
    read_only(SHADOW_HITS + 16'(4 * 37), 0, "SHADOW_HITS[1][5]");
    for (int index = 0; index < 512; index++)
      reg_expect(SHADOW_HITS + 16'(4 * index), 0, $sformatf("SHADOW_HITS[%0d][%0d]", index / 32, index % 32));

    // Read-write fields
    reg_write(CONTROL, 32'hFFFF_FFFF);
    reg_expect(CONTROL, 32'h3, "CONTROL after writing ones");
    reg_write(CONTROL, 32'h0);
    reg_expect(CONTROL, 32'h0, "CONTROL after writing zero");
    reg_write(CONTROL, 32'hFFFF_FFFF, 4'h0);
    reg_expect(CONTROL, 32'h0, "CONTROL after a write with no strobe");
    reg_write(CONTROL, 32'h3);
    reg_write(POLICY, 32'hFFFF_FFFF);
    reg_expect(POLICY, 32'h0007_FFFF, "POLICY after writing ones");
    reg_write(POLICY, 32'hAABB_CCDD, 4'b0010);
    reg_expect(POLICY, 32'h0007_CCFF, "POLICY after a write of byte 1");
    reg_write(POLICY, 32'hAABB_CCDD, 4'b0100, 1);
    reg_expect(POLICY, 32'h0003_CCFF, "POLICY after a write of byte 2");
    reg_write(POLICY, 32'h1122_3344, 4'b1001, 2);
    reg_expect(POLICY, 32'h0003_CC44, "POLICY after a write of bytes 0 and 3");
    reg_write(POLICY, POLICY_DEFAULT);
    reg_write(ECC_INJECT, 32'hFFFF_FFFC);
    reg_expect(ECC_INJECT, 32'h34, "ECC_INJECT with bank and double set");
    reg_write(ECC_INJECT, 32'h0);
    reg_expect(ECC_INJECT, 32'h0, "ECC_INJECT cleared");
    for (int class_id = 0; class_id < 16; class_id++) begin
      reg_write(TARGET + 16'(4 * class_id), 32'hFFFF_FFFF);
      reg_expect(TARGET + 16'(4 * class_id), 32'h1FFF, $sformatf("TARGET[%0d] after writing ones", class_id));
      reg_write(TARGET + 16'(4 * class_id), 32'h1234_5600 | class_id, 4'b0001);
      reg_expect(TARGET + 16'(4 * class_id), 32'h1F00 | class_id, $sformatf("TARGET[%0d] after a write of byte 0", class_id));
      reg_write(TARGET + 16'(4 * class_id), 32'h0000_0A00, 4'b0010);
      reg_expect(TARGET + 16'(4 * class_id), 32'h0A00 | class_id, $sformatf("TARGET[%0d] after a write of byte 1", class_id));
    end

    // A read beside a write, the read starting up to three AXI cycles before
    // or after the write. The port takes them one at a time, and each must
    // reach its own register.
    for (int offset = -3; offset <= 3; offset++) begin
      int written;
      int other;
      written = random_below(16);
      other = (written + 1 + random_below(15)) % 16;
      reg_write(TARGET + 16'(4 * other), 32'h0000_0100 | other);
      fork
        begin
          if (offset < 0)
            repeat (-offset) u_axi.drive_point();
          reg_write(TARGET + 16'(4 * written), 32'h0000_1200 | offset + 3);
        end
        begin
          if (offset > 0)
            repeat (offset) u_axi.drive_point();
          u_axi.side_read(TARGET + 16'(4 * other), value, response);
          if (response != OKAY || value != (32'h0000_0100 | other))
            report_error($sformatf("TARGET[%0d] read beside a write (offset %0d) answered %b with %h, expected %h",
                                   other, offset, response, value, 32'h0000_0100 | other));
        end
      join
      reg_expect(TARGET + 16'(4 * written), 32'h0000_1200 | offset + 3,
                 $sformatf("TARGET[%0d] written beside a read (offset %0d)", written, offset));
      reg_expect(TARGET + 16'(4 * other), 32'h0000_0100 | other,
                 $sformatf("TARGET[%0d] read beside a write (offset %0d), read again", other, offset));
    end

    // Address bits 1:0 are ignored
    reg_expect(ID | 16'h3, ID_VALUE, "ID at address 3");
    reg_write(TARGET + 16'h9, 32'h0000_0155);
    reg_expect(TARGET + 16'h8, 32'h155, "TARGET[2] written at an unaligned address");
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_write(BIST, 32'h2);
    reg_expect(STATUS, 32'h1, "STATUS after writes");

    // Unmapped addresses
    expect_slverr(16'h001C);
    expect_slverr(16'h0030);
    expect_slverr(16'h00FC);
    expect_slverr(16'h0200);
    expect_slverr(16'h0800);
    expect_slverr(16'h0FFC);
    expect_slverr(16'h1800);
    expect_slverr(16'h2000);
    expect_slverr(16'h8004);
    expect_slverr(16'hFFFC);

    // The port still serves traffic alongside
    for (int index = 0; index < 100; index++) begin
      int unit;
      unit = random_below(8);
      send_random(new_line(unit / 2, unit % 2, fresh_set(unit / 2, unit % 2)), 50);
    end
    reg_expect(ID, ID_VALUE, "ID with traffic");
  endtask

  //--------------------------------------------------------------------------
  // Mixed reads and writes over few lines and sets (random)
  //--------------------------------------------------------------------------

  task automatic run_random();
    line_t lines[$];
    int units[6];
    int sets[6];

    units[0] = random_below(8);
    units[1] = units[0];
    for (int group = 2; group < 6; group++)
      units[group] = random_below(8);
    for (int group = 0; group < 6; group++) begin
      sets[group] = fresh_set(units[group] / 2, units[group] % 2, group == 5);
      for (int index = 0; index < 11; index++)
        lines.push_back(new_line(units[group] / 2, units[group] % 2, sets[group]));
    end

    u_memory.latency_min = 10;
    u_memory.latency_max = 60;
    for (int phase = 0; phase < 4; phase++) begin
      u_memory.cmd_ready_percent = random_range(30, 100);
      u_memory.wb_ready_percent = random_range(30, 100);
      u_mesh.drain_percent = random_range(40, 100);
      u_mesh.send_percent = random_range(30, 100);
      for (int index = 0; index < 400; index++) begin
        line_t line;
        line = lines[random_percent(40) ? random_below(8) : random_below(lines.size())];
        case (random_below(10))
          0, 1, 2, 3: send_read(line);
          4, 5: send_write(line, '1);
          6, 7, 8: send_write(line, partial_enables());
          default: send_read(line, random_below(16));
        endcase
      end
      wait_idle(40000);
    end
    u_mesh.send_percent = 100;
  endtask

endmodule

`timescale 1ns/1ps

// Mesh stop: request credits, request driver, response buffer and checker

module slc_mesh_stop
  import slc_model_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         checking,
  output logic         mesh_req_valid,
  output logic [95:0]  mesh_req,
  output logic [511:0] mesh_req_wdata,
  output logic [63:0]  mesh_req_wbe,
  input  logic         mesh_req_credit,
  input  logic         mesh_rsp_valid,
  input  logic [31:0]  mesh_rsp_hdr,
  input  logic [511:0] mesh_rsp_data,
  output logic         mesh_rsp_credit
);

  typedef struct {
    line_t line;
    bit write;
    bit [3:0] class_id;
    bit [7:0] source;
    data_t wdata;
    enables_t enables;
    longint not_before;
  } pending_t;

  pending_t send_queue[$];

  // Knobs set by the runs
  int send_percent = 100;
  int drain_percent = 100;
  bit one_at_a_time = 0;

  // State
  int credits = 0;
  int buffered = 0;
  longint last_send_cycle = -1000;
  longint first_credit_cycle = -1;
  bit [15:0] next_id = 0;
  request_t last_sent = '{default: 0};

  // Cycles from the request to the response, for the latency run
  int last_latency = 0;

  function automatic void push(line_t line, bit write, bit [3:0] class_id, data_t wdata, enables_t enables,
                               longint not_before = 0);
    pending_t entry;
    entry.line = line;
    entry.write = write;
    entry.class_id = class_id;
    entry.source = 8'(random_below(256));
    entry.wdata = wdata;
    entry.enables = enables;
    entry.not_before = not_before;
    send_queue.push_back(entry);
  endfunction

  function automatic bit idle();
    return send_queue.size() == 0 && model.outstanding.size() == 0 && buffered == 0;
  endfunction

  function automatic bit [15:0] free_id();
    bit [15:0] id;
    id = next_id;
    while (model.outstanding.exists(int'(id)))
      id++;
    next_id = id + 1;
    return id;
  endfunction

  initial begin
    mesh_req_valid = 0;
    mesh_req = '0;
    mesh_req_wdata = '0;
    mesh_req_wbe = '0;
    mesh_rsp_credit = 0;
    credits = 0;
    buffered = 0;
    next_id = 0;
  end

  // Inputs of cycle k are driven at its falling edge and may use outputs up to
  // cycle k-1 only, as a registered mesh stop would. Outputs are read a quarter
  // period later, clear of every edge and of any path from our inputs.
  always @(negedge core_clk) begin
    pending_t entry;
    request_t request;
    bit send;
    bit credit_now;

    if (!core_rst_n) begin
      mesh_req_valid <= 0;
      mesh_rsp_credit <= 0;
      credits = 0;
      buffered = 0;
    end else begin
      // Response credit for an entry received in an earlier cycle
      credit_now = buffered > 0 && checking && random_percent(drain_percent);
      if (credit_now)
        buffered--;
      mesh_rsp_credit <= credit_now;

      // Request
      send = 0;
      if (checking && credits > 0 && send_queue.size() > 0
          && !(one_at_a_time && (model.outstanding.size() > 0 || buffered > 0)))
        if (cycle >= send_queue[0].not_before)
          send = random_percent(send_percent) || send_queue[0].not_before != 0;
      if (send) begin
        entry = send_queue.pop_front();
        credits--;
        request = arrive(entry.line, entry.write, entry.class_id, free_id(), entry.source, entry.wdata, entry.enables);
        last_sent = request;
        last_send_cycle = cycle;
        mesh_req_valid <= 1;
        mesh_req <= {21'd0, entry.source, request.id, entry.class_id, entry.write, entry.line};
        mesh_req_wdata <= entry.wdata;
        mesh_req_wbe <= entry.enables;
      end else
        mesh_req_valid <= 0;

      // Outputs of this cycle
      #(sample_delay);
      if (checking && core_rst_n) begin
        if (mesh_req_credit === 1'b1) begin
          credits++;
          if (first_credit_cycle < 0)
            first_credit_cycle = cycle;
          if (credits > REQUEST_CREDITS)
            report_error($sformatf("request credit pulse beyond the %0d credits: the mesh stop now holds %0d",
                                   REQUEST_CREDITS, credits));
        end
        // The credit of this cycle reaches the slice only at its end
        if (mesh_rsp_valid === 1'b1) begin
          if (buffered + int'(credit_now) >= RESPONSE_CREDITS)
            report_error("response sent while the slice held no response credit");
          buffered++;
          check_response();
        end
      end
    end
  end

  function automatic void check_response();
    request_t request;
    if ($isunknown(mesh_rsp_hdr) || $isunknown(mesh_rsp_data)) begin
      report_error($sformatf("response with unknown bits, header %h", mesh_rsp_hdr));
      return;
    end
    if (answer(mesh_rsp_hdr, mesh_rsp_data, request))
      last_latency = int'(cycle - request.sent_cycle);
  endfunction

  // A core reset empties the response buffer and the credits
  always @(negedge core_rst_n) begin
    credits = 0;
    buffered = 0;
    first_credit_cycle = -1;
  end

endmodule

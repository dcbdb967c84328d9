`timescale 1ns/1ps

// Memory agent: commands, writeback data and fills in command order

module slc_memory_agent
  import slc_model_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         checking,
  input  logic         slice_up,
  input  logic         mem_cmd_valid,
  output logic         mem_cmd_ready,
  input  logic [63:0]  mem_cmd,
  input  logic         mem_wb_valid,
  output logic         mem_wb_ready,
  input  logic [511:0] mem_wb_data,
  output logic         mem_fill_valid,
  input  logic         mem_fill_ready,
  output logic [511:0] mem_fill_data,
  output logic         mem_fill_poison
);

  typedef struct {
    line_t line;
    bit [4:0] miss;
    int writebacks_before;
    bit ready;
    data_t data;
    bit poison;
    longint due;
  } read_t;

  typedef struct {
    line_t line;
    bit poison;
    longint cycle;
    bit known;
    data_t expected;
  } writeback_t;

  read_t reads[$];
  writeback_t waiting_data[$];
  data_t early_data[$];
  writeback_t writeback_log[$];

  // Knobs set by the runs
  int cmd_ready_percent = 80;
  int wb_ready_percent = 80;
  int latency_min = 20;
  int latency_max = 40;
  bit hold_fills = 0;
  int fills_released = 0;
  longint fill_at = 0;

  // Miss registers of one sub-bank (bank * 2 + sub-bank) in use at once
  int busiest_unit = -1;
  int busiest_peak = 0;
  bit busiest_registers[int];

  // Counts
  int early_transfers = 0;
  int writeback_commands = 0;
  int writeback_transfers = 0;

  // Previous cycle, for the stability checks
  bit command_waiting = 0;
  logic [63:0] command_held = '0;
  bit data_waiting = 0;
  logic [511:0] data_held = '0;
  bit fill_presented = 0;

  function automatic void drop_queue();
    reads.delete();
    waiting_data.delete();
    early_data.delete();
    writeback_commands = 0;
    writeback_transfers = 0;
    command_waiting = 0;
    data_waiting = 0;
    fill_presented = 0;
  endfunction

  function automatic bit busy();
    return reads.size() > 0 || waiting_data.size() > 0;
  endfunction

  initial begin
    mem_cmd_ready = 0;
    mem_wb_ready = 0;
    mem_fill_valid = 0;
    mem_fill_data = '0;
    mem_fill_poison = 0;
    drop_queue();
  end

  function automatic void take_command(logic [63:0] command);
    line_t line;
    int class_id;
    read_t entry;
    writeback_t writeback;
    line = command[45:0];
    if (trace)
      $display("TRACE cycle %0d: memory command %h line %h write %0d", cycle, command, line, command[46]);
    if (command[63:57] != 0)
      report_error($sformatf("memory command %h has reserved bits set", command));
    if (!belongs_here(line))
      report_error($sformatf("memory command for line %h, which is not a line of this slice", line));
    if (line_class_known(line, class_id) && int'(command[51:48]) != class_id)
      report_error($sformatf("memory command for line %h carries class %0d, the line's requests were all class %0d",
                             line, command[51:48], class_id));

    if (command[46]) begin
      if (!model.line_written.exists(line))
        report_error($sformatf("writeback of line %h, which was never written", line));
      else if (!model.line_dirty.exists(line))
        report_error($sformatf("writeback of line %h, which is clean since its last writeback", line));
      writeback.line = line;
      writeback.poison = command[47];
      writeback.cycle = cycle;

      // With no request of the line in flight, every write that reached the
      // pins is in the victim and none can follow it, so the data is known.
      writeback.known = outstanding_on_line(line) == 0 && !model.ecc_state.exists(line);
      writeback.expected = golden_line(line);
      if (outstanding_on_line(line) == 0)
        model.line_dirty.delete(line);
      model.written_back(line, writeback.poison);
      waiting_data.push_back(writeback);
      writeback_log.push_back(writeback);
      writeback_commands++;
      if (early_data.size() > 0)
        land_data(early_data.pop_front());
    end else begin
      if (command[47])
        report_error($sformatf("read command for line %h with poison set", line));
      if (outstanding_on_line(line) <= 0)
        report_error($sformatf("read command for line %h, which has no request in flight", line));
      if (int'(command[56:55]) != bank_of(line) || int'(command[54]) != holder_of(line))
        report_error($sformatf("read command for line %h names bank %0d sub-bank %0d, the line maps to %0d %0d",
                               line, command[56:55], command[54], bank_of(line), holder_of(line)));
      foreach (reads[index]) begin
        if (reads[index].line == line)
          report_error($sformatf("second read command for line %h while the first is outstanding", line));
        if (reads[index].miss == command[56:52])
          report_error($sformatf("read command for line %h reuses miss register %h, still outstanding for line %h",
                                 line, command[56:52], reads[index].line));
      end
      entry.line = line;
      entry.miss = command[56:52];
      entry.writebacks_before = writeback_commands;
      entry.ready = writeback_transfers == writeback_commands;
      entry.data = entry.ready ? memory_line(line) : '0;
      entry.poison = entry.ready && model.memory_poison.exists(line);
      entry.due = cycle + random_range(latency_min, latency_max);
      reads.push_back(entry);
      if (int'(command[56:54]) == busiest_unit) begin
        int busy_now;
        busy_now = 0;
        busiest_registers[int'(command[53:52])] = 1;
        foreach (reads[index])
          if (int'(reads[index].miss[4:2]) == busiest_unit)
            busy_now++;
        if (busy_now > busiest_peak)
          busiest_peak = busy_now;
      end
    end
  endfunction

  // Writeback data goes to memory in command order, and the line keeps the
  // poison of its last writeback. A read that was sent after a writeback of
  // any line takes its data once all earlier writebacks have landed, so a read
  // after a same-line writeback returns the written data.
  // Data may follow its command from the next cycle on. Data that comes
  // earlier is a fault; it is kept and paired in order so that the checks
  // after it still mean something.
  function automatic void take_data(logic [511:0] data);
    if (waiting_data.size() == 0 || waiting_data[0].cycle == cycle) begin
      if (early_transfers == 0)
        report_error(waiting_data.size() == 0 ? "writeback data transferred on mem_wb before its writeback command on mem_cmd"
                                              : "writeback data transferred on mem_wb in the cycle of its command");
      early_transfers++;
      if (waiting_data.size() == 0) begin
        early_data.push_back(data);
        return;
      end
    end
    land_data(data);
  endfunction

  function automatic void land_data(data_t data);
    writeback_t writeback;
    writeback = waiting_data.pop_front();
    if (writeback.known && data != writeback.expected)
      for (int word = 0; word < 8; word++)
        if (data[64*word +: 64] != writeback.expected[64*word +: 64])
          report_error($sformatf("writeback of line %h carries %h in word %0d, the line holds %h", writeback.line,
                                 data[64*word +: 64], word, writeback.expected[64*word +: 64]));
    model.memory_store[writeback.line] = data;
    if (writeback.poison)
      model.memory_poison[writeback.line] = 1;
    else
      model.memory_poison.delete(writeback.line);
    writeback_transfers++;
    foreach (reads[index])
      if (!reads[index].ready && reads[index].writebacks_before == writeback_transfers) begin
        reads[index].ready = 1;
        reads[index].data = memory_line(reads[index].line);
        reads[index].poison = model.memory_poison.exists(reads[index].line);
      end
  endfunction

  always @(negedge core_clk) begin
    bit cmd_ready_now;
    bit wb_ready_now;
    bit fill_now;

    if (!core_rst_n || !checking) begin
      mem_cmd_ready <= 0;
      mem_wb_ready <= 0;
      mem_fill_valid <= 0;
      if (!core_rst_n)
        drop_queue();
    end else begin
      // Inputs of this cycle
      cmd_ready_now = random_percent(cmd_ready_percent);
      wb_ready_now = random_percent(wb_ready_percent);
      fill_now = fill_presented;
      if (!fill_now && reads.size() > 0 && reads[0].ready) begin
        if (hold_fills)
          fill_now = fills_released > 0 && cycle >= fill_at;
        else
          fill_now = cycle >= reads[0].due;
      end
      mem_cmd_ready <= cmd_ready_now;
      mem_wb_ready <= wb_ready_now;
      mem_fill_valid <= fill_now;
      if (fill_now) begin
        mem_fill_data <= reads[0].data;
        mem_fill_poison <= reads[0].poison;
      end

      // Outputs of this cycle, read a quarter period after the inputs change
      #(sample_delay);
      if (!core_rst_n)
        drop_queue();
      else
        sample(cmd_ready_now, wb_ready_now, fill_now);
    end
  end

  task automatic sample(input bit cmd_ready_now, input bit wb_ready_now, input bit fill_now);
    if ($isunknown(mem_cmd_valid) || $isunknown(mem_wb_valid) || $isunknown(mem_fill_ready))
      report_error("unknown value on mem_cmd_valid, mem_wb_valid or mem_fill_ready");
    if (command_waiting && (mem_cmd_valid !== 1'b1 || mem_cmd !== command_held))
      report_error($sformatf("mem_cmd dropped or changed before its transfer (held %h, now valid %b %h)",
                             command_held, mem_cmd_valid, mem_cmd));
    if (data_waiting && (mem_wb_valid !== 1'b1 || mem_wb_data !== data_held))
      report_error("mem_wb dropped or changed before its transfer");

    if (mem_cmd_valid === 1'b1 && cmd_ready_now)
      take_command(mem_cmd);
    if (mem_wb_valid === 1'b1 && wb_ready_now)
      take_data(mem_wb_data);

    command_waiting = mem_cmd_valid === 1'b1 && !cmd_ready_now;
    command_held = mem_cmd;
    data_waiting = mem_wb_valid === 1'b1 && !wb_ready_now;
    data_held = mem_wb_data;

    if (fill_now) begin
      fill_presented = 1;
      if (mem_fill_ready === 1'b1) begin
        void'(reads.pop_front());
        if (hold_fills)
          fills_released--;
        fill_presented = 0;
      end else if (slice_up)
        report_error("mem_fill_ready low while a fill waits and the slice is out of reset");
    end
  endtask

endmodule

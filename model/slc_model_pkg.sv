`timescale 1ns/1ps

// Reference model of the slice as seen from its ports

package slc_model_pkg;

  localparam int REQUEST_CREDITS = 12;
  localparam int RESPONSE_CREDITS = 8;
  localparam int WAYS = 8;
  localparam int SHADOW_DEPTH = 32;

  typedef bit [45:0] line_t;
  typedef bit [511:0] data_t;
  typedef bit [63:0] enables_t;

  // Hit expectation of a response
  localparam bit [1:0] EXPECT_MISS = 2'd0;
  localparam bit [1:0] EXPECT_HIT = 2'd1;
  localparam bit [1:0] EXPECT_ANY = 2'd2;

  // ECC state of a cached line
  localparam int ECC_CLEAN = 0;
  localparam int ECC_SINGLE = 1;
  localparam int ECC_DOUBLE = 2;
  localparam int ECC_UNSURE = 3;
  localparam int ECC_POISONED = 4;

  typedef struct {
    line_t line;
    bit write;
    bit [3:0] class_id;
    bit [15:0] id;
    bit [7:0] source;
    data_t expect_data;
    bit data_known;
    bit [1:0] expect_hit;
    bit flags_known;
    bit expect_error;
    bit expect_corrected;
    int line_order;
    longint sent_cycle;
  } request_t;

  // Run state
  longint cycle = 0;
  realtime sample_delay = 0.225;
  bit trace = 0;
  int error_count = 0;
  int slice_select = 0;

  // Reporting
  function automatic void report_error(string text);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE cycle %0d: %s", cycle, text);
  endfunction

  // The model's state and methods live in a class, whose methods the simulator
  // keeps out of line. The functions after it forward to the one instance.
  class slc_reference;

    longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

    // Sub-banks in each bank of the slice under test
    int sub_banks = 2;

    // Stores, and the lines that memory holds with poison
    data_t memory_store[line_t];
    data_t golden_store[line_t];
    bit memory_poison[line_t];

    // Outstanding requests, by id, with the per-line order
    request_t outstanding[int];
    int line_arrivals[line_t];
    int line_answers[line_t];

    // Presence since the last clear of the cache
    bit line_touched[line_t];
    int set_population[int];

    // Class history of every line and lines ever written
    int line_first_class[line_t];
    bit line_mixed_class[line_t];
    bit line_written[line_t];
    bit line_dirty[line_t];

    // ECC outcome per line, in the cache or in memory
    int ecc_state[line_t];
    data_t ecc_flip[line_t];

    // Reads whose outcome the run judges itself: flags alone, or flags, data
    // and hit, with the last answer of each such line
    bit open_flags[line_t];
    bit open_outcome[line_t];
    bit [31:0] last_header[line_t];
    data_t last_data[line_t];

    // Shadow monitor
    int shadow_stack[int];
    int shadow_hits[16][SHADOW_DEPTH];
    int shadow_access[16];
    bit shadow_tracking = 0;

    // Counters
    longint responses_checked = 0;
    longint read_responses = 0;

    // Random numbers (xorshift64*), so that every simulator draws the same stream
    function longint unsigned random64();
      random_state ^= random_state >> 12;
      random_state ^= random_state << 25;
      random_state ^= random_state >> 27;
      return random_state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int random_below(int limit);
      if (limit <= 1)
        return 0;
      return int'(random64() % longint'(limit));
    endfunction

    function int random_range(int low, int high);
      return low + random_below(high - low + 1);
    endfunction

    function bit random_percent(int percent);
      return random_below(100) < percent;
    endfunction

    function data_t random_data();
      data_t value;
      for (int word = 0; word < 8; word++)
        value[64*word +: 64] = random64();
      return value;
    endfunction

    function void seed_random(int seed);
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hD1B5_4A32_D192_ED03);
      if (random_state == 0)
        random_state = 1;
      void'(random64());
      void'(random64());
    endfunction

    // Address mapping
    // u = line[45:6], set = u[8:3], fold = u[2:0]^u[5:3]^u[8:6]^u[11:9],
    // bank = fold[2:1], sub-bank = fold[0]
    // The mesh hash takes line[5:0] ^ line[11:6] ^ line[17:12], or with
    // high_hash line[5:0] ^ line[17:12] ^ line[23:18], which leaves u[5:0]
    // out, so that two lines of one set and tag can differ in the fold alone.
    bit high_hash = 0;

    function bit [5:0] low_bits(bit [39:0] upper);
      if (high_hash)
        return 6'(slice_select) ^ upper[11:6] ^ upper[17:12];
      return 6'(slice_select) ^ upper[5:0] ^ upper[11:6];
    endfunction

    function line_t make_line(int bank, int subbank, int set, longint tag);
      bit [39:0] upper;
      bit [2:0] fold;
      upper = '0;
      upper[8:3] = 6'(set);
      upper[39:9] = 31'(tag);
      fold = {2'(bank), 1'(subbank)};
      upper[2:0] = fold ^ upper[5:3] ^ upper[8:6] ^ upper[11:9];
      return {upper, low_bits(upper)};
    endfunction

    function bit [2:0] fold_of(line_t line);
      bit [39:0] upper;
      upper = line[45:6];
      return upper[2:0] ^ upper[5:3] ^ upper[8:6] ^ upper[11:9];
    endfunction

    function int bank_of(line_t line);
      bit [2:0] fold;
      fold = fold_of(line);
      return int'(fold[2:1]);
    endfunction

    function int subbank_of(line_t line);
      bit [2:0] fold;
      fold = fold_of(line);
      return int'(fold[0]);
    endfunction

    function int set_of(line_t line);
      return int'(line[14:9]);
    endfunction

    // One number for every set of the slice: bank, sub-bank, set
    function int set_key(line_t line);
      return bank_of(line) * 128 + subbank_of(line) * 64 + set_of(line);
    endfunction

    // The sub-bank that holds a line. With one sub-bank, a bank keeps both
    // folds in the same sets.
    function int holder_of(line_t line);
      return sub_banks == 2 ? subbank_of(line) : 0;
    endfunction

    function int array_set(line_t line);
      return bank_of(line) * 128 + holder_of(line) * 64 + set_of(line);
    endfunction

    function bit belongs_here(line_t line);
      return line[5:0] == low_bits(line[45:6]);
    endfunction

    function bit is_sampled(line_t line);
      return line[11:9] == 3'd0;
    endfunction

    function int partial_tag(line_t line);
      bit [14:0] value;
      value = line[29:15] ^ line[44:30];
      return int'(value);
    endfunction

    // Memory contents before any writeback
    function longint unsigned mix64(longint unsigned value);
      value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
      return value ^ (value >> 31);
    endfunction

    function data_t initial_line(line_t line);
      data_t value;
      for (int word = 0; word < 8; word++)
        value[64*word +: 64] = mix64({15'd0, line, 3'(word)} + 64'h5851_F42D_4C95_7F2D);
      return value;
    endfunction

    function data_t memory_line(line_t line);
      if (memory_store.exists(line))
        return memory_store[line];
      return initial_line(line);
    endfunction

    function data_t golden_line(line_t line);
      if (golden_store.exists(line))
        return golden_store[line];
      return initial_line(line);
    endfunction

    function data_t merge_bytes(data_t old_data, data_t new_data, enables_t enables);
      data_t value;
      value = old_data;
      for (int index = 0; index < 64; index++)
        if (enables[index])
          value[8*index +: 8] = new_data[8*index +: 8];
      return value;
    endfunction

    function data_t byte_mask(enables_t enables);
      data_t mask;
      for (int index = 0; index < 64; index++)
        mask[8*index +: 8] = {8{enables[index]}};
      return mask;
    endfunction

    // A line that memory holds with poison comes back with it, as stored
    function void from_memory(line_t line);
      golden_store[line] = memory_line(line);
      ecc_state.delete(line);
      ecc_flip.delete(line);
      if (memory_poison.exists(line)) begin
        ecc_state[line] = ECC_POISONED;
        ecc_flip[line] = '0;
      end
    endfunction

    // Clears of the cache: core reset and BIST
    // Dirty lines are lost, so the golden store falls back to memory.
    function void clear_cache();
      golden_store.delete();
      ecc_state.delete();
      ecc_flip.delete();
      foreach (memory_store[line])
        from_memory(line);
      line_touched.delete();
      set_population.delete();
      line_dirty.delete();
    endfunction

    function void drop_outstanding();
      outstanding.delete();
      line_arrivals.delete();
      line_answers.delete();
    endfunction

    function int outstanding_on_line(line_t line);
      int arrivals;
      int answers;
      arrivals = line_arrivals.exists(line) ? line_arrivals[line] : 0;
      answers = line_answers.exists(line) ? line_answers[line] : 0;
      return arrivals - answers;
    endfunction

    function bit line_class_known(line_t line, output int class_id);
      class_id = 0;
      if (!line_first_class.exists(line) || line_mixed_class[line])
        return 0;
      class_id = line_first_class[line];
      return 1;
    endfunction

    // Shadow monitor
    function void shadow_clear();
      shadow_stack.delete();
      for (int class_id = 0; class_id < 16; class_id++) begin
        shadow_access[class_id] = 0;
        for (int position = 0; position < SHADOW_DEPTH; position++)
          shadow_hits[class_id][position] = 0;
      end
    endfunction

    function int shadow_entry(int key, int position);
      int index;
      index = key * SHADOW_DEPTH + position;
      if (shadow_stack.exists(index))
        return shadow_stack[index];
      return -1;
    endfunction

    // Returns the hit position, or -1 for a miss in the stack
    function int shadow_lookup(line_t line, int class_id);
      int key;
      int tag;
      int found;
      key = set_key(line);
      tag = partial_tag(line);
      found = -1;
      for (int position = 0; position < SHADOW_DEPTH; position++)
        if (found < 0 && shadow_entry(key, position) == tag)
          found = position;
      shadow_access[class_id]++;
      if (found >= 0 && shadow_hits[class_id][found] < 65535)
        shadow_hits[class_id][found]++;
      // Move up: every entry above the found one (or all, for a miss) shifts by one
      for (int position = (found >= 0 ? found : SHADOW_DEPTH - 1); position > 0; position--)
        shadow_stack[key * SHADOW_DEPTH + position] = shadow_entry(key, position - 1);
      shadow_stack[key * SHADOW_DEPTH] = tag;
      return found;
    endfunction

    // Policy formula
    function bit [15:0] policy_probabilities(int target, int held, bit [31:0] policy, bit enable);
      int error_value;
      int step;
      int insert;
      int promote;
      int gain;
      gain = int'(policy[18:16]);
      if (!enable)
        return policy[15:0];
      error_value = target - held;
      step = error_value >>> gain;
      insert = int'(policy[7:0]) + step;
      promote = int'(policy[15:8]) + step;
      if (insert < 0)
        insert = 0;
      if (insert > 255)
        insert = 255;
      if (promote < 0)
        promote = 0;
      if (promote > 255)
        promote = 255;
      return {8'(promote), 8'(insert)};
    endfunction

    // A request reaches the pins
    function request_t arrive(line_t line, bit write, bit [3:0] class_id, bit [15:0] id,
                              bit [7:0] source, data_t wdata, enables_t enables);
      request_t request;
      int key;
      int state;
      request.line = line;
      request.write = write;
      request.class_id = class_id;
      request.id = id;
      request.source = source;
      request.sent_cycle = cycle;
      request.flags_known = 1;
      request.data_known = 1;
      request.expect_error = 0;
      request.expect_corrected = 0;
      request.expect_data = '0;

      if (!belongs_here(line))
        report_error($sformatf("bench built line %h of another slice", line));

      // Hit expectation: a line untouched since the last clear must miss, and a
      // line with no request in flight in a set of at most eight lines must hit.
      key = array_set(line);
      if (!line_touched.exists(line)) begin
        request.expect_hit = EXPECT_MISS;
        line_touched[line] = 1;
        set_population[key] = (set_population.exists(key) ? set_population[key] : 0) + 1;
      end else if (set_population[key] <= WAYS && outstanding_on_line(line) == 0)
        request.expect_hit = EXPECT_HIT;
      else
        request.expect_hit = EXPECT_ANY;

      // Class history
      if (!line_first_class.exists(line)) begin
        line_first_class[line] = int'(class_id);
        line_mixed_class[line] = 0;
      end else if (line_first_class[line] != int'(class_id))
        line_mixed_class[line] = 1;

      state = ecc_state.exists(line) ? ecc_state[line] : ECC_CLEAN;
      if (write) begin
        golden_store[line] = merge_bytes(golden_line(line), wdata, enables);
        line_written[line] = 1;
        line_dirty[line] = 1;
        if (state != ECC_CLEAN) begin
          if (&enables) begin
            ecc_state[line] = ECC_CLEAN;
            ecc_flip[line] = '0;
          end else if (state == ECC_DOUBLE) begin
            // Bytes written are stored as given, the word stays uncorrectable.
            // A partial write that covers the whole bad word is not specified.
            ecc_flip[line] = ecc_flip[line] & ~byte_mask(enables);
            if (&enables[7:0])
              ecc_state[line] = ECC_UNSURE;
          end else if (state == ECC_POISONED)
            ecc_flip[line] = ecc_flip[line] & ~byte_mask(enables);
          else
            ecc_state[line] = ECC_UNSURE;
        end
      end else begin
        request.expect_data = golden_line(line);
        if (state == ECC_SINGLE)
          request.expect_corrected = 1;
        else if (state == ECC_DOUBLE || state == ECC_POISONED) begin
          request.expect_error = 1;
          request.expect_data = request.expect_data ^ ecc_flip[line];
        end else if (state == ECC_UNSURE)
          request.flags_known = 0;
        if (open_flags.exists(line) || open_outcome.exists(line))
          request.flags_known = 0;
        if (open_outcome.exists(line)) begin
          request.data_known = 0;
          request.expect_hit = EXPECT_ANY;
        end
      end

      if (shadow_tracking && is_sampled(line))
        void'(shadow_lookup(line, int'(class_id)));

      if (trace)
        $display("TRACE cycle %0d: request id %h line %h write %0d class %0d enables %h expect hit %0d",
                 cycle, id, line, write, class_id, enables, request.expect_hit);
      request.line_order = line_arrivals.exists(line) ? line_arrivals[line] : 0;
      line_arrivals[line] = request.line_order + 1;
      outstanding[int'(id)] = request;
      return request;
    endfunction

    // A response leaves the pins
    function bit answer(bit [31:0] header, data_t data, output request_t request);
      int id;
      int answered;
      bit [3:0] class_id;
      id = int'(header[15:0]);
      class_id = header[27:24];
      if (!outstanding.exists(id)) begin
        report_error($sformatf("response with id %h that has no request in flight (header %h)", id, header));
        return 0;
      end
      request = outstanding[id];
      outstanding.delete(id);
      if (trace)
        $display("TRACE cycle %0d: response id %h line %h header %h", cycle, id, request.line, header);
      if (open_flags.exists(request.line) || open_outcome.exists(request.line)) begin
        last_header[request.line] = header;
        last_data[request.line] = data;
      end
      answered = line_answers.exists(request.line) ? line_answers[request.line] : 0;
      line_answers[request.line] = answered + 1;
      responses_checked++;

      if (header[23:16] != request.source || class_id != request.class_id || header[28] != request.write)
        report_error($sformatf("id %h line %h: header %h carries source %h class %0d write %0d, request had %h %0d %0d",
                               id, request.line, header, header[23:16], class_id, header[28],
                               request.source, request.class_id, request.write));
      if (request.line_order != answered)
        report_error($sformatf("id %h line %h answered out of order: it was request %0d of the line, %0d answered before",
                               id, request.line, request.line_order, answered));
      if (request.expect_hit == EXPECT_MISS && header[29])
        report_error($sformatf("id %h line %h: hit set, but the line was not in the cache", id, request.line));
      if (request.expect_hit == EXPECT_HIT && !header[29])
        report_error($sformatf("id %h line %h: hit clear, but the line was in the cache", id, request.line));

      if (request.write) begin
        if (header[31:30] != 2'b00)
          report_error($sformatf("id %h line %h: write acknowledgement with error/corrected %b", id, request.line, header[31:30]));
        if (data != '0)
          report_error($sformatf("id %h line %h: write acknowledgement carries non-zero data", id, request.line));
      end else begin
        read_responses++;
        if (request.data_known && data != request.expect_data) begin
          for (int word = 0; word < 8; word++)
            if (data[64*word +: 64] != request.expect_data[64*word +: 64])
              report_error($sformatf("id %h line %h word %0d: read %h, expected %h", id, request.line, word,
                                     data[64*word +: 64], request.expect_data[64*word +: 64]));
        end
        if (request.flags_known && header[30] != request.expect_error)
          report_error($sformatf("id %h line %h: error flag %0d, expected %0d", id, request.line, header[30], request.expect_error));
        if (request.flags_known && header[31] != request.expect_corrected)
          report_error($sformatf("id %h line %h: corrected flag %0d, expected %0d", id, request.line, header[31], request.expect_corrected));
      end
      return 1;
    endfunction

    // Planted errors, told to the model once the planting request has completed
    function void plant_data_error(line_t line, bit double_error);
      ecc_state[line] = double_error ? ECC_DOUBLE : ECC_SINGLE;
      ecc_flip[line] = double_error ? data_t'(3) : '0;
    endfunction

    // A double tag error loses the line and, with it, any written data
    function void plant_tag_double(line_t line);
      from_memory(line);
      line_touched.delete(line);
      line_dirty.delete(line);
    endfunction

    // A line lost to a double tag error that its read has already fetched again
    function void lost_and_fetched(line_t line);
      from_memory(line);
      line_dirty.delete(line);
    endfunction

    // A writeback leaves the slice. An uncorrectable word must carry poison,
    // and only such a line may, which is known once no request of the line
    // is in flight. The line then keeps its error in memory.
    function void written_back(line_t line, bit poison);
      int state;
      state = ecc_state.exists(line) ? ecc_state[line] : ECC_CLEAN;
      if (outstanding_on_line(line) == 0) begin
        if (!poison && (state == ECC_DOUBLE || state == ECC_POISONED))
          report_error($sformatf("writeback of line %h, which holds an uncorrectable word, without poison", line));
        if (poison && (state == ECC_CLEAN || state == ECC_SINGLE))
          report_error($sformatf("writeback of line %h with poison, but no word of it is uncorrectable", line));
      end
      if (poison && (state == ECC_DOUBLE || state == ECC_UNSURE))
        ecc_state[line] = ECC_POISONED;
      else if (!poison && state == ECC_SINGLE)
        ecc_state[line] = ECC_UNSURE;
    endfunction

  endclass

  slc_reference model = new;

  function automatic longint unsigned random64();
    return model.random64();
  endfunction

  function automatic int random_below(int limit);
    return model.random_below(limit);
  endfunction

  function automatic int random_range(int low, int high);
    return model.random_range(low, high);
  endfunction

  function automatic bit random_percent(int percent);
    return model.random_percent(percent);
  endfunction

  function automatic data_t random_data();
    return model.random_data();
  endfunction

  function automatic void seed_random(int seed);
    model.seed_random(seed);
  endfunction

  function automatic bit [5:0] low_bits(bit [39:0] upper);
    return model.low_bits(upper);
  endfunction

  function automatic line_t make_line(int bank, int subbank, int set, longint tag);
    return model.make_line(bank, subbank, set, tag);
  endfunction

  function automatic bit [2:0] fold_of(line_t line);
    return model.fold_of(line);
  endfunction

  function automatic int bank_of(line_t line);
    return model.bank_of(line);
  endfunction

  function automatic int subbank_of(line_t line);
    return model.subbank_of(line);
  endfunction

  function automatic int set_of(line_t line);
    return model.set_of(line);
  endfunction

  function automatic int set_key(line_t line);
    return model.set_key(line);
  endfunction

  function automatic int holder_of(line_t line);
    return model.holder_of(line);
  endfunction

  function automatic int array_set(line_t line);
    return model.array_set(line);
  endfunction

  function automatic bit belongs_here(line_t line);
    return model.belongs_here(line);
  endfunction

  function automatic bit is_sampled(line_t line);
    return model.is_sampled(line);
  endfunction

  function automatic int partial_tag(line_t line);
    return model.partial_tag(line);
  endfunction

  function automatic longint unsigned mix64(longint unsigned value);
    return model.mix64(value);
  endfunction

  function automatic data_t initial_line(line_t line);
    return model.initial_line(line);
  endfunction

  function automatic data_t memory_line(line_t line);
    return model.memory_line(line);
  endfunction

  function automatic data_t golden_line(line_t line);
    return model.golden_line(line);
  endfunction

  function automatic data_t merge_bytes(data_t old_data, data_t new_data, enables_t enables);
    return model.merge_bytes(old_data, new_data, enables);
  endfunction

  function automatic data_t byte_mask(enables_t enables);
    return model.byte_mask(enables);
  endfunction

  function automatic void clear_cache();
    model.clear_cache();
  endfunction

  function automatic void drop_outstanding();
    model.drop_outstanding();
  endfunction

  function automatic int outstanding_on_line(line_t line);
    return model.outstanding_on_line(line);
  endfunction

  function automatic bit line_class_known(line_t line, output int class_id);
    return model.line_class_known(line, class_id);
  endfunction

  function automatic void shadow_clear();
    model.shadow_clear();
  endfunction

  function automatic int shadow_entry(int key, int position);
    return model.shadow_entry(key, position);
  endfunction

  function automatic int shadow_lookup(line_t line, int class_id);
    return model.shadow_lookup(line, class_id);
  endfunction

  function automatic bit [15:0] policy_probabilities(int target, int held, bit [31:0] policy, bit enable);
    return model.policy_probabilities(target, held, policy, enable);
  endfunction

  function automatic request_t arrive(line_t line, bit write, bit [3:0] class_id, bit [15:0] id,
                                      bit [7:0] source, data_t wdata, enables_t enables);
    return model.arrive(line, write, class_id, id, source, wdata, enables);
  endfunction

  function automatic bit answer(bit [31:0] header, data_t data, output request_t request);
    return model.answer(header, data, request);
  endfunction

  function automatic void plant_data_error(line_t line, bit double_error);
    model.plant_data_error(line, double_error);
  endfunction

  function automatic void plant_tag_double(line_t line);
    model.plant_tag_double(line);
  endfunction

  function automatic void lost_and_fetched(line_t line);
    model.lost_and_fetched(line);
  endfunction

endpackage

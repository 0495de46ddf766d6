`include "pce_defs.vh"

module pimento_pce_tb;

  localparam int WAYS = `PCE_WAYS;
  localparam int FAIL_BITS = 12 * WAYS + 4;
  localparam int FIFO_DEPTH = 8;
  localparam int REORDER_DEPTH = 32;
  localparam logic [127:0] NEVER = {4'hF, 124'b0};

  localparam logic [1:0] KIND_NO_MATCH = 2'd0;
  localparam logic [1:0] KIND_MATCH = 2'd1;
  localparam logic [1:0] KIND_ANSWER = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  localparam int OP_VALUE_LOW = 1;
  localparam int OP_VALUE_HIGH = 2;
  localparam int OP_MASK_LOW = 3;
  localparam int OP_MASK_HIGH = 4;
  localparam int OP_COMMIT = 5;
  localparam int OP_READ_RULE = 6;
  localparam int OP_DELETE = 7;
  localparam int OP_BUCKET_POSITIONS = 8;
  localparam int OP_BANK_POSITIONS = 9;
  localparam int OP_READ_REGISTER = 10;

  localparam int HIT_LATENCY = 5;
  localparam int MISS_LATENCY = 11;
  localparam int ERROR_LATENCY = 5;
  localparam int CREDIT_LATENCY = 2;
  localparam int PACKETS = 1000;
  localparam int BIST_LIMIT = 6000;
  // single-port macros take one operation per cycle
  localparam int MARCH_CYCLES = 10 * 256;

  // design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] key_valid = '0;
  logic [511:0] key_data = '0;
  logic [3:0] res_ready = '0;
  logic test_mode = 1'b0;
  logic test_scan_enable = 1'b0;
  logic test_bist_mode = 1'b0;
  logic test_bist_start = 1'b0;
  logic [3:0] test_scan_in = '0;
  wire [3:0] key_credit;
  wire [3:0] res_valid;
  wire [191:0] res_data;
  wire [3:0] test_scan_out;
  wire test_bist_done;
  wire [FAIL_BITS-1:0] test_bist_fail;

  pimento_pce dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .key_valid        (key_valid),
    .key_data         (key_data),
    .key_credit       (key_credit),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .test_mode        (test_mode),
    .test_scan_enable (test_scan_enable),
    .test_bist_mode   (test_bist_mode),
    .test_scan_in     (test_scan_in),
    .test_scan_out    (test_scan_out),
    .test_bist_start  (test_bist_start),
    .test_bist_done   (test_bist_done),
    .test_bist_fail   (test_bist_fail)
  );

  typedef struct packed {
    logic [127:0] key;
    logic from_file;
    logic [31:0] line;
  } offer_t;

  typedef struct packed {
    logic [127:0] key;
    logic [47:0] expect_a;
    logic [47:0] expect_b;
    logic has_b;
    logic b_new;
    logic decided;
    logic from_file;
    logic is_write;
    logic [31:0] line;
    logic [31:0] accept_cycle;
    logic [31:0] write_number;
  } expect_t;

  typedef struct packed {
    logic [1:0] bank;
    logic [7:0] bucket;
    logic [2:0] way;
    logic [127:0] value;
    logic [127:0] mask;
    logic [31:0] word;
  } rule_t;

  class Environment;

    // driven ports and sampled outputs
    logic rst_n = 1'b0;
    logic [3:0] key_valid = '0;
    logic [511:0] key_data = '0;
    logic [3:0] res_ready = '0;
    logic test_mode = 1'b0;
    logic test_bist_mode = 1'b0;
    logic test_bist_start = 1'b0;
    logic [3:0] seen_credit = '0;
    logic [3:0] seen_valid = '0;
    logic [191:0] seen_data = '0;
    logic seen_done = 1'b0;

    // run control
    int cycle = 0;
    int errors = 0;
    int watchdog_limit = 40000;
    string test_name = "";
    string break_name = "";
    string case_folder = "tests/cases";

    // parser and consumer
    offer_t offer_q[4][$];
    expect_t expect_q[4][$];
    logic [47:0] file_expect_q[4][$];
    int credits[4] = '{0, 0, 0, 0};
    int ready_percent[4] = '{100, 100, 100, 100};
    int offer_percent[4] = '{100, 100, 100, 100};
    int drop_request[4] = '{0, 0, 0, 0};
    int hold_edge[4] = '{0, 0, 0, 0};
    bit parser_in_reset = 1'b1;
    bit ignore_keys = 1'b0;
    bit reset_keys = 1'b0;
    bit skip_one_cycle = 1'b0;

    // requests applied at the falling edge
    bit rst_request = 1'b0;
    bit bist_mode_request = 1'b0;
    bit bist_start_request = 1'b0;
    bit bist_expected = 1'b0;
    bit scan_mode_request = 1'b0;
    bit scan_expected = 1'b0;

    // observations
    int fall_cycle = 0;
    int rise_cycle = -1;
    int accepted[4] = '{0, 0, 0, 0};
    int results_taken[4] = '{0, 0, 0, 0};
    int results_checked = 0;
    int file_results = 0;
    int credit_pulses[4] = '{0, 0, 0, 0};
    int idle_credit_cycles[4] = '{0, 0, 0, 0};
    bit credit_watch[4] = '{0, 0, 0, 0};
    int first_credit_cycle[4] = '{-1, -1, -1, -1};
    int credit_run[4] = '{0, 0, 0, 0};
    int first_send_cycle[4] = '{-1, -1, -1, -1};
    int first_result_cycle[4] = '{-1, -1, -1, -1};
    int last_take_cycle[4] = '{-1, -1, -1, -1};
    int credit_bursts_seen = 0;
    int last_latency[4] = '{-1, -1, -1, -1};
    int last_credit_latency[4] = '{-1, -1, -1, -1};
    int credit_probe_cycle[4] = '{-1, -1, -1, -1};
    int last_accept_cycle[4] = '{-1, -1, -1, -1};
    bit hold_armed[4] = '{0, 0, 0, 0};
    logic [47:0] hold_data[4];
    bit stray_reported[4] = '{0, 0, 0, 0};
    logic [3:0] previous_valid = '0;
    int bist_start_edge = -1;
    int bist_done_edge = -1;
    int credits_ignored = 0;
    int broken_once = 0;

    // rule table model
    logic [127:0] rule_value[4][256][WAYS];
    logic [127:0] rule_mask[4][256][WAYS];
    logic [31:0] rule_word[4][256][WAYS];
    logic [127:0] staged_value[4][WAYS];
    logic [127:0] staged_mask[4][WAYS];
    logic [6:0] bucket_position[4][8];
    logic [6:0] bank_position[2];
    int dropped[4];
    bit reserved[4][256][WAYS];
    rule_t live[$];
    int last_buckets[4][$];

    // one outstanding write, seen either way by lanes 1 to 3
    int writes_outstanding = 0;
    bit undo_valid = 1'b0;
    bit undo_positions = 1'b0;
    int undo_bank = 0;
    int undo_bucket = 0;
    int undo_way = 0;
    logic [127:0] undo_value;
    logic [127:0] undo_mask;
    logic [31:0] undo_word;
    logic [6:0] undo_bucket_position[4][8];
    logic [6:0] undo_bank_position[2];

    // per lane, the write whose new result a key of the lane was last given
    int write_count = 0;
    int new_seen[4] = '{-1, -1, -1, -1};
    logic [127:0] new_seen_key[4];
    int new_seen_edge[4];
    int sides_checked = 0;
    string sides[4] = '{"", "", "", ""};
    byte side_at[4][int];
    bit log_sends = 1'b0;
    int sent_edges[4][$];

    // +break=NAME spoils one expectation or stimulus of the bench, to show that its check can fail
    function bit breaking(string name);
      return break_name == name;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 40)
        $display("BENCH FAIL cycle %0d: %s", cycle, message);
    endfunction

    function logic [127:0] random128();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    // model

    function void model_reset();
      for (int b = 0; b < 4; b++) begin
        for (int u = 0; u < 256; u++) begin
          for (int w = 0; w < WAYS; w++) begin
            rule_value[b][u][w] = NEVER;
            rule_mask[b][u][w] = NEVER;
            rule_word[b][u][w] = '0;
            reserved[b][u][w] = 1'b0;
          end
        end
        for (int w = 0; w < WAYS; w++) begin
          staged_value[b][w] = NEVER;
          staged_mask[b][w] = NEVER;
        end
        for (int k = 0; k < 8; k++)
          bucket_position[b][k] = 7'(16 + k);
        dropped[b] = 0;
      end
      bank_position[0] = 7'd14;
      bank_position[1] = 7'd15;
      writes_outstanding = 0;
      undo_valid = 1'b0;
      new_seen = '{-1, -1, -1, -1};
      live.delete();
    endfunction

    function int bank_of(logic [127:0] key, bit old);
      logic [6:0] p0;
      logic [6:0] p1;
      p0 = (old && undo_positions) ? undo_bank_position[0] : bank_position[0];
      p1 = (old && undo_positions) ? undo_bank_position[1] : bank_position[1];
      return {30'd0, key[p1], key[p0]};
    endfunction

    function int bucket_of(logic [127:0] key, int bank, bit old);
      logic [7:0] bucket;
      for (int k = 0; k < 8; k++)
        bucket[k] = key[(old && undo_positions) ? undo_bucket_position[bank][k] : bucket_position[bank][k]];
      return {24'd0, bucket};
    endfunction

    function logic [47:0] lookup(logic [127:0] key, bit old, output bit ambiguous);
      int bank;
      int bucket;
      int match_count;
      logic [31:0] word;
      logic [127:0] value;
      logic [127:0] mask;
      logic [31:0] entry_word;
      bank = bank_of(key, old);
      bucket = bucket_of(key, bank, old);
      match_count = 0;
      word = '0;
      for (int w = 0; w < WAYS; w++) begin
        value = rule_value[bank][bucket][w];
        mask = rule_mask[bank][bucket][w];
        entry_word = rule_word[bank][bucket][w];
        if (old && undo_valid && !undo_positions && undo_bank == bank && undo_bucket == bucket && undo_way == w) begin
          value = undo_value;
          mask = undo_mask;
          entry_word = undo_word;
        end
        if (((key ^ value) & mask) == '0) begin
          match_count++;
          word = word | entry_word;
        end
      end
      ambiguous = match_count > 1;
      if (match_count == 0)
        return {KIND_NO_MATCH, key[13:0], 32'd0};
      return {KIND_MATCH, key[13:0], word};
    endfunction

    function void remember_entry(int bank, int bucket, int way);
      undo_valid = writes_outstanding == 0;
      undo_positions = 1'b0;
      undo_bank = bank;
      undo_bucket = bucket;
      undo_way = way;
      undo_value = rule_value[bank][bucket][way];
      undo_mask = rule_mask[bank][bucket][way];
      undo_word = rule_word[bank][bucket][way];
    endfunction

    function void remember_positions();
      undo_valid = writes_outstanding == 0;
      undo_positions = 1'b1;
      undo_bank_position = bank_position;
      undo_bucket_position = bucket_position;
    endfunction

    function logic [31:0] read_register_model(int address, output bit valid);
      logic [31:0] value;
      value = '0;
      valid = 1'b1;
      if (address < 8) begin
        for (int k = 0; k < 4; k++)
          value[7*k +: 7] = bucket_position[address / 2][4 * (address % 2) + k];
      end else if (address == 8) begin
        value[6:0] = bank_position[0];
        value[13:7] = bank_position[1];
      end else if (address >= 16 && address < 20) begin
        value[15:0] = dropped[address - 16][15:0];
      end else begin
        valid = 1'b0;
      end
      return value;
    endfunction

    // answer of a lane 0 configuration packet, applied to the model
    function logic [47:0] configure(logic [127:0] key, output bit changes);
      int op;
      int bank;
      int bucket;
      int way;
      int part;
      bit valid;
      logic [63:0] payload;
      logic [13:0] tag;
      logic [31:0] value;
      op = int'(key[123:120]);
      bank = int'(key[119:118]);
      bucket = int'(key[117:110]);
      way = int'(key[109:107]);
      payload = key[77:14];
      tag = key[13:0];
      changes = 1'b0;
      if (op >= OP_VALUE_LOW && op <= OP_DELETE && way >= WAYS)
        return {KIND_ERROR, tag, 32'd3};
      if (breaking("stage_other_way") && op >= OP_VALUE_LOW && op <= OP_MASK_HIGH && way != 0)
        void'(configure({key[127:110], 3'd0, key[106:0]}, changes));
      case (op)
        OP_VALUE_LOW: staged_value[bank][way][63:0] = payload;
        OP_VALUE_HIGH: staged_value[bank][way][127:64] = payload;
        OP_MASK_LOW: staged_mask[bank][way][63:0] = payload;
        OP_MASK_HIGH: staged_mask[bank][way][127:64] = payload;
        OP_COMMIT: begin
          remember_entry(bank, bucket, way);
          rule_value[bank][bucket][way] = staged_value[bank][way];
          rule_mask[bank][bucket][way] = staged_mask[bank][way];
          rule_word[bank][bucket][way] = payload[31:0];
          changes = 1'b1;
        end
        OP_READ_RULE: begin
          part = int'(payload[3:0]);
          if (part > 8)
            return {KIND_ERROR, tag, 32'd3};
          if (part < 4)
            value = rule_value[bank][bucket][way][32*part +: 32];
          else if (part < 8)
            value = rule_mask[bank][bucket][way][32*(part-4) +: 32];
          else
            value = rule_word[bank][bucket][way];
          return {KIND_ANSWER, tag, value};
        end
        OP_DELETE: begin
          remember_entry(bank, bucket, way);
          staged_value[bank][way] = NEVER;
          staged_mask[bank][way] = NEVER;
          rule_value[bank][bucket][way] = NEVER;
          rule_mask[bank][bucket][way] = NEVER;
          rule_word[bank][bucket][way] = '0;
          changes = 1'b1;
        end
        OP_BUCKET_POSITIONS: begin
          remember_positions();
          for (int k = 0; k < 8; k++)
            bucket_position[bank][k] = payload[7*k +: 7];
          changes = 1'b1;
        end
        OP_BANK_POSITIONS: begin
          remember_positions();
          bank_position[0] = payload[6:0];
          bank_position[1] = payload[13:7];
          changes = 1'b1;
        end
        OP_READ_REGISTER: begin
          value = read_register_model(int'(payload[7:0]), valid);
          if (!valid)
            return {KIND_ERROR, tag, 32'd3};
          return {KIND_ANSWER, tag, value};
        end
        default: return {KIND_ERROR, tag, 32'd2};
      endcase
      return {KIND_ANSWER, tag, 32'(op)};
    endfunction

    // a write accepted on lane 0 may be granted ahead of lookups that lanes 1 to 3 still have in flight
    function void widen_pending();
      logic [47:0] now;
      bit ambiguous;
      for (int lane = 1; lane < 4; lane++) begin
        for (int n = 0; n < expect_q[lane].size(); n++) begin
          if (expect_q[lane][n].key[127:124] != 4'hF && expect_q[lane][n].decided) begin
            if (!undo_valid || expect_q[lane][n].has_b) begin
              expect_q[lane][n].decided = 1'b0;
              if (!expect_q[lane][n].from_file)
                fail($sformatf("bench: lookup on lane %0d overlaps two writes, its result is not decided", lane));
            end else begin
              now = lookup(expect_q[lane][n].key, 1'b0, ambiguous);
              if (ambiguous)
                expect_q[lane][n].decided = 1'b0;
              if (now != expect_q[lane][n].expect_a) begin
                expect_q[lane][n].has_b = 1'b1;
                expect_q[lane][n].expect_b = now;
                expect_q[lane][n].b_new = 1'b1;
                expect_q[lane][n].write_number = 32'(write_count);
              end
            end
          end
        end
      end
    endfunction

    function void accept(int lane, offer_t offer);
      expect_t entry;
      bit ambiguous;
      bit changes;
      logic [47:0] old;
      entry = '0;
      entry.key = offer.key;
      entry.from_file = offer.from_file;
      entry.line = offer.line;
      entry.accept_cycle = 32'(cycle + 1);
      entry.decided = 1'b1;
      if (offer.key[127:124] == 4'hF) begin
        if (lane == 0) begin
          if (breaking("stale_remap") && offer.key[123:120] == 4'(OP_BANK_POSITIONS) && broken_once == 0) begin
            broken_once = 1;
            entry.expect_a = {KIND_ANSWER, offer.key[13:0], 32'd9};
          end else begin
            entry.expect_a = configure(offer.key, changes);
          end
          if (changes) begin
            entry.is_write = 1'b1;
            writes_outstanding++;
            write_count++;
            widen_pending();
          end
        end else begin
          entry.expect_a = {KIND_ERROR, offer.key[13:0], 32'd1};
        end
      end else begin
        accepted[lane]++;
        entry.expect_a = lookup(offer.key, 1'b0, ambiguous);
        if (ambiguous)
          entry.decided = 1'b0;
        if (lane != 0 && writes_outstanding > 0) begin
          if (undo_valid) begin
            old = lookup(offer.key, 1'b1, ambiguous);
            if (ambiguous)
              entry.decided = 1'b0;
            if (old != entry.expect_a) begin
              entry.has_b = 1'b1;
              entry.expect_b = old;
              entry.write_number = 32'(write_count);
            end
          end else begin
            entry.decided = 1'b0;
          end
        end
        if (breaking("expect_word") && broken_once == 0 && entry.expect_a[47:46] == KIND_MATCH && !entry.has_b) begin
          broken_once = 1;
          entry.expect_a[0] = ~entry.expect_a[0];
        end
        if (breaking("expect_kind") && broken_once == 0 && entry.expect_a[47:46] == KIND_NO_MATCH && !entry.has_b) begin
          broken_once = 1;
          entry.expect_a[47:46] = KIND_MATCH;
        end
        if (breaking("extra") && broken_once == 0 && lane == 3) begin
          broken_once = 1;
          return;
        end
      end
      if (!entry.decided && !entry.from_file)
        fail($sformatf("bench: key %h on lane %0d has no decided result", offer.key, lane));
      expect_q[lane].push_back(entry);
    endfunction

    function string describe(logic [47:0] result);
      return $sformatf("%012h (kind %0d tag %04h word %08h)", result, result[47:46], result[45:32], result[31:0]);
    endfunction

    // A lane may be given the new result of a write after the old one, never the old one after the
    // new one. A key accepted before the write holds the new result in expect_b, a later one the old.
    function void check_side(int lane, expect_t entry, logic [47:0] got);
      logic [47:0] new_side;
      logic [47:0] old_side;
      if (!entry.decided || !entry.has_b)
        return;
      new_side = (entry.b_new ^ breaking("write_order")) ? entry.expect_b : entry.expect_a;
      old_side = (entry.b_new ^ breaking("write_order")) ? entry.expect_a : entry.expect_b;
      sides_checked++;
      if (got === new_side) begin
        sides[lane] = {sides[lane], "N"};
        side_at[lane][int'(entry.accept_cycle)] = "N";
        if (new_seen[lane] != int'(entry.write_number)) begin
          new_seen[lane] = int'(entry.write_number);
          new_seen_key[lane] = entry.key;
          new_seen_edge[lane] = int'(entry.accept_cycle);
        end
      end else if (got === old_side) begin
        sides[lane] = {sides[lane], "O"};
        side_at[lane][int'(entry.accept_cycle)] = "O";
        if (new_seen[lane] == int'(entry.write_number))
          fail($sformatf("lane %0d: key %h accepted at edge %0d was given %s, the result before a rule write, after key %h accepted at edge %0d had been given the result after it",
                         lane, entry.key, entry.accept_cycle, describe(got), new_seen_key[lane], new_seen_edge[lane]));
      end
    endfunction

    function void take_result(int lane, logic [47:0] got);
      expect_t entry;
      logic [47:0] filed;
      if (breaking("order") && lane == 1 && results_taken[1] == 20 && expect_q[1].size() > 1) begin
        entry = expect_q[1][0];
        expect_q[1][0] = expect_q[1][1];
        expect_q[1][1] = entry;
      end
      results_taken[lane]++;
      last_take_cycle[lane] = cycle;
      if (expect_q[lane].size() == 0) begin
        fail($sformatf("lane %0d: result %s with no accepted key waiting for one", lane, describe(got)));
        return;
      end
      entry = expect_q[lane].pop_front();
      if (entry.is_write && writes_outstanding > 0) begin
        writes_outstanding--;
        if (writes_outstanding == 0)
          undo_valid = 1'b0;
      end
      if (entry.from_file) begin
        file_results++;
        if (file_expect_q[lane].size() == 0) begin
          fail($sformatf("case file line %0d: lane %0d result %s has no E line", entry.line, lane, describe(got)));
          return;
        end
        filed = file_expect_q[lane].pop_front();
        if (breaking("case_expect"))
          filed[0] = ~filed[0];
        if (got !== filed)
          fail($sformatf("case file line %0d: lane %0d key %h accepted at edge %0d expected %s got %s",
                         entry.line, lane, entry.key, entry.accept_cycle, describe(filed), describe(got)));
        check_side(lane, entry, got);
        if (breaking("case_model"))
          entry.expect_a[1] = ~entry.expect_a[1];
        if (entry.decided && filed != entry.expect_a && !(entry.has_b && filed == entry.expect_b))
          fail($sformatf("case file line %0d: the bench model gives %s for key %h, the file %s",
                         entry.line, describe(entry.expect_a), entry.key, describe(filed)));
      end else begin
        results_checked++;
        if (got !== entry.expect_a && !(entry.has_b && got === entry.expect_b))
          fail($sformatf("lane %0d: key %h accepted at edge %0d expected %s%s got %s",
                         lane, entry.key, entry.accept_cycle, describe(entry.expect_a),
                         entry.has_b ? {" or ", describe(entry.expect_b)} : "", describe(got)));
        check_side(lane, entry, got);
      end
    endfunction

    // port driver and monitor, run at every falling edge
    function void step(logic [3:0] sampled_credit, logic [3:0] sampled_valid, logic [191:0] sampled_data, logic sampled_done);
      int since_fall;
      bit settled;
      bit ready;
      logic [47:0] data;
      offer_t offer;
      seen_credit = sampled_credit;
      seen_valid = sampled_valid;
      seen_data = sampled_data;
      seen_done = sampled_done;
      since_fall = cycle - fall_cycle;

      // requested inputs
      if (rst_n != rst_request) begin
        rst_n = rst_request;
        if (!rst_n) begin
          fall_cycle = cycle;
          since_fall = 0;
        end else begin
          rise_cycle = cycle;
          for (int lane = 0; lane < 4; lane++) begin
            credit_watch[lane] = !(bist_expected || scan_expected) || breaking("bist_credit_watch");
            first_credit_cycle[lane] = -1;
            first_send_cycle[lane] = -1;
            first_result_cycle[lane] = -1;
            credit_run[lane] = 0;
          end
        end
      end
      if (test_bist_mode != bist_mode_request)
        test_bist_mode = bist_mode_request;
      if (test_mode != scan_mode_request)
        test_mode = scan_mode_request;
      if (test_bist_start != bist_start_request) begin
        test_bist_start = bist_start_request;
        if (test_bist_start)
          bist_start_edge = cycle + 1;
      end
      settled = since_fall >= (breaking("reset_quiet") ? 1 : 4);

      // reset and test mode quiet
      if (settled && !rst_n && (seen_credit != 0 || seen_valid != 0))
        fail($sformatf("reset edge %0d: key_credit %b res_valid %b, both must be low", since_fall, seen_credit, seen_valid));
      if (settled && bist_expected && (seen_credit != 0 || seen_valid != 0))
        fail($sformatf("BIST mode: key_credit %b res_valid %b, both must be low", seen_credit, seen_valid));
      if (settled && scan_expected && (seen_credit != 0 || seen_valid != 0))
        fail($sformatf("test_mode high: key_credit %b res_valid %b, both must be low", seen_credit, seen_valid));
      if (since_fall == 4) begin
        for (int lane = 0; lane < 4; lane++) begin
          expect_q[lane].delete();
          hold_armed[lane] = 1'b0;
        end
        writes_outstanding = 0;
        undo_valid = 1'b0;
      end

      // BIST done
      if (seen_done && bist_done_edge < 0 && bist_start_edge >= 0 && bist_expected && settled)
        bist_done_edge = cycle;

      // initial credits
      for (int lane = 0; lane < 4; lane++) begin
        if (credit_watch[lane] && rst_n) begin
          if (first_credit_cycle[lane] < 0) begin
            if (seen_credit[lane]) begin
              first_credit_cycle[lane] = cycle;
              credit_run[lane] = 1;
              if (breaking("first_credit") ? (cycle - rise_cycle != 7) : (cycle - rise_cycle < 8 || cycle - rise_cycle > 9))
                fail($sformatf("lane %0d: first key_credit pulse driven from edge %0d after reset, expected edge 8 or 9",
                               lane, cycle - rise_cycle));
            end else if (cycle - rise_cycle >= 9) begin
              fail($sformatf("lane %0d: no key_credit pulse by edge 9 after reset", lane));
              credit_watch[lane] = 1'b0;
            end
          end else if (credit_run[lane] < (breaking("credit_burst") ? 9 : FIFO_DEPTH)) begin
            if (seen_credit[lane]) begin
              credit_run[lane]++;
            end else begin
              fail($sformatf("lane %0d: initial credits stopped after %0d pulses, expected %0d in consecutive cycles",
                             lane, credit_run[lane], FIFO_DEPTH));
              credit_watch[lane] = 1'b0;
            end
          end
          if (credit_watch[lane] && credit_run[lane] == (breaking("credit_burst") ? 9 : FIFO_DEPTH)) begin
            credit_watch[lane] = 1'b0;
            credit_bursts_seen++;
          end
        end
      end

      // results
      for (int lane = 0; lane < 4; lane++) begin
        data = seen_data[48*lane +: 48];
        if (settled) begin
          if (!seen_valid[lane] && data !== (breaking("idle_data") ? 48'd1 : 48'd0))
            fail($sformatf("lane %0d: res_data %012h while res_valid is low", lane, data));
          if (hold_armed[lane] && (!seen_valid[lane] || data !== (breaking("hold") ? hold_data[lane] ^ 48'd1 : hold_data[lane])))
            fail($sformatf("lane %0d: result %s not taken but changed to valid %b data %012h",
                           lane, describe(hold_data[lane]), seen_valid[lane], data));
          if (seen_valid[lane] && expect_q[lane].size() == 0 && !stray_reported[lane]) begin
            fail($sformatf("lane %0d: res_valid with %s while no accepted key waits for a result", lane, describe(data)));
            stray_reported[lane] = 1'b1;
          end
        end
        if (seen_valid[lane] && !previous_valid[lane] && expect_q[lane].size() > 0)
          last_latency[lane] = cycle - int'(expect_q[lane][0].accept_cycle);
        if (seen_valid[lane] && !previous_valid[lane] && first_result_cycle[lane] < 0 && rst_n)
          first_result_cycle[lane] = cycle;
        ready = ($urandom % 100) < ready_percent[lane];
        if (seen_valid[lane] && ready && (settled || expect_q[lane].size() > 0))
          take_result(lane, data);
        hold_armed[lane] = seen_valid[lane] && !ready && settled && rst_n;
        hold_data[lane] = data;
        res_ready[lane] = ready;
      end
      previous_valid = seen_valid;

      // keys
      for (int lane = 0; lane < 4; lane++) begin
        key_valid[lane] = 1'b0;
        if (parser_in_reset) begin
          credits[lane] = 0;
        end else if (drop_request[lane] > 0 && credits[lane] == 0) begin
          key_valid[lane] = 1'b1;
          key_data[128*lane +: 128] = random_key();
          drop_request[lane]--;
          if (!(breaking("drop_count") && lane == 2 && broken_once == 0))
            dropped[lane] = dropped[lane] == 16'hFFFF ? 16'hFFFF : dropped[lane] + 1;
          else
            broken_once = 1;
          if (breaking("drop_result")) begin
            offer = '0;
            offer.key = key_data[128*lane +: 128];
            accept(lane, offer);
          end
        end else if (credits[lane] > 0 && offer_q[lane].size() > 0 && ($urandom % 100) < offer_percent[lane]
                     && cycle + 1 >= hold_edge[lane] && !(skip_one_cycle && first_send_cycle[lane] < 0)) begin
          offer = offer_q[lane].pop_front();
          key_valid[lane] = 1'b1;
          key_data[128*lane +: 128] = offer.key;
          credits[lane]--;
          accept(lane, offer);
          if (first_send_cycle[lane] < 0 && rise_cycle >= 0)
            first_send_cycle[lane] = cycle + 1;
          credit_probe_cycle[lane] = cycle + 1;
          last_accept_cycle[lane] = cycle + 1;
          if (log_sends)
            sent_edges[lane].push_back(cycle + 1);
        end else if (skip_one_cycle && credits[lane] > 0 && first_send_cycle[lane] < 0) begin
          skip_one_cycle = 1'b0;
        end
        // keys offered while rst_n is low, from the fourth edge after it fell, must be ignored
        if ((ignore_keys || (reset_keys && !rst_n && since_fall >= 4)) && ($urandom % 3) == 0) begin
          key_valid[lane] = 1'b1;
          key_data[128*lane +: 128] = random128();
        end
      end

      // credits
      for (int lane = 0; lane < 4; lane++) begin
        if (seen_credit[lane]) begin
          credit_pulses[lane]++;
          idle_credit_cycles[lane] = 0;
          if (credit_probe_cycle[lane] >= 0) begin
            last_credit_latency[lane] = cycle - credit_probe_cycle[lane];
            credit_probe_cycle[lane] = -1;
          end
        end else begin
          idle_credit_cycles[lane]++;
        end
        if (parser_in_reset) begin
          credits[lane] = 0;
        end else if (seen_credit[lane]) begin
          if (breaking("credit_idle") && lane == 1 && credit_pulses[1] == 12 && credits_ignored == 0)
            credits_ignored = 1;
          else if (breaking("deaf_parser") && lane == 3)
            credits_ignored++;
          else
            credits[lane] += breaking("credit_count") ? 2 : 1;
          if (credits[lane] > FIFO_DEPTH)
            fail($sformatf("lane %0d: parser holds %0d credits, more than the %0d FIFO entries", lane, credits[lane], FIFO_DEPTH));
        end
      end
    endfunction

    // stimulus helpers

    function logic [127:0] place(logic [127:0] bits, int bank, int bucket, logic fill);
      logic [127:0] placed;
      logic [7:0] index;
      logic [1:0] select;
      placed = bits;
      index = 8'(bucket);
      select = 2'(bank);
      placed[bank_position[0]] = fill ? 1'b1 : select[0];
      placed[bank_position[1]] = fill ? 1'b1 : select[1];
      for (int k = 0; k < 8; k++)
        placed[bucket_position[bank][k]] = fill ? 1'b1 : index[k];
      return placed;
    endfunction

    function rule_t make_rule(int bank, int bucket, int way, int id);
      rule_t rule;
      rule.bank = 2'(bank);
      rule.bucket = 8'(bucket);
      rule.way = 3'(way);
      rule.mask = ($urandom % 2) ? random128() : random128() & random128();
      rule.value = random128();
      rule.mask[13:0] = '0;
      rule.mask[27:24] = 4'hF;
      rule.value[27:24] = 4'(id);
      rule.mask = place(rule.mask, bank, bucket, 1'b1);
      rule.value = place(rule.value, bank, bucket, 1'b0);
      if (rule.mask[127:124] == 4'hF && rule.value[127:124] == 4'hF)
        rule.value[124] = 1'b0;
      rule.word = $urandom;
      return rule;
    endfunction

    function logic [127:0] key_for(rule_t rule);
      logic [127:0] key;
      do begin
        key = (random128() & ~rule.mask) | (rule.value & rule.mask);
      end while (key[127:124] == 4'hF);
      return key;
    endfunction

    // matches the rule but for one compared bit
    function logic [127:0] near_key(rule_t rule);
      logic [127:0] key;
      int position;
      key = key_for(rule);
      do begin
        position = $urandom % 124;
      end while (!rule.mask[position]);
      key[position] = ~key[position];
      return key;
    endfunction

    function logic [127:0] near_miss_key(int bank);
      logic [127:0] key;
      rule_t rule;
      bit ambiguous;
      for (int tries = 0; tries < 8; tries++) begin
        rule = live[$urandom % live.size()];
        key = near_key(rule);
        if (rule.bank == 2'(bank) && bank_of(key, 1'b0) == bank && lookup(key, 1'b0, ambiguous) == {KIND_NO_MATCH, key[13:0], 32'd0})
          return key;
      end
      return miss_key(bank);
    endfunction

    // traffic mix: matching keys, near misses and random keys
    function logic [127:0] mixed_key();
      int pick;
      pick = $urandom % 20;
      if (live.size() == 0 || pick >= 15)
        return random_key();
      if (pick >= 12)
        return near_key(live[$urandom % live.size()]);
      return key_for(live[$urandom % live.size()]);
    endfunction

    function logic [127:0] random_key();
      logic [127:0] key;
      key = random128();
      if (key[127:124] == 4'hF)
        key[127] = 1'b0;
      return key;
    endfunction

    function logic [127:0] miss_key(int bank);
      logic [127:0] key;
      bit ambiguous;
      do begin
        key = place(random_key(), bank, $urandom % 256, 1'b0);
      end while (lookup(key, 1'b0, ambiguous) != {KIND_NO_MATCH, key[13:0], 32'd0});
      return key;
    endfunction

    function logic [127:0] packet(int op, int bank, int bucket, int way, logic [63:0] payload);
      logic [127:0] key;
      key = '0;
      key[127:124] = 4'hF;
      key[123:120] = 4'(op);
      key[119:118] = 2'(bank);
      key[117:110] = 8'(bucket);
      key[109:107] = 3'(way);
      key[77:14] = payload;
      key[13:0] = 14'($urandom);
      return key;
    endfunction

    // compares its type, bank-select and bucket bits
    function rule_t typed_rule(int bank, int bucket, int way, logic [31:0] word);
      rule_t rule;
      rule = make_rule(bank, bucket, way, way);
      rule.mask[127:124] = 4'hF;
      if (rule.value[127:124] == 4'hF)
        rule.value[124] = 1'b0;
      rule.word = word;
      return rule;
    endfunction

    // the same location with one other compared value bit inverted, so no key matches both
    function rule_t flipped_rule(rule_t rule, logic [31:0] word);
      rule_t flipped;
      logic [127:0] fixed;
      int position;
      fixed = place('0, rule.bank, rule.bucket, 1'b1);
      fixed[127:124] = 4'hF;
      do begin
        position = 14 + $urandom % 110;
      end while (!rule.mask[position] || fixed[position]);
      flipped = rule;
      flipped.value[position] = ~rule.value[position];
      flipped.word = word;
      return flipped;
    endfunction

    function logic [127:0] empty_key(int bank);
      int bucket;
      bit empty;
      do begin
        bucket = $urandom % 256;
        empty = 1'b1;
        for (int way = 0; way < WAYS; way++)
          empty = empty && free_entry(bank, bucket, way);
      end while (!empty);
      return place(random_key(), bank, bucket, 1'b0);
    endfunction

    function bit free_entry(int bank, int bucket, int way);
      return !reserved[bank][bucket][way] && rule_mask[bank][bucket][way] == NEVER && rule_value[bank][bucket][way] == NEVER;
    endfunction

    function int free_bucket(int bank, int way);
      int bucket;
      do begin
        bucket = $urandom % 256;
      end while (!free_entry(bank, bucket, way));
      return bucket;
    endfunction

    function void send(int lane, logic [127:0] key);
      offer_t offer;
      offer = '0;
      offer.key = key;
      offer_q[lane].push_back(offer);
    endfunction

    function void stage_rule(rule_t rule);
      send(0, packet(OP_VALUE_LOW, rule.bank, rule.bucket, rule.way, rule.value[63:0]));
      send(0, packet(OP_VALUE_HIGH, rule.bank, rule.bucket, rule.way, rule.value[127:64]));
      send(0, packet(OP_MASK_LOW, rule.bank, rule.bucket, rule.way, rule.mask[63:0]));
      send(0, packet(OP_MASK_HIGH, rule.bank, rule.bucket, rule.way, rule.mask[127:64]));
    endfunction

    function void write_rule(rule_t rule);
      reserved[rule.bank][rule.bucket][rule.way] = 1'b1;
      stage_rule(rule);
      send(0, packet(OP_COMMIT, rule.bank, rule.bucket, rule.way, {32'd0, rule.word}));
    endfunction

    function void read_rule(int bank, int bucket, int way);
      for (int part = 0; part <= 8; part++)
        send(0, packet(OP_READ_RULE, bank, bucket, way, 64'(part)));
    endfunction

    function void read_register(int address);
      send(0, packet(OP_READ_REGISTER, 0, 0, 0, 64'(address)));
    endfunction

    // several rules in one way of a bank share their staged mask and upper value half
    function void load_way(int bank, int way, int count, bit same_buckets = 1'b0);
      rule_t base;
      rule_t rule;
      logic [127:0] lower;
      if (bank_position[0] > 63 || bank_position[1] > 63)
        fail("bench: shared staging needs the bank positions in the lower value half");
      for (int k = 0; k < 8; k++)
        if (bucket_position[bank][k] > 63)
          fail("bench: shared staging needs the bucket positions in the lower value half");
      base = make_rule(bank, 0, way, way);
      send(0, packet(OP_VALUE_HIGH, bank, 0, way, base.value[127:64]));
      send(0, packet(OP_MASK_LOW, bank, 0, way, base.mask[63:0]));
      send(0, packet(OP_MASK_HIGH, bank, 0, way, base.mask[127:64]));
      if (!same_buckets)
        last_buckets[bank].delete();
      for (int n = 0; n < count; n++) begin
        rule = base;
        if (same_buckets && n < last_buckets[bank].size() && free_entry(bank, last_buckets[bank][n], way)) begin
          rule.bucket = 8'(last_buckets[bank][n]);
        end else begin
          rule.bucket = 8'(free_bucket(bank, way));
          last_buckets[bank].push_back(rule.bucket);
        end
        reserved[bank][rule.bucket][way] = 1'b1;
        lower = random128();
        lower[27:24] = 4'(way);
        lower = place(lower, bank, rule.bucket, 1'b0);
        rule.value[63:0] = lower[63:0];
        rule.word = $urandom;
        send(0, packet(OP_VALUE_LOW, bank, rule.bucket, way, rule.value[63:0]));
        send(0, packet(OP_COMMIT, bank, rule.bucket, way, {32'd0, rule.word}));
        live.push_back(rule);
      end
    endfunction

    function bit busy();
      for (int lane = 0; lane < 4; lane++)
        if (offer_q[lane].size() > 0 || expect_q[lane].size() > 0)
          return 1'b1;
      return 1'b0;
    endfunction

    function void stop_offers();
      for (int lane = 0; lane < 4; lane++)
        offer_q[lane].delete();
    endfunction

    function void check_credit_bursts(string label, int expected);
      if (credit_bursts_seen != expected)
        fail($sformatf("%s: %0d lanes gave their initial credits as stated, expected %0d", label, credit_bursts_seen, expected));
    endfunction

    function bit hex_text(string text, int digits);
      byte character;
      if (text.len() != digits)
        return 1'b0;
      for (int n = 0; n < text.len(); n++) begin
        character = text.getc(n);
        if (!((character >= "0" && character <= "9") || (character >= "a" && character <= "f") || (character >= "A" && character <= "F")))
          return 1'b0;
      end
      return 1'b1;
    endfunction

  endclass

  Environment env = new;
  real period_ns = 1.0;
  int first_access_offset = -1;

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    env.cycle++;
  end

  // inputs change at the falling edge, so none races a rising edge of clk or of a gated clock
  always @(negedge clk) begin
    env.step(key_credit, res_valid, res_data, test_bist_done);
    rst_n = env.rst_n;
    key_valid = env.key_valid;
    key_data = env.key_data;
    res_ready = env.res_ready;
    test_mode = env.test_mode;
    test_bist_mode = env.test_bist_mode;
    test_bist_start = env.test_bist_start;
  end

  always @(posedge clk) begin
    if (env.cycle > env.watchdog_limit) begin
      env.fail($sformatf("watchdog: run %s still going after %0d cycles", env.test_name, env.watchdog_limit));
      finish_run();
    end
  end

  task automatic finish_run();
    $display("summary: %0d results checked, %0d from case files, lookups accepted %0d %0d %0d %0d",
             env.results_checked, env.file_results, env.accepted[0], env.accepted[1], env.accepted[2], env.accepted[3]);
    $display("order: %0d results of keys that overlap a rule write were checked against each lane's earlier results", env.sides_checked);
    if (env.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in run %s", env.errors, env.test_name);
    $finish(0);
  endtask

  task automatic tick(int count = 1);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain(string label, int limit = 4000);
    int waited;
    waited = 0;
    while (env.busy() && waited < limit) begin
      tick();
      waited++;
    end
    if (env.busy()) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (env.expect_q[lane].size() > 0)
          env.fail($sformatf("%s: lane %0d still owes %0d results after %0d cycles, oldest key %h accepted at edge %0d",
                         label, lane, env.expect_q[lane].size(), limit, env.expect_q[lane][0].key, env.expect_q[lane][0].accept_cycle));
        if (env.offer_q[lane].size() > 0)
          env.fail($sformatf("%s: lane %0d could not send %0d keys in %0d cycles (credits %0d)",
                         label, lane, env.offer_q[lane].size(), limit, env.credits[lane]));
        env.offer_q[lane].delete();
        env.expect_q[lane].delete();
      end
    end
  endtask

  // bank-select and bucket positions back to their reset values, read back
  task automatic default_positions();
    logic [63:0] payload = '0;
    env.send(0, env.packet(OP_BANK_POSITIONS, 0, 0, 0, {50'd0, 7'd15, 7'd14}));
    for (int k = 0; k < 8; k++)
      payload[7*k +: 7] = 7'(16 + k);
    for (int bank = 0; bank < 4; bank++)
      env.send(0, env.packet(OP_BUCKET_POSITIONS, bank, 0, 0, payload));
    for (int address = 0; address <= 8; address++)
      env.read_register(address);
  endtask

  task automatic settle(string label);
    drain(label);
    tick(16);
    for (int lane = 0; lane < 4; lane++) begin
      if (env.credits[lane] != FIFO_DEPTH)
        env.fail($sformatf("%s: lane %0d parser holds %0d credits at rest, expected %0d", label, lane, env.credits[lane], FIFO_DEPTH));
    end
    $display("%s: settled at cycle %0d, %0d results checked, %0d errors so far", label, env.cycle, env.results_checked, env.errors);
  endtask

  task automatic first_reset();
    env.rst_request = 1'b0;
    env.parser_in_reset = 1'b1;
    env.model_reset();
    tick(20);
    env.rst_request = 1'b1;
    env.parser_in_reset = 1'b0;
    tick(1);
  endtask

  // parser_shift below zero releases the parser ahead of rst_n, above zero after it
  task automatic reset_dut(int parser_shift, int low_cycles = 20);
    env.rst_request = 1'b0;
    env.parser_in_reset = 1'b1;
    env.stop_offers();
    env.model_reset();
    tick(low_cycles);
    if (parser_shift < 0) begin
      env.parser_in_reset = 1'b0;
      tick(-parser_shift);
      env.rst_request = 1'b1;
    end else begin
      env.rst_request = 1'b1;
      tick(parser_shift);
      env.parser_in_reset = 1'b0;
    end
    tick(1);
  endtask

  task automatic window(int start_accepted[4], output int counted[4]);
    for (int lane = 0; lane < 4; lane++)
      counted[lane] = env.accepted[lane] - start_accepted[lane];
  endtask

  // lookups accepted per 1000 cycles on the given lanes
  task automatic measure(int warm, int length, bit [3:0] lanes, output int rate, output int per_lane[4]);
    int start[4];
    int total;
    tick(warm);
    start = env.accepted;
    tick(length);
    window(start, per_lane);
    total = 0;
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane])
        total += per_lane[lane];
    rate = total * 1000 / length;
  endtask

  task automatic wait_stall(string label);
    int waited;
    bit stalled;
    waited = 0;
    do begin
      tick();
      waited++;
      stalled = 1'b1;
      for (int lane = 0; lane < 4; lane++)
        if (env.idle_credit_cycles[lane] < 64 || env.credits[lane] != 0)
          stalled = 1'b0;
    end while (!stalled && waited < 3000);
    if (!stalled)
      env.fail($sformatf("%s: lanes still returning credits after %0d cycles with res_ready low", label, waited));
  endtask

  task automatic file_sync(string name, int line);
    int waited;
    waited = 0;
    while (env.busy() && waited < 5000) begin
      tick();
      waited++;
    end
    if (env.busy())
      drain($sformatf("case file %s line %0d", name, line), 1);
    for (int lane = 0; lane < 4; lane++) begin
      if (env.file_expect_q[lane].size() > 0)
        env.fail($sformatf("case file %s line %0d: lane %0d has %0d E lines with no result", name, line, lane, env.file_expect_q[lane].size()));
      env.file_expect_q[lane].delete();
    end
  endtask

  task automatic run_case_file(string name);
    string path;
    string text;
    string command;
    string hex;
    string extra;
    int handle;
    int line;
    int fields;
    int lane;
    int keys;
    int cut;
    logic [127:0] key;
    logic [47:0] result;
    offer_t offer;
    path = {env.case_folder, "/", name};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      env.fail($sformatf("case file %s cannot be read", path));
      return;
    end
    line = 0;
    keys = 0;
    while ($fgets(text, handle) > 0) begin
      line++;
      cut = -1;
      for (int n = 0; n < text.len() && cut < 0; n++)
        if (text.getc(n) == "#")
          cut = n;
      if (cut >= 0)
        text = cut == 0 ? "" : text.substr(0, cut - 1);
      command = "";
      extra = "";
      hex = "";
      lane = -1;
      void'($sscanf(text, "%s %s", command, extra));
      if (command == "")
        continue;
      fields = $sscanf(text, "%s %d %s", command, lane, hex);
      if (command == "K" && fields == 3 && lane >= 0 && lane < 4 && env.hex_text(hex, 32)) begin
        void'($sscanf(hex, "%h", key));
        offer = '0;
        offer.key = key;
        offer.from_file = 1'b1;
        offer.line = 32'(line);
        env.offer_q[lane].push_back(offer);
        keys++;
      end else if (command == "E" && fields == 3 && lane >= 0 && lane < 4 && env.hex_text(hex, 12)) begin
        void'($sscanf(hex, "%h", result));
        env.file_expect_q[lane].push_back(result);
      end else if (command == "S" && extra == "") begin
        file_sync(name, line);
      end else begin
        env.fail($sformatf("case file %s line %0d not understood: %s", path, line, text));
      end
    end
    $fclose(handle);
    file_sync(name, line);
    if (keys == 0)
      env.fail($sformatf("case file %s holds no keys", path));
    $display("case file %s: %0d lines, %0d keys, %0d results compared", path, line, keys, env.file_results);
  endtask

  // runs

  task automatic run_smoke();
    rule_t rules[3];
    rule_t rule;
    int lane;
    first_reset();
    for (int address = 0; address <= 8; address++)
      env.read_register(address);
    drain("default positions");
    rules[0] = env.make_rule(0, 8'h05, 0, 0);
    rules[1] = env.make_rule(1, 8'h80, 1, 1);
    rules[2] = env.make_rule(3, 8'hFF, WAYS - 1, 2);
    for (int n = 0; n < 3; n++) begin
      env.write_rule(rules[n]);
      env.live.push_back(rules[n]);
    end
    drain("rule writes");
    lane = 3;
    for (int n = 0; n < 3; n++) begin
      env.send(lane, env.key_for(rules[n]));
      drain("miss");
      lane = (lane + 1) % 4;
      env.send(lane, env.key_for(rules[n]));
      drain("hit");
      lane = (lane + 1) % 4;
      env.send(lane, env.miss_key(rules[n].bank));
      drain("no match");
    end
    if (env.breaking("staging_guard")) begin
      env.bucket_position[1][0] = 7'd100;
      env.load_way(1, 0, 1);
    end
    if (env.breaking("lost"))
      env.expect_q[2].push_back(env.expect_q[2].size() > 0 ? env.expect_q[2][0] : '0);
    drain("directed keys", 200);
    for (int n = 0; n < 400; n++)
      env.send(n % 4, env.mixed_key());
    settle("smoke lookups");
    env.check_credit_bursts("smoke", 4);
    reset_dut(0);
    run_case_file("smoke.txt");
    settle("smoke case file");
  endtask

  task automatic run_workload();
    int rate;
    int per_lane[4];
    first_reset();
    for (int bank = 0; bank < 4; bank++)
      for (int way = 0; way < WAYS; way++)
        env.load_way(bank, way, 16 / WAYS, way > 0);
    drain("workload rules", 8000);
    $display("workload: %0d rules loaded by cycle %0d", env.live.size(), env.cycle);
    for (int lane = 0; lane < 4; lane++) begin
      for (int n = 0; n < 2600; n++)
        env.send(lane, env.mixed_key());
    end
    measure(300, 2000, 4'b1111, rate, per_lane);
    env.stop_offers();
    $display("workload: lanes accepted %0d %0d %0d %0d lookups in 2000 cycles", per_lane[0], per_lane[1], per_lane[2], per_lane[3]);
    $display("FIGURE lookups_per_kcycle %0d", rate);
    settle("workload");
  endtask

  task automatic run_peak();
    int span;
    int rate;
    int per_lane[4];
    rule_t rules[4];
    first_reset();
    for (int bank = 0; bank < 4; bank++) begin
      rules[bank] = env.make_rule(bank, $urandom % 256, $urandom % WAYS, bank);
      env.write_rule(rules[bank]);
    end
    drain("peak rules");
    for (int lane = 0; lane < 4; lane++)
      for (int n = 0; n < 1400; n++)
        env.send(lane, env.key_for(rules[$urandom % 4]));
    measure(100, 1000, 4'b1111, rate, per_lane);
    env.stop_offers();
    $display("peak: lanes accepted %0d %0d %0d %0d lookups in 1000 cycles", per_lane[0], per_lane[1], per_lane[2], per_lane[3]);
    $display("FIGURE peak_lookups_per_kcycle %0d", rate);
    if (rate < (env.breaking("peak_rate") ? 4001 : 4000))
      env.fail($sformatf("peak: %0d lookups per 1000 cycles with every key hitting, four lanes must sustain 4000", rate));
    settle("peak");

    // configuration packets on lanes 1 to 3 are answered like hits, one a cycle, so a lane's last
    // answer is taken five cycles after the last packet's edge, allowed five more
    for (int lane = 1; lane < 4; lane++) begin
      env.first_send_cycle[lane] = -1;
      for (int n = 0; n < PACKETS; n++)
        env.send(lane, env.packet($urandom % 16, $urandom % 4, $urandom % 256, $urandom % 8, 64'(env.random128())));
    end
    drain("packets on lanes 1 to 3", 4 * PACKETS);
    for (int lane = 1; lane < 4; lane++) begin
      span = env.last_take_cycle[lane] - env.first_send_cycle[lane];
      $display("peak: lane %0d answered %0d configuration packets in %0d cycles", lane, PACKETS, span);
      if (span > PACKETS + ERROR_LATENCY + 5)
        env.fail($sformatf("peak: lane %0d answered %0d configuration packets in %0d cycles from the first one's edge, one a cycle allows %0d",
                           lane, PACKETS, span, PACKETS + ERROR_LATENCY + 5));
    end
    settle("peak packets");
  endtask

  task automatic run_bank();
    bit [3:0] sets[4];
    int rate;
    int least;
    int per_lane[4];
    int lanes;
    int fair;
    int bucket;
    int worst;
    int waited;
    rule_t rule;
    first_reset();
    for (int n = 0; n < 4; n++) begin
      bucket = env.free_bucket(0, 0);
      for (int way = 0; way < WAYS; way++) begin
        rule = env.make_rule(0, bucket, way, way);
        env.write_rule(rule);
        env.live.push_back(rule);
      end
    end
    drain("bank rules");
    sets[0] = 4'b0011;
    sets[1] = 4'b1110;
    sets[2] = 4'b1111;
    sets[3] = 4'b0100;
    least = 1 << 30;
    for (int n = 0; n < 4; n++) begin
      lanes = $countones(sets[n]);
      for (int lane = 0; lane < 4; lane++)
        if (sets[n][lane])
          for (int k = 0; k < 560 / lanes + 60; k++)
            env.send(lane, ($urandom % 2) ? env.near_miss_key(0) : env.miss_key(0));
      measure(80, 400, sets[n], rate, per_lane);
      env.stop_offers();
      $display("bank: lanes %b missing into bank 0: %0d lookups per 1000 cycles (%0d %0d %0d %0d)",
               sets[n], rate, per_lane[0], per_lane[1], per_lane[2], per_lane[3]);
      if (rate < (env.breaking("bank_rate") ? 1001 : 1000))
        env.fail($sformatf("bank: lanes %b into one bank gave %0d lookups per 1000 cycles, a bank completes one per cycle", sets[n], rate));
      fair = 400 / 4 - 2;
      for (int lane = 0; lane < 4; lane++)
        if (sets[n][lane] && per_lane[lane] < (env.breaking("fairness") ? 400 : fair))
          env.fail($sformatf("bank: lane %0d got %0d of 400 cycles' grants with lanes %b, a lane waits for at most three grants",
                         lane, per_lane[lane], sets[n]));
      if (rate < least)
        least = rate;
      drain("bank phase");
    end
    $display("FIGURE bank_lookups_per_kcycle %0d", least);

    // lone misses on lane 0 beside three lanes that keep bank 0 busy. With nothing of its own
    // ahead, a miss that waits for at most three grants returns within three cycles of the lone
    // miss latency.
    for (int lane = 1; lane < 4; lane++)
      for (int k = 0; k < 400; k++)
        env.send(lane, env.miss_key(0));
    tick(60);
    worst = 0;
    for (int n = 0; n < 48; n++) begin
      tick($urandom % 4);
      env.last_latency[0] = -1;
      env.send(0, env.miss_key(0));
      waited = 0;
      while ((env.offer_q[0].size() > 0 || env.expect_q[0].size() > 0) && waited < 200) begin
        tick();
        waited++;
      end
      if (env.last_latency[0] > worst)
        worst = env.last_latency[0];
      if (env.last_latency[0] < MISS_LATENCY || env.last_latency[0] > MISS_LATENCY + (env.breaking("wait_bound") ? 2 : 3))
        env.fail($sformatf("bank: a lone miss on lane 0 beside lanes 1 to 3 took %0d cycles, a lane waits for at most three grants (%0d cycles)",
                           env.last_latency[0], MISS_LATENCY + 3));
    end
    env.stop_offers();
    drain("lone misses");
    $display("bank: lone misses on lane 0 beside three busy lanes took at most %0d cycles", worst);
    for (int lane = 0; lane < 4; lane++) begin
      for (int n = 0; n < 150; n++) begin
        rule = env.live[$urandom % env.live.size()];
        env.send(lane, ($urandom % 2) ? env.key_for(rule) : env.near_miss_key(0));
      end
    end
    settle("bank");
  endtask

  task automatic exercise_rule(rule_t rule);
    env.write_rule(rule);
    env.read_rule(rule.bank, rule.bucket, rule.way);
  endtask

  task automatic run_config();
    rule_t rule;
    rule_t other;
    rule_t changed;
    rule_t sweep[WAYS > 4 ? WAYS : 4];
    logic [127:0] key;
    int bit_index;
    int way;
    int bucket;
    int positions[8];
    int bad_addresses[8];
    bit changes;
    logic [63:0] payload;
    logic [127:0] used;
    logic [127:0] taken;
    first_reset();

    // reset values
    for (int address = 0; address <= 8; address++)
      env.read_register(address);
    for (int address = 16; address < 20; address++)
      env.read_register(address);
    env.read_rule(2, 8'h40, 1);
    env.send(0, env.packet(OP_COMMIT, 0, 8'h10, 0, 64'h0000_0000_1357_9BDF));
    env.read_rule(0, 8'h10, 0);
    drain("reset values");
    $display("config: reset values of registers and rules checked");

    // every value and mask bit both ways
    rule.bank = 2'd1;
    rule.bucket = 8'h21;
    rule.way = 3'(WAYS - 1);
    rule.value = env.random128();
    rule.mask = env.random128();
    rule.word = $urandom;
    exercise_rule(rule);
    rule.value = ~rule.value;
    rule.mask = ~rule.mask;
    rule.word = ~rule.word;
    exercise_rule(rule);
    env.send(0, env.packet(OP_DELETE, rule.bank, rule.bucket, rule.way, 64'd0));
    drain("bit patterns");
    for (int bank = 0; bank < 4; bank++) begin
      for (way = 0; way < WAYS; way++) begin
        rule.bank = 2'(bank);
        rule.bucket = 8'($urandom);
        rule.way = 3'(way);
        rule.value = env.random128();
        rule.mask = env.random128();
        rule.word = $urandom;
        exercise_rule(rule);
        env.send(0, env.packet(OP_DELETE, bank, rule.bucket, way, 64'd0));
        env.send(0, env.packet(OP_READ_RULE, bank, rule.bucket, way, 64'd3));
        env.send(0, env.packet(OP_READ_RULE, bank, rule.bucket, way, 64'd7));
        env.send(0, env.packet(OP_READ_RULE, bank, rule.bucket, way, 64'd8));
      end
    end
    drain("every way", 8000);
    $display("config: rules written and read back in every way of every bank");

    // staged halves stay, a delete clears them
    rule = env.make_rule(2, 8'h50, 1, 1);
    env.write_rule(rule);
    env.send(0, env.packet(OP_COMMIT, 2, 8'h51, 1, 64'h0000_0000_2468_ACE0));
    env.read_rule(2, 8'h51, 1);
    env.send(0, env.packet(OP_DELETE, 2, 8'h50, 1, 64'd0));
    env.send(0, env.packet(OP_COMMIT, 2, 8'h52, 1, 64'h0000_0000_1111_2222));
    env.read_rule(2, 8'h52, 1);
    env.send(0, env.packet(OP_DELETE, 2, 8'h51, 1, 64'd0));
    env.send(0, env.packet(OP_DELETE, 2, 8'h52, 1, 64'd0));
    drain("staging");
    $display("config: staging kept until overwritten, cleared by delete");

    // every way stages before any commits, in both orders
    for (int pass = 0; pass < 4; pass++) begin
      for (int n = 0; n < WAYS; n++) begin
        way = pass % 2 == 0 ? n : WAYS - 1 - n;
        sweep[way] = env.make_rule(pass, 8'h60 + way, way, way);
        env.stage_rule(sweep[way]);
      end
      for (way = 0; way < WAYS; way++) begin
        env.send(0, env.packet(OP_COMMIT, pass, 8'h60 + way, way, {32'd0, sweep[way].word}));
        env.read_rule(pass, 8'h60 + way, way);
      end
      for (way = 0; way < WAYS; way++)
        env.send(0, env.packet(OP_DELETE, pass, 8'h60 + way, way, 64'd0));
    end
    drain("staging of every way", 4000);
    $display("config: each way committed its own staged halves after the other ways staged theirs");

    // a new rule is seen by keys accepted after the answer
    rule = env.make_rule(1, 8'h33, 2 % WAYS, 2);
    env.write_rule(rule);
    drain("rule A");
    for (int lane = 0; lane < 4; lane++)
      for (int n = 0; n < 12; n++)
        env.send(lane, env.key_for(rule));
    drain("rule A cached");
    for (int lane = 1; lane < 4; lane++) begin
      env.offer_percent[lane] = 40;
      for (int n = 0; n < 160; n++)
        env.send(lane, env.key_for(rule));
    end
    changed = rule;
    do begin
      bit_index = 28 + ($urandom % 96);
    end while (changed.mask[bit_index]);
    changed.mask[bit_index] = 1'b1;
    changed.value[bit_index] = 1'b1;
    changed.word = ~rule.word;
    env.write_rule(changed);
    if (env.breaking("overlap"))
      env.write_rule(changed);
    drain("rule A changed", 2000);
    for (int lane = 0; lane < 4; lane++)
      for (int n = 0; n < 10; n++)
        env.send(lane, env.key_for(rule));
    drain("after change");
    for (int lane = 1; lane < 4; lane++)
      for (int n = 0; n < 160; n++)
        env.send(lane, env.key_for(rule));
    if (!env.breaking("skip_delete"))
      env.send(0, env.packet(OP_DELETE, rule.bank, rule.bucket, rule.way, 64'd0));
    else
      void'(env.configure(env.packet(OP_DELETE, rule.bank, rule.bucket, rule.way, 64'd0), changes));
    drain("rule A deleted", 2000);
    for (int lane = 0; lane < 4; lane++) begin
      env.offer_percent[lane] = 100;
      for (int n = 0; n < 10; n++)
        env.send(lane, env.key_for(rule));
    end
    settle("config rule change");

    // configuration packets on lanes 1 to 3
    rule = env.make_rule(3, 8'h44, 0, 0);
    env.write_rule(rule);
    drain("rule B");
    env.send(1, env.packet(OP_VALUE_LOW, 3, 8'h44, 0, 64'hFFFF_FFFF_FFFF_FFFF));
    env.send(1, env.packet(OP_COMMIT, 3, 8'h44, 0, 64'h0000_0000_DEAD_BEEF));
    env.send(2, env.packet(OP_DELETE, 3, 8'h44, 0, 64'd0));
    env.send(2, env.packet(OP_BANK_POSITIONS, 0, 0, 0, 64'h0000_0000_0000_0081));
    env.send(3, env.packet(OP_BUCKET_POSITIONS, 3, 0, 0, 64'h0123_4567_89AB_CDEF));
    env.send(3, env.packet(0, 0, 0, 0, 64'd0));
    env.send(1, env.packet(OP_READ_REGISTER, 0, 0, 0, 64'd8));
    drain("lanes 1 to 3");
    env.read_register(8);
    env.read_register(6);
    env.read_register(7);
    env.read_rule(3, 8'h44, 0);
    env.send(0, env.packet(OP_COMMIT, 3, 8'h45, 0, 64'h0000_0000_0BAD_F00D));
    env.read_rule(3, 8'h45, 0);
    for (int lane = 0; lane < 4; lane++)
      env.send(lane, env.key_for(rule));
    drain("nothing changed");
    $display("config: packets on lanes 1 to 3 answered with error 1 and changed nothing");

    // bad opcode, way, part and register address
    env.send(0, env.packet(0, 1, 8'h10, 0, 64'd0));
    for (int op = 11; op < 16; op++)
      env.send(0, env.packet(op, op % 4, $urandom % 256, 0, 64'(env.random128())));
    other = env.make_rule(3, 8'h77, 0, 0);
    env.send(0, env.packet(OP_VALUE_LOW, 3, 8'h77, 0, other.value[63:0]));
    env.send(0, env.packet(OP_VALUE_HIGH, 3, 8'h77, 0, other.value[127:64]));
    env.send(0, env.packet(OP_MASK_LOW, 3, 8'h77, 0, other.mask[63:0]));
    env.send(0, env.packet(OP_MASK_HIGH, 3, 8'h77, 0, other.mask[127:64]));
    for (int op = OP_VALUE_LOW; op <= OP_DELETE; op++)
      for (int bad = WAYS; bad < 8; bad++)
        env.send(0, env.packet(op, 3, (op == OP_COMMIT || op == OP_DELETE) ? 8'h78 : 8'h77, bad, 64'(env.random128()) & 64'h0000_0000_FFFF_FFF8));
    env.send(0, env.packet(OP_COMMIT, 3, 8'h77, 0, {32'd0, other.word}));
    env.read_rule(3, 8'h77, 0);
    for (int check_way = 0; check_way < WAYS; check_way++)
      env.read_rule(3, 8'h78, check_way);
    for (int part = 9; part < 16; part++)
      env.send(0, env.packet(OP_READ_RULE, 3, 8'h77, 0, 64'(part)));
    bad_addresses = '{8'h09, 8'h0A, 8'h0F, 8'h14, 8'h20, 8'h7F, 8'h80, 8'hFF};
    foreach (bad_addresses[n])
      env.read_register(bad_addresses[n]);
    drain("bad fields", 8000);
    $display("config: bad opcode, way, part and register address answered with errors 2 and 3");

    // position write while misses are outstanding
    env.live.delete();
    for (int bank = 0; bank < 4; bank++)
      env.load_way(bank, 1 % WAYS, 4);
    drain("remap rules", 4000);
    used = '0;
    foreach (env.live[n])
      used = used | env.live[n].mask;
    used[27:0] = '1;
    do begin
      positions[0] = 28 + ($urandom % 96);
      positions[1] = 28 + ($urandom % 96);
    end while (used[positions[0]] || used[positions[1]] || positions[0] == positions[1]);
    for (int lane = 1; lane < 4; lane++) begin
      for (int n = 0; n < 400; n++) begin
        key = env.key_for(env.live[$urandom % env.live.size()]);
        key[positions[0]] = ~key[14];
        key[positions[1]] = ~key[15];
        env.send(lane, key);
      end
    end
    tick(40);
    payload = '0;
    payload[6:0] = 7'(positions[0]);
    payload[13:7] = 7'(positions[1]);
    env.send(0, env.packet(OP_BANK_POSITIONS, 0, 0, 0, payload));
    for (int n = 0; n < 20; n++) begin
      key = env.key_for(env.live[$urandom % env.live.size()]);
      key[positions[0]] = ~key[14];
      key[positions[1]] = ~key[15];
      env.send(0, key);
    end
    env.read_register(8);
    while (env.offer_q[0].size() > 0 || env.expect_q[0].size() > 0)
      tick();
    tick(150);
    env.stop_offers();
    drain("remap");
    for (int lane = 0; lane < 4; lane++) begin
      for (int n = 0; n < 30; n++) begin
        key = env.key_for(env.live[$urandom % env.live.size()]);
        key[positions[0]] = ~key[14];
        key[positions[1]] = ~key[15];
        env.send(lane, key);
      end
    end
    drain("after remap");
    env.send(0, env.packet(OP_BANK_POSITIONS, 0, 0, 0, {50'd0, 7'd15, 7'd14}));
    drain("positions restored");
    for (int lane = 0; lane < 4; lane++)
      for (int n = 0; n < 30; n++)
        env.send(lane, env.key_for(env.live[$urandom % env.live.size()]));
    settle("config remap");
    $display("config: bank positions %0d and %0d written under traffic, no old rule stayed cached", positions[0], positions[1]);

    // position writes behind zero to eight misses of lane 0, so the answer waits in every reorder queue entry
    payload = '0;
    for (int k = 0; k < 8; k++)
      payload[7*k +: 7] = 7'(16 + k);
    for (int ahead = 0; ahead <= FIFO_DEPTH; ahead++) begin
      for (int n = 0; n < ahead; n++)
        env.send(0, env.miss_key($urandom % 4));
      env.send(0, env.packet(OP_BUCKET_POSITIONS, ahead % 4, 0, 0, payload));
      drain("position write behind misses");
    end
    env.read_register(0);
    settle("config positions behind misses");
    $display("config: position writes answered behind 0 to %0d misses of their own lane", FIFO_DEPTH);

    // bucket positions of one bank
    // rules must compare the bucket bits of the positions in force, or a cached copy matches keys of
    // other buckets, so only rules outside bank 2 are looked up while its positions are moved, and
    // the rule written under the moved positions is deleted before they are restored
    payload = '0;
    for (int k = 0; k < 8; k++)
      payload[7*k +: 7] = 7'(40 + 3 * k);
    env.send(0, env.packet(OP_BUCKET_POSITIONS, 2, 0, 0, payload));
    for (int address = 0; address <= 8; address++)
      env.read_register(address);
    drain("bucket positions");
    rule = env.make_rule(2, 8'h9C, WAYS - 1, 3);
    env.write_rule(rule);
    drain("rule under new positions");
    for (int lane = 0; lane < 4; lane++) begin
      for (int n = 0; n < 20; n++)
        env.send(lane, env.key_for(rule));
      for (int n = 0; n < 20; n++) begin
        do other = env.live[$urandom % env.live.size()]; while (other.bank == 2'd2);
        env.send(lane, env.key_for(other));
      end
    end
    drain("new bucket positions");
    env.send(0, env.packet(OP_DELETE, rule.bank, rule.bucket, rule.way, 64'd0));
    payload = '0;
    for (int k = 0; k < 8; k++)
      payload[7*k +: 7] = 7'(16 + k);
    env.send(0, env.packet(OP_BUCKET_POSITIONS, 2, 0, 0, payload));
    env.read_register(4);
    env.read_register(5);
    drain("bucket positions restored");
    for (int lane = 0; lane < 4; lane++)
      for (int n = 0; n < 20; n++)
        env.send(lane, ($urandom % 2) ? env.key_for(rule) : env.key_for(env.live[$urandom % env.live.size()]));
    settle("config bucket positions");
    $display("config: bucket positions of bank 2 written, read back and restored");

    // random position sets, each with one rule per bank pinned to it
    for (int set = 0; set < 6; set++) begin
      used = '0;
      used[27:24] = 4'hF;
      used[127:124] = 4'hF;
      payload = '0;
      for (int k = 0; k < 2; k++) begin
        do positions[k] = $urandom % 128; while (used[positions[k]]);
        used[positions[k]] = 1'b1;
        payload[7*k +: 7] = 7'(positions[k]);
      end
      env.send(0, env.packet(OP_BANK_POSITIONS, 0, 0, 0, payload));
      for (int bank = 0; bank < 4; bank++) begin
        payload = '0;
        taken = used;
        for (int k = 0; k < 8; k++) begin
          do bit_index = $urandom % 128; while (taken[bit_index]);
          taken[bit_index] = 1'b1;
          payload[7*k +: 7] = 7'(bit_index);
        end
        env.send(0, env.packet(OP_BUCKET_POSITIONS, bank, 0, 0, payload));
      end
      for (int address = 0; address <= 8; address++)
        env.read_register(address);
      drain("position set");
      for (int bank = 0; bank < 4; bank++) begin
        sweep[bank] = env.make_rule(bank, $urandom % 256, $urandom % WAYS, 9);
        env.write_rule(sweep[bank]);
      end
      drain("rules of the position set");
      for (int lane = 0; lane < 4; lane++) begin
        for (int n = 0; n < 40; n++) begin
          case ($urandom % 4)
            0: key = env.near_key(sweep[$urandom % 4]);
            1: key = env.random_key();
            default: key = env.key_for(sweep[$urandom % 4]);
          endcase
          env.send(lane, key);
        end
      end
      drain("lookups of the position set");
      for (int bank = 0; bank < 4; bank++)
        env.send(0, env.packet(OP_DELETE, sweep[bank].bank, sweep[bank].bucket, sweep[bank].way, 64'd0));
      drain("rules of the position set deleted");
    end
    default_positions();
    settle("config position sets");
    $display("config: six random position sets, each read back and looked up on every lane");

    // every key bit as each bank-select position, with a rule in bank 3 (both bits 1) and one in
    // bank 0 (both 0). Buckets FF and 00 agree with a bank-select position that is also a bucket bit.
    for (int k = 0; k < 128; k++) begin
      payload = '0;
      payload[6:0] = 7'(k);
      payload[13:7] = 7'(127 - k);
      env.send(0, env.packet(OP_BANK_POSITIONS, 0, 0, 0, payload));
      drain("bank-select position");
      sweep[0] = env.make_rule(3, 8'hFF, WAYS - 1, 12);
      sweep[1] = env.make_rule(0, 8'h00, 0, 13);
      env.write_rule(sweep[0]);
      env.write_rule(sweep[1]);
      drain("rules at the bank-select position");
      for (int lane = 0; lane < 4; lane++) begin
        env.send(lane, env.key_for(sweep[0]));
        env.send(lane, env.key_for(sweep[1]));
      end
      drain("lookups at the bank-select position");
    end
    env.send(0, env.packet(OP_BANK_POSITIONS, 0, 0, 0, {50'd0, 7'd15, 7'd14}));
    env.send(0, env.packet(OP_DELETE, 3, 8'hFF, WAYS - 1, 64'd0));
    env.send(0, env.packet(OP_DELETE, 0, 8'h00, 0, 64'd0));
    settle("config bank-select sweep");
    $display("config: every key bit served as each bank-select position on every lane");

    reset_dut(0);
    run_case_file("config.txt");
    settle("config case file");

    // counterexamples of the protocol models
    reset_dut(0);
    run_case_file("write_race.txt");
    settle("write race case file");
    reset_dut(0);
    run_case_file("position_drain.txt");
    settle("position drain case file");
  endtask

  function automatic string released(int shift);
    if (shift == 0)
      return "with rst_n";
    return $sformatf("%0d %s %s rst_n", shift < 0 ? -shift : shift, (shift == 1 || shift == -1) ? "cycle" : "cycles", shift < 0 ? "before" : "after");
  endfunction

  // first key of every lane after a reset: a miss to a bank of its own
  task automatic first_misses(int turn);
    int bank;
    for (int lane = 0; lane < 4; lane++) begin
      bank = (lane + turn) % 4;
      if (env.breaking("first_bank") && lane == 3)
        bank = (1 + turn) % 4;
      env.send(lane, env.miss_key(bank));
    end
  endtask

  // the banks leave reset together and sweep for 256 cycles before their credits, so the four
  // first misses return in one cycle, as long after the first key_credit pulse as after any reset
  task automatic check_first_access(string label);
    int offset;
    for (int lane = 0; lane < 4; lane++) begin
      if (env.first_credit_cycle[lane] < 0 || env.first_result_cycle[lane] < 0) begin
        env.fail($sformatf("%s: lane %0d has no first credit or no first result after reset", label, lane));
        return;
      end
      if (env.first_send_cycle[lane] != env.first_credit_cycle[lane] + 2)
        env.fail($sformatf("%s: lane %0d first key sampled at edge %0d after reset, first allowed is %0d",
                       label, lane, env.first_send_cycle[lane] - env.rise_cycle, env.first_credit_cycle[lane] + 2 - env.rise_cycle));
      if (env.first_result_cycle[lane] != env.first_result_cycle[0])
        env.fail($sformatf("%s: first misses to four banks rose at edges %0d %0d %0d %0d after reset, the banks leave reset together",
                       label, env.first_result_cycle[0] - env.rise_cycle, env.first_result_cycle[1] - env.rise_cycle,
                       env.first_result_cycle[2] - env.rise_cycle, env.first_result_cycle[3] - env.rise_cycle));
    end
    if (env.first_result_cycle[0] - env.rise_cycle < 256 + MISS_LATENCY - 4)
      env.fail($sformatf("%s: a miss returned after edge %0d, before the banks' 256-cycle sweep could end",
                     label, env.first_result_cycle[0] - env.rise_cycle));
    offset = env.first_result_cycle[0] - env.first_credit_cycle[0];
    if (first_access_offset < 0)
      first_access_offset = env.breaking("first_offset") ? offset + 1 : offset;
    else if (offset != first_access_offset)
      env.fail($sformatf("%s: first misses returned %0d cycles after the first key_credit pulse, %0d after the first reset",
                     label, offset, first_access_offset));
    $display("%s: first credit at edge %0d, first keys at edge %0d, first misses returned after edge %0d",
             label, env.first_credit_cycle[0] - env.rise_cycle, env.first_send_cycle[0] - env.rise_cycle,
             env.first_result_cycle[0] - env.rise_cycle);
  endtask

  // three credits let one lane alone keep a bank busy, so each lane missing into a bank of its own
  // takes one key per cycle, and a bank credit lost across a reset shows as a slower lane
  task automatic full_rate(int turn, string label);
    int start[4];
    int counted[4];
    for (int lane = 0; lane < 4; lane++)
      for (int n = 0; n < 150; n++)
        env.send(lane, env.miss_key((lane + turn) % 4));
    if (env.breaking("full_rate"))
      env.offer_percent[1] = 70;
    tick(30);
    start = env.accepted;
    tick(100);
    window(start, counted);
    env.offer_percent[1] = 100;
    drain(label);
    for (int lane = 0; lane < 4; lane++)
      if (counted[lane] < 99)
        env.fail($sformatf("%s: lane %0d took %0d keys in 100 cycles missing alone into bank %0d, three bank credits give one a cycle",
                       label, lane, counted[lane], (lane + turn) % 4));
  endtask

  task automatic run_reset();
    int shifts[4];
    int lows[4];
    int offsets[$];
    int outstanding;
    string label;
    rule_t rule;
    rule_t kept[$];
    logic [127:0] saved_value[4][WAYS];
    logic [127:0] saved_mask[4][WAYS];
    logic [63:0] payload;
    shifts = '{-1, 0, 1, 4};
    lows = '{20, 16, 20, 16};
    env.watchdog_limit = 45000;
    env.reset_keys = 1'b1;
    first_reset();
    first_misses(0);
    drain("first reset");
    check_first_access("reset: first reset");
    for (int bank = 0; bank < 4; bank++)
      env.load_way(bank, 0, 2);
    drain("reset rules");

    // mid-traffic resets with keys, misses, results and cached rules in flight
    for (int n = 0; n < 4; n++) begin
      kept.delete();
      foreach (env.live[m])
        kept.push_back(env.live[m]);
      for (int lane = 0; lane < 4; lane++) begin
        env.ready_percent[lane] = lane == n ? 0 : 70;
        for (int k = 0; k < 400; k++)
          env.send(lane, ($urandom % 3) == 0 ? env.miss_key(n) : env.mixed_key());
      end
      tick(100 + $urandom % 60);
      env.credit_bursts_seen = 0;
      reset_dut(shifts[n], lows[n]);
      for (int lane = 0; lane < 4; lane++)
        env.ready_percent[lane] = 100;
      if (env.breaking("late_access"))
        env.skip_one_cycle = 1'b1;
      if (env.breaking("reset_keys"))
        env.dropped[0] = 1;
      first_misses(n);
      env.read_register(8);
      for (int address = 16; address < 20; address++)
        env.read_register(address);
      for (int lane = 0; lane < 4; lane++) begin
        for (int k = 0; k < 4; k++)
          env.send(lane, env.key_for(kept[$urandom % kept.size()]));
        for (int k = 0; k < 10; k++)
          env.send(lane, env.random_key());
      end
      drain("after reset", 1000);
      label = $sformatf("reset: mid-traffic, %0d cycles low, parser released %s", lows[n], released(shifts[n]));
      check_first_access(label);
      env.check_credit_bursts(label, 4);
      for (int bank = 0; bank < 4; bank++)
        env.load_way(bank, 0, 2);
      drain("rules again");
    end

    // a bank's reset comes only from rst_n, so these resets of the whole design fall while the
    // banks sweep or send their initial credits, with a miss of every lane waiting for them
    offsets.push_back(9);
    offsets.push_back(128);
    for (int offset = 246; offset <= 270; offset++)
      offsets.push_back(offset);
    foreach (offsets[n]) begin
      reset_dut(0, 16);
      first_misses(n + 1);
      tick(offsets[n]);
      env.credit_bursts_seen = 0;
      reset_dut(n % 2 == 0 ? -1 : 1, 16);
      first_misses(n);
      drain("after a reset in the sweep", 1000);
      label = $sformatf("reset: rst_n fell %0d cycles after the previous rise, parser released %s", offsets[n] + 1, released(n % 2 == 0 ? -1 : 1));
      check_first_access(label);
      env.check_credit_bursts(label, 4);
      full_rate(n, label);
    end
    $display("reset: %0d resets while the banks swept or sent their credits, every lane then kept its own bank busy", offsets.size());

    // keys with no credit owed
    for (int bank = 0; bank < 4; bank++)
      env.load_way(bank, 0, 2);
    drain("rules for drops");
    for (int lane = 0; lane < 4; lane++) begin
      env.ready_percent[lane] = 0;
      for (int k = 0; k < 80; k++) begin
        rule = env.live[$urandom % env.live.size()];
        env.send(lane, env.key_for(rule));
      end
    end
    wait_stall("full lanes");
    for (int lane = 0; lane < 4; lane++) begin
      outstanding = env.expect_q[lane].size();
      if (outstanding < (env.breaking("rob_full") ? 60 : FIFO_DEPTH + REORDER_DEPTH))
        env.fail($sformatf("reset: lane %0d stopped returning credits with %0d keys outstanding, expected %0d reorder slots and %0d FIFO entries",
                       lane, outstanding, REORDER_DEPTH, FIFO_DEPTH));
      env.drop_request[lane] = lane + 2;
    end
    tick(20);
    env.stop_offers();
    for (int lane = 0; lane < 4; lane++)
      env.ready_percent[lane] = 100;
    drain("dropped keys");
    for (int address = 16; address < 20; address++)
      env.read_register(address);
    drain("drop counters");
    $display("reset: keys sent with no credit owed were dropped, got no result and were counted");

    // positions, staged halves, stored rules and a rule write in flight at reset
    kept.delete();
    foreach (env.live[n])
      kept.push_back(env.live[n]);
    for (int bank = 0; bank < 4; bank++) begin
      rule.bank = 2'(bank);
      rule.bucket = 8'hA0 + 8'(bank);
      rule.way = 3'(1 % WAYS);
      rule.value = env.random128();
      rule.mask = env.random128();
      env.stage_rule(rule);
    end
    env.send(0, env.packet(OP_BANK_POSITIONS, 0, 0, 0, {50'd0, 7'd71, 7'd70}));
    payload = '0;
    for (int k = 0; k < 8; k++)
      payload[7*k +: 7] = 7'(40 + 3 * k);
    env.send(0, env.packet(OP_BUCKET_POSITIONS, 1, 0, 0, payload));
    drain("state before reset");
    saved_value = env.staged_value;
    saved_mask = env.staged_mask;
    env.send(0, env.packet(OP_COMMIT, 2, 8'hC3, 0, 64'h0000_0000_5EED_0001));
    while (env.offer_q[0].size() > 0)
      tick();
    tick(2);
    reset_dut(1, 16);
    if (env.breaking("reset_staging")) begin
      env.staged_value = saved_value;
      env.staged_mask = saved_mask;
    end
    for (int bank = 0; bank < 4; bank++) begin
      env.send(0, env.packet(OP_COMMIT, bank, 8'hA0 + bank, 1 % WAYS, {32'd0, 32'hC0DE_0000 + 32'(bank)}));
      env.read_rule(bank, 8'hA0 + bank, 1 % WAYS);
    end
    env.read_rule(2, 8'hC3, 0);
    for (int address = 0; address <= 8; address++)
      env.read_register(address);
    for (int address = 16; address < 20; address++)
      env.read_register(address);
    for (int lane = 0; lane < 4; lane++)
      for (int n = 0; n < 8; n++)
        env.send(lane, env.key_for(kept[$urandom % kept.size()]));
    settle("reset");
    $display("reset: positions, staged halves, stored rules and a commit in flight were all cleared");
  endtask

  task automatic run_backpressure();
    int outstanding;
    int earlier[4];
    int streak[4];
    int waiting[4];
    bit open[4];
    int waited;
    first_reset();
    for (int bank = 0; bank < 4; bank++) begin
      env.load_way(bank, bank % WAYS, 4);
      env.load_way(bank, (bank + 1) % WAYS, 4, 1'b1);
    end
    drain("backpressure rules");
    for (int lane = 0; lane < 4; lane++) begin
      env.ready_percent[lane] = 50;
      for (int n = 0; n < 300; n++)
        env.send(lane, env.mixed_key());
    end
    drain("random ready");
    for (int lane = 0; lane < 4; lane++) begin
      env.ready_percent[lane] = 0;
      for (int n = 0; n < 80; n++)
        env.send(lane, env.mixed_key());
    end
    if (env.breaking("no_stall"))
      env.ready_percent[0] = 100;
    wait_stall("ready low");
    for (int lane = 0; lane < 4; lane++) begin
      outstanding = env.expect_q[lane].size();
      if (outstanding < (env.breaking("rob_full") ? 60 : FIFO_DEPTH + REORDER_DEPTH))
        env.fail($sformatf("backpressure: lane %0d stopped returning credits with %0d keys outstanding, expected %0d reorder slots and %0d FIFO entries",
                       lane, outstanding, REORDER_DEPTH, FIFO_DEPTH));
      $display("backpressure: lane %0d full with %0d keys outstanding", lane, outstanding);
    end
    tick(40);
    for (int lane = 0; lane < 4; lane++)
      env.ready_percent[lane] = 40;
    drain("release");
    env.ready_percent[0] = 100;
    env.ready_percent[1] = 10;
    env.ready_percent[2] = 0;
    env.ready_percent[3] = 70;
    for (int lane = 0; lane < 4; lane++) begin
      for (int n = 0; n < 200; n++)
        env.send(lane, env.mixed_key());
    end
    tick(200);
    env.ready_percent[2] = 60;
    drain("mixed ready");

    // every lane fills again, then res_ready stays high. The result of every key that has left
    // the FIFO is waiting, and they must leave one per cycle, most of them read from the reorder
    // macro. The keys still in the FIFO are the credits that the parser lacks.
    for (int lane = 0; lane < 4; lane++) begin
      env.ready_percent[lane] = 0;
      for (int n = 0; n < 80; n++)
        env.send(lane, env.mixed_key());
    end
    wait_stall("ready low again");
    for (int lane = 0; lane < 4; lane++) begin
      env.ready_percent[lane] = 100;
      waiting[lane] = env.expect_q[lane].size() - (FIFO_DEPTH - env.credits[lane]);
      streak[lane] = 0;
      open[lane] = 1'b1;
    end
    waited = 0;
    while ((open[0] || open[1] || open[2] || open[3]) && waited < 200) begin
      earlier = env.results_taken;
      if (env.breaking("drain_gap") && streak[2] == 10)
        env.ready_percent[2] = 0;
      if (env.breaking("drain_late_gap") && streak[2] == REORDER_DEPTH + 2)
        env.ready_percent[2] = 0;
      tick();
      env.ready_percent[2] = 100;
      waited++;
      for (int lane = 0; lane < 4; lane++) begin
        if (open[lane] && env.results_taken[lane] == earlier[lane] + 1)
          streak[lane]++;
        else
          open[lane] = 1'b0;
      end
    end
    for (int lane = 0; lane < 4; lane++)
      if (streak[lane] < waiting[lane] || waiting[lane] < REORDER_DEPTH)
        env.fail($sformatf("backpressure: lane %0d gave %0d results in consecutive cycles after res_ready rose, %0d were waiting (at least the %0d reorder slots)",
                           lane, streak[lane], waiting[lane], REORDER_DEPTH));
    $display("backpressure: lanes gave %0d %0d %0d %0d results in consecutive cycles after res_ready rose, with %0d %0d %0d %0d waiting",
             streak[0], streak[1], streak[2], streak[3], waiting[0], waiting[1], waiting[2], waiting[3]);
    settle("backpressure");
  endtask

  // lanes 1 to 3 queue three, two and one earlier requests at banks 0, 1 and 2, so lane 0's
  // misses to banks 0 to 3, issued one cycle apart, are all granted at the same edge
  task automatic finish_burst(rule_t hot[4], bit matching);
    rule_t cold[4];
    logic [127:0] lane0[4];
    for (int bank = 0; bank < 4; bank++) begin
      if (matching) begin
        do cold[bank] = env.live[$urandom % env.live.size()]; while (cold[bank].bank != 2'(bank));
        lane0[bank] = env.key_for(cold[bank]);
      end else begin
        lane0[bank] = env.miss_key(bank);
      end
    end
    env.send(1, env.miss_key(0));
    env.send(2, env.miss_key(0));
    tick();
    env.send(1, env.miss_key(0));
    env.send(2, env.miss_key(0));
    env.send(3, env.miss_key(0));
    tick();
    env.send(0, lane0[0]);
    env.send(1, env.miss_key(1));
    env.send(2, env.miss_key(1));
    env.send(3, env.miss_key(1));
    tick();
    env.send(0, lane0[1]);
    env.send(1, env.miss_key(2));
    env.send(2, env.miss_key(2));
    tick();
    env.send(0, lane0[2]);
    tick();
    env.send(0, lane0[3]);
    for (int n = 0; n < 8; n++) begin
      tick();
      env.send(0, env.key_for(hot[$urandom % 4]));
    end
    drain("finish burst");
    tick(4);
  endtask

  task automatic run_finish();
    rule_t hot[4];
    rule_t rule;
    first_reset();
    for (int bank = 0; bank < 4; bank++) begin
      hot[bank] = env.make_rule(bank, $urandom % 256, 0, 0);
      env.write_rule(hot[bank]);
    end
    drain("hot rules");
    for (int bank = 0; bank < 4; bank++)
      env.load_way(bank, 1 % WAYS, 3);
    drain("cold rules");
    for (int bank = 0; bank < 4; bank++)
      env.send(0, env.key_for(hot[bank]));
    drain("warm");
    for (int n = 0; n < 12; n++)
      finish_burst(hot, 1'b0);
    for (int n = 0; n < 6; n++) begin
      for (int bank = 0; bank < 4; bank++)
        env.send(0, env.key_for(hot[bank]));
      drain("warm again");
      finish_burst(hot, 1'b1);
    end
    $display("finish: lane 0 misses to four banks granted together beside hits, 18 times");
    for (int pass = 0; pass < 2; pass++) begin
      for (int lane = 1; lane < 4; lane++)
        for (int n = 0; n < 600; n++)
          env.send(lane, env.miss_key($urandom % 4));
      for (int n = 0; n < 90; n++) begin
        for (int bank = 0; bank < 4; bank++) begin
          if (pass == 0) begin
            env.send(0, env.miss_key(bank));
          end else begin
            do rule = env.live[$urandom % env.live.size()]; while (rule.bank != 2'(bank));
            env.send(0, env.key_for(rule));
          end
        end
        for (int k = 0; k < 4; k++)
          env.send(0, env.key_for(hot[$urandom % 4]));
      end
      drain("finish", 8000);
      $display("finish: pass %0d, lane 0 misses to four banks under contention beside hits", pass);
    end
    settle("finish");
  endtask

  task automatic probe(int lane, logic [127:0] key, int latency, string label);
    env.last_latency[lane] = -1;
    env.last_credit_latency[lane] = -1;
    env.send(lane, key);
    drain(label, 400);
    tick(4);
    if (env.last_latency[lane] != (env.breaking({"latency_", label}) ? latency + 1 : latency))
      env.fail($sformatf("latency: %s on lane %0d: res_valid rose after edge %0d, expected edge %0d", label, lane, env.last_latency[lane], latency));
    if (env.last_credit_latency[lane] != (env.breaking("latency_credit") ? CREDIT_LATENCY + 1 : CREDIT_LATENCY))
      env.fail($sformatf("latency: %s on lane %0d: key_credit pulse driven from edge %0d, expected edge %0d",
                     label, lane, env.last_credit_latency[lane], CREDIT_LATENCY));
  endtask

  // invalidate the cache, then load four rules in order from least to most recently used
  task automatic fill_cache(rule_t first, rule_t second, rule_t third, rule_t fourth);
    env.send(0, env.packet(OP_READ_RULE, 0, 0, 0, 64'd8));
    drain("invalidate");
    probe(0, env.key_for(first), MISS_LATENCY, "miss");
    probe(1, env.key_for(second), MISS_LATENCY, "miss");
    probe(2, env.key_for(third), MISS_LATENCY, "miss");
    probe(3, env.key_for(fourth), MISS_LATENCY, "miss");
  endtask

  // probe a key on a lane and report whether it hit
  task automatic last_latency_of(int lane, logic [127:0] key, output bit hit);
    env.last_latency[lane] = -1;
    env.send(lane, key);
    drain("probe", 400);
    tick(4);
    hit = env.last_latency[lane] == HIT_LATENCY;
  endtask

  function automatic bit is_kept_lost_missed(string outcomes);
    int n;
    n = 0;
    while (n < outcomes.len() && outcomes.getc(n) == "K")
      n++;
    if (n == 0 || n + 3 > outcomes.len() || outcomes.getc(n) != "L" || outcomes.getc(n + 1) != "L")
      return 1'b0;
    for (int m = n + 2; m < outcomes.len(); m++)
      if (outcomes.getc(m) != "M")
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic run_latency();
    rule_t rules[10];
    int offset;
    int answer_done;
    int rule_done;
    bit hit_before;
    bit kept;
    string outcomes;
    rule_t shared[WAYS];
    int bucket;
    bit free;
    int cached[$];
    int pick;
    int found;
    first_reset();
    tick(320);
    env.check_credit_bursts("latency", 4);
    $display("latency: first key_credit pulses driven from edges %0d %0d %0d %0d after reset, eight in a row on every lane",
             env.first_credit_cycle[0] - env.rise_cycle, env.first_credit_cycle[1] - env.rise_cycle,
             env.first_credit_cycle[2] - env.rise_cycle, env.first_credit_cycle[3] - env.rise_cycle);
    for (int n = 0; n < 10; n++) begin
      rules[n] = env.make_rule(n % 4, $urandom % 256, n % WAYS, n);
      env.write_rule(rules[n]);
    end
    drain("latency rules");
    tick(10);

    // lone misses, one per bank, then hits
    for (int n = 0; n < 4; n++)
      probe(n, env.key_for(rules[n]), MISS_LATENCY, "miss");
    for (int n = 0; n < 4; n++)
      probe((n + 1) % 4, env.miss_key(n), MISS_LATENCY, "miss");
    probe(2, env.key_for(rules[0]), HIT_LATENCY, "hit");
    probe(3, env.key_for(rules[4]), MISS_LATENCY, "miss");
    probe(0, env.key_for(rules[0]), HIT_LATENCY, "hit");
    probe(1, env.key_for(rules[1]), MISS_LATENCY, "miss");
    probe(2, env.key_for(rules[3]), HIT_LATENCY, "hit");
    probe(3, env.key_for(rules[2]), MISS_LATENCY, "miss");
    $display("latency: least recently used entry replaced in the stated order");

    // two returns of one location refresh it
    env.send(0, env.key_for(rules[5]));
    env.send(0, env.key_for(rules[5]));
    drain("double miss");
    tick(4);
    probe(1, env.key_for(rules[1]), HIT_LATENCY, "hit");
    probe(2, env.key_for(rules[3]), HIT_LATENCY, "hit");
    probe(3, env.key_for(rules[2]), HIT_LATENCY, "hit");
    probe(0, env.key_for(rules[5]), HIT_LATENCY, "hit");
    probe(1, env.key_for(rules[0]), MISS_LATENCY, "miss");
    $display("latency: a second return of a cached rule refreshed it and replaced nothing");

    // four returns in one cycle take four entries
    fill_cache(rules[0], rules[1], rules[2], rules[3]);
    for (int lane = 0; lane < 4; lane++) begin
      if (lane == 3 && env.breaking("four_returns"))
        tick();
      env.send(lane, env.key_for(rules[4 + lane]));
    end
    drain("four returns");
    for (int lane = 0; lane < 4; lane++)
      if (env.last_latency[lane] != MISS_LATENCY || env.last_accept_cycle[lane] != env.last_accept_cycle[0])
        env.fail($sformatf("latency: four misses to four banks did not return together (lane %0d latency %0d)", lane, env.last_latency[lane]));
    for (int lane = 0; lane < 4; lane++)
      probe((lane + 1) % 4, env.key_for(rules[4 + lane]), HIT_LATENCY, "hit");
    $display("latency: four returns in one cycle replaced four different entries");

    // rules of one bucket in different ways are different locations, so each return inserts
    do begin
      bucket = $urandom % 256;
      free = 1'b1;
      for (int way = 0; way < WAYS; way++)
        free = free & env.free_entry(1, bucket, way);
    end while (!free);
    for (int way = 0; way < WAYS; way++) begin
      shared[way] = env.make_rule(1, bucket, way, 10 + way % 4);
      env.write_rule(shared[way]);
    end
    drain("rules of one bucket");
    for (int first = 0; first < WAYS; first += 4) begin
      fill_cache(shared[first], shared[(first + 1) % WAYS], shared[(first + 2) % WAYS], shared[(first + 3) % WAYS]);
      for (int n = 0; n < 4; n++)
        probe(n, env.key_for(shared[(first + n) % WAYS]), env.breaking("one_location") && n == 0 ? MISS_LATENCY : HIT_LATENCY, "ways");
    end
    $display("latency: rules of bucket %02h in ways 0 to %0d were cached as separate entries", bucket, WAYS - 1);

    // lone lookups of six rules in random order against a least recently used model of four entries
    env.send(0, env.packet(OP_READ_RULE, 0, 0, 0, 64'd8));
    drain("invalidate");
    cached.delete();
    for (int n = 0; n < 80; n++) begin
      pick = $urandom % 6;
      found = -1;
      foreach (cached[m])
        if (cached[m] == pick)
          found = m;
      probe($urandom % 4, env.key_for(rules[pick]), found >= 0 ? HIT_LATENCY : MISS_LATENCY, "order");
      if (found >= 0 && !env.breaking("lru_model"))
        cached.delete(found);
      else if (found < 0 && cached.size() == 4)
        cached.delete(0);
      if (!(found >= 0 && env.breaking("lru_model")))
        cached.push_back(pick);
    end
    $display("latency: 80 lone lookups of six rules followed the least recently used order");

    // a hit beside a return: the return takes its victim from the order held at the start of its
    // cycle and a hit updates that order one cycle after its lookup, so over the offsets the entry
    // is kept, then replaced although it hit (lookup one cycle before the insertion, or in it), then missed
    outcomes = "";
    for (offset = 3; offset <= 10; offset++) begin
      fill_cache(rules[0], rules[1], rules[2], rules[3]);
      env.send(1, env.key_for(rules[8]));
      tick(offset);
      env.send(0, env.key_for(rules[0]));
      drain("hit beside a return");
      hit_before = env.last_latency[0] == HIT_LATENCY;
      probe(1, env.key_for(rules[2]), HIT_LATENCY, "hit");
      probe(2, env.key_for(rules[3]), HIT_LATENCY, "hit");
      probe(3, env.key_for(rules[8]), HIT_LATENCY, "hit");
      last_latency_of(0, env.key_for(rules[0]), kept);
      outcomes = {outcomes, !hit_before ? "M" : kept ? "K" : "L"};
    end
    if (!(outcomes.len() == 8 && is_kept_lost_missed(env.breaking("lru_pattern") ? {outcomes, "L"} : outcomes)))
      env.fail($sformatf("latency: a hit beside a return gave %s over offsets 3 to 10 (K kept, L replaced after a hit, M missed), expected K then two L then M",
                         outcomes));
    $display("latency: a hit beside a return over offsets 3 to 10: %s", outcomes);

    // a return in the cycle of an invalidation is inserted after it
    for (offset = -2; offset <= 2; offset++) begin
      env.send(0, env.packet(OP_READ_RULE, 0, 0, 0, 64'd8));
      drain("invalidate");
      if (offset < 0) begin
        env.send(1, env.key_for(rules[9]));
        tick(-offset);
        env.send(0, env.packet(OP_READ_RULE, 2, 0, 0, 64'd8));
      end else begin
        env.send(0, env.packet(OP_READ_RULE, 2, 0, 0, 64'd8));
        tick(offset);
        env.send(1, env.key_for(rules[9]));
      end
      drain("return beside an invalidation");
      answer_done = env.last_accept_cycle[0] + env.last_latency[0];
      rule_done = env.last_accept_cycle[1] + env.last_latency[1];
      if (env.last_latency[0] != (env.breaking("answer_latency") ? MISS_LATENCY + 1 : MISS_LATENCY))
        env.fail($sformatf("latency: a read rule answer took %0d cycles, the check below assumes it returns like a miss", env.last_latency[0]));
      $display("latency: invalidation offset %0d: answer accepted at edge %0d took %0d, rule accepted at edge %0d took %0d",
               offset, env.last_accept_cycle[0], env.last_latency[0], env.last_accept_cycle[1], env.last_latency[1]);
      probe(2, env.key_for(rules[9]), rule_done >= answer_done ? HIT_LATENCY : MISS_LATENCY, rule_done >= answer_done ? "hit" : "miss");
    end
    $display("latency: rules returned in the cycle of an invalidation stayed cached, earlier ones did not");

    // errors from the top
    probe(1, env.packet(OP_COMMIT, 0, 0, 0, 64'd0), ERROR_LATENCY, "error");
    probe(3, env.packet(OP_READ_REGISTER, 0, 0, 0, 64'd8), ERROR_LATENCY, "error");
    probe(0, env.packet(12, 0, 0, 0, 64'd0), ERROR_LATENCY, "error");
    settle("latency");
    $display("latency: hit %0d, miss %0d, error %0d, key credit %0d", HIT_LATENCY, MISS_LATENCY, ERROR_LATENCY, CREDIT_LATENCY);
  endtask

  task automatic run_bist();
    int waited;
    int cycles;
    rule_t rule;
    env.watchdog_limit = 16000;
    env.rst_request = 1'b0;
    env.parser_in_reset = 1'b1;
    env.model_reset();
    tick(2);
    env.bist_mode_request = !env.breaking("bist_quiet");
    env.bist_expected = 1'b1;
    tick(18);
    env.rst_request = 1'b1;
    env.parser_in_reset = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      for (int n = 0; n < 20; n++)
        env.send(lane, env.random_key());
    env.ignore_keys = 1'b1;
    tick(24);
    if (test_bist_done !== (env.breaking("bist_done_low") ? 1'b1 : 1'b0))
      env.fail($sformatf("bist: test_bist_done %b before test_bist_start", test_bist_done));
    env.bist_start_request = !env.breaking("bist_no_start");
    tick(2);
    env.bist_start_request = 1'b0;
    waited = 0;
    while (env.bist_done_edge < 0 && waited < 9000) begin
      tick();
      waited++;
    end
    if (env.bist_done_edge < 0) begin
      env.fail("bist: test_bist_done did not rise within 9000 cycles");
    end else begin
      cycles = env.bist_done_edge - env.bist_start_edge;
      $display("FIGURE bist_cycles %0d", cycles);
      if (cycles >= (env.breaking("bist_cycles") ? 100 : BIST_LIMIT))
        env.fail($sformatf("bist: test_bist_done rose %0d cycles after test_bist_start, the limit is %0d", cycles, BIST_LIMIT));
      if (cycles < (env.breaking("bist_short") ? cycles + 1 : MARCH_CYCLES))
        env.fail($sformatf("bist: test_bist_done rose %0d cycles after test_bist_start, March C- on a 256-word macro takes at least %0d",
                           cycles, MARCH_CYCLES));
    end
    for (int n = 0; n < 16; n++) begin
      tick();
      if (test_bist_done !== (env.breaking("bist_done_hold") ? 1'b0 : 1'b1))
        env.fail("bist: test_bist_done fell before reset");
      if (test_bist_fail !== (env.breaking("bist_fail") ? {{(FAIL_BITS-1){1'b0}}, 1'b1} : {FAIL_BITS{1'b0}}))
        env.fail($sformatf("bist: fail flags %h after the march", test_bist_fail));
    end
    if (env.offer_q[0].size() != 20 || env.credits[0] != 0)
      env.fail("bist: the parser was given a credit while BIST ran");
    env.ignore_keys = 1'b0;
    $display("bist: %0d macros passed, no credit and no result while test_bist_mode was high", FAIL_BITS);

    // scan test mode held at functional speed
    env.rst_request = 1'b0;
    env.parser_in_reset = 1'b1;
    env.stop_offers();
    tick(4);
    env.bist_mode_request = 1'b0;
    env.bist_expected = 1'b0;
    env.scan_mode_request = !env.breaking("scan_quiet");
    env.scan_expected = 1'b1;
    tick(20);
    env.rst_request = 1'b1;
    env.parser_in_reset = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      for (int n = 0; n < 4; n++)
        env.send(lane, env.random_key());
    tick(60);
    if (env.offer_q[0].size() != 4 || env.credits[0] != 0)
      env.fail("scan: the parser was given a credit while test_mode was high");
    $display("scan: no credit and no result while test_mode was high");

    // back to functional use
    env.credit_bursts_seen = 0;
    env.rst_request = 1'b0;
    env.parser_in_reset = 1'b1;
    env.stop_offers();
    env.model_reset();
    tick(4);
    env.scan_mode_request = 1'b0;
    env.scan_expected = 1'b0;
    tick(20);
    env.rst_request = 1'b1;
    env.parser_in_reset = 1'b0;
    tick(1);
    for (int lane = 0; lane < 4; lane++)
      for (int n = 0; n < 60; n++)
        env.send(lane, env.random_key());
    for (int n = 0; n < 4; n++)
      env.read_rule(n, $urandom % 256, $urandom % WAYS);
    drain("after bist");
    env.check_credit_bursts("bist", 4);
    rule = env.make_rule(1, $urandom % 256, 0, 0);
    env.write_rule(rule);
    drain("rule after bist");
    for (int lane = 0; lane < 4; lane++)
      for (int n = 0; n < 10; n++)
        env.send(lane, ($urandom % 2) ? env.key_for(rule) : env.random_key());
    settle("bist");
  endtask

  task automatic run_unwritten();
    rule_t rule;
    rule_t copies[4];
    logic [127:0] key;
    first_reset();
    for (int lane = 0; lane < 4; lane++)
      for (int n = 0; n < 80; n++)
        env.send(lane, env.random_key());
    for (int n = 0; n < 3; n++)
      env.read_rule($urandom % 4, $urandom % 256, $urandom % WAYS);
    drain("unwritten");
    $display("unwritten: keys to unwritten buckets found no match");
    rule = env.make_rule(2, 8'h5A, 1 % WAYS, 1);
    env.write_rule(rule);
    drain("one rule");
    for (int lane = 0; lane < 4; lane++) begin
      for (int n = 0; n < 80; n++) begin
        case (n % 4)
          0: key = env.key_for(rule);
          1: key = env.miss_key(2);
          default: key = env.random_key();
        endcase
        env.send(lane, key);
      end
    end
    drain("one rule loaded");
    $display("unwritten: with one rule loaded, every other key found no match");

    // copies of one rule, each comparing its own location
    copies[0] = env.make_rule(1, 8'h11, 0, 5);
    copies[0].word = 32'h0000_5A5A;
    copies[1] = copies[0];
    copies[1].bank = 2'd3;
    copies[1].bucket = 8'hE7;
    copies[1].way = 3'(2 % WAYS);
    copies[1].value = env.place(copies[0].value, 3, 8'hE7, 1'b0);
    copies[1].mask = env.place(copies[0].mask, 3, 8'hE7, 1'b1);
    copies[1].word = 32'hA5A5_0000;
    copies[2] = copies[0];
    copies[2].bucket = 8'h12;
    copies[2].way = 3'(3 % WAYS);
    copies[2].value = env.place(copies[0].value, 1, 8'h12, 1'b0);
    copies[2].mask = env.place(copies[0].mask, 1, 8'h12, 1'b1);
    copies[2].word = 32'h0F00_000F;
    copies[3] = copies[0];
    copies[3].bank = 2'd0;
    copies[3].bucket = 8'h11;
    copies[3].value = env.place(copies[0].value, 0, 8'h11, 1'b0);
    copies[3].mask = env.place(copies[0].mask, 0, 8'h11, 1'b1);
    copies[3].word = 32'h00F0_F000;
    for (int n = 0; n < 4; n++)
      env.write_rule(copies[n]);
    drain("copies");
    for (int lane = 0; lane < 4; lane++)
      for (int n = 0; n < 120; n++)
        env.send(lane, env.key_for(copies[(n + lane) % 4]));
    settle("unwritten");
    $display("unwritten: four copies of one rule each gave their own word");
  endtask

  task automatic run_positions();
    rule_t rule;
    rule_t rules[8];
    logic [63:0] payload;
    logic [127:0] compared;
    int bank_bit[2];
    first_reset();

    // Every key bit serves as each bucket position of every bank. A set of rules, one in bucket FF
    // and one in bucket 00 of each bank, compares eight key bits, one in each group of 16 and each
    // at its own place in the group (bit 16h + (place + h) mod 16), so the rules keep their buckets
    // while those bits move among the bucket positions. A select that reads a wrong group or a
    // wrong place in a group then reads a bit that the rules leave free, which the keys fill at
    // random. The bank-select positions sit at places of their own. Every lane looks every rule up
    // at once, so that each lane's request reaches the bank, and the rules in bucket 00 are looked
    // up twice, so that a free key bit is one at times.
    for (int place = 0; place < 16; place++) begin
      bank_bit[0] = 32 + (place + 8) % 16;
      bank_bit[1] = 48 + (place + 8) % 16;
      env.send(0, env.packet(OP_BANK_POSITIONS, 0, 0, 0, 64'({7'(bank_bit[1]), 7'(bank_bit[0])})));
      compared = '0;
      for (int group = 0; group < 8; group++)
        compared[16 * group + (place + group) % 16] = 1'b1;
      for (int n = 0; n < 8; n++) begin
        rule.bank = 2'(n / 2);
        rule.bucket = (n % 2) ? 8'h00 : 8'hFF;
        rule.way = (n % 2) ? 3'd0 : 3'(WAYS - 1);
        rule.mask = compared;
        rule.mask[bank_bit[0]] = 1'b1;
        rule.mask[bank_bit[1]] = 1'b1;
        rule.value = env.random128() & ~compared;
        if (n % 2 == 0)
          rule.value = rule.value | compared;
        rule.value[bank_bit[0]] = rule.bank[0];
        rule.value[bank_bit[1]] = rule.bank[1];
        rule.word = $urandom;
        rules[n] = rule;
        env.write_rule(rule);
      end
      drain("rules at one place");
      for (int turn = 0; turn < 8; turn++) begin
        payload = '0;
        for (int k = 0; k < 8; k++)
          payload[7*k +: 7] = 7'(16 * ((k + turn) % 8) + (place + (k + turn) % 8) % 16);
        for (int bank = 0; bank < 4; bank++)
          env.send(0, env.packet(OP_BUCKET_POSITIONS, bank, 0, 0, payload));
        drain("bucket positions");
        if (env.breaking("positions_group"))
          env.bucket_position[1][turn] = env.bucket_position[1][turn] ^ 7'h10;
        for (int lane = 0; lane < 4; lane++) begin
          for (int n = 0; n < 8; n++)
            env.send(lane, env.key_for(rules[n]));
          for (int n = 1; n < 8; n += 2)
            env.send(lane, env.key_for(rules[n]));
        end
        drain("lookups at the bucket positions");
      end
    end
    for (int n = 0; n < 8; n++)
      env.send(0, env.packet(OP_DELETE, rules[n].bank, rules[n].bucket, rules[n].way, 64'd0));
    default_positions();
    settle("positions");
    $display("positions: every key bit served as each bucket position of every bank on every lane");
  endtask

  // Lane 0's rule write is sampled at edge zero and each lane's queued keys from its own edge
  // on, one a cycle. The lanes hold every credit, and each key is checked against its edge.
  task automatic timed(string label, int edges[4]);
    int zero;
    int count[4];
    int waited;
    zero = env.cycle + 8;
    for (int lane = 0; lane < 4; lane++) begin
      count[lane] = env.offer_q[lane].size();
      env.hold_edge[lane] = zero + edges[lane];
      env.sent_edges[lane].delete();
      env.sides[lane] = "";
    end
    env.log_sends = 1'b1;
    waited = 0;
    while ((env.offer_q[0].size() > 0 || env.offer_q[1].size() > 0 || env.offer_q[2].size() > 0 || env.offer_q[3].size() > 0)
           && waited < 64) begin
      tick();
      waited++;
    end
    env.log_sends = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      for (int n = 0; n < count[lane]; n++)
        if (n >= env.sent_edges[lane].size() || env.sent_edges[lane][n] != zero + edges[lane] + n)
          env.fail($sformatf("bench: %s: lane %0d key %0d not sampled at edge %0d from the write", label, lane, n, edges[lane] + n));
    drain(label);
  endtask

  // R0 is cached by lane 1, R1 differs from it in one compared bit and is staged for its way. The
  // commit of R1 is sampled at edge 0, lane 1's key of R1 (K1) at edge k1 and its key of R0 (K0) at k1 + 1.
  task automatic quiet_case(int bank, int k1, string label);
    rule_t old_rule;
    rule_t new_rule;
    int way;
    int edges[4];
    way = $urandom % WAYS;
    old_rule = env.typed_rule(bank, env.free_bucket(bank, way), way, 32'h0000_0000);
    new_rule = env.flipped_rule(old_rule, 32'h05CC_D800);
    env.write_rule(old_rule);
    env.stage_rule(new_rule);
    drain("rules of the quiet bank");
    env.send(1, env.key_for(old_rule));
    drain("R0 cached");
    env.send(0, env.packet(OP_COMMIT, bank, new_rule.bucket, way, {32'd0, new_rule.word}));
    env.send(1, env.key_for(new_rule));
    env.send(1, env.key_for(old_rule));
    edges = '{0, k1, 0, 0};
    timed(label, edges);
    $display("order: %s, bank %0d, K1 at edge %0d, K0 at edge %0d: lane 1 sides %s (N new, O old)",
             label, bank, k1, k1 + 1, env.sides[1]);
  endtask

  // R is stored but not cached. Lane 2's key of R at edge lane2 caches it, R is deleted at edge
  // 0, and lane 1 sends eight keys of R from edge 1.
  task automatic delete_case(int bank, int lane2);
    rule_t rule;
    int way;
    int edges[4];
    way = $urandom % WAYS;
    rule = env.typed_rule(bank, env.free_bucket(bank, way), way, $urandom);
    env.write_rule(rule);
    drain("rule to delete");
    env.send(0, env.packet(OP_DELETE, bank, rule.bucket, way, 64'd0));
    for (int n = 0; n < 8; n++)
      env.send(1, env.key_for(rule));
    env.send(2, env.key_for(rule));
    edges = '{0, 1, lane2, 0};
    timed("delete beside a miss", edges);
    $display("order: delete, bank %0d, lane 2 key at edge %0d, lane 1 keys at edges 1 to 8: lane 1 sides %s, lane 2 %s",
             bank, lane2, env.sides[1], env.sides[2]);
  endtask

  // R0 is cached by lane 1 and R1 staged. From one edge on, lanes 2 and 3 send keys of empty
  // buckets of the bank in every cycle, and lane 1 in turn a key of an empty bucket, K1 and K0. The
  // commit of R1 is sampled eight edges after the K1 of the pair-th K1 and K0 sampled at
  // consecutive edges.
  task automatic busy_case(int bank, int pair);
    rule_t old_rule;
    rule_t new_rule;
    int way;
    int start;
    int pairs;
    int next;
    int k1_edge;
    int waited;
    way = $urandom % WAYS;
    old_rule = env.typed_rule(bank, env.free_bucket(bank, way), way, 32'hCF6E_233C);
    new_rule = env.flipped_rule(old_rule, 32'h982F_0F40);
    env.write_rule(old_rule);
    env.stage_rule(new_rule);
    drain("rules of the busy bank");
    env.send(1, env.key_for(old_rule));
    drain("R0 cached");
    start = env.cycle + 4;
    for (int lane = 0; lane < 4; lane++) begin
      env.sent_edges[lane].delete();
      env.sides[lane] = "";
      env.hold_edge[lane] = start;
    end
    for (int n = 0; n < 300; n++) begin
      env.send(2, env.empty_key(bank));
      env.send(3, env.empty_key(bank));
      env.send(1, env.empty_key(bank));
      env.send(1, env.key_for(new_rule));
      env.send(1, env.key_for(old_rule));
    end
    env.log_sends = 1'b1;
    pairs = 0;
    next = 1;
    k1_edge = -1;
    waited = 0;
    while (k1_edge < 0 && waited < 1000) begin
      tick();
      waited++;
      while (next + 1 < env.sent_edges[1].size()) begin
        if (env.sent_edges[1][next + 1] == env.sent_edges[1][next] + 1 && k1_edge < 0) begin
          pairs++;
          if (pairs == pair)
            k1_edge = env.sent_edges[1][next];
        end
        next += 3;
      end
    end
    if (k1_edge < 0) begin
      env.fail($sformatf("bench: busy bank %0d: lane 1 sampled fewer than %0d K1 and K0 at consecutive edges", bank, pair));
    end else begin
      env.hold_edge[0] = k1_edge + 8;
      env.send(0, env.packet(OP_COMMIT, bank, new_rule.bucket, way, {32'd0, new_rule.word}));
      while (env.offer_q[0].size() > 0)
        tick();
      if (env.sent_edges[0].size() != 1 || env.sent_edges[0][0] != k1_edge + 8)
        env.fail($sformatf("bench: busy bank %0d: the commit was not sampled eight edges after K1 (edge %0d)", bank, k1_edge));
      tick(40);
    end
    env.log_sends = 1'b0;
    env.stop_offers();
    drain("busy bank", 4000);
    if (k1_edge >= 0)
      $display("order: busy bank %0d, pair %0d (K1 %0d edges after the traffic began), K1 at edge -8 side %s, K0 at edge -7 side %s, lane 1 sides %s (N new, O old)",
               bank, pair, k1_edge - start,
               env.side_at[1].exists(k1_edge) ? string'(env.side_at[1][k1_edge]) : "none",
               env.side_at[1].exists(k1_edge + 1) ? string'(env.side_at[1][k1_edge + 1]) : "none", env.sides[1]);
  endtask

  task automatic run_order();
    first_reset();
    quiet_case(2, 1, "quiet bank");
    for (int k1 = -4; k1 <= 10; k1++)
      quiet_case(k1 & 3, k1, "quiet bank sweep");
    for (int lane2 = -3; lane2 <= 1; lane2++)
      delete_case((lane2 + 4) % 4, lane2);
    // the first two pairs come from the initial credits, later ones from credits returned
    for (int n = 0; n < 4; n++)
      busy_case(n, n + 1);
    settle("order");
  endtask

  initial begin
    void'($value$plusargs("test=%s", env.test_name));
    void'($value$plusargs("break=%s", env.break_name));
    void'($value$plusargs("cases=%s", env.case_folder));
    env.model_reset();
    $display("run %s%s", env.test_name, env.break_name == "" ? "" : {" with the bench broken by ", env.break_name});
    case (env.test_name)
      "smoke": run_smoke();
      "workload": run_workload();
      "peak": run_peak();
      "bank": run_bank();
      "config": begin
        run_config();
        run_order();
      end
      "reset": run_reset();
      "backpressure": run_backpressure();
      "finish": run_finish();
      "latency": run_latency();
      "bist": run_bist();
      "unwritten": run_unwritten();
      "positions": run_positions();
      default: env.fail($sformatf("unknown run '%s'", env.test_name));
    endcase
    if (env.breaking("watchdog")) begin
      env.watchdog_limit = env.cycle + 10;
      tick(100);
    end
    finish_run();
  end

endmodule

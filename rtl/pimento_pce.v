`include "pce_defs.vh"

module pimento_pce (
  input  wire         clk,
  input  wire         rst_n,

  input  wire [3:0]   key_valid,
  input  wire [511:0] key_data,
  output wire [3:0]   key_credit,

  output wire [3:0]   res_valid,
  input  wire [3:0]   res_ready,
  output wire [191:0] res_data,

  input  wire         test_mode,
  input  wire         test_scan_enable,
  input  wire         test_bist_mode,
  input  wire [3:0]   test_scan_in,
  output wire [3:0]   test_scan_out,
  input  wire         test_bist_start,
  output wire         test_bist_done,
  output wire [51:0]  test_bist_fail
);

  genvar i;
  genvar b;

  // chains are stitched after synthesis
  assign test_scan_out = 4'd0;

  // test inputs are static in each mode and are used unregistered
  wire func_enable = !test_mode & !test_bist_mode;
  wire clock_gate_test = test_mode | test_scan_enable;

  // resets
  wire       next_rst_n;
  wire       core_rst_n;
  wire [3:0] lane_rst_n;
  wire [3:0] bank_rst_n;

  pce_reset_sync u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .next_rst_n (next_rst_n),
    .core_rst_n (core_rst_n),
    .lane_rst_n (lane_rst_n),
    .bank_rst_n (bank_rst_n)
  );

  // bank ports
  wire [2047:0] bank_req_key;
  wire [15:0]   bank_req_valid;
  wire [127:0]  bank_req_index;
  wire [79:0]   bank_req_slot;
  wire [15:0]   bank_req_credit;
  wire [3:0]    bank_ret_valid;
  wire [7:0]    bank_ret_lane;
  wire [19:0]   bank_ret_slot;
  wire [7:0]    bank_ret_kind;
  wire [55:0]   bank_ret_tag;
  wire [31:0]   bank_ret_bucket;
  wire [11:0]   bank_ret_way;
  wire [1151:0] bank_ret_rule;
  wire [3:0]    bank_bist_done;
  wire [47:0]   bank_bist_fail;
  wire          bank_bist_start;

  // return registers, loaded straight from the bank pins
  reg  [3:0]    ret_valid;
  reg  [7:0]    ret_lane;
  reg  [19:0]   ret_slot;
  reg  [7:0]    ret_kind;
  reg  [31:0]   ret_bucket;
  reg  [11:0]   ret_way;
  reg  [1151:0] ret_rule;

  always @(posedge clk) begin
    ret_valid <= bank_ret_valid;
    ret_lane <= bank_ret_lane;
    ret_slot <= bank_ret_slot;
    ret_kind <= bank_ret_kind;
    ret_bucket <= bank_ret_bucket;
    ret_way <= bank_ret_way;
    ret_rule <= bank_ret_rule;
  end

  // the flops have only an inverted output, so the rule goes to the cache
  // and the configuration unit inverted, which saves an inverter per bit
  wire [1151:0] ret_rule_n = ~ret_rule;

  // configuration
  wire [511:0] lookup_key;
  wire [19:0]  lookup_slot;
  wire [3:0]   lookup_valid;
  wire [3:0]   lookup_commit;
  wire [3:0]   cache_hit;
  wire [127:0] cache_word;
  wire [3:0]   config_capture;
  wire [15:0]  config_opcode;
  wire [11:0]  config_way;
  wire [31:0]  config_address;
  wire [3:0]   config_load;
  wire [3:0]   config_next;
  wire [3:0]   lane_quiet;
  wire [63:0]  dropped_keys;
  wire         config_local;
  wire [1:0]   config_kind;
  wire [31:0]  config_word;
  wire         config_to_bank;
  wire         config_block;
  wire         stop_lookups;
  wire         write_wait_next;
  wire [31:0]  config_return_word;
  wire         position_answer;
  wire [4:0]   position_slot;
  wire [31:0]  position_word;
  wire         invalidate;
  wire [13:0]  bank_position;
  wire [223:0] bucket_position;

  pce_config u_config (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .clock_gate_test (clock_gate_test),
    .next_opcode     (config_opcode[3:0]),
    .next_way        (config_way[2:0]),
    .next_address    (config_address[7:0]),
    .packet_load     (config_load[0]),
    .next_config     (config_next[0]),
    .packet          (lookup_key[127:0]),
    .packet_slot     (lookup_slot[4:0]),
    .capture         (config_capture[0]),
    .answer_local    (config_local),
    .answer_kind     (config_kind),
    .answer_word     (config_word),
    .to_bank         (config_to_bank),
    .block           (config_block),
    .stop_lookups    (stop_lookups),
    .write_wait_next (write_wait_next),
    .lane_quiet      (lane_quiet),
    .dropped_keys    (dropped_keys),
    .return_valid    (ret_valid),
    .return_kind     (ret_kind),
    .return_rule_n   (ret_rule_n),
    .return_word     (config_return_word),
    .position_answer (position_answer),
    .position_slot   (position_slot),
    .position_word   (position_word),
    .invalidate      (invalidate),
    .bank_position   (bank_position),
    .bucket_position (bucket_position)
  );

  // rule cache
  pce_rule_cache u_cache (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .clock_gate_test (clock_gate_test),
    .lookup_key      (lookup_key),
    .lookup_valid    (lookup_valid),
    .lookup_commit   (lookup_commit),
    .hit             (cache_hit),
    .hit_word        (cache_word),
    .return_valid    (ret_valid),
    .return_kind     (ret_kind),
    .return_bucket   (ret_bucket),
    .return_way      (ret_way),
    .return_rule_n   (ret_rule_n),
    .invalidate      (invalidate)
  );

  // result word of each return, the tag comes from the reservation
  wire [127:0] ret_word;

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_return
      wire [1:0]  kind = ret_kind[2*b +: 2];
      wire [31:0] rule_word = (kind == `PCE_KIND_MATCH) ? ret_rule[288*b +: 32] : 32'd0;
      wire [31:0] word = (kind == `PCE_KIND_CONFIG) ? config_return_word : rule_word;
      assign ret_word[32*b +: 32] = word;
    end
  endgenerate

  // BIST
  wire         bist_read_enable;
  wire [4:0]   bist_read_address;
  wire         bist_write_enable;
  wire [4:0]   bist_write_address;
  wire [45:0]  bist_write_data;
  wire [183:0] rob_read_data;

  pce_bist_ctrl u_bist (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_bist_mode  (test_bist_mode),
    .test_bist_start (test_bist_start),
    .bank_start      (bank_bist_start),
    .bank_done       (bank_bist_done),
    .bank_fail       (bank_bist_fail),
    .read_enable     (bist_read_enable),
    .read_address    (bist_read_address),
    .write_enable    (bist_write_enable),
    .write_address   (bist_write_address),
    .write_data      (bist_write_data),
    .read_data       (rob_read_data),
    .test_bist_done  (test_bist_done),
    .test_bist_fail  (test_bist_fail)
  );

  // lanes and reorder buffers
  wire [3:0]    lane_credit;
  wire [15:0]   lane_target;
  wire [15:0]   lane_issue;
  wire [511:0]  lane_key_n;
  wire [19:0]   lane_slot_n;
  wire [31:0]   lane_index_n;
  wire [15:0]   lane_req_credit;
  wire [3:0]    result_credit;
  wire [3:0]    push_valid;
  wire [191:0]  push_data;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_lane
      localparam [1:0] LANE = i;
      wire        rob_ready;
      wire [4:0]  rob_slot;
      wire        rob_reserve;
      wire [13:0] rob_tag;
      wire        lookup_done;
      wire        answer_valid;
      wire [1:0]  answer_kind;
      wire [31:0] answer_word;
      wire [1:0]  push_kind;
      wire [45:0] push_word;
      wire [3:0]  return_valid;
      reg  [2:0]  return_count;

      assign return_valid[0] = ret_valid[0] & (ret_lane[1:0] == LANE);
      assign return_valid[1] = ret_valid[1] & (ret_lane[3:2] == LANE);
      assign return_valid[2] = ret_valid[2] & (ret_lane[5:4] == LANE);
      assign return_valid[3] = ret_valid[3] & (ret_lane[7:6] == LANE);

      // the lane's returns, counted into a register
      always @(posedge clk) begin
        if (!lane_rst_n[i]) begin
          return_count <= 3'd0;
        end else begin
          return_count <= {2'd0, return_valid[0]} + {2'd0, return_valid[1]} + {2'd0, return_valid[2]} + {2'd0, return_valid[3]};
        end
      end

      // only lane 0 takes configuration packets
      pce_lane #(
        .CONFIG_LANE (i == 0)
      ) u_lane (
        .clk             (clk),
        .rst_n           (lane_rst_n[i]),
        .func_enable     (func_enable),
        .enable_next     (next_rst_n),
        .clock_gate_test (clock_gate_test),
        .key_valid       (key_valid[i]),
        .key_data        (key_data[128*i +: 128]),
        .key_credit      (lane_credit[i]),
        .dropped_keys    (dropped_keys[16*i +: 16]),
        .bank_position   (bank_position),
        .bucket_position (bucket_position),
        .lookup_key      (lookup_key[128*i +: 128]),
        .lookup_slot     (lookup_slot[5*i +: 5]),
        .lookup_valid    (lookup_valid[i]),
        .lookup_commit   (lookup_commit[i]),
        .cache_hit       (cache_hit[i]),
        .cache_word      (cache_word[32*i +: 32]),
        .config_capture  (config_capture[i]),
        .config_opcode   (config_opcode[4*i +: 4]),
        .config_way      (config_way[3*i +: 3]),
        .config_address  (config_address[8*i +: 8]),
        .config_load     (config_load[i]),
        .config_next     (config_next[i]),
        .config_local    (config_local),
        .config_kind     (config_kind),
        .config_word     (config_word),
        .config_to_bank  (config_to_bank),
        .config_block    (config_block),
        .stop_lookups    (stop_lookups),
        .write_wait_next (write_wait_next),
        .quiet           (lane_quiet[i]),
        .rob_ready       (rob_ready),
        .rob_slot        (rob_slot),
        .rob_reserve     (rob_reserve),
        .rob_tag         (rob_tag),
        .lookup_done     (lookup_done),
        .answer_valid    (answer_valid),
        .answer_kind     (answer_kind),
        .answer_word     (answer_word),
        .request_target  (lane_target[4*i +: 4]),
        .request_issue   (lane_issue[4*i +: 4]),
        .request_key_n   (lane_key_n[128*i +: 128]),
        .request_slot_n  (lane_slot_n[5*i +: 5]),
        .request_index_n (lane_index_n[8*i +: 8]),
        .req_credit      (lane_req_credit[4*i +: 4]),
        .return_count    (return_count)
      );

      pce_rob #(
        .POSITION_ANSWERS (i == 0)
      ) u_rob (
        .clk                (clk),
        .rst_n              (lane_rst_n[i]),
        .clock_gate_test    (clock_gate_test),
        .reserve            (rob_reserve),
        .reserve_tag        (rob_tag),
        .tail_slot          (rob_slot),
        .ready              (rob_ready),
        .lookup_done        (lookup_done),
        .answer_valid       (answer_valid),
        .answer_kind        (answer_kind),
        .answer_word        (answer_word),
        .position_valid     ((i == 0) & position_answer),
        .position_slot      (position_slot),
        .position_word      (position_word),
        .return_valid       (return_valid),
        .return_slot        (ret_slot),
        .return_kind        (ret_kind),
        .return_word        (ret_word),
        .result_credit      (result_credit[i]),
        .push_valid         (push_valid[i]),
        .push_kind          (push_kind),
        .push_word          (push_word),
        .bist_mode          (test_bist_mode),
        .bist_read_enable   (bist_read_enable),
        .bist_read_address  (bist_read_address),
        .bist_write_enable  (bist_write_enable),
        .bist_write_address (bist_write_address),
        .bist_write_data    (bist_write_data),
        .read_data          (rob_read_data[46*i +: 46])
      );

      assign push_data[48*i +: 48] = {push_kind, push_word};
      assign key_credit[i] = lane_credit[i] & func_enable;
    end
  endgenerate

  // request registers, one copy beside each bank's pins
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      wire [3:0] target;
      wire [3:0] issue;

      for (i = 0; i < 4; i = i + 1) begin : g_lane
        assign target[i] = lane_target[4*i + b];
        assign issue[i] = lane_issue[4*i + b];
        assign lane_req_credit[4*i + b] = bank_req_credit[4*b + i];
      end

      pce_request_copy u_request_copy (
        .clk             (clk),
        .rst_n           (bank_rst_n[b]),
        .clock_gate_test (clock_gate_test),
        .lane_target     (target),
        .lane_issue      (issue),
        .lane_key_n      (lane_key_n),
        .lane_slot_n     (lane_slot_n),
        .lane_index_n    (lane_index_n),
        .req_valid       (bank_req_valid[4*b +: 4]),
        .req_key         (bank_req_key[512*b +: 512]),
        .req_index       (bank_req_index[32*b +: 32]),
        .req_slot        (bank_req_slot[20*b +: 20])
      );
    end
  endgenerate

  // east output stage
  pce_result_out u_result (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .clock_gate_test (clock_gate_test),
    .func_enable     (func_enable),
    .enable_next     (next_rst_n),
    .push_valid      (push_valid),
    .push_data       (push_data),
    .credit          (result_credit),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data)
  );

  // rule banks
  pce_bank u_bank0 (
    .clk              (clk),
    .rst_n            (bank_rst_n[0]),
    .req_valid        (bank_req_valid[3:0]),
    .req_key          (bank_req_key[511:0]),
    .req_index        (bank_req_index[31:0]),
    .req_slot         (bank_req_slot[19:0]),
    .req_credit       (bank_req_credit[3:0]),
    .ret_valid        (bank_ret_valid[0]),
    .ret_lane         (bank_ret_lane[1:0]),
    .ret_slot         (bank_ret_slot[4:0]),
    .ret_kind         (bank_ret_kind[1:0]),
    .ret_tag          (bank_ret_tag[13:0]),
    .ret_bucket       (bank_ret_bucket[7:0]),
    .ret_way          (bank_ret_way[2:0]),
    .ret_rule         (bank_ret_rule[287:0]),
    .test_mode        (test_mode),
    .test_scan_enable (test_scan_enable),
    .test_bist_mode   (test_bist_mode),
    .test_bist_start  (bank_bist_start),
    .test_scan_in     (4'd0),
    .test_scan_out    (),
    .test_bist_done   (bank_bist_done[0]),
    .test_bist_fail   (bank_bist_fail[11:0])
  );

  pce_bank u_bank1 (
    .clk              (clk),
    .rst_n            (bank_rst_n[1]),
    .req_valid        (bank_req_valid[7:4]),
    .req_key          (bank_req_key[1023:512]),
    .req_index        (bank_req_index[63:32]),
    .req_slot         (bank_req_slot[39:20]),
    .req_credit       (bank_req_credit[7:4]),
    .ret_valid        (bank_ret_valid[1]),
    .ret_lane         (bank_ret_lane[3:2]),
    .ret_slot         (bank_ret_slot[9:5]),
    .ret_kind         (bank_ret_kind[3:2]),
    .ret_tag          (bank_ret_tag[27:14]),
    .ret_bucket       (bank_ret_bucket[15:8]),
    .ret_way          (bank_ret_way[5:3]),
    .ret_rule         (bank_ret_rule[575:288]),
    .test_mode        (test_mode),
    .test_scan_enable (test_scan_enable),
    .test_bist_mode   (test_bist_mode),
    .test_bist_start  (bank_bist_start),
    .test_scan_in     (4'd0),
    .test_scan_out    (),
    .test_bist_done   (bank_bist_done[1]),
    .test_bist_fail   (bank_bist_fail[23:12])
  );

  pce_bank u_bank2 (
    .clk              (clk),
    .rst_n            (bank_rst_n[2]),
    .req_valid        (bank_req_valid[11:8]),
    .req_key          (bank_req_key[1535:1024]),
    .req_index        (bank_req_index[95:64]),
    .req_slot         (bank_req_slot[59:40]),
    .req_credit       (bank_req_credit[11:8]),
    .ret_valid        (bank_ret_valid[2]),
    .ret_lane         (bank_ret_lane[5:4]),
    .ret_slot         (bank_ret_slot[14:10]),
    .ret_kind         (bank_ret_kind[5:4]),
    .ret_tag          (bank_ret_tag[41:28]),
    .ret_bucket       (bank_ret_bucket[23:16]),
    .ret_way          (bank_ret_way[8:6]),
    .ret_rule         (bank_ret_rule[863:576]),
    .test_mode        (test_mode),
    .test_scan_enable (test_scan_enable),
    .test_bist_mode   (test_bist_mode),
    .test_bist_start  (bank_bist_start),
    .test_scan_in     (4'd0),
    .test_scan_out    (),
    .test_bist_done   (bank_bist_done[2]),
    .test_bist_fail   (bank_bist_fail[35:24])
  );

  pce_bank u_bank3 (
    .clk              (clk),
    .rst_n            (bank_rst_n[3]),
    .req_valid        (bank_req_valid[15:12]),
    .req_key          (bank_req_key[2047:1536]),
    .req_index        (bank_req_index[127:96]),
    .req_slot         (bank_req_slot[79:60]),
    .req_credit       (bank_req_credit[15:12]),
    .ret_valid        (bank_ret_valid[3]),
    .ret_lane         (bank_ret_lane[7:6]),
    .ret_slot         (bank_ret_slot[19:15]),
    .ret_kind         (bank_ret_kind[7:6]),
    .ret_tag          (bank_ret_tag[55:42]),
    .ret_bucket       (bank_ret_bucket[31:24]),
    .ret_way          (bank_ret_way[11:9]),
    .ret_rule         (bank_ret_rule[1151:864]),
    .test_mode        (test_mode),
    .test_scan_enable (test_scan_enable),
    .test_bist_mode   (test_bist_mode),
    .test_bist_start  (bank_bist_start),
    .test_scan_in     (4'd0),
    .test_scan_out    (),
    .test_bist_done   (bank_bist_done[3]),
    .test_bist_fail   (bank_bist_fail[47:36])
  );

endmodule

`include "pce_defs.vh"

module pce_lane #(
  parameter [0:0] CONFIG_LANE = 1'b0
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         func_enable,
  input  wire         enable_next,
  input  wire         clock_gate_test,

  input  wire         key_valid,
  input  wire [127:0] key_data,
  output wire         key_credit,
  output wire [15:0]  dropped_keys,

  input  wire [13:0]  bank_position,
  input  wire [223:0] bucket_position,

  output wire [127:0] lookup_key,
  output wire [4:0]   lookup_slot,
  output wire         lookup_valid,
  output wire         lookup_commit,
  input  wire         cache_hit,
  input  wire [31:0]  cache_word,

  output wire         config_capture,
  output wire [3:0]   config_opcode,
  output wire [2:0]   config_way,
  output wire [7:0]   config_address,
  output wire         config_load,
  output wire         config_next,
  input  wire         config_local,
  input  wire [1:0]   config_kind,
  input  wire [31:0]  config_word,
  input  wire         config_to_bank,
  input  wire         config_block,
  input  wire         stop_lookups,
  input  wire         write_wait_next,
  output wire         quiet,

  input  wire         rob_ready,
  input  wire [4:0]   rob_slot,
  output wire         rob_reserve,
  output wire [13:0]  rob_tag,
  output wire         lookup_done,
  output wire         answer_valid,
  output wire [1:0]   answer_kind,
  output wire [31:0]  answer_word,

  output wire [3:0]   request_target,
  output wire [3:0]   request_issue,
  output wire [127:0] request_key_n,
  output wire [4:0]   request_slot_n,
  output wire [7:0]   request_index_n,
  input  wire [3:0]   req_credit,
  input  wire [2:0]   return_count
);

  genvar k;

  // key input register, nothing but a flop behind the pins
  reg         key_in_valid;
  reg [127:0] key_in;

  always @(posedge clk) begin
    key_in_valid <= key_valid;
    key_in <= key_data;
  end

  // key credits
  reg  [3:0]  owed;
  reg  [3:0]  initial_credits;
  reg  [2:0]  startup;
  reg         credit_pulse;
  reg  [15:0] dropped;
  wire        pop;

  wire arriving = key_in_valid & func_enable;
  wire push = arriving & (owed != 4'd0);
  wire drop = arriving & (owed == 4'd0);
  wire credit_next = func_enable & (pop | (initial_credits != 4'd0));

  // the initial credits start three cycles after the lane leaves reset, so
  // that the first pulse is driven from edge 8 after rst_n rises. the pulse
  // register takes the reset enable of the port, so the port is one gate
  // after it.
  always @(posedge clk) begin
    if (!rst_n) begin
      startup <= 3'd0;
      initial_credits <= 4'd0;
      credit_pulse <= 1'b0;
      owed <= 4'd0;
      dropped <= 16'd0;
    end else begin
      if (startup != 3'd4) begin
        startup <= startup + 3'd1;
      end
      if (startup == 3'd3) begin
        initial_credits <= 4'd8;
      end else if (credit_next & !pop) begin
        initial_credits <= initial_credits - 4'd1;
      end
      credit_pulse <= credit_next & enable_next;
      owed <= owed + {3'd0, credit_next} - {3'd0, push};
      if (drop & (dropped != 16'hFFFF)) begin
        dropped <= dropped + 16'd1;
      end
    end
  end

  assign key_credit = credit_pulse;
  assign dropped_keys = dropped;

  // input fifo. the library's flops have only an inverted output, so the key
  // is held inverted in the FIFO and lookup registers, and each register
  // copies the one before it without an inverter.
  reg  [7:0]   fifo_write;
  reg  [7:0]   fifo_read;
  reg  [3:0]   fifo_count;
  wire [127:0] fifo_entry [0:7];

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_fifo
      wire        gated_clk;
      reg [127:0] entry_n;

      pce_clock_gate u_gate (
        .clk         (clk),
        .enable      (push & fifo_write[k]),
        .test_enable (clock_gate_test),
        .clk_gated   (gated_clk)
      );

      always @(posedge gated_clk) begin
        entry_n <= ~key_in;
      end

      assign fifo_entry[k] = ~entry_n;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= 8'd1;
      fifo_read <= 8'd1;
      fifo_count <= 4'd0;
    end else begin
      if (push) begin
        fifo_write <= {fifo_write[6:0], fifo_write[7]};
      end
      if (pop) begin
        fifo_read <= {fifo_read[6:0], fifo_read[7]};
      end
      fifo_count <= fifo_count + {3'd0, push} - {3'd0, pop};
    end
  end

  // lookup register (L1)
  reg          l1_valid;
  reg          l1_config;
  reg  [127:0] l1_key_n;
  reg  [1:0]   l1_bank;
  reg  [4:0]   l1_slot;
  wire         l2_valid;
  wire         l2_issue;
  wire         l1_gated_clk;

  wire [127:0] l1_key = ~l1_key_n;

  reg          l1_ready_q;

  // lane 0 holds a commit or delete in L1 while the lanes drain. the hold is
  // folded into a register beside l1_valid, so that it adds no gate to the
  // load enables.
  wire l1_ready = CONFIG_LANE ? l1_ready_q : l1_valid;

  wire l1_lookup = l1_valid & !l1_config;
  wire l2_free = !l2_valid | l2_issue;
  wire l1_advance = l1_ready & l2_free;

  // on lane 0 a configuration packet leaves L1 empty behind it
  wire l1_load = func_enable & (fifo_count != 4'd0) & rob_ready & !stop_lookups & !(CONFIG_LANE & config_block) & (!l1_valid | (l1_advance & !(CONFIG_LANE & l1_config)));

  assign pop = l1_load;

  pce_clock_gate u_l1_gate (
    .clk         (clk),
    .enable      (l1_load),
    .test_enable (clock_gate_test),
    .clk_gated   (l1_gated_clk)
  );

  reg [127:0] fifo_head;

  always @* begin : head_select
    integer n;
    fifo_head = 128'd0;
    for (n = 0; n < 8; n = n + 1) begin
      fifo_head = fifo_head | (fifo_entry[n] & {128{fifo_read[n]}});
    end
  end

  // The target bank is selected as the key loads into L1, so that the bucket
  // index select from L1 to L2 starts from a register. The positions change
  // only while every lane's L1 is empty.
  wire [1:0] head_bank;
  wire       head_config = (fifo_head[127:124] == `PCE_TYPE_CONFIG);

  pce_key_select #(
    .KEYS (1),
    .BITS (2)
  ) u_bank_select (
    .key      (fifo_head),
    .position (bank_position),
    .select   (head_bank)
  );

  always @(posedge l1_gated_clk) begin
    l1_key_n <= ~fifo_head;
    l1_config <= head_config;
    l1_bank <= (CONFIG_LANE & head_config) ? fifo_head[119:118] : head_bank;
    l1_slot <= rob_slot;
  end

  wire l1_valid_next = l1_load | (l1_valid & !l1_advance);

  always @(posedge clk) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
      l1_ready_q <= 1'b0;
    end else begin
      l1_valid <= l1_valid_next;
      l1_ready_q <= l1_valid_next & !write_wait_next;
    end
  end

  assign rob_reserve = l1_load;
  assign rob_tag = fifo_head[13:0];
  assign lookup_key = l1_key;
  assign lookup_slot = l1_slot;
  assign lookup_valid = l1_lookup;
  assign lookup_commit = l1_advance & l1_lookup;
  assign config_capture = CONFIG_LANE & l1_advance & l1_config;

  // the configuration unit decodes the FIFO head as it loads into L1
  assign config_opcode = fifo_head[123:120];
  assign config_way = fifo_head[109:107];
  assign config_address = fifo_head[21:14];
  assign config_load = CONFIG_LANE & l1_load;
  assign config_next = CONFIG_LANE & head_config;

  // answers at L1 to L2
  // bucket index from the positions of the key's own bank, so that the request
  // copies beside the banks only register it
  reg  [55:0] target_position;
  wire [7:0]  lookup_index;

  always @* begin
    case (l1_bank)
      2'd0: target_position = bucket_position[55:0];
      2'd1: target_position = bucket_position[111:56];
      2'd2: target_position = bucket_position[167:112];
      default: target_position = bucket_position[223:168];
    endcase
  end

  pce_key_select #(
    .KEYS (1),
    .BITS (8)
  ) u_index_select (
    .key      (l1_key),
    .position (target_position),
    .select   (lookup_index)
  );

  // configuration packets on other lanes get an error answer
  wire        packet_local = CONFIG_LANE ? config_local : 1'b1;
  wire        packet_to_bank = CONFIG_LANE ? config_to_bank : 1'b0;
  wire [1:0]  packet_kind = CONFIG_LANE ? config_kind : `PCE_KIND_ERROR;
  wire [31:0] packet_word = CONFIG_LANE ? config_word : `PCE_ERROR_LANE;

  wire miss = l1_lookup & !cache_hit;
  wire to_bank = l1_valid & l1_config & packet_to_bank;
  wire l2_load = l1_advance & (miss | to_bank);

  wire hit_answer = l1_lookup & cache_hit;
  wire config_answer = l1_valid & l1_config & packet_local;

  // the cache word is zero for a packet, because a packet is never looked up
  assign answer_valid = l1_advance & (hit_answer | config_answer);
  assign answer_kind = l1_config ? packet_kind : `PCE_KIND_MATCH;
  assign answer_word = cache_word | (packet_word & {32{l1_config}});
  assign lookup_done = l1_advance;

  // miss register (L2), with its target bank one-hot and zero while empty
  reg  [127:0] l2_key;
  reg  [4:0]   l2_slot;
  reg  [7:0]   l2_index;
  reg  [3:0]   l2_target;
  wire [3:0]   issue_bank;
  wire         l2_gated_clk;

  wire [3:0] next_target = {l1_bank == 2'd3, l1_bank == 2'd2, l1_bank == 2'd1, l1_bank == 2'd0};

  pce_clock_gate u_l2_gate (
    .clk         (clk),
    .enable      (l1_advance),
    .test_enable (clock_gate_test),
    .clk_gated   (l2_gated_clk)
  );

  always @(posedge l2_gated_clk) begin
    l2_key <= l1_key;
    l2_slot <= l1_slot;
    l2_index <= (CONFIG_LANE & l1_config) ? l1_key[117:110] : lookup_index;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      l2_target <= 4'd0;
    end else begin
      l2_target <= (next_target & {4{l2_load}}) | (l2_target & ~issue_bank);
    end
  end

  assign l2_valid = |l2_target;
  assign l2_issue = |issue_bank;

  // bank credits
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_credit
      reg [1:0] credits;

      assign issue_bank[k] = l2_target[k] & func_enable & (credits != 2'd0);

      // a credit pulse counts at the edge after it
      always @(posedge clk) begin
        if (!rst_n) begin
          credits <= 2'd0;
        end else begin
          credits <= credits + {1'b0, req_credit[k]} - {1'b0, issue_bank[k]};
        end
      end
    end
  endgenerate

  // L2 state for the request registers, which are copied beside each bank
  assign request_target = l2_target;
  assign request_issue = issue_bank;
  assign request_key_n = ~l2_key;
  assign request_slot_n = ~l2_slot;
  assign request_index_n = ~l2_index;

  // requests sent and not yet returned. the misses are counted from a
  // register a cycle late, as the returns are, so the counter holds the
  // count of the cycle before and quiet adds the registered miss to it. the
  // count then starts only at registers and leaves the lookup loop.
  reg       l2_load_q;
  reg [5:0] outstanding;

  always @(posedge clk) begin
    if (!rst_n) begin
      l2_load_q <= 1'b0;
      outstanding <= 6'd0;
    end else begin
      l2_load_q <= l2_load;
      outstanding <= outstanding + {5'd0, l2_load_q} - {3'd0, return_count};
    end
  end

  // a held rule write does not count
  assign quiet = !l1_ready & ((outstanding + {5'd0, l2_load_q}) == {3'd0, return_count});

endmodule

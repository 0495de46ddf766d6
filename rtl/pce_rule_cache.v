`include "pce_defs.vh"

module pce_rule_cache (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          clock_gate_test,

  input  wire [511:0]  lookup_key,
  input  wire [3:0]    lookup_valid,
  input  wire [3:0]    lookup_commit,
  output wire [3:0]    hit,
  output wire [127:0]  hit_word,

  input  wire [3:0]    return_valid,
  input  wire [7:0]    return_kind,
  input  wire [31:0]   return_bucket,
  input  wire [11:0]   return_way,
  input  wire [1151:0] return_rule_n,
  input  wire          invalidate
);

  genvar e;
  genvar l;
  genvar s;

  reg  [3:0]   valid;
  wire [3:0]   kept;
  wire         flush;
  wire [511:0] entry_one;
  wire [511:0] entry_zero;
  wire [127:0] entry_word;
  wire [15:0]  entry_bank;
  wire [31:0]  entry_bucket;
  wire [11:0]  entry_way;

  // older[a][b] is set when entry a was used less recently than entry b
  reg  [3:0]   older [0:3];

  // ternary compare, four lanes by four entries, against the bits that
  // must be one and the bits that must be zero. each slice compares 16 key
  // bits, and the eight slice results of a lane and entry are reduced here.
  wire [15:0]  match;
  wire [127:0] slice_differ;

  generate
    for (l = 0; l < 4; l = l + 1) begin : g_lane
      reg  [31:0]  word;

      for (e = 0; e < 4; e = e + 1) begin : g_entry
        wire [7:0] differ;

        for (s = 0; s < 8; s = s + 1) begin : g_part
          assign differ[s] = slice_differ[16*s + 4*l + e];
        end

        assign match[4*l + e] = lookup_valid[l] & valid[e] & !(|differ);
      end

      // overlapping cached rules return the OR of their words
      always @* begin : hit_word_select
        integer k;
        word = 32'd0;
        for (k = 0; k < 4; k = k + 1) begin
          if (match[4*l + k]) begin
            word = word | entry_word[32*k +: 32];
          end
        end
      end

      assign hit[l] = |match[4*l +: 4];
      assign hit_word[32*l +: 32] = word;
    end
  endgenerate

  // hits are registered and update the order one cycle after their lookup,
  // so that no victim choice waits for the compare. a hit on an entry that is
  // replaced or cleared in its lookup cycle is dropped.
  wire [15:0] used = match & {{4{lookup_commit[3]}}, {4{lookup_commit[2]}}, {4{lookup_commit[1]}}, {4{lookup_commit[0]}}};
  wire [3:0]  hit_entry_kept;
  reg  [15:0] used_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      used_q <= 16'd0;
    end else begin
      used_q <= used & {4{hit_entry_kept}};
    end
  end

  // registered hits, lanes 0 to 3 in turn. entry b counts as used after
  // entry a when some lane hits b and no lane from that one on hits a.
  reg  [3:0]  used_after [0:3];
  reg  [3:0]  older_hit [0:3];
  reg  [3:0]  evict_before [0:3];

  always @* begin : evict_order
    integer a;
    integer b;
    integer k;
    integer n;
    reg     later;
    for (a = 0; a < 4; a = a + 1) begin
      for (b = 0; b < 4; b = b + 1) begin
        used_after[a][b] = 1'b0;
        for (k = 0; k < 4; k = k + 1) begin
          later = used_q[4*k + b];
          for (n = k; n < 4; n = n + 1) begin
            later = later & !used_q[4*n + a];
          end
          used_after[a][b] = used_after[a][b] | later;
        end
      end
    end
    for (a = 0; a < 4; a = a + 1) begin
      for (b = 0; b < 4; b = b + 1) begin
        if (a == b) begin
          older_hit[a][b] = 1'b0;
          evict_before[a][b] = 1'b0;
        end else begin
          older_hit[a][b] = used_after[a][b] | (!used_after[b][a] & older[a][b]);
          if (valid[a] != valid[b]) begin
            evict_before[a][b] = valid[b];
          end else if (!valid[a]) begin
            evict_before[a][b] = (a < b);
          end else begin
            evict_before[a][b] = older[a][b];
          end
        end
      end
    end
  end

  // returned rules, banks 0 to 3 in turn. a refresh only moves its entry,
  // because a cached location never holds another rule without a flush
  // between. locations of one cycle come from different banks, so refreshed
  // entries are kept out of every victim choice of the cycle, which gives the
  // same rules in the same order as taking the returns one at a time.
  wire [3:0] is_rule;
  wire [3:0] is_config;

  generate
    for (l = 0; l < 4; l = l + 1) begin : g_return
      assign is_rule[l] = return_valid[l] & (return_kind[2*l +: 2] == `PCE_KIND_MATCH);
      assign is_config[l] = return_valid[l] & (return_kind[2*l +: 2] == `PCE_KIND_CONFIG);
    end
  endgenerate

  // a configuration answer from any bank clears the entries held before its
  // cycle, and the rules returned in that cycle are then inserted
  assign flush = invalidate | (|is_config);
  assign kept = valid & {4{!flush}};

  reg [3:0] refresh_held [0:3];
  reg [3:0] refresh [0:3];
  reg [3:0] insert;
  reg [3:0] candidate;
  reg [3:0] rank [0:3];
  reg [3:0] ordinal [0:3];
  reg [3:0] cleared_ordinal [0:3];
  reg [3:0] take [0:3];
  reg [3:0] write;
  reg [3:0] moved;
  reg [1:0] source [0:3];

  // the choice is made twice, for the valid entries kept and for a flush,
  // which leaves every entry invalid and so fills them from entry 0 up. the
  // late flush then only selects between the two.
  always @* begin : return_select
    integer a;
    integer b;
    integer k;
    integer count;
    for (k = 0; k < 4; k = k + 1) begin
      for (a = 0; a < 4; a = a + 1) begin
        refresh_held[k][a] = is_rule[k] & valid[a] & entry_bank[4*a + k] & (entry_bucket[8*a +: 8] == return_bucket[8*k +: 8]) & (entry_way[3*a +: 3] == return_way[3*k +: 3]);
        refresh[k][a] = refresh_held[k][a] & !flush;
      end
      insert[k] = is_rule[k] & !(|refresh_held[k]);
    end
    for (a = 0; a < 4; a = a + 1) begin
      candidate[a] = !(refresh_held[0][a] | refresh_held[1][a] | refresh_held[2][a] | refresh_held[3][a]);
    end

    // victim order and insert order, both one-hot
    for (a = 0; a < 4; a = a + 1) begin
      count = 0;
      for (b = 0; b < 4; b = b + 1) begin
        if (candidate[b] & evict_before[b][a]) begin
          count = count + 1;
        end
      end
      rank[a] = 4'd1 << count;
    end
    count = 0;
    for (k = 0; k < 4; k = k + 1) begin
      ordinal[k] = 4'd1 << count;
      if (insert[k]) begin
        count = count + 1;
      end
    end
    count = 0;
    for (k = 0; k < 4; k = k + 1) begin
      cleared_ordinal[k] = 4'd1 << count;
      if (is_rule[k]) begin
        count = count + 1;
      end
    end

    for (a = 0; a < 4; a = a + 1) begin
      write[a] = 1'b0;
      moved[a] = 1'b0;
      source[a] = 2'd0;
      for (k = 0; k < 4; k = k + 1) begin
        if (flush) begin
          take[a][k] = is_rule[k] & cleared_ordinal[k][a];
        end else begin
          take[a][k] = insert[k] & candidate[a] & (|(rank[a] & ordinal[k]));
        end
        if (take[a][k] | refresh[k][a]) begin
          moved[a] = 1'b1;
          source[a] = k[1:0];
        end
        write[a] = write[a] | take[a][k];
      end
    end
  end

  wire [3:0] load = write;

  assign hit_entry_kept = kept & ~write;

  // take[e][k] as a vector, bit 4*e + k
  wire [15:0] take_bits;

  generate
    for (e = 0; e < 4; e = e + 1) begin : g_take
      for (l = 0; l < 4; l = l + 1) begin : g_return
        assign take_bits[4*e + l] = take[e][l];
      end
    end
  endgenerate

  // compare and insert select in bit slices, slice s on key bits 16*s to
  // 16*s + 15 of every lane, entry and return. the entries hold the bits
  // that must be one (value & mask) and the bits that must be zero
  // (mask & ~value), inverted, and each slice converts its own return bits.
  // the slices read the entries from the flops' inverted outputs, because
  // an inverter cannot be merged across the slice boundary.
  wire [511:0] next_one_n;
  wire [511:0] next_zero_n;

  generate
    for (s = 0; s < 8; s = s + 1) begin : g_slice
      wire [63:0] key;
      wire [63:0] entry_one_part;
      wire [63:0] entry_zero_part;
      wire [63:0] value_n;
      wire [63:0] mask_n;
      wire [63:0] next_one_part_n;
      wire [63:0] next_zero_part_n;

      for (l = 0; l < 4; l = l + 1) begin : g_lane
        assign key[16*l +: 16] = lookup_key[128*l + 16*s +: 16];
      end

      for (l = 0; l < 4; l = l + 1) begin : g_return
        assign value_n[16*l +: 16] = return_rule_n[288*l + 160 + 16*s +: 16];
        assign mask_n[16*l +: 16] = return_rule_n[288*l + 32 + 16*s +: 16];
      end

      for (e = 0; e < 4; e = e + 1) begin : g_entry
        assign entry_one_part[16*e +: 16] = entry_one[128*e + 16*s +: 16];
        assign entry_zero_part[16*e +: 16] = entry_zero[128*e + 16*s +: 16];
        assign next_one_n[128*e + 16*s +: 16] = next_one_part_n[16*e +: 16];
        assign next_zero_n[128*e + 16*s +: 16] = next_zero_part_n[16*e +: 16];
      end

      pce_cache_slice #(
        .WIDTH (16)
      ) u_slice (
        .key            (key),
        .entry_one      (entry_one_part),
        .entry_zero     (entry_zero_part),
        .differ         (slice_differ[16*s +: 16]),
        .return_value_n (value_n),
        .return_mask_n  (mask_n),
        .take           (take_bits),
        .next_one_n     (next_one_part_n),
        .next_zero_n    (next_zero_part_n)
      );
    end
  endgenerate

  generate
    for (e = 0; e < 4; e = e + 1) begin : g_store
      wire          gated_clk;
      reg  [127:0]  one_n;
      reg  [127:0]  zero_n;
      reg  [31:0]   word_n;
      reg  [3:0]    bank_q;
      reg  [7:0]    bucket_q;
      reg  [2:0]    way_q;
      reg  [31:0]   selected_word_n;
      reg  [7:0]    bucket;
      reg  [2:0]    way;

      // the select runs on the inverted form and the entry holds it inverted,
      // because the flops have only an inverted output. an entry loads only
      // when it takes exactly one return, so the inverted select is exact.
      always @* begin : rule_select
        integer k;
        selected_word_n = 32'd0;
        bucket = 8'd0;
        way = 3'd0;
        for (k = 0; k < 4; k = k + 1) begin
          if (take[e][k]) begin
            selected_word_n = selected_word_n | return_rule_n[288*k +: 32];
            bucket = bucket | return_bucket[8*k +: 8];
            way = way | return_way[3*k +: 3];
          end
        end
      end

      pce_clock_gate u_gate (
        .clk         (clk),
        .enable      (load[e]),
        .test_enable (clock_gate_test),
        .clk_gated   (gated_clk)
      );

      // the bank is held one-hot, as the refresh compare reads it. as a 2-bit
      // code synthesis took it for a state machine and recoded it, so that
      // the netlist's registers no longer matched the RTL's.
      always @(posedge gated_clk) begin
        one_n <= next_one_n[128*e +: 128];
        zero_n <= next_zero_n[128*e +: 128];
        word_n <= selected_word_n;
        bank_q <= take[e];
        bucket_q <= bucket;
        way_q <= way;
      end

      assign entry_one[128*e +: 128] = ~one_n;
      assign entry_zero[128*e +: 128] = ~zero_n;
      assign entry_word[32*e +: 32] = ~word_n;
      assign entry_bank[4*e +: 4] = bank_q;
      assign entry_bucket[8*e +: 8] = bucket_q;
      assign entry_way[3*e +: 3] = way_q;
    end
  endgenerate

  // replaced and refreshed entries become the most recent, in bank order
  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= 4'd0;
    end else begin
      valid <= kept | write;
    end
  end

  always @(posedge clk) begin : age_update
    integer a;
    integer b;
    for (a = 0; a < 4; a = a + 1) begin
      for (b = 0; b < 4; b = b + 1) begin
        if (!rst_n) begin
          older[a][b] <= (a < b);
        end else if (a == b) begin
          older[a][b] <= 1'b0;
        end else if (moved[a] != moved[b]) begin
          older[a][b] <= moved[b];
        end else if (moved[a]) begin
          older[a][b] <= (source[a] < source[b]);
        end else begin
          older[a][b] <= older_hit[a][b];
        end
      end
    end
  end

endmodule

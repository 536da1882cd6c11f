// ----------------------------------------------------------------------------
// grw_action.sv    Edit codes, option checksum and packet descriptors
// ----------------------------------------------------------------------------

module grw_action
  import grw_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Frames from the parser
  input  logic                                frame_start,
  input  logic                                frame_open,
  output logic                                slot_free,
  input  logic [2:0]                          info_slot,
  input  logic                                info_first_write,
  input  logic                                info_udp_length_write,
  input  logic                                info_udp_checksum_write,
  input  logic                                info_geneve_write,
  input  logic [USER_W-1:0]                   info_user,
  input  logic                                info_ipv6,
  input  logic [1:0]                          info_vlans,
  input  logic [15:0]                         info_ip_length,
  input  logic [15:0]                         info_ip_checksum,
  input  logic [15:0]                         info_udp_length,
  input  logic [15:0]                         info_udp_checksum,
  input  logic [15:0]                         info_geneve_word,

  // Beat entering the steer stage
  input  logic                                steer_hold,
  input  logic [2:0]                          walk_slot,

  // First beat of a frame in the read cycle
  input  logic                                read_valid,
  input  logic                                read_first,

  // Lane results and their beat
  input  logic [LANES-1:0]                    result_delete,
  input  logic [LANES-1:0][2:0]               result_usable,
  input  logic [LANES-1:0][4:0]               result_argument,
  input  logic [LANES-1:0][4:0]               option_length,
  input  logic [LANES-1:0][15:0]              option_words,
  input  logic [LANES-1:0][2:0][15:0]         overwrite_words,
  input  logic [LANES-1:0][2:0][2:0]          spill_words,
  input  logic [LANES-1:0]                    delete_live,
  input  logic [LANES-1:0][2:0]               overwrite_live,
  input  header_beat_t                        result_beat,
  input  logic [15:0]                         result_lead,
  input  logic [BEAT_WORDS-1:0][15:0]         result_word_sum,
  input  logic [15:0]                         result_word_ones,

  // Template sums
  input  logic                                sum_valid,
  output logic                                sum_pop,
  input  logic [15:0]                         sum_value,
  input  logic [3:0]                          sum_tlen,

  // Descriptors
  output logic                                desc_valid,
  output descriptor_t                         desc,
  output logic [15:0]                         desc_opt_carry,
  input  logic                                desc_ready,
  output logic                                header_empty
);

  localparam int SLOTS          = HEADER_SLOTS;
  localparam int TERM_LEVELS    = 1;

  // One's-complement add as one parallel-prefix pass: the carry out of bit 15
  // enters bit 0, and every bit sees it through the group propagate below it
  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] generate_group;
    logic [15:0] propagate_group;
    logic [15:0] generate_next;
    logic [15:0] propagate_next;
    logic [15:0] carry;
    generate_group  = a & b;
    propagate_group = a ^ b;
    for (int d = 1; d < 16; d = 2 * d) begin
      generate_next  = generate_group;
      propagate_next = propagate_group;
      for (int i = d; i < 16; i++) begin
        generate_next[i]  = generate_group[i] | (propagate_group[i] & generate_group[i-d]);
        propagate_next[i] = propagate_group[i] & propagate_group[i-d];
      end
      generate_group  = generate_next;
      propagate_group = propagate_next;
    end
    carry[0] = generate_group[15];
    for (int i = 1; i < 16; i++) begin
      carry[i] = generate_group[i-1] | (propagate_group[i-1] & generate_group[15]);
    end
    return a ^ b ^ carry;
  endfunction

  // Carry-save step in one's-complement arithmetic: the carry out of bit 15 wraps to bit 0
  function automatic logic [15:0] save_sum(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [15:0] save_carry(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[14:0], majority[15]};
  endfunction

  function automatic logic [15:0] ones_add_four(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c, input logic [15:0] d);
    logic [15:0] first_sum;
    logic [15:0] first_carry;
    first_sum   = save_sum(a, b, c);
    first_carry = save_carry(a, b, c);
    return ones_add(save_sum(first_sum, first_carry, d), save_carry(first_sum, first_carry, d));
  endfunction

  function automatic int reduced(input int terms);
    return 2 * (terms / 3) + (terms % 3);
  endfunction

  function automatic int terms_after(input int terms, input int levels);
    int count;
    count = terms;
    for (int l = 0; l < levels; l++) begin
      count = reduced(count);
    end
    return count;
  endfunction

  function automatic int levels_to_two(input int terms);
    int count;
    int levels;
    count  = terms;
    levels = 0;
    while (count > 2) begin
      count  = reduced(count);
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int PARTIAL      = terms_after(BEAT_WORDS + LANES, TERM_LEVELS);
  localparam int MERGE_LEVELS = levels_to_two(PARTIAL + 3);

  // ==========================================================================
  // Descriptor slots
  // ==========================================================================

  logic [SLOTS-1:0][USER_W-1:0] slot_user;
  logic [SLOTS-1:0]             slot_ipv6;
  logic [SLOTS-1:0][1:0]        slot_vlans;
  logic [SLOTS-1:0][15:0]       slot_ip_length;
  logic [SLOTS-1:0][15:0]       slot_ip_checksum;
  logic [SLOTS-1:0][15:0]       slot_udp_length;
  logic [SLOTS-1:0][15:0]       slot_udp_checksum;
  logic [SLOTS-1:0][15:0]       slot_geneve;
  logic [SLOTS-1:0][1:0]        slot_kind;
  logic [SLOTS-1:0][5:0]        slot_keep_length;
  logic [SLOTS-1:0][1:0][15:0]  slot_checksum;
  logic [SLOTS-1:0][63:0][2:0]  slot_code;
  logic [SLOTS-1:0][FIRST_OPTION_WORDS-1:0][2:0] slot_first_control;
  logic [SLOTS-1:0][FIRST_OPTION_WORDS-1:0][4:0] slot_first_shift;
  logic [SLOTS-1:0][4:0]        slot_first_deleted;
  logic [SLOTS-1:0]             slot_ready_q;
  logic [2:0]                   used_q;

  // Frame fields from the parser. The sideband goes into the slot at once, because
  // its metadata words are read two cycles later. The parsed fields go in a cycle
  // later from registers, which keeps the frame parse out of the slot write path;
  // nothing reads them before the descriptor leaves
  logic                         field_first_write_q;
  logic                         field_udp_length_write_q;
  logic                         field_udp_checksum_write_q;
  logic                         field_geneve_write_q;
  logic [2:0]                   field_slot_q;
  logic                         field_ipv6_q;
  logic [1:0]                   field_vlans_q;
  logic [15:0]                  field_ip_length_q;
  logic [15:0]                  field_ip_checksum_q;
  logic [15:0]                  field_udp_length_q;
  logic [15:0]                  field_udp_checksum_q;
  logic [15:0]                  field_geneve_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_first_write_q        <= 1'b0;
      field_udp_length_write_q   <= 1'b0;
      field_udp_checksum_write_q <= 1'b0;
      field_geneve_write_q       <= 1'b0;
    end else begin
      field_first_write_q        <= info_first_write;
      field_udp_length_write_q   <= info_udp_length_write;
      field_udp_checksum_write_q <= info_udp_checksum_write;
      field_geneve_write_q       <= info_geneve_write;
    end
  end

  always_ff @(posedge clk) begin
    field_slot_q         <= info_slot;
    field_ipv6_q         <= info_ipv6;
    field_vlans_q        <= info_vlans;
    field_ip_length_q    <= info_ip_length;
    field_ip_checksum_q  <= info_ip_checksum;
    field_udp_length_q   <= info_udp_length;
    field_udp_checksum_q <= info_udp_checksum;
    field_geneve_q       <= info_geneve_word;
  end

  // Each group of slot fields is written whole, so it sits on a clock gated by its
  // own write, and its flops need no select
  for (genvar k = 0; k < SLOTS; k++) begin : slot_write
    logic user_clk;
    logic field_clk;
    logic udp_length_clk;
    logic udp_checksum_clk;
    logic geneve_clk;

    grw_clock_gate u_user_gate (
      .clk         (clk),
      .enable      (info_first_write && (info_slot == 3'(k))),
      .test_enable (scan_en),
      .gated_clk   (user_clk)
    );

    grw_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (field_first_write_q && (field_slot_q == 3'(k))),
      .test_enable (scan_en),
      .gated_clk   (field_clk)
    );

    grw_clock_gate u_udp_length_gate (
      .clk         (clk),
      .enable      (field_udp_length_write_q && (field_slot_q == 3'(k))),
      .test_enable (scan_en),
      .gated_clk   (udp_length_clk)
    );

    grw_clock_gate u_udp_checksum_gate (
      .clk         (clk),
      .enable      (field_udp_checksum_write_q && (field_slot_q == 3'(k))),
      .test_enable (scan_en),
      .gated_clk   (udp_checksum_clk)
    );

    grw_clock_gate u_geneve_gate (
      .clk         (clk),
      .enable      (field_geneve_write_q && (field_slot_q == 3'(k))),
      .test_enable (scan_en),
      .gated_clk   (geneve_clk)
    );

    logic [USER_W-1:0] user_q;
    logic              ipv6_q;
    logic [1:0]        vlans_q;
    logic [15:0]       ip_length_q;
    logic [15:0]       ip_checksum_q;
    logic [15:0]       udp_length_q;
    logic [15:0]       udp_checksum_q;
    logic [15:0]       geneve_q;

    always_ff @(posedge user_clk) begin
      user_q <= info_user;
    end

    always_ff @(posedge field_clk) begin
      ipv6_q        <= field_ipv6_q;
      vlans_q       <= field_vlans_q;
      ip_length_q   <= field_ip_length_q;
      ip_checksum_q <= field_ip_checksum_q;
    end

    always_ff @(posedge udp_length_clk) begin
      udp_length_q <= field_udp_length_q;
    end

    always_ff @(posedge udp_checksum_clk) begin
      udp_checksum_q <= field_udp_checksum_q;
    end

    always_ff @(posedge geneve_clk) begin
      geneve_q <= field_geneve_q;
    end

    assign slot_user[k]         = user_q;
    assign slot_ipv6[k]         = ipv6_q;
    assign slot_vlans[k]        = vlans_q;
    assign slot_ip_length[k]    = ip_length_q;
    assign slot_ip_checksum[k]  = ip_checksum_q;
    assign slot_udp_length[k]   = udp_length_q;
    assign slot_udp_checksum[k] = udp_checksum_q;
    assign slot_geneve[k]       = geneve_q;
  end

  // ==========================================================================
  // Metadata sums of the frame, ahead of the first action stage
  // ==========================================================================

  // Metadata word sums over three cycles, each step loaded as the frame's first
  // beat moves on: its metadata words as it enters the steer stage, the sums of
  // single words and of adjacent pairs as it enters the read cycle, and the six
  // combinations as it leaves the read cycle. Every beat that enters the steer
  // stage loads the metadata of its own frame, so the load needs only the hold,
  // and the read cycle never holds, so its sums load in every cycle
  logic [2:0][31:0]            walk_meta_q;
  logic [2:0][15:0]            read_meta_q;
  logic [1:0][15:0]            read_pair_q;
  logic [6:1][15:0]            meta_sum_q;

  logic                        meta_clk;

  grw_clock_gate u_meta_gate (
    .clk         (clk),
    .enable      (!steer_hold),
    .test_enable (scan_en),
    .gated_clk   (meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    walk_meta_q <= slot_user[walk_slot][95:0];
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      read_meta_q[m] <= ones_add(walk_meta_q[m][31:16], walk_meta_q[m][15:0]);
    end
    for (int m = 0; m < 2; m++) begin
      read_pair_q[m] <= ones_add_four(walk_meta_q[m][31:16], walk_meta_q[m][15:0], walk_meta_q[m+1][31:16], walk_meta_q[m+1][15:0]);
    end
    if (read_valid && read_first) begin
      meta_sum_q[1] <= read_meta_q[0];
      meta_sum_q[2] <= read_pair_q[0];
      meta_sum_q[3] <= ones_add(read_pair_q[0], read_meta_q[2]);
      meta_sum_q[4] <= read_meta_q[1];
      meta_sum_q[5] <= read_pair_q[1];
      meta_sum_q[6] <= read_meta_q[2];
    end
  end

  // ==========================================================================
  // First action stage: option actions to word codes
  // ==========================================================================

  logic                        carry_delete_q;
  logic [2:0]                  spill_valid_q;
  logic [2:0][1:0]             spill_meta_q;
  logic                        beat_done;

  assign beat_done = result_beat.valid && result_beat.last_pass;

  // Option words of each lane
  logic [LANES-1:0][15:0]      lane_owned;
  logic [LANES-1:0]            lane_delete;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_owned[k]  = option_words[k];
      lane_delete[k] = result_delete[k];
    end
  end

  // Deleted and overwritten words of this pass; an overwrite header keeps its
  // data words 0..2-a, which can reach three words into the next beat
  logic [15:0]                 pass_deleted_words;
  logic [15:0]                 pass_overwritten;
  logic [15:0][1:0]            pass_meta;
  logic [2:0]                  pass_spill;
  logic [2:0][1:0]             pass_spill_meta;

  always_comb begin
    pass_deleted_words = '0;
    pass_overwritten   = '0;
    pass_meta          = '0;
    pass_spill         = '0;
    pass_spill_meta    = '0;
    for (int k = 0; k < LANES; k++) begin
      pass_deleted_words = pass_deleted_words | ({16{lane_delete[k]}} & lane_owned[k]);
      for (int d = 0; d < 3; d++) begin
        logic [2:0] meta;
        logic       usable;
        meta   = {1'b0, result_argument[k][1:0]} + 3'(d);
        usable = result_usable[k][d];
        for (int w = 1 + d; w < BEAT_WORDS; w++) begin
          logic hit;
          hit                 = usable && overwrite_words[k][d][w];
          pass_overwritten[w] = pass_overwritten[w] || hit;
          pass_meta[w]        = pass_meta[w] | ({2{hit}} & meta[1:0]);
        end
        for (int p = 0; p < 3; p++) begin
          if (15 + p - d <= 15) begin
            logic hit;
            hit                = usable && spill_words[k][d][p];
            pass_spill[p]      = pass_spill[p] || hit;
            pass_spill_meta[p] = pass_spill_meta[p] | ({2{hit}} & meta[1:0]);
          end
        end
      end
    end
  end

  // Passes of one beat gathered, with the words before the first start owned by
  // the option carried in from the previous beat
  logic                        pass_open_q;
  logic [15:0]                 held_deleted_q;
  logic [15:0]                 held_overwritten_q;
  logic [15:0][1:0]            held_meta_q;
  logic [2:0]                  held_spill_q;
  logic [2:0][1:0]             held_spill_meta_q;
  logic                        carry_delete_in;
  logic [2:0]                  spill_valid_in;
  logic [15:0]                 deleted;
  logic [15:0]                 overwritten;
  logic [15:0][1:0]            meta_index;
  logic [2:0]                  spill_valid_next;
  logic [2:0][1:0]             spill_meta_next;

  assign carry_delete_in = result_beat.first ? 1'b0 : carry_delete_q;
  assign spill_valid_in  = result_beat.first ? 3'd0 : spill_valid_q;

  always_comb begin
    deleted          = (pass_open_q ? held_deleted_q : 16'd0) | pass_deleted_words | ({16{carry_delete_in}} & result_lead);
    overwritten      = (pass_open_q ? held_overwritten_q : 16'd0) | pass_overwritten;
    meta_index       = (pass_open_q ? held_meta_q : 32'd0) | pass_meta;
    spill_valid_next = (pass_open_q ? held_spill_q : 3'd0) | pass_spill;
    spill_meta_next  = (pass_open_q ? held_spill_meta_q : 6'd0) | pass_spill_meta;
    for (int w = 0; w < 3; w++) begin
      if (result_lead[w] && spill_valid_in[w]) begin
        overwritten[w] = 1'b1;
        meta_index[w]  = spill_meta_q[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_open_q <= 1'b0;
    end else if (result_beat.valid) begin
      pass_open_q <= !result_beat.last_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (result_beat.valid) begin
      held_deleted_q     <= deleted;
      held_overwritten_q <= overwritten;
      held_meta_q        <= meta_index;
      held_spill_q       <= spill_valid_next;
      held_spill_meta_q  <= spill_meta_next;
    end
    if (beat_done) begin
      carry_delete_q <= deleted[15];
      spill_valid_q  <= spill_valid_next;
      spill_meta_q   <= spill_meta_next;
    end
  end

  // Codes of the option area: [2] overwrite with metadata index [1:0], else [0] delete
  logic [15:0][2:0]            code_word;
  logic [15:0]                 removed;
  logic [15:0]                 removed_early;
  logic                        lanes_live;
  logic                        removed_live;

  always_comb begin
    for (int w = 0; w < BEAT_WORDS; w++) begin
      removed[w]      = beat_done && result_beat.area[w] && (deleted[w] || overwritten[w]);
      code_word[w]    = overwritten[w] ? {1'b1, meta_index[w]} : {2'b00, deleted[w]};
    end
  end

  // Removed words other than all ones. The lanes' part was masked beside their reads,
  // so only their results arrive late here
  always_comb begin
    removed_early = (pass_open_q ? (held_deleted_q | held_overwritten_q) : 16'd0) | ({16{carry_delete_in}} & result_lead);
    for (int w = 0; w < 3; w++) begin
      removed_early[w] = removed_early[w] || (result_lead[w] && spill_valid_in[w]);
    end
    lanes_live = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      lanes_live = lanes_live || (lane_delete[k] && delete_live[k]) || ((result_usable[k] & overwrite_live[k]) != 3'd0);
    end
  end

  assign removed_live = beat_done && (((removed_early & result_beat.area & ~result_word_ones) != 16'd0) || lanes_live);

  // Deleted words of the pass, from the option lengths; modulo 128 is enough, as a
  // frame without error deletes at most 63
  logic [7:0][6:0]             lane_deleted;
  logic [3:0][6:0]             deleted_pairs;
  logic [6:0]                  pass_deleted;

  always_comb begin
    lane_deleted = '0;
    for (int k = 0; k < LANES; k++) begin
      lane_deleted[k] = lane_delete[k] ? (7'd1 + {2'd0, option_length[k]}) : 7'd0;
    end
    for (int i = 0; i < 4; i++) begin
      deleted_pairs[i] = lane_deleted[2*i] + lane_deleted[2*i+1];
    end
    pass_deleted = (deleted_pairs[0] + deleted_pairs[1]) + (deleted_pairs[2] + deleted_pairs[3]);
  end

  // Metadata written by each overwrite option: 1 M0, 2 M0+M1, 3 M0+M1+M2, 4 M1, 5 M1+M2, 6 M2
  logic [LANES-1:0][2:0]       meta_pick;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic [4:0] length;
      length       = option_length[k];
      meta_pick[k] = 3'd0;
      if (result_usable[k][0] && (length != 5'd0)) begin
        case (result_argument[k][1:0])
          2'd0:    meta_pick[k] = (length == 5'd1) ? 3'd1 : ((length == 5'd2) ? 3'd2 : 3'd3);
          2'd1:    meta_pick[k] = (length == 5'd1) ? 3'd4 : 3'd5;
          2'd2:    meta_pick[k] = 3'd6;
          default: meta_pick[k] = 3'd0;
        endcase
      end
    end
  end

  // Codes of the beat, written into the frame's slot by the second stage
  logic                        code_done_q;
  logic [2:0]                  code_beat_q;
  logic [4:0]                  code_start_q;
  logic [15:0][2:0]            code_word_q;
  logic [15:0]                 code_area_q;
  logic [15:0][1:0]            quad_before_q;
  logic [3:0][2:0]             quad_deleted_q;

  // Deletes in the option area of each group of four view words, and before each word within its
  // group. They are counted here, because the second stage adds them up on the way into the output
  // register.
  logic [15:0][1:0]            quad_before;
  logic [3:0][2:0]             quad_deleted;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic [3:0] removal;
      for (int i = 0; i < 4; i++) begin
        removal[i] = result_beat.area[4*g+i] && deleted[4*g+i] && !overwritten[4*g+i];
      end
      quad_before[4*g]   = 2'd0;
      quad_before[4*g+1] = 2'(removal[0]);
      quad_before[4*g+2] = 2'(removal[0]) + 2'(removal[1]);
      quad_before[4*g+3] = 2'(removal[0]) + 2'(removal[1]) + 2'(removal[2]);
      quad_deleted[g]    = 3'(removal[0]) + 3'(removal[1]) + 3'(removal[2]) + 3'(removal[3]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_done_q <= 1'b0;
    end else begin
      code_done_q <= beat_done;
    end
  end

  always_ff @(posedge clk) begin
    code_beat_q    <= result_beat.beat;
    code_start_q   <= result_beat.opt_start;
    code_word_q    <= code_word;
    code_area_q    <= result_beat.area;
    quad_before_q  <= quad_before;
    quad_deleted_q <= quad_deleted;
  end

  // Checksum terms: complemented sums of removed words, and the metadata sum of
  // each overwrite option of the pass
  logic [BEAT_WORDS-1:0][15:0] removed_terms;
  logic [LANES-1:0][15:0]      meta_terms;

  always_comb begin
    for (int w = 0; w < BEAT_WORDS; w++) begin
      removed_terms[w] = removed[w] ? ~result_word_sum[w] : 16'd0;
    end
    for (int k = 0; k < LANES; k++) begin
      meta_terms[k] = 16'd0;
      for (int m = 1; m <= 6; m++) begin
        meta_terms[k] = meta_terms[k] | ({16{meta_pick[k] == 3'(m)}} & meta_sum_q[m]);
      end
    end
  end

  for (genvar l = 0; l <= TERM_LEVELS; l++) begin : term_level
    localparam int COUNT = terms_after(BEAT_WORDS + LANES, l);
    logic [COUNT-1:0][15:0] vectors;

    if (l == 0) begin : inputs
      assign vectors = {meta_terms, removed_terms};
    end else begin : reduce
      localparam int IN     = terms_after(BEAT_WORDS + LANES, l - 1);
      localparam int GROUPS = IN / 3;
      for (genvar g = 0; g < GROUPS; g++) begin : group
        assign vectors[2*g]   = save_sum(term_level[l-1].vectors[3*g], term_level[l-1].vectors[3*g+1], term_level[l-1].vectors[3*g+2]);
        assign vectors[2*g+1] = save_carry(term_level[l-1].vectors[3*g], term_level[l-1].vectors[3*g+1], term_level[l-1].vectors[3*g+2]);
      end
      for (genvar r = 0; r < IN % 3; r++) begin : rest
        assign vectors[2*GROUPS+r] = term_level[l-1].vectors[3*GROUPS+r];
      end
    end
  end

  // Second stage registers, once per pass
  logic                        merge_valid_q;
  logic                        merge_first_q;
  logic                        merge_complete_q;
  logic [1:0]                  merge_kind_q;
  logic [2:0]                  merge_slot_q;
  logic                        merge_error_q;
  logic [5:0]                  merge_old_length_q;
  logic [PARTIAL-1:0][15:0]    merge_terms_q;
  logic [6:0]                  merge_deleted_q;
  logic                        merge_live_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid_q <= 1'b0;
    end else begin
      merge_valid_q <= result_beat.valid;
    end
  end

  // The second stage never holds, so its registers load in every cycle
  always_ff @(posedge clk) begin
    merge_first_q      <= result_beat.first;
    merge_complete_q   <= beat_done && result_beat.complete;
    merge_kind_q       <= result_beat.kind;
    merge_slot_q       <= result_beat.slot;
    merge_error_q      <= result_beat.walk_error;
    merge_old_length_q <= 6'(result_beat.opt_end - {2'd0, result_beat.opt_start});
    merge_terms_q      <= term_level[TERM_LEVELS].vectors;
    merge_deleted_q    <= pass_deleted;
    merge_live_q       <= removed_live;
  end

  // ==========================================================================
  // Second action stage: frame checksum, lengths and outcome
  // ==========================================================================

  // The frame checksum stays in carry-save form, and the length unit adds the pair.
  // A pass that removes a word other than 0xFFFFFFFF adds a term of 0xFFFF, which is
  // 0 in one's-complement arithmetic but keeps the pair from being 0, because such a
  // word is a nonzero term even where its complemented sum is 0
  logic [1:0][15:0]            checksum_q;
  logic [6:0]                  deleted_q;
  logic                        error_q;
  logic                        merge_begin;
  logic [1:0][15:0]            checksum_next;
  logic [6:0]                  deleted_next;
  logic                        error_next;

  // A frame begins with the first pass of its first beat
  logic                        merge_open_q;

  assign merge_begin = merge_first_q && !merge_open_q;

  for (genvar l = 0; l <= MERGE_LEVELS; l++) begin : merge_level
    localparam int COUNT = terms_after(PARTIAL + 3, l);
    logic [COUNT-1:0][15:0] vectors;

    if (l == 0) begin : inputs
      assign vectors = {{16{merge_live_q}}, (merge_begin ? 32'd0 : checksum_q), merge_terms_q};
    end else begin : reduce
      localparam int IN     = terms_after(PARTIAL + 3, l - 1);
      localparam int GROUPS = IN / 3;
      for (genvar g = 0; g < GROUPS; g++) begin : group
        assign vectors[2*g]   = save_sum(merge_level[l-1].vectors[3*g], merge_level[l-1].vectors[3*g+1], merge_level[l-1].vectors[3*g+2]);
        assign vectors[2*g+1] = save_carry(merge_level[l-1].vectors[3*g], merge_level[l-1].vectors[3*g+1], merge_level[l-1].vectors[3*g+2]);
      end
      for (genvar r = 0; r < IN % 3; r++) begin : rest
        assign vectors[2*GROUPS+r] = merge_level[l-1].vectors[3*GROUPS+r];
      end
    end
  end

  assign checksum_next = merge_level[MERGE_LEVELS].vectors;
  assign deleted_next  = (merge_begin ? 7'd0 : deleted_q) + merge_deleted_q;
  assign error_next    = (merge_begin ? 1'b0 : error_q) || merge_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_open_q <= 1'b0;
    end else if (merge_valid_q) begin
      merge_open_q <= !merge_complete_q;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_valid_q) begin
      checksum_q <= checksum_next;
      deleted_q  <= deleted_next;
      error_q    <= error_next;
    end
  end

  // Codes into the frame's slot, rotated from view words to option words
  logic [15:0][2:0]            code_rotated;
  logic [63:0]                 code_write;

  always_comb begin
    for (int k = 0; k < BEAT_WORDS; k++) begin
      logic [3:0] source;
      source          = 4'(k) + code_start_q[3:0];
      code_rotated[k] = code_word_q[source];
    end
    for (int i = 0; i < 64; i++) begin
      logic [2:0] view_beat;
      view_beat     = 3'((7'(i) + {2'd0, code_start_q}) >> 4);
      code_write[i] = code_done_q && (view_beat == code_beat_q);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (code_write[i]) begin
        slot_code[merge_slot_q][i] <= code_rotated[i % 16];
      end
    end
  end

  // First chunk controls of view words 13 to 31 and the deletes before each in the chunk, kept by
  // view word so that the edit compacts the first chunk from flops with no offset select: [0]
  // delete, [2:1] metadata index plus one. View beat 0 writes them all, beat 1's words as unedited
  // ones, and view beat 1 then writes its own with the deletes of beat 0 added.
  logic [15:0][2:0]                   view_control;
  logic [3:0][4:0]                    quad_start;
  logic [4:0]                         beat_deleted;
  logic [4:0]                         beat0_deleted;
  logic [FIRST_OPTION_WORDS-1:0][2:0] first_control_new;
  logic [FIRST_OPTION_WORDS-1:0][4:0] first_shift_new;
  logic [4:0]                         first_deleted_new;
  logic [FIRST_OPTION_WORDS-1:0]      first_write;
  logic                               first_beats;

  always_comb begin
    for (int w = 0; w < BEAT_WORDS; w++) begin
      view_control[w][0] = code_area_q[w] && !code_word_q[w][2] && code_word_q[w][0];
      if (code_area_q[w] && code_word_q[w][2] && (code_word_q[w][1:0] != 2'd3)) begin
        view_control[w][2:1] = code_word_q[w][1:0] + 2'd1;
      end else begin
        view_control[w][2:1] = 2'd0;
      end
    end

    // Deletes of the beat before each group of four words
    quad_start[0] = 5'd0;
    quad_start[1] = 5'(quad_deleted_q[0]);
    quad_start[2] = 5'(quad_deleted_q[0]) + 5'(quad_deleted_q[1]);
    quad_start[3] = quad_start[2] + 5'(quad_deleted_q[2]);
    beat_deleted  = quad_start[2] + (5'(quad_deleted_q[2]) + 5'(quad_deleted_q[3]));

    beat0_deleted = slot_first_deleted[merge_slot_q];
    for (int j = 0; j < FIRST_OPTION_WORDS; j++) begin
      if (j < 3) begin
        first_control_new[j] = view_control[13 + j];
        first_shift_new[j]   = quad_start[3] + 5'(quad_before_q[13 + j]);
        first_write[j]       = code_done_q && (code_beat_q == 3'd0);
      end else if (code_beat_q == 3'd0) begin
        first_control_new[j] = 3'd0;
        first_shift_new[j]   = beat_deleted;
        first_write[j]       = code_done_q;
      end else begin
        first_control_new[j] = view_control[j - 3];
        first_shift_new[j]   = (beat0_deleted + quad_start[(j - 3) / 4]) + 5'(quad_before_q[j - 3]);
        first_write[j]       = code_done_q && (code_beat_q == 3'd1);
      end
    end
    if (code_beat_q == 3'd0) begin
      first_deleted_new = beat_deleted;
    end else begin
      first_deleted_new = beat0_deleted + beat_deleted;
    end
    first_beats = code_done_q && (code_beat_q[2:1] == 2'd0);
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < FIRST_OPTION_WORDS; j++) begin
      if (first_write[j]) begin
        slot_first_control[merge_slot_q][j] <= first_control_new[j];
        slot_first_shift[merge_slot_q][j]   <= first_shift_new[j];
      end
    end
    if (first_beats) begin
      slot_first_deleted[merge_slot_q] <= first_deleted_new;
    end
  end

  // Frame outcome into the slot, as the second stage completes the frame
  logic                        fill_valid;
  logic [2:0]                  fill_slot;
  logic [1:0]                  fill_kind;
  logic [5:0]                  fill_keep_length;

  assign fill_valid       = merge_valid_q && merge_complete_q;
  assign fill_slot        = merge_slot_q;
  assign fill_kind        = ((merge_kind_q == KIND_GENEVE) && error_next) ? KIND_ERROR : merge_kind_q;
  assign fill_keep_length = merge_old_length_q - deleted_next[5:0];

  for (genvar k = 0; k < SLOTS; k++) begin : slot_fill
    logic outcome_clk;

    grw_clock_gate u_outcome_gate (
      .clk         (clk),
      .enable      (fill_valid && (fill_slot == 3'(k))),
      .test_enable (scan_en),
      .gated_clk   (outcome_clk)
    );

    logic [1:0]       kind_q;
    logic [5:0]       keep_length_q;
    logic [1:0][15:0] pair_q;

    always_ff @(posedge outcome_clk) begin
      kind_q        <= fill_kind;
      keep_length_q <= fill_keep_length;
      pair_q        <= checksum_next;
    end

    assign slot_kind[k]        = kind_q;
    assign slot_keep_length[k] = keep_length_q;
    assign slot_checksum[k]    = pair_q;
  end

  // ==========================================================================
  // Descriptor output register, in frame order
  // ==========================================================================

  // The descriptor leaves from flops, because the edit compacts the first chunk of a
  // frame in the cycle that takes it. The frame that the second stage completes goes
  // straight into the register when it is the next one, so the register costs no cycle
  logic [2:0]                  next_q;
  logic [SLOTS-1:0]            next_select_q;
  logic [SLOTS-1:0]            slot_taken;
  logic                        out_valid_q;
  descriptor_t                 out_q;
  logic [63:0][2:0]            out_code_q;
  logic [15:0]                 out_carry_q;
  logic                        bypass;
  logic [USER_W-1:0]           next_user;
  logic                        next_ready;
  logic                        next_taken;
  logic [63:0][2:0]            next_code;
  logic [1:0]                  next_kind;
  logic [5:0]                  next_keep_length;
  logic [1:0][15:0]            next_checksum;
  logic [6:0]                  next_new_length;
  logic [1:0]                  next_outcome;
  logic                        load;
  logic [1:0]                  load_answer;
  logic [5:0]                  next_old_length;
  logic [FIRST_OPTION_WORDS-1:0][2:0] next_first_control;
  logic [FIRST_OPTION_WORDS-1:0][4:0] next_first_shift;
  logic [4:0]                         next_first_deleted;

  // The control selects with a one-hot copy of the pointer, which keeps it clear of
  // the fanout of the binary pointer over the field selects
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_taken[k] = slot_user[k][USER_APPEND];
    end
  end

  assign bypass           = fill_valid && next_select_q[fill_slot];
  assign next_ready       = |(slot_ready_q & next_select_q) || bypass;
  assign next_taken       = |(slot_taken & next_select_q);
  assign next_user        = slot_user[next_q];
  assign next_kind        = bypass ? fill_kind : slot_kind[next_q];
  assign next_keep_length = bypass ? fill_keep_length : slot_keep_length[next_q];
  assign next_checksum    = bypass ? checksum_next : slot_checksum[next_q];
  assign next_new_length  = {1'b0, next_keep_length} + (next_taken ? {3'd0, sum_tlen} : 7'd0);
  assign next_outcome     = ((next_kind == KIND_GENEVE) && next_new_length[6]) ? KIND_ERROR : next_kind;
  assign load_answer[0]   = next_ready && (!next_taken || sum_valid) && !out_valid_q;
  assign load_answer[1]   = next_ready && (!next_taken || sum_valid);
  assign sum_pop          = load && next_taken;

  // desc_ready settles late, after the edit's own select, so it only picks one answer. Bit d of
  // the answer holds the load for desc_ready = d.
  grw_late_select #(.WIDTH(1)) u_ready_select (
    .select    (desc_ready),
    .when_low  (load_answer[0]),
    .when_high (load_answer[1]),
    .chosen    (load)
  );

  // The completing frame's last codes are written in the same edge
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      next_code[i] = (bypass && code_write[i]) ? code_rotated[i % 16] : slot_code[next_q][i];
    end
  end

  // The completing frame's first chunk controls are written in the same edge
  always_comb begin
    next_old_length = slot_geneve[next_q][13:8];
    for (int j = 0; j < FIRST_OPTION_WORDS; j++) begin
      if (bypass && first_write[j]) begin
        next_first_control[j] = first_control_new[j];
        next_first_shift[j]   = first_shift_new[j];
      end else begin
        next_first_control[j] = slot_first_control[next_q][j];
        next_first_shift[j]   = slot_first_shift[next_q][j];
      end
    end
    next_first_deleted = (bypass && first_beats) ? first_deleted_new : slot_first_deleted[next_q];
  end

  logic                        out_clk;

  grw_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_q               <= '0;
    out_q.kind          <= next_outcome;
    out_q.ipv6          <= slot_ipv6[next_q];
    out_q.vlans         <= slot_vlans[next_q];
    out_q.opt_start     <= (slot_ipv6[next_q] ? 5'd18 : 5'd13) + {3'd0, slot_vlans[next_q]};
    out_q.old_len       <= next_old_length;
    out_q.new_len       <= next_new_length[5:0];
    out_q.append        <= next_taken && (next_outcome == KIND_GENEVE);
    out_q.tmpl_row      <= next_user[USER_TMPL_LSB +: 6];
    out_q.tmpl_len      <= next_taken ? sum_tlen : 4'd0;
    out_q.opt_csum      <= next_checksum[0];
    out_carry_q         <= next_checksum[1];
    out_q.tmpl_sum      <= next_taken ? sum_value : 16'd0;
    out_q.ip_len        <= slot_ip_length[next_q];
    out_q.ip_csum       <= slot_ip_checksum[next_q];
    out_q.udp_len       <= slot_udp_length[next_q];
    out_q.udp_csum      <= slot_udp_checksum[next_q];
    out_q.gw0           <= slot_geneve[next_q];
    out_q.user          <= next_user;
    out_q.taken         <= next_taken;
    out_q.first_control <= next_first_control;
    out_q.first_shift   <= next_first_shift;
    out_q.first_deleted <= next_first_deleted;
    out_code_q          <= next_code;
  end

  // Codes widen to four bits: [2] overwrite with metadata index [1:0], else [0] delete
  always_comb begin
    desc = out_q;
    for (int i = 0; i < 64; i++) begin
      desc.code[i] = out_code_q[i][2] ? {out_code_q[i][1:0], CODE_OVERWRITE} : {3'd0, out_code_q[i][0]};
    end
  end

  assign desc_valid     = out_valid_q;
  assign desc_opt_carry = out_carry_q;

  // Slot accounting: a slot is taken at a frame's first beat and freed when its
  // descriptor moves into the output register
  logic [SLOTS-1:0]            ready_set;
  logic [SLOTS-1:0]            ready_clear;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      ready_set[k] = fill_valid && !(bypass && load) && (fill_slot == 3'(k));
    end
    ready_clear = load ? next_select_q : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ready_q  <= '0;
      next_q        <= 3'd0;
      next_select_q <= SLOTS'(1);
      used_q        <= 3'd0;
      out_valid_q   <= 1'b0;
    end else begin
      slot_ready_q <= (slot_ready_q & ~ready_clear) | ready_set;
      if (load) begin
        next_q        <= (next_q == 3'(SLOTS - 1)) ? 3'd0 : (next_q + 3'd1);
        next_select_q <= {next_select_q[SLOTS-2:0], next_select_q[SLOTS-1]};
      end
      used_q <= used_q + {2'd0, frame_start} - {2'd0, load};
      if (load) begin
        out_valid_q <= 1'b1;
      end else if (desc_ready) begin
        out_valid_q <= 1'b0;
      end
    end
  end

  assign slot_free    = (used_q != 3'(HEADER_SLOTS));
  assign header_empty = !frame_open && (used_q == 3'd0) && !out_valid_q;

endmodule

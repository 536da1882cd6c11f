// ----------------------------------------------------------------------------
// grw_edit.sv    Option edits, compaction and realign of the payload
// ----------------------------------------------------------------------------

module grw_edit
  import grw_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               desc_valid,
  input  descriptor_t        desc,
  output logic               desc_ready,
  output logic               desc_take,

  input  logic               rd_valid,
  input  logic [DATA_W-1:0]  rd_data,
  input  logic               rd_last,
  input  logic [COUNT_W-1:0] rd_count,
  output logic               rd_ready,
  output logic               rd_possible,
  input  logic               bb_empty,

  output logic               word_rd_req,
  output logic               word_rd_room,
  input  logic               word_rd_ack,
  input  logic [255:0]       word_rdata,

  input  logic [7:0]         len_geneve,
  input  logic [15:0]        len_ip_len,
  input  logic [15:0]        len_ip_csum,
  input  logic [15:0]        len_udp_len,
  input  logic [15:0]        len_udp_csum,

  output logic               out_valid,
  output logic [DATA_W-1:0]  out_data,
  output logic [KEEP_W-1:0]  out_keep,
  output logic [USER_W-1:0]  out_user,
  output logic               out_last,
  input  logic               out_ready,

  output logic               ev_frame,
  output logic [1:0]         ev_kind,
  output logic               payload_empty
);

  // The first chunk of a frame is the 32 view words of its first two beats, so that the first
  // output beat, which needs 17 words, comes from the first chunk alone unless more than 15 of
  // view words 13 to 31 are deleted. Every later chunk takes the next beat's 16 words, so the
  // compaction runs a beat ahead of the output and deleted words cost the output no cycle. A chunk
  // whose next beat ends the frame with 63 or 64 bytes also takes the tail word of those last two
  // bytes, so a frame of n beats takes n - 1 chunks. A first chunk that cannot make the first beat
  // goes into the accumulator a beat early, above the last beat of the frame before, so its second
  // chunk is in when that beat has left. A one-beat frame goes in early in the same way, so that the
  // frame behind it can do so too.
  localparam int CHUNK          = 32;
  localparam int TAIL           = 32;
  localparam int STAGE_WORDS    = 33;
  localparam int FIRST_DELETE   = 13;
  localparam int STEP_WORDS     = 16;
  localparam int WINDOW_WORDS   = 32;
  localparam int TEMPLATE_WORDS = 8;
  localparam int ACCUMULATOR    = 41;
  localparam int WORD_W         = 32;

  typedef logic [WORD_W-1:0] word_t;

  // Overwrites are made as the words enter a compaction network. Select 0 keeps the word, and 1 to
  // 3 pick metadata words M0 to M2 of the sideband.
  function automatic word_t overwritten(input word_t word, input logic [1:0] select, input logic [95:0] metadata);
    case (select)
      2'd1:    return metadata[31:0];
      2'd2:    return metadata[63:32];
      2'd3:    return metadata[95:64];
      default: return word;
    endcase
  endfunction

  typedef logic [STEP_WORDS-1:0][4:0] count_array_t;

  // A base plus the number of set bits below each of 16 positions, as a parallel prefix so the
  // depth grows with the log. The base takes the place of a count below position 0, so it costs
  // no level.
  function automatic count_array_t exclusive_count(input logic [4:0]            base,
                                                   input logic [STEP_WORDS-1:0] bits);
    count_array_t result;

    result[0] = base;
    for (int k = 1; k < STEP_WORDS; k++) begin
      result[k] = 5'(bits[k-1]);
    end
    for (int span = 1; span < STEP_WORDS; span = span * 2) begin
      for (int k = STEP_WORDS - 1; k >= span; k--) begin
        result[k] = result[k] + result[k - span];
      end
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Descriptor decode
  // --------------------------------------------------------------------------

  logic        desc_geneve;
  logic [2:0]  desc_offset;
  logic [6:0]  desc_end;
  logic        desc_append;
  logic [3:0]  desc_tlen;
  logic [7:0]  desc_delta;
  logic [6:0]  desc_template_word;

  always_comb begin
    desc_geneve = (desc.kind == KIND_GENEVE);
    desc_offset = 3'(desc.opt_start - 5'd13);
    desc_end    = 7'(desc.opt_start) + 7'(desc.old_len);
    desc_append = desc_geneve && desc.append && (desc.tmpl_len != 4'd0);
    desc_tlen   = desc_append ? desc.tmpl_len : 4'd0;
    desc_delta  = desc_geneve ? (8'(desc.new_len) - 8'(desc.old_len)) : 8'd0;
    // Output view word of the first template word. It is read only when the frame appends, so it
    // takes the template length without the frame kind and append flag.
    desc_template_word = 7'(desc.opt_start) + 7'(desc.new_len) - 7'(desc.tmpl_len);
  end

  // Edit code of each option word, decoded before the move to view word positions so the deep
  // part of the path sees only the three offset bits. The paths that start at the descriptor take
  // the codes of the option area alone and apply the frame kind last.
  logic [2:0]  area_control   [64];
  logic [2:0]  option_control [64];
  logic [255:0] code_bits;

  always_comb begin
    code_bits = desc.code;
    for (int i = 0; i < 64; i++) begin
      logic       in_area;
      logic [3:0] code;

      code               = code_bits[4*i +: 4];
      in_area            = (6'(i) < desc.old_len);
      area_control[i][0] = in_area && (code[1:0] == CODE_DELETE);
      if (in_area && (code[1:0] == CODE_OVERWRITE) && (code[3:2] != 2'd3)) begin
        area_control[i][2:1] = code[3:2] + 2'd1;
      end else begin
        area_control[i][2:1] = 2'd0;
      end
      option_control[i] = desc_geneve ? area_control[i] : 3'd0;
    end
  end

  // Only words 13 to 31 of the first chunk can be option words. Their controls and the deletes
  // before each come decoded by view word in the descriptor.
  logic [2:0]  first_control [CHUNK];
  logic [4:0]  first_shift   [CHUNK];

  always_comb begin
    for (int k = 0; k < CHUNK; k++) begin
      if (k < FIRST_DELETE) begin
        first_control[k] = 3'd0;
        first_shift[k]   = 5'd0;
      end else begin
        first_control[k] = desc.first_control[k - FIRST_DELETE];
        first_shift[k]   = desc.first_shift[k - FIRST_DELETE];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------

  // The slot holds the beat of the chunk. The next beat is the spare register's, or else the beat
  // buffer's head, not yet taken. Every chunk reads all of it, a later chunk with the last two bytes
  // of the slot, which then holds the beat before.
  //
  // The spare register takes the head while the slot waits, so that a chunk that ends its frame
  // with the slot and the next beat leaves the head to refill the slot at once. Without it the slot
  // would stay empty for a cycle after every frame of two beats or more, and the next frame's first
  // chunk would come too late to enter above the last beat.
  logic [DATA_W-1:0]  window_data  [2];
  logic               window_valid [2];
  logic               window_last  [2];
  logic [COUNT_W-1:0] window_count [2];
  logic [DATA_W-1:0]  slot_data;
  logic               slot_valid;
  logic               slot_last;
  logic [COUNT_W-1:0] slot_count;
  logic [16:0]        slot_words;
  logic [DATA_W-1:0]  spare_data;
  logic               spare_valid;
  logic               spare_last;
  logic [COUNT_W-1:0] spare_count;

  // The data select has a copy of the valid flag for each 64 bits, kept through synthesis, so that
  // the count and the end flag see a flop with few loads
  localparam int SPARE_COPIES = 8;
  localparam int SPARE_BITS   = DATA_W / SPARE_COPIES;

  logic [SPARE_COPIES-1:0] spare_select;

  always_comb begin
    window_data[0]  = slot_data;
    window_valid[0] = slot_valid;
    window_last[0]  = slot_last;
    window_count[0] = slot_count;
    for (int c = 0; c < SPARE_COPIES; c++) begin
      window_data[1][SPARE_BITS*c +: SPARE_BITS] = spare_select[c] ? spare_data[SPARE_BITS*c +: SPARE_BITS] :
                                                                     rd_data[SPARE_BITS*c +: SPARE_BITS];
    end
    window_valid[1] = spare_valid || rd_valid;
    window_last[1]  = spare_valid ? spare_last : rd_last;
    window_count[1] = spare_valid ? spare_count : rd_count;
  end

  logic               beat_is_last;
  logic               next_is_last;
  logic               window_ready;

  // The head's end flag is used without its valid bit. Everything that reads next_is_last waits
  // for stage1_go, which needs a valid head unless the slot ends the frame.
  assign beat_is_last = window_valid[0] && window_last[0];
  assign next_is_last = !window_last[0] && window_last[1];

  // --------------------------------------------------------------------------
  // First stage state (packet whose chunks are being compacted)
  // --------------------------------------------------------------------------

  logic               frame_active;
  logic [9:0]         window_beat;
  logic [6:0]         frame_end;
  logic [3:0]         frame_tlen;
  logic               frame_template_pending;
  logic [7:0]         frame_delta;
  logic [6:0]         frame_template_word;
  logic [6:0]         frame_words_sent;
  logic [1:0]         frame_kind;
  logic               frame_ipv6;
  logic [1:0]         frame_vlans;
  logic [USER_W-1:0]  frame_user;
  logic [2:0]         view_control [64];
  logic [4:0]         shift_reg     [STEP_WORDS];

  logic               stage2_valid;
  logic               stage2_ready;
  logic               stage1_go;
  logic               accept;
  logic               first;
  logic               frame_active_copy;

  // A chunk needs the next beat unless the slot ends the frame. A later chunk takes no
  // word of the slot but its last two bytes, and its slot never ends the frame.
  always_comb begin
    if (!frame_active_copy) begin
      window_ready = window_valid[0] && (window_last[0] || window_valid[1]);
    end else begin
      window_ready = window_valid[1];
    end
  end

  // out_ready settles late, so every control that follows it is formed for both of its values
  // from registers, and out_ready only picks one in u_ready_select. Bit r of an answer holds the
  // control for out_ready = r. The answers read frame_active_copy, because frame_active itself
  // drives the selects of the first chunk.
  logic [1:0]         append_answer;
  logic [1:0]         stage2_ready_answer;
  logic [1:0]         stage1_go_answer;
  logic [1:0]         accept_answer;
  logic [1:0]         desc_ready_answer;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      stage2_ready_answer[r] = !stage2_valid || append_answer[r];
      stage1_go_answer[r]    = (frame_active_copy || desc_valid) && window_ready && stage2_ready_answer[r];
      accept_answer[r]       = !frame_active_copy && desc_valid && window_ready && stage2_ready_answer[r];
      desc_ready_answer[r]   = !frame_active_copy && window_ready && stage2_ready_answer[r];
    end
  end

  assign first     = !frame_active;
  assign desc_take = accept;

  // Chunk parameters, from the descriptor for the first chunk and from registers after it
  logic [9:0]  chunk_beat;
  logic [6:0]  current_end;
  logic [3:0]  current_tlen;
  logic        current_template_pending;
  logic [6:0]  current_words_sent;

  always_comb begin
    chunk_beat               = first ? 10'd0 : window_beat;
    current_end              = first ? desc_end : frame_end;
    current_tlen             = first ? desc_tlen : frame_tlen;
    current_template_pending = first ? desc_append : frame_template_pending;
    current_words_sent       = first ? 7'd0 : frame_words_sent;
  end

  // View word k of the window is bytes 4k-2 to 4k+1 of the slot, counted on into the head. The two
  // bytes before the slot are read only by a first chunk, whose view starts with two zero bytes.
  logic [7:0]  window_byte [WINDOW_WORDS*4];
  word_t       chunk_word  [WINDOW_WORDS];
  word_t       tail_word;

  always_comb begin
    window_byte[0] = 8'd0;
    window_byte[1] = 8'd0;
    for (int b = 0; b < 64; b++) begin
      window_byte[b + 2] = window_data[0][8*b +: 8];
    end
    for (int b = 0; b < 62; b++) begin
      window_byte[b + 66] = window_data[1][8*b +: 8];
    end
    for (int k = 0; k < WINDOW_WORDS; k++) begin
      chunk_word[k] = {window_byte[4*k], window_byte[4*k+1], window_byte[4*k+2], window_byte[4*k+3]};
    end
    tail_word = {window_data[1][8*62 +: 8], window_data[1][8*63 +: 8], 16'd0};
  end

  // Valid words and edit controls
  logic                    last_chunk;
  logic                    tail_valid;
  logic [CHUNK-1:0]        word_valid;
  logic [CHUNK-1:0]        first_delete;
  logic [STEP_WORDS-1:0]   chunk_delete;
  logic [7:0]              bytes_present;
  logic [5:0]              window_count_words;

  always_comb begin
    // A chunk ends the frame when the slot or the next beat is the last beat. A next beat of 63 or
    // 64 bytes leaves its last two bytes to the tail word.
    last_chunk = beat_is_last || next_is_last;
    tail_valid = next_is_last && (window_count[1] >= 7'd63);

    // Words of the frame from the first byte of the slot on, up to the tail word, when its end is
    // in the window, and the 32 whole words of the window otherwise
    if (beat_is_last) begin
      bytes_present = 8'(window_count[0]);
    end else begin
      bytes_present = 8'd64 + 8'(window_count[1]);
    end
    if (last_chunk) begin
      window_count_words = 6'((10'(bytes_present) + 10'd5) >> 2);
    end else begin
      window_count_words = 6'(WINDOW_WORDS);
    end

    // Words of the first chunk inside the frame: those of a last slot beat were decoded as it
    // loaded, and the head beat's words past the slot beat's own 17 need only its count
    for (int k = 0; k < CHUNK; k++) begin
      if (beat_is_last) begin
        word_valid[k] = (k < 17) ? slot_words[k] : 1'b0;
      end else if (next_is_last && (k >= 17)) begin
        word_valid[k] = (8'(4 * k) < 8'(window_count[1]) + 8'd66);
      end else begin
        word_valid[k] = 1'b1;
      end
    end

    for (int k = 0; k < CHUNK; k++) begin
      first_delete[k] = first_control[k][0];
    end

    // Position p of a later chunk is window word p + 16
    for (int p = 0; p < STEP_WORDS; p++) begin
      chunk_delete[p] = view_control[p][0];
    end
  end

  // Kept words move to the bottom of the chunk, one shift bit per level from bit 0 up. Shifts never
  // fall along the chunk, so no two live words meet at any level. The first chunk of a frame is
  // compacted apart, because its deletes come late from the descriptor and only its words 13 to 31
  // can be deleted: each of those positions picks the one word whose shift lands it there. The tail
  // word is never an option word, and it follows the chunk's last kept word.
  word_t       first_word  [CHUNK];
  logic        first_alive [CHUNK];
  logic        first_kept  [CHUNK];
  word_t       first_data  [CHUNK];
  word_t       compact_word  [5][STEP_WORDS];
  logic        compact_alive [5][STEP_WORDS];
  logic [4:0]  compact_shift [5][STEP_WORDS];
  word_t       chunk_q     [STAGE_WORDS];
  logic [STAGE_WORDS-1:0] chunk_alive;
  logic [4:0]  tail_shift;
  logic [5:0]  chunk_count;
  logic [5:0]  chunk_full_count;
  logic [5:0]  first_valid;
  logic [5:0]  first_deletes;
  logic [4:0]  later_valid;
  logic [4:0]  later_deletes;
  logic [4:0]  later_count;
  logic [5:0]  chunk_before_end;
  logic        chunk_template;
  logic [13:0] chunk_view_end;

  always_comb begin
    for (int k = 0; k < CHUNK; k++) begin
      first_kept[k] = word_valid[k] && !first_delete[k];
      first_data[k] = overwritten(chunk_word[k], first_control[k][2:1], desc.user[95:0]);
    end
    tail_shift = desc_geneve ? desc.first_deleted : 5'd0;
    for (int x = 0; x < CHUNK; x++) begin
      if (x < FIRST_DELETE) begin
        first_word[x]  = chunk_word[x];
        first_alive[x] = first_kept[x];
      end else begin
        first_word[x]  = '0;
        first_alive[x] = 1'b0;
        for (int k = x; (k < CHUNK) && (k < x + FIRST_OPTION_WORDS); k++) begin
          if (first_kept[k] && (first_shift[k] == 5'(k - x))) begin
            first_word[x]  = first_word[x] | first_data[k];
            first_alive[x] = 1'b1;
          end
        end
        if (tail_valid && (tail_shift == 5'(TAIL - x))) begin
          first_word[x]  = first_word[x] | tail_word;
          first_alive[x] = 1'b1;
        end
      end
    end

    // Later chunks take window words 16 to 31. Their controls were moved to view word positions as
    // the frame began, so the network reads them from flops, four levels for shifts up to 15. Words
    // past the frame's end, which follow all its kept words, move as kept ones, and the count of
    // kept words marks them off after the network, so the beat counts stay out of its selects.
    for (int p = 0; p < STEP_WORDS; p++) begin
      compact_word[0][p]  = overwritten(chunk_word[p+STEP_WORDS], view_control[p][2:1], frame_user[95:0]);
      compact_alive[0][p] = !chunk_delete[p];
      compact_shift[0][p] = shift_reg[p];
    end
    for (int level = 0; level < 4; level++) begin
      for (int x = 0; x < STEP_WORDS; x++) begin
        if ((x + (1 << level) < STEP_WORDS) && compact_alive[level][x + (1 << level)] &&
            compact_shift[level][x + (1 << level)][level]) begin
          compact_word[level+1][x]  = compact_word[level][x + (1 << level)];
          compact_alive[level+1][x] = 1'b1;
          compact_shift[level+1][x] = compact_shift[level][x + (1 << level)];
        end else begin
          compact_word[level+1][x]  = compact_word[level][x];
          compact_alive[level+1][x] = compact_alive[level][x] && !compact_shift[level][x][level];
          compact_shift[level+1][x] = compact_shift[level][x];
        end
      end
    end

    // Kept words are the words in the frame less the deleted ones, which all lie inside it. A later
    // chunk's count is formed apart from the descriptor, and its deletes are the shift of its last
    // position and that position's own delete.
    later_valid   = 5'(window_count_words - 6'(STEP_WORDS));
    later_deletes = shift_reg[STEP_WORDS-1] + 5'(chunk_delete[STEP_WORDS-1]);
    later_count   = later_valid - later_deletes;

    first_valid = window_count_words;
    first_deletes = 6'(tail_shift);
    chunk_count = first ? first_valid - first_deletes : 6'(later_count);

    // A chunk that is not its frame's last holds whole words only, so its count for the template
    // position of later chunks and for the overlap rule, which reads it only then, is formed
    // without the beat counts
    chunk_full_count = first ? 6'(CHUNK) - first_deletes : 6'(STEP_WORDS) - 6'(later_deletes);

    // A frame that is not rewritten passes its first chunk unchanged. A later chunk's kept words
    // are the bottom ones, with the tail word after them.
    for (int k = 0; k < CHUNK; k++) begin
      if (first && desc_geneve) begin
        chunk_q[k]     = first_word[k];
        chunk_alive[k] = first_alive[k];
      end else if (first) begin
        chunk_q[k]     = chunk_word[k];
        chunk_alive[k] = word_valid[k];
      end else if (k <= STEP_WORDS) begin
        if (tail_valid && (later_deletes == 5'(STEP_WORDS - k))) begin
          chunk_q[k] = tail_word;
        end else if (k < STEP_WORDS) begin
          chunk_q[k] = compact_word[4][k];
        end else begin
          chunk_q[k] = chunk_word[k];
        end
        chunk_alive[k] = (5'(k) < later_count);
      end else begin
        chunk_q[k]     = chunk_word[k];
        chunk_alive[k] = 1'b0;
      end
    end
    chunk_q[TAIL]     = tail_word;
    chunk_alive[TAIL] = first && tail_valid && (tail_shift == 5'd0);

    // Kept words of this chunk before the option end are the template position less the words
    // that earlier chunks of the frame have already sent, none for the first chunk
    if (first) begin
      chunk_before_end = 6'(desc_template_word);
    end else begin
      chunk_before_end = 6'(frame_template_word - frame_words_sent);
    end

    // The template goes after the last option word, or after the frame when it ends there. With
    // the slot holding beat b, a chunk ends before view word 16 (b + 2), at the head's end.
    if (first) begin
      chunk_view_end = 14'(CHUNK);
    end else begin
      chunk_view_end = {chunk_beat + 10'd2, 4'd0};
    end
    chunk_template = current_template_pending && ((14'(current_end) < chunk_view_end) || last_chunk);
  end

  // Every kept word of a later chunk is a live word after the network, or the tail word
  always_ff @(posedge clk) begin
    if (rst_n && stage1_go && !first) begin
      for (int k = 0; k < STEP_WORDS; k++) begin
        assert ((5'(k) >= later_count) || compact_alive[4][k] ||
                (tail_valid && (later_deletes == 5'(STEP_WORDS - k))));
      end
    end
  end

  // Frame length in and out, known at the last chunk
  logic [15:0] length_in;
  logic [15:0] length_out;

  always_comb begin
    if (beat_is_last) begin
      length_in = {chunk_beat, 6'd0} + 16'(window_count[0]);
    end else begin
      length_in = {chunk_beat + 10'd1, 6'd0} + 16'(window_count[1]);
    end
    // The first chunk adds the new and subtracts the old option length in one sum, since both come
    // late from the descriptor
    if (first) begin
      length_out = length_in + (desc_geneve ? {8'd0, desc.new_len, 2'b00} : 16'd0) -
                   (desc_geneve ? {8'd0, desc.old_len, 2'b00} : 16'd0);
    end else begin
      length_out = length_in + {{6{frame_delta[7]}}, frame_delta, 2'b00};
    end
  end

  // The next beat moves into the slot after each chunk, or both go when the chunk used the next
  // beat as the frame's last, and the head then refills the slot if the next beat was the spare.
  // The head is taken with every chunk and whenever the slot or the spare register is empty.
  logic       both_used;
  logic       slot_from_spare;
  logic       slot_load;
  logic       spare_load;
  logic [1:0] rd_ready_answer;
  logic [1:0] slot_load_answer;
  logic [1:0] spare_load_answer;

  always_comb begin
    both_used       = last_chunk && next_is_last;
    slot_from_spare = spare_valid && !both_used;
    for (int r = 0; r < 2; r++) begin
      rd_ready_answer[r]   = stage1_go_answer[r] || !slot_valid || !spare_valid;
      slot_load_answer[r]  = (stage1_go_answer[r] || !slot_valid) &&
                             !(stage1_go_answer[r] && both_used && !spare_valid);
      spare_load_answer[r] = spare_valid ? (stage1_go_answer[r] && !both_used) :
                                           (!stage1_go_answer[r] && slot_valid);
    end
  end

  // Whether rd_ready can rise in this cycle, from flops for the beat buffer's macro port
  assign rd_possible = !slot_valid || !spare_valid || frame_active_copy || desc_valid;

  logic spare_valid_next;

  always_comb begin
    if (stage1_go && both_used) begin
      spare_valid_next = 1'b0;
    end else if (stage1_go || !spare_valid) begin
      spare_valid_next = spare_valid ? rd_valid : (!stage1_go && slot_valid && rd_valid);
    end else begin
      spare_valid_next = spare_valid;
    end
  end

  // Kept apart from its copies, which synthesis would otherwise merge with it
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      if (stage1_go && both_used) begin
        slot_valid <= spare_valid && rd_valid;
      end else if (stage1_go) begin
        slot_valid <= spare_valid || rd_valid;
      end else if (!slot_valid) begin
        slot_valid <= rd_valid;
      end
    end
  end

  for (genvar c = 0; c < SPARE_COPIES; c++) begin : g_spare_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        spare_select[c] <= 1'b0;
      end else begin
        spare_select[c] <= spare_valid_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (slot_valid || !spare_valid);
      assert (spare_select == {SPARE_COPIES{spare_valid}});
    end
  end

  // Wide registers that hold their value load through clock gates
  logic slot_clk;

  grw_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_load),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_data  <= slot_from_spare ? spare_data : rd_data;
    slot_last  <= slot_from_spare ? spare_last : rd_last;
    slot_count <= slot_from_spare ? spare_count : rd_count;
    for (int k = 0; k < 17; k++) begin
      slot_words[k] <= (8'(4 * k) < 8'(slot_from_spare ? spare_count : rd_count) + 8'd2);
    end
  end

  logic spare_clk;

  grw_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data  <= rd_data;
    spare_last  <= rd_last;
    spare_count <= rd_count;
  end

  // Packet registers of the first stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active           <= 1'b0;
      window_beat            <= '0;
      frame_template_pending <= 1'b0;
      frame_words_sent       <= '0;
    end else if (stage1_go) begin
      frame_active           <= !last_chunk;
      window_beat            <= chunk_beat + 10'd1;
      frame_template_pending <= current_template_pending && !chunk_template;
      frame_words_sent       <= current_words_sent + 7'(chunk_full_count);
    end
  end

  // Flow control copy
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active_copy <= 1'b0;
    end else if (stage1_go) begin
      frame_active_copy <= !last_chunk;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (frame_active_copy == frame_active);
    end
  end

  logic frame_clk;

  grw_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_end           <= desc_end;
    frame_tlen          <= desc_tlen;
    frame_delta         <= desc_delta;
    frame_template_word <= desc_template_word;
    frame_kind          <= desc.kind;
    frame_ipv6          <= desc.ipv6;
    frame_vlans         <= desc.vlans;
    frame_user          <= desc.user;
  end

  // Codes of the following chunks. Entry e of the view register holds the controls of the view
  // word at position e of the current later chunk. The first chunk loads it from view word 32 on,
  // and it moves down 16 entries per chunk. The shifts of the next chunk are counted a cycle ahead
  // over its 16 positions, from the descriptor at the first chunk and from the view register after
  // it.
  logic [4:0]            shift_next     [STEP_WORDS];
  logic [STEP_WORDS-1:0] delete_from_desc;
  logic [STEP_WORDS-1:0] delete_beat;
  count_array_t          shift_from_desc;
  count_array_t          shift_beat;
  logic [2:0]            view_from_desc [64];

  always_comb begin
    // View word 32 + e holds option word e + 19 - offset
    for (int e = 0; e < 64; e++) begin
      view_from_desc[e] = 3'd0;
      for (int o = 0; o < 8; o++) begin
        if ((e + 19 - o < 64) && (3'(o) == desc_offset)) begin
          view_from_desc[e] = option_control[e + 19 - o];
        end
      end
    end
    for (int p = 0; p < STEP_WORDS; p++) begin
      delete_from_desc[p] = 1'b0;
      for (int o = 0; o < 8; o++) begin
        if ((p + 19 - o < 64) && (3'(o) == desc_offset)) begin
          delete_from_desc[p] = area_control[p + 19 - o][0];
        end
      end
      delete_beat[p] = view_control[p + STEP_WORDS][0];
    end

    shift_from_desc = exclusive_count(5'd0, delete_from_desc);
    shift_beat      = exclusive_count(5'd0, delete_beat);

    for (int p = 0; p < STEP_WORDS; p++) begin
      if (first) begin
        shift_next[p] = desc_geneve ? shift_from_desc[p] : 5'd0;
      end else begin
        shift_next[p] = shift_beat[p];
      end
    end
  end

  logic chunk_clk;

  grw_clock_gate u_chunk_gate (
    .clk         (clk),
    .enable      (stage1_go),
    .test_enable (scan_en),
    .gated_clk   (chunk_clk)
  );

  // Under this gate, first is the same as accept and comes from a flop, while accept waits for
  // out_ready
  always_ff @(posedge chunk_clk) begin
    for (int e = 0; e < 64; e++) begin
      if (first) begin
        view_control[e] <= view_from_desc[e];
      end else begin
        view_control[e] <= (e + STEP_WORDS < 64) ? view_control[e + STEP_WORDS] : 3'd0;
      end
    end
    for (int p = 0; p < STEP_WORDS; p++) begin
      shift_reg[p] <= shift_next[p];
    end
  end

  // --------------------------------------------------------------------------
  // Second stage register
  // --------------------------------------------------------------------------

  word_t       stage2_word [STAGE_WORDS];
  logic [5:0]  stage2_splice;
  logic        stage2_first;
  logic        stage2_last;
  logic        stage2_template;
  logic [5:0]  stage2_before_end;
  logic [3:0]  stage2_tlen;
  logic [15:0] stage2_length;
  logic        stage2_unused;
  logic        stage2_early;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else if (stage2_ready) begin
      stage2_valid <= stage1_go;
    end
  end

  logic stage2_clk;

  grw_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_go),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    for (int k = 0; k < STAGE_WORDS; k++) begin
      stage2_word[k] <= chunk_q[k];
    end
    stage2_splice     <= chunk_count + (chunk_template ? 6'(current_tlen) : 6'd0);
    stage2_first      <= first;
    stage2_last       <= last_chunk;
    stage2_template   <= chunk_template;
    stage2_before_end <= chunk_before_end;
    stage2_tlen       <= current_tlen;
    stage2_length     <= length_out;
    stage2_unused     <= first && desc.taken && (desc.tmpl_len != 4'd0) && !desc_append;
    stage2_early      <= ((chunk_full_count + (chunk_template ? 6'(current_tlen) : 6'd0) <= 6'd16) && !last_chunk) ||
                         (first && last_chunk && (length_out <= 16'd64));
  end

  // The alive and post masks have one copy for the words that stay at the first expansion level and
  // one for the words that move up by 16, each kept through synthesis
  logic [1:0][STAGE_WORDS-1:0] stage2_alive;
  logic [1:0][STAGE_WORDS-1:0] stage2_post;

  for (genvar c = 0; c < 2; c++) begin : g_stage2_mask
    (* keep *)
    always_ff @(posedge stage2_clk) begin
      stage2_alive[c] <= chunk_alive;
      for (int k = 0; k < STAGE_WORDS; k++) begin
        stage2_post[c][k] <= chunk_template && (6'(k) >= chunk_before_end);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && stage2_valid) begin
      assert (stage2_alive[1] == stage2_alive[0]);
      assert (stage2_post[1] == stage2_post[0]);
      assert (stage2_first || (stage2_alive[0][STAGE_WORDS-1:STEP_WORDS+1] == '0));
    end
  end

  // --------------------------------------------------------------------------
  // Template words
  // --------------------------------------------------------------------------

  // The template unit reads the row of every frame that made a sum read of a nonzero length a
  // second time, in frame order, into this three-entry queue. An appending frame uses its entry at its
  // template chunk, any other such frame gives its entry up with its first chunk, so entries leave
  // in frame order. The oldest entry always sits in the head register, so the words need no select.
  logic [255:0] template_head;
  logic [255:0] template_next;
  logic [255:0] template_third;
  logic [31:0]  template_word [TEMPLATE_WORDS];
  logic [1:0]   template_count;
  logic         template_ready;
  logic         template_store;
  logic         template_head_load;
  logic         template_next_load;
  logic         template_third_load;
  logic [3:0]   template_skip;
  logic         word_request_q;
  logic         word_room_q;

  logic [1:0]   template_head_answer;
  logic [1:0]   template_next_answer;
  logic [3:0]   template_skip_next [2];
  logic [1:0]   template_count_next [2];

  assign word_rd_req    = word_request_q;
  assign word_rd_room   = word_room_q;
  assign template_ready = (template_count != 2'd0);

  // A frame that gives its entry up before its row has come skips that row when it comes. A row
  // that comes in the cycle of its frame's release is stored and released at once. A row comes only
  // while fewer than three are held.
  always_comb begin
    template_store = word_rd_ack && (template_skip == 4'd0);

    for (int r = 0; r < 2; r++) begin
      logic used;
      logic unused;
      logic release_entry;

      used          = append_answer[r] && stage2_template;
      unused        = append_answer[r] && stage2_first && stage2_unused;
      release_entry = used || (unused && (template_ready || template_store));

      template_skip_next[r] = template_skip;
      if (unused && !template_ready && !template_store) begin
        template_skip_next[r] = template_skip_next[r] + 4'd1;
      end
      if (word_rd_ack && (template_skip != 4'd0)) begin
        template_skip_next[r] = template_skip_next[r] - 4'd1;
      end

      template_head_answer[r] = (release_entry && template_count[1]) ||
                                (template_store && (template_count == 2'd0) && !release_entry) ||
                                (template_store && (template_count == 2'd1) && release_entry);
      template_next_answer[r] = (release_entry && (template_count == 2'd3)) ||
                                (template_store && (template_count == 2'd1) && !release_entry) ||
                                (template_store && (template_count == 2'd2) && release_entry);

      template_count_next[r] = template_count + 2'(template_store) - 2'(release_entry);
    end

    for (int j = 0; j < TEMPLATE_WORDS; j++) begin
      template_word[j] = template_head[32*j +: 32];
    end

    // A third row is stored whether or not an entry is released in the same cycle, since the third
    // register is not read until three rows are held
    template_third_load = template_store && (template_count == 2'd2);
  end

  // The request comes from a flop, since it reaches the template macro's address in the same cycle.
  // Room for two more rows lets a read follow one whose row is still on its way.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      template_count <= '0;
      template_skip  <= '0;
      word_request_q <= 1'b1;
      word_room_q    <= 1'b1;
    end else begin
      template_count <= template_count_next[out_ready];
      template_skip  <= template_skip_next[out_ready];
      word_request_q <= (template_count_next[out_ready] != 2'd3);
      word_room_q    <= !template_count_next[out_ready][1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(template_store && (template_count == 2'd3)));
    end
  end

  logic template_head_clk;
  logic template_next_clk;

  grw_clock_gate u_template_head_gate (
    .clk         (clk),
    .enable      (template_head_load),
    .test_enable (scan_en),
    .gated_clk   (template_head_clk)
  );

  grw_clock_gate u_template_next_gate (
    .clk         (clk),
    .enable      (template_next_load),
    .test_enable (scan_en),
    .gated_clk   (template_next_clk)
  );

  always_ff @(posedge template_head_clk) begin
    template_head <= template_count[1] ? template_next : word_rdata;
  end

  always_ff @(posedge template_next_clk) begin
    template_next <= (template_count == 2'd3) ? template_third : word_rdata;
  end

  logic template_third_clk;

  grw_clock_gate u_template_third_gate (
    .clk         (clk),
    .enable      (template_third_load),
    .test_enable (scan_en),
    .gated_clk   (template_third_clk)
  );

  always_ff @(posedge template_third_clk) begin
    template_third <= word_rdata;
  end

  // --------------------------------------------------------------------------
  // Second stage, append to the accumulator
  // --------------------------------------------------------------------------

  word_t       accumulator       [ACCUMULATOR];
  logic [5:0]  fill_level;
  logic        out_frame_active;
  logic        out_frame_all_in;
  logic [9:0]  out_frame_beat;
  logic [1:0]  out_frame_kind;
  logic        out_frame_ipv6;
  logic [1:0]  out_frame_vlans;
  logic [USER_W-1:0] out_frame_user;
  logic [7:0]  out_frame_geneve;
  logic [15:0] out_frame_ip_len;
  logic [15:0] out_frame_ip_csum;
  logic [15:0] out_frame_udp_len;
  logic [15:0] out_frame_udp_csum;
  logic [1:0]  aside_kind;
  logic        aside_ipv6;
  logic [1:0]  aside_vlans;
  logic [USER_W-1:0] aside_user;
  logic [7:0]  aside_geneve;
  logic [15:0] aside_ip_len;
  logic [15:0] aside_ip_csum;
  logic [15:0] aside_udp_len;
  logic [15:0] aside_udp_csum;

  // Every beat but the last is full, and the last one holds the frame length modulo 64 bytes, so its
  // byte enables are decoded from the length as the last chunk comes in
  logic [KEEP_W-1:0] last_keep;
  logic [KEEP_W-1:0] last_keep_new;
  logic [KEEP_W-1:0] last_keep_aside;
  logic [KEEP_W-1:0] last_keep_next [2];
  logic [1:0]        emit_answer;
  logic [1:0]        overlap_answer;
  logic              out_aside;
  logic [5:0]        aside_bytes;

  always_comb begin
    for (int i = 0; i < KEEP_W; i++) begin
      last_keep_new[i]   = (stage2_length[5:0] == 6'd0) || (6'(i) < stage2_length[5:0]);
      last_keep_aside[i] = (aside_bytes == 6'd0) || (6'(i) < aside_bytes);
    end
    for (int r = 0; r < 2; r++) begin
      if (out_aside && emit_answer[r]) begin
        last_keep_next[r] = last_keep_aside;
      end else if (append_answer[r] && stage2_last && !overlap_answer[r]) begin
        last_keep_next[r] = last_keep_new;
      end else begin
        last_keep_next[r] = last_keep;
      end
    end
  end

  // The output beat is the bottom of the accumulator. The append position comes from registers
  // alone, because at seventeen words or more a chunk is appended only together with an emitted
  // beat. Every next state is formed for both values of out_ready, which picks one at the register.
  //
  // A frame's first chunk goes in when the frame before leaves with its last beat, or a beat
  // earlier, above that last beat, if the chunk holds no more than 16 words and so cannot make the
  // first beat alone, or if it is the whole of a one-beat frame. It then waits from word 16 while
  // the last beat leaves below it, and the frame's second chunk goes in with that beat. A last beat
  // of 63 or 64 bytes reaches into word 16 with its bytes 62 and 63, so that word takes its upper
  // half from the beat and its lower half from the chunk's view word 0, whose upper half holds only
  // the two zero bytes in front of the view. The output state stays with the frame before until its
  // last beat has left, and the new frame's takes over then.
  //
  // A one-beat frame that waits above the last beat is held aside (out_aside). Its output fields
  // wait in the aside registers, since the first stage has moved on to the next frame. Its beat is
  // the last beat after the current one, so the next frame's first chunk can enter above it with
  // the current beat, and the output need not wait for that frame's second chunk.
  logic        beat_last;
  logic        emit;
  logic        fill_high;
  logic [5:0]  fill_minus_beat;
  logic [4:0]  pre_shift;
  logic [4:0]  post_shift;
  logic        append_ready;
  logic [1:0]  start_answer;
  logic [1:0]  out_frame_answer;
  logic [1:0]  aside_answer;
  logic        out_frame_load;
  logic        aside_load;

  logic        out_valid_q;
  logic        fill_high_q;
  logic [4:0]  base_q;
  logic [4:0]  post_q;

  logic        out_first_beat;
  logic        out_early_beats;
  logic        out_overlap;
  logic        overlap_ready_q;

  always_comb begin
    out_valid       = out_valid_q;
    emit            = out_valid && out_ready;
    fill_high       = fill_high_q;
    fill_minus_beat = fill_level - 6'd16;
    pre_shift       = base_q;
    post_shift      = post_q;

    append_ready = stage2_valid && (!stage2_template || template_ready);

    // With overlap_ready_q, registered a cycle ahead, the last beat in the accumulator comes after
    // the current one, and only a first chunk that may enter early goes in, above that last beat.
    // Otherwise a first chunk goes in as the last beat leaves.
    for (int r = 0; r < 2; r++) begin
      emit_answer[r] = out_valid && 1'(r);
      if (stage2_first) begin
        append_answer[r] = append_ready &&
                           (!out_frame_active || (emit_answer[r] && (overlap_ready_q ? stage2_early : beat_last)));
      end else if (fill_high) begin
        append_answer[r] = append_ready && emit_answer[r];
      end else begin
        append_answer[r] = append_ready;
      end
      overlap_answer[r]   = append_answer[r] && stage2_first && overlap_ready_q;
      start_answer[r]     = (append_answer[r] && stage2_first && !overlap_answer[r]) ||
                            (out_overlap && emit_answer[r]);
      out_frame_answer[r] = start_answer[r];
      aside_answer[r]     = overlap_answer[r] && stage2_last;
    end
  end

  // Controls that follow out_ready
  grw_late_select #(.WIDTH(11)) u_ready_select (
    .select    (out_ready),
    .when_low  ({stage2_ready_answer[0], stage1_go_answer[0], accept_answer[0], desc_ready_answer[0],
                 rd_ready_answer[0], slot_load_answer[0], spare_load_answer[0], template_head_answer[0],
                 template_next_answer[0], out_frame_answer[0], aside_answer[0]}),
    .when_high ({stage2_ready_answer[1], stage1_go_answer[1], accept_answer[1], desc_ready_answer[1],
                 rd_ready_answer[1], slot_load_answer[1], spare_load_answer[1], template_head_answer[1],
                 template_next_answer[1], out_frame_answer[1], aside_answer[1]}),
    .chosen    ({stage2_ready, stage1_go, accept, desc_ready,
                 rd_ready, slot_load, spare_load, template_head_load,
                 template_next_load, out_frame_load, aside_load})
  );

  // The template shift drives every word of the accumulator, so each pair of words has its own
  // copy of its six flops, kept through synthesis
  localparam int OFFSET_GROUP  = 2;
  localparam int OFFSET_COPIES = (ACCUMULATOR + OFFSET_GROUP - 1) / OFFSET_GROUP;

  logic [OFFSET_COPIES-1:0][5:0] template_offset;
  logic [5:0]                    offset_next [2];

  for (genvar g = 0; g < OFFSET_COPIES; g++) begin : g_template_offset
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        template_offset[g] <= '0;
      end else begin
        template_offset[g] <= offset_next[out_ready];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (template_offset == {OFFSET_COPIES{template_offset[0]}});
    end
  end

  // Words go in at the fill level, and words after the option end move up further by the template
  // length. Both shifts are registers, so each level's selects come from the alive masks of the
  // words before and after the option end, shifted with the same register bits, and not from the
  // level before. Shifts never fall along the chunk, so the levels from the largest shift down
  // never collide.
  word_t                  expand_word  [6][ACCUMULATOR];
  logic [ACCUMULATOR-1:0] pre_alive    [6];
  logic [ACCUMULATOR-1:0] post_alive   [6];
  logic [ACCUMULATOR-1:0] pre_moving;
  logic [ACCUMULATOR-1:0] post_moving;
  logic [ACCUMULATOR-1:0] expand_alive;
  logic [31:0]            template_moved [7][ACCUMULATOR];
  logic                   template_present [7][ACCUMULATOR];

  always_comb begin
    for (int p = 0; p < ACCUMULATOR; p++) begin
      if (p < STAGE_WORDS) begin
        expand_word[0][p] = stage2_word[p];
        pre_alive[0][p]   = stage2_alive[0][p] && !stage2_post[0][p];
        post_alive[0][p]  = stage2_alive[0][p] && stage2_post[0][p];
      end else begin
        expand_word[0][p] = '0;
        pre_alive[0][p]   = 1'b0;
        post_alive[0][p]  = 1'b0;
      end
      if ((p >= 16) && (p < STAGE_WORDS + 16)) begin
        pre_moving[p]  = stage2_alive[1][p - 16] && !stage2_post[1][p - 16];
        post_moving[p] = stage2_alive[1][p - 16] && stage2_post[1][p - 16];
      end else begin
        pre_moving[p]  = 1'b0;
        post_moving[p] = 1'b0;
      end
    end
    for (int level = 0; level < 5; level++) begin
      for (int p = 0; p < ACCUMULATOR; p++) begin
        logic take;
        logic pre_from;
        logic post_from;

        if (p >= (16 >> level)) begin
          if (level == 0) begin
            pre_from  = pre_moving[p];
            post_from = post_moving[p];
          end else begin
            pre_from  = pre_alive[level][p - (16 >> level)];
            post_from = post_alive[level][p - (16 >> level)];
          end
          take = (pre_shift[4 - level] && pre_from) || (post_shift[4 - level] && post_from);
          pre_alive[level+1][p]  = pre_shift[4 - level] ? pre_from : pre_alive[level][p];
          post_alive[level+1][p] = post_shift[4 - level] ? post_from : post_alive[level][p];
        end else begin
          take = 1'b0;
          pre_alive[level+1][p]  = !pre_shift[4 - level] && pre_alive[level][p];
          post_alive[level+1][p] = !post_shift[4 - level] && post_alive[level][p];
        end
        expand_word[level+1][p] = take ? expand_word[level][p - (16 >> level)] : expand_word[level][p];
      end
    end
    expand_alive = pre_alive[5] | post_alive[5];

    // Template words go to the gap left after the kept words before the option end. Each word's
    // presence moves with it, so no word compares its position with the offset.
    for (int p = 0; p < ACCUMULATOR; p++) begin
      template_moved[0][p]   = (p < TEMPLATE_WORDS) ? template_word[p] : '0;
      template_present[0][p] = (p < TEMPLATE_WORDS) && (4'(p) < stage2_tlen);
    end
    for (int level = 0; level < 6; level++) begin
      for (int p = 0; p < ACCUMULATOR; p++) begin
        if (template_offset[p / OFFSET_GROUP][level]) begin
          template_moved[level+1][p]   = (p >= (1 << level)) ? template_moved[level][p - (1 << level)] : '0;
          template_present[level+1][p] = (p >= (1 << level)) && template_present[level][p - (1 << level)];
        end else begin
          template_moved[level+1][p]   = template_moved[level][p];
          template_present[level+1][p] = template_present[level][p];
        end
      end
    end
  end

  // The words to write are formed from registers alone, and the accumulator's next value for
  // each answer of out_ready
  word_t      placed_word  [ACCUMULATOR];
  logic       placed_write [ACCUMULATOR];
  word_t      accumulator_next [2][ACCUMULATOR];

  always_comb begin
    for (int p = 0; p < ACCUMULATOR; p++) begin
      placed_write[p] = expand_alive[p] || (stage2_template && template_present[6][p]);
      placed_word[p]  = expand_alive[p] ? expand_word[5][p] : template_moved[6][p];
    end
    for (int r = 0; r < 2; r++) begin
      for (int p = 0; p < ACCUMULATOR; p++) begin
        if (append_answer[r] && placed_write[p]) begin
          accumulator_next[r][p] = placed_word[p];
        end else if (emit_answer[r] && (!beat_last || out_overlap)) begin
          accumulator_next[r][p] = (p + 16 < ACCUMULATOR) ? accumulator[p + 16] : '0;
        end else begin
          accumulator_next[r][p] = accumulator[p];
        end
      end
      // Last two bytes of a last beat below a first chunk
      if (overlap_answer[r]) begin
        accumulator_next[r][STEP_WORDS][31:16] = accumulator[2 * STEP_WORDS][31:16];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < ACCUMULATOR; p++) begin
      accumulator[p] <= accumulator_next[out_ready][p];
    end
  end

  // Next fill and frame state, with the output valid and the next append position registered
  logic [5:0]  fill_next        [2];
  logic        active_next      [2];
  logic        all_in_next      [2];
  logic        first_beat_next  [2];
  logic        early_beats_next [2];
  logic        high_next        [2];
  logic        out_valid_next   [2];
  logic [4:0]  base_next        [2];
  logic [4:0]  post_next        [2];
  logic [5:0]  post_wide        [2];
  logic [9:0]  frame_beat_next  [2];
  logic        overlap_next     [2];
  logic        aside_next       [2];
  logic        overlap_ready_next [2];
  logic        two_left_next      [2];
  logic        more_left_next     [2];
  logic [5:0]  fill_appended;

  always_comb begin
    // An appended chunk goes in at the base, so the fill after it is known from registers
    fill_appended = 6'(base_q) + stage2_splice;

    for (int r = 0; r < 2; r++) begin
      logic       last_leaves;
      logic [3:0] tlen;
      logic [5:0] before_end;
      logic [5:0] base;

      // The last beat of a frame leaves with no first chunk above it
      last_leaves = emit_answer[r] && beat_last && !out_overlap;

      if (append_answer[r]) begin
        fill_next[r] = fill_appended;
      end else if (last_leaves) begin
        fill_next[r] = 6'd0;
      end else if (emit_answer[r]) begin
        fill_next[r] = fill_minus_beat;
      end else begin
        fill_next[r] = fill_level;
      end

      if (append_answer[r] && stage2_first) begin
        active_next[r] = 1'b1;
      end else if (last_leaves) begin
        active_next[r] = 1'b0;
      end else begin
        active_next[r] = out_frame_active;
      end

      if (append_answer[r] && stage2_last) begin
        all_in_next[r] = 1'b1;
      end else if ((append_answer[r] && stage2_first) || last_leaves) begin
        all_in_next[r] = 1'b0;
      end else begin
        all_in_next[r] = out_frame_all_in;
      end

      if (overlap_answer[r]) begin
        overlap_next[r] = 1'b1;
        aside_next[r]   = stage2_last;
      end else if (emit_answer[r]) begin
        overlap_next[r] = 1'b0;
        aside_next[r]   = 1'b0;
      end else begin
        overlap_next[r] = out_overlap;
        aside_next[r]   = out_aside;
      end

      if (start_answer[r]) begin
        first_beat_next[r]  = 1'b1;
        early_beats_next[r] = 1'b1;
      end else if (emit_answer[r]) begin
        first_beat_next[r]  = 1'b0;
        early_beats_next[r] = out_first_beat;
      end else begin
        first_beat_next[r]  = out_first_beat;
        early_beats_next[r] = out_early_beats;
      end

      // A beat leaves at seventeen words. Chunks before a frame's last one hold whole words only,
      // so the seventeenth shows that the frame goes on past the beat.
      high_next[r]      = (fill_next[r] >= 6'd17);
      out_valid_next[r] = active_next[r] && (high_next[r] || (all_in_next[r] && (fill_next[r] != 6'd0)));

      // Beats left of a frame that is all in, from the fill and the words of its last beat: 17 for
      // 63 or 64 bytes, and at most 16 otherwise
      if (last_keep_next[r][62]) begin
        more_left_next[r] = (fill_next[r] >= 6'd18);
        two_left_next[r]  = (fill_next[r] == 6'd33);
      end else begin
        more_left_next[r] = high_next[r];
        two_left_next[r]  = high_next[r] && (fill_next[r] <= 6'd32);
      end
      overlap_ready_next[r] = (all_in_next[r] && !overlap_next[r] && two_left_next[r]) || aside_next[r];

      // A frame that is all in takes the next frame's first chunk at word 0 after its last beat, or
      // at word 16 above it while more than its last beat is left. A one-beat frame held aside is
      // all in and leaves its last beat after the current one.
      if (!active_next[r]) begin
        base = 6'd0;
      end else if (all_in_next[r]) begin
        base = (more_left_next[r] || aside_next[r]) ? 6'd16 : 6'd0;
      end else if (high_next[r]) begin
        base = fill_next[r] - 6'd16;
      end else begin
        base = fill_next[r];
      end
      base_next[r] = 5'(base);

      // Template length and kept words before the option end of the chunk in the stage register next
      if (stage1_go_answer[r]) begin
        tlen       = chunk_template ? current_tlen : 4'd0;
        before_end = chunk_before_end;
      end else begin
        tlen       = stage2_template ? stage2_tlen : 4'd0;
        before_end = stage2_before_end;
      end
      post_next[r]   = base_next[r] + 5'(tlen);
      offset_next[r] = 6'(base_next[r]) + 6'(before_end);
      post_wide[r]   = base + 6'(tlen);

      if (start_answer[r]) begin
        frame_beat_next[r] = '0;
      end else if (emit_answer[r]) begin
        frame_beat_next[r] = out_frame_beat + 10'd1;
      end else begin
        frame_beat_next[r] = out_frame_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_level        <= '0;
      out_frame_active  <= 1'b0;
      out_frame_all_in  <= 1'b0;
      out_frame_beat    <= '0;
      out_first_beat    <= 1'b0;
      out_early_beats   <= 1'b0;
      out_overlap       <= 1'b0;
      out_aside         <= 1'b0;
      overlap_ready_q   <= 1'b0;
      out_valid_q       <= 1'b0;
      fill_high_q       <= 1'b0;
      base_q            <= '0;
      post_q            <= '0;
    end else begin
      fill_level        <= fill_next[out_ready];
      out_frame_active  <= active_next[out_ready];
      out_frame_all_in  <= all_in_next[out_ready];
      out_frame_beat    <= frame_beat_next[out_ready];
      out_first_beat    <= first_beat_next[out_ready];
      out_early_beats   <= early_beats_next[out_ready];
      out_overlap       <= overlap_next[out_ready];
      out_aside         <= aside_next[out_ready];
      overlap_ready_q   <= overlap_ready_next[out_ready];
      out_valid_q       <= out_valid_next[out_ready];
      fill_high_q       <= high_next[out_ready];
      base_q            <= base_next[out_ready];
      post_q            <= post_next[out_ready];
    end
  end

  // Both shifts stay below 32 and the fill within the accumulator. A first chunk of more than 16
  // words goes in at word 0 and comes to at most 41 words with its template and tail word, and one
  // that goes in above a last beat holds at most 16 words with its template, or 17 for a one-beat
  // frame, so it reaches at most word 32. A later chunk holds at most 16 words, or 24 with the
  // template, and one more with the tail word, and goes in at most 16 words up while the template
  // is still to come, or 24 words up after it, so the fill stays within 41 words. The shifts matter
  // only for a chunk that is in the stage register in the next cycle.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((post_wide[out_ready] <= 6'd31) || !(stage1_go || (stage2_valid && !append_answer[out_ready])));
      assert (fill_level <= 6'(ACCUMULATOR));
    end
  end

  // A first chunk waits above a last beat only until that beat leaves. Only a one-beat frame held
  // aside is followed by another first chunk meanwhile.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (overlap_ready_q == (out_aside ||
                                  (out_frame_all_in && !out_overlap &&
                                   (last_keep[62] ? (fill_level == 6'd33) :
                                                    ((fill_level >= 6'd17) && (fill_level <= 6'd32))))));
      assert (out_overlap || !out_aside);
    end
    if (rst_n && out_overlap) begin
      assert (out_valid && beat_last && out_frame_active && (out_frame_all_in == out_aside));
      assert (out_aside || !(stage2_valid && stage2_first));
      assert (out_aside ? ((fill_level >= 6'd17) && (fill_level <= 6'd33)) :
                          ((fill_level >= 6'd29) && (fill_level <= 6'd32)));
    end
  end

  // Bytes left from the current output beat on, known once the last chunk is in
  logic [15:0] length_from_beat;
  logic [15:0] length_from_next;

  always_comb begin
    length_from_beat = stage2_length - {out_frame_beat, 6'd0};
    length_from_next = stage2_length - {out_frame_beat + 10'd1, 6'd0};
  end

  logic [15:0] remaining;
  logic [15:0] remaining_next [2];

  // A one-beat frame that goes in above the last beat leaves the current frame's count alone
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      remaining_next[r] = remaining;
      if (append_answer[r] && stage2_last && !overlap_answer[r]) begin
        if (stage2_first || out_overlap) begin
          remaining_next[r] = stage2_length;
        end else if (emit_answer[r]) begin
          remaining_next[r] = length_from_next;
        end else begin
          remaining_next[r] = length_from_beat;
        end
      end else if (emit_answer[r]) begin
        remaining_next[r] = remaining - 16'd64;
      end
    end
  end

  always_ff @(posedge clk) begin
    remaining <= remaining_next[out_ready];
  end

  // Last beat of the frame and the byte enables of the beat, ready for the next cycle
  logic              beat_last_next [2];
  logic              keep_full;
  logic              keep_last;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      beat_last_next[r] = beat_last;
      if (append_answer[r] && stage2_last && !overlap_answer[r]) begin
        if (stage2_first || out_overlap) begin
          beat_last_next[r] = (stage2_length <= 16'd64);
        end else if (emit_answer[r]) begin
          beat_last_next[r] = (length_from_next <= 16'd64);
        end else begin
          beat_last_next[r] = (length_from_beat <= 16'd64);
        end
      end else if (emit_answer[r] && out_aside) begin
        beat_last_next[r] = 1'b1;
      end else if (emit_answer[r] && beat_last) begin
        beat_last_next[r] = 1'b0;
      end else if (emit_answer[r]) begin
        beat_last_next[r] = out_frame_all_in && (remaining <= 16'd128);
      end
    end
  end

  // A beat's byte enables are all ones, or the last beat's, so two flags select them after the
  // registers, and no 64-bit fanout follows out_ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_last <= 1'b0;
      keep_full <= 1'b0;
      keep_last <= 1'b0;
    end else begin
      beat_last <= beat_last_next[out_ready];
      keep_full <= out_valid_next[out_ready] && !beat_last_next[out_ready];
      keep_last <= out_valid_next[out_ready] && beat_last_next[out_ready];
    end
  end

  always_ff @(posedge clk) begin
    last_keep <= last_keep_next[out_ready];
  end

  logic out_frame_clk;

  grw_clock_gate u_out_frame_gate (
    .clk         (clk),
    .enable      (out_frame_load),
    .test_enable (scan_en),
    .gated_clk   (out_frame_clk)
  );

  always_ff @(posedge out_frame_clk) begin
    if (out_aside) begin
      out_frame_kind     <= aside_kind;
      out_frame_ipv6     <= aside_ipv6;
      out_frame_vlans    <= aside_vlans;
      out_frame_user     <= aside_user;
      out_frame_geneve   <= aside_geneve;
      out_frame_ip_len   <= aside_ip_len;
      out_frame_ip_csum  <= aside_ip_csum;
      out_frame_udp_len  <= aside_udp_len;
      out_frame_udp_csum <= aside_udp_csum;
    end else begin
      out_frame_kind     <= frame_kind;
      out_frame_ipv6     <= frame_ipv6;
      out_frame_vlans    <= frame_vlans;
      out_frame_user     <= frame_user;
      out_frame_geneve   <= len_geneve;
      out_frame_ip_len   <= len_ip_len;
      out_frame_ip_csum  <= len_ip_csum;
      out_frame_udp_len  <= len_udp_len;
      out_frame_udp_csum <= len_udp_csum;
    end
  end

  // Output fields of a one-beat frame held aside, taken as its chunk goes in, while the first stage
  // still holds that frame
  logic aside_clk;

  grw_clock_gate u_aside_gate (
    .clk         (clk),
    .enable      (aside_load),
    .test_enable (scan_en),
    .gated_clk   (aside_clk)
  );

  always_ff @(posedge aside_clk) begin
    aside_kind     <= frame_kind;
    aside_ipv6     <= frame_ipv6;
    aside_vlans    <= frame_vlans;
    aside_user     <= frame_user;
    aside_geneve   <= len_geneve;
    aside_ip_len   <= len_ip_len;
    aside_ip_csum  <= len_ip_csum;
    aside_udp_len  <= len_udp_len;
    aside_udp_csum <= len_udp_csum;
    aside_bytes    <= stage2_length[5:0];
  end

  // Output with realign by two bytes, length patch and byte enables
  // --------------------------------------------------------------------------

  logic [31:0] out_word [17];
  logic [7:0]  out_byte [64];
  logic [7:0]  patch_value [10];
  logic [11:0] patch_case_next [2];
  logic [11:0] patch_case;

  // Patched field at byte i of an output beat for a header shape, by beat parity, IPv6 and tags:
  // 0 none, 1 and 2 the IP length, 3 and 4 the IPv4 checksum, 5 and 6 the UDP length, 7 and 8 the
  // UDP checksum, 9 the Geneve byte
  function automatic logic [3:0] patch_field(input int byte_index, input int shape);
    int parity;
    int ipv6;
    int vlans;
    int position;
    int base;

    parity   = shape / 6;
    ipv6     = (shape / 3) % 2;
    vlans    = shape % 3;
    position = 64 * parity + byte_index;
    base     = 14 + 4 * vlans;
    if (position == base + (ipv6 != 0 ? 4 : 2)) begin
      return 4'd1;
    end else if (position == base + (ipv6 != 0 ? 5 : 3)) begin
      return 4'd2;
    end else if ((ipv6 == 0) && (position == base + 10)) begin
      return 4'd3;
    end else if ((ipv6 == 0) && (position == base + 11)) begin
      return 4'd4;
    end else if (position == base + (ipv6 != 0 ? 44 : 24)) begin
      return 4'd5;
    end else if (position == base + (ipv6 != 0 ? 45 : 25)) begin
      return 4'd6;
    end else if (position == base + (ipv6 != 0 ? 46 : 26)) begin
      return 4'd7;
    end else if (position == base + (ipv6 != 0 ? 47 : 27)) begin
      return 4'd8;
    end else if (position == base + (ipv6 != 0 ? 48 : 28)) begin
      return 4'd9;
    end
    return 4'd0;
  endfunction

  // The header shape of the next cycle's beat is registered, one of twelve (beat parity, IPv6, tags)
  // or none outside the first two beats of a rewritten frame
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic [1:0] kind_next;
      logic       ipv6_next;
      logic [1:0] vlans_next;
      logic       parity_next;

      if (start_answer[r] && out_aside) begin
        kind_next   = aside_kind;
        ipv6_next   = aside_ipv6;
        vlans_next  = aside_vlans;
        parity_next = 1'b0;
      end else if (start_answer[r]) begin
        kind_next   = frame_kind;
        ipv6_next   = frame_ipv6;
        vlans_next  = frame_vlans;
        parity_next = 1'b0;
      end else begin
        kind_next   = out_frame_kind;
        ipv6_next   = out_frame_ipv6;
        vlans_next  = out_frame_vlans;
        parity_next = out_frame_beat[0] ^ emit_answer[r];
      end
      for (int shape = 0; shape < 12; shape++) begin
        patch_case_next[r][shape] = (kind_next == KIND_GENEVE) && early_beats_next[r] &&
                                    (parity_next == 1'(shape / 6)) && (ipv6_next == 1'((shape / 3) % 2)) &&
                                    (vlans_next == 2'(shape % 3));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      patch_case <= '0;
    end else begin
      patch_case <= patch_case_next[out_ready];
    end
  end

  always_comb begin
    for (int w = 0; w < 17; w++) begin
      out_word[w] = accumulator[w];
    end

    patch_value[0] = 8'd0;
    patch_value[1] = out_frame_ip_len[15:8];
    patch_value[2] = out_frame_ip_len[7:0];
    patch_value[3] = out_frame_ip_csum[15:8];
    patch_value[4] = out_frame_ip_csum[7:0];
    patch_value[5] = out_frame_udp_len[15:8];
    patch_value[6] = out_frame_udp_len[7:0];
    patch_value[7] = out_frame_udp_csum[15:8];
    patch_value[8] = out_frame_udp_csum[7:0];
    patch_value[9] = out_frame_geneve;

    // At most one shape is set, and each shape patches a byte with at most one field
    for (int i = 0; i < 64; i++) begin
      logic [7:0] patched;
      logic       hit;

      patched = 8'd0;
      hit     = 1'b0;
      for (int shape = 0; shape < 12; shape++) begin
        if (patch_field(i, shape) != 4'd0) begin
          patched = patched | ({8{patch_case[shape]}} & patch_value[patch_field(i, shape)]);
          hit     = hit | patch_case[shape];
        end
      end
      out_byte[i] = hit ? patched : out_word[(i + 2) / 4][31 - 8 * ((i + 2) % 4) -: 8];
    end
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      out_keep[i]        = keep_full || (keep_last && last_keep[i]);
      out_data[8*i +: 8] = out_keep[i] ? out_byte[i] : 8'd0;
    end
    out_last = out_valid && beat_last;
    out_user = (out_valid && out_first_beat) ? out_frame_user : '0;
    ev_frame = emit && beat_last;
    // The egress takes the kind only with an accepted beat, so it leaves out out_ready
    ev_kind  = (out_valid && beat_last) ? out_frame_kind : 2'd0;
  end

  assign payload_empty = bb_empty && !slot_valid && !spare_valid && !frame_active && !stage2_valid &&
                         !out_frame_active && (template_count == 2'd0) && (template_skip == 4'd0);

endmodule

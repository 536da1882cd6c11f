// ----------------------------------------------------------------------------
// grw_template.sv    Template table, sums and write hold
// ----------------------------------------------------------------------------

module grw_template (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         sum_rd,
  input  logic         sum_rd_next,
  input  logic [5:0]   sum_row,
  output logic         sum_hold,
  output logic         sum_valid,
  output logic [15:0]  sum_value,
  output logic [3:0]   sum_tlen,
  input  logic         sum_pop,

  input  logic         word_rd_req,
  input  logic         word_rd_room,
  output logic         word_rd_ack,
  output logic [255:0] word_rdata,

  input  logic         tmpl_wr_req,
  input  logic         tmpl_rd_req,
  input  logic [5:0]   tmpl_row,
  input  logic [255:0] tmpl_wdata,
  input  logic [3:0]   tmpl_tlen,
  output logic         tmpl_wr_done,
  output logic         tmpl_rd_done,
  output logic [255:0] tmpl_rdata
);

  localparam int FIFO_DEPTH = 8;

  // Rows can wait for their second read a little longer than sums wait for the action stage
  localparam int ROW_DEPTH  = 16;

  logic [3:0]   template_length [64];
  logic         hold_q;

  logic [255:0] macro_rdata;
  logic [3:0]   sum_length;
  logic         sum_read_q;
  logic [3:0]   sum_length_q;
  logic [5:0]   sum_row_q;
  logic         macro_enable;
  logic         macro_write;
  logic [5:0]   macro_address;

  // Rows of the sum reads with a nonzero length, in packet order. Each is read a second time for
  // the edit unit, in the same order, as soon as the edit has room for it, so the words are usually
  // in before the descriptor.
  logic [5:0]   row_entry [ROW_DEPTH];
  logic [4:0]   row_write_ptr;
  logic [4:0]   row_read_ptr;
  logic         row_waiting;
  logic         row_push;

  logic [4:0]   rows_held;

  // A row is pushed in the cycle after its sum read, when its length is registered
  assign rows_held   = row_write_ptr - row_read_ptr;
  assign row_waiting = (row_write_ptr != row_read_ptr);
  assign row_push    = sum_read_q && (sum_length_q != 4'd0);

  // Port order is sum reads, table reads, word reads, then the held write. A table read goes ahead
  // of the word reads, which can fill every cycle that the sum reads leave. The edit unit's request
  // does not count a row still on its way, so a word read right behind another one needs its room
  // for two rows.
  logic         word_outstanding;
  logic         table_outstanding;
  logic         write_done_q;
  logic         word_go;
  logic         table_go;
  logic         write_go;

  always_comb begin
    table_go = !sum_rd && tmpl_rd_req && !table_outstanding;
    word_go  = !sum_rd && !table_go && row_waiting && (word_outstanding ? word_rd_room : word_rd_req);
    write_go = !sum_rd && !sum_read_q && !word_go && !table_go && tmpl_wr_req && hold_q && !row_waiting &&
               !write_done_q;

    macro_enable  = sum_rd || word_go || table_go || write_go;
    macro_write   = write_go;
    macro_address = sum_row;
    if (word_go) begin
      macro_address = row_entry[row_read_ptr[3:0]];
    end else if (table_go || write_go) begin
      macro_address = tmpl_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_write_ptr <= '0;
      row_read_ptr  <= '0;
    end else begin
      if (row_push) begin
        row_write_ptr <= row_write_ptr + 5'd1;
      end
      if (word_go) begin
        row_read_ptr <= row_read_ptr + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_push) begin
      row_entry[row_write_ptr[3:0]] <= sum_row_q;
    end
  end

  grw_sram_64x256 u_sram (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (tmpl_wdata),
    .read_data  (macro_rdata)
  );

  // Read replies, one cycle after the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_read_q        <= 1'b0;
      word_outstanding  <= 1'b0;
      table_outstanding <= 1'b0;
      write_done_q      <= 1'b0;
    end else begin
      sum_read_q        <= sum_rd;
      word_outstanding  <= word_go;
      table_outstanding <= table_go;
      write_done_q      <= write_go;
    end
  end

  assign sum_length = template_length[sum_row];

  always_ff @(posedge clk) begin
    if (sum_rd) begin
      sum_length_q <= sum_length;
      sum_row_q    <= sum_row;
    end
  end

  assign word_rd_ack  = word_outstanding;
  assign word_rdata   = macro_rdata;
  assign tmpl_rd_done = table_outstanding;
  assign tmpl_rdata   = macro_rdata;
  assign tmpl_wr_done = write_done_q;

  // Template lengths, which the table controller has clipped to eight words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int row = 0; row < 64; row++) begin
        template_length[row] <= 4'd0;
      end
    end else if (write_go) begin
      template_length[tmpl_row] <= tmpl_tlen;
    end
  end

  // Write hold. No new sum read starts while a write waits, and the write goes once every row of
  // a sum read has also been read for the edit, so a packet's sum and words come from one version.
  // Word turn. The first beat of an appending frame waits one cycle behind another one while a row
  // will still wait for its word read, so that a word read gets the cycle after each sum read.
  // Otherwise one-beat appending frames read sums in every cycle until the descriptor slots fill,
  // and the macro then idles while each freed slot waits for its next sum read.
  // Row hold. Frames that leave unchanged do not wait for their rows, so new sum reads also stop
  // while 11 rows wait. Three more can still be under way, so at most 14 rows wait and the edit
  // unit's skip count stays within four bits.
  logic sum_hold_q;
  logic rows_later;

  // A row waits two cycles on: one waits now and is not read now, or one is pushed now or by this
  // cycle's sum read
  assign rows_later = (rows_held > 5'(word_go)) || row_push || (sum_rd && (sum_length != 4'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q     <= 1'b0;
      sum_hold_q <= 1'b0;
    end else begin
      hold_q     <= tmpl_wr_req && !write_go && !write_done_q;
      sum_hold_q <= (tmpl_wr_req && !write_go && !write_done_q) || (rows_held >= 5'(ROW_DEPTH - 5)) ||
                    (sum_rd_next && rows_later && word_rd_req);
    end
  end

  assign sum_hold = sum_hold_q;

  // The sum of the 16-bit halves of words 0 to length-1 is kept in one's complement form. The carry
  // out of bit 15 wraps to bit 0, so the carry-save levels need no wider words.
  function automatic logic [31:0] compress(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] sum;
    logic [15:0] carry;

    sum   = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return {carry[14:0], carry[15], sum};
  endfunction

  // Sixteen halves to four, straight from the macro output
  logic [15:0] half [16];
  logic [15:0] level1 [11];
  logic [15:0] level2 [8];
  logic [15:0] level3 [6];
  logic [15:0] level4 [4];
  logic [15:0] partial_q [4];
  logic        partial_valid_q;

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      if (4'(word) < sum_length_q) begin
        half[2*word]   = macro_rdata[32*word+16 +: 16];
        half[2*word+1] = macro_rdata[32*word +: 16];
      end else begin
        half[2*word]   = 16'd0;
        half[2*word+1] = 16'd0;
      end
    end

    for (int g = 0; g < 5; g++) begin
      {level1[2*g+1], level1[2*g]} = compress(half[3*g], half[3*g+1], half[3*g+2]);
    end
    level1[10] = half[15];

    for (int g = 0; g < 3; g++) begin
      {level2[2*g+1], level2[2*g]} = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    level2[6] = level1[9];
    level2[7] = level1[10];

    for (int g = 0; g < 2; g++) begin
      {level3[2*g+1], level3[2*g]} = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];

    for (int g = 0; g < 2; g++) begin
      {level4[2*g+1], level4[2*g]} = compress(level3[3*g], level3[3*g+1], level3[3*g+2]);
    end
  end

  logic [3:0] partial_length_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid_q <= 1'b0;
    end else begin
      partial_valid_q <= sum_read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_read_q) begin
      for (int k = 0; k < 4; k++) begin
        partial_q[k] <= level4[k];
      end
      partial_length_q <= sum_length_q;
    end
  end

  // Four to two
  logic [31:0] final_pair;
  logic [31:0] final_two;
  logic [31:0] final_two_q;
  logic [3:0]  final_length_q;
  logic        final_valid_q;

  always_comb begin
    final_pair = compress(partial_q[0], partial_q[1], partial_q[2]);
    final_two  = compress(final_pair[15:0], final_pair[31:16], partial_q[3]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_valid_q <= 1'b0;
    end else begin
      final_valid_q <= partial_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid_q) begin
      final_two_q    <= final_two;
      final_length_q <= partial_length_q;
    end
  end

  // End-around-carry add, both carry cases side by side
  logic [16:0] final_plain;
  logic [15:0] final_plus_one;
  logic [15:0] folded;

  always_comb begin
    final_plain    = 17'(final_two_q[15:0]) + 17'(final_two_q[31:16]);
    final_plus_one = final_two_q[15:0] + final_two_q[31:16] + 16'd1;
    folded         = final_plain[16] ? final_plus_one : final_plain[15:0];
  end

  // Sum FIFO in packet order. sum_pop settles late, so it is only registered, and the read
  // pointer steps in the next cycle. The entry at the read pointer and the one after it are held in
  // registers with their valid flags, and the registered pop picks one of them, so the outputs leave
  // their flops through a single select.
  logic [19:0] fifo_entry [FIFO_DEPTH];
  logic [3:0]  fifo_write_ptr;
  logic [3:0]  fifo_read_ptr;
  logic        fifo_popped;
  logic [19:0] head_entry;
  logic [19:0] after_entry;
  logic        head_valid;
  logic        after_valid;

  logic [19:0] fifo_write_entry;
  logic [3:0]  write_ptr_next;
  logic [3:0]  offer_ptr;
  logic [3:0]  offer_after_ptr;
  logic [3:0]  held_next;
  logic [19:0] head_entry_next;
  logic [19:0] after_entry_next;

  always_comb begin
    sum_valid = fifo_popped ? after_valid : head_valid;
    sum_value = fifo_popped ? after_entry[19:4] : head_entry[19:4];
    sum_tlen  = fifo_popped ? after_entry[3:0] : head_entry[3:0];
  end

  // Entries at the next read pointer and after it, a write of this cycle included
  always_comb begin
    fifo_write_entry = {folded, final_length_q};
    write_ptr_next   = fifo_write_ptr + 4'(final_valid_q);
    offer_ptr        = fifo_read_ptr + 4'(fifo_popped);
    offer_after_ptr  = offer_ptr + 4'd1;
    held_next        = write_ptr_next - offer_ptr;

    if (final_valid_q && (fifo_write_ptr == offer_ptr)) begin
      head_entry_next = fifo_write_entry;
    end else begin
      head_entry_next = fifo_entry[offer_ptr[2:0]];
    end
    if (final_valid_q && (fifo_write_ptr == offer_after_ptr)) begin
      after_entry_next = fifo_write_entry;
    end else begin
      after_entry_next = fifo_entry[offer_after_ptr[2:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_ptr <= '0;
      fifo_read_ptr  <= '0;
      fifo_popped    <= 1'b0;
      head_valid     <= 1'b0;
      after_valid    <= 1'b0;
    end else begin
      fifo_write_ptr <= write_ptr_next;
      fifo_read_ptr  <= offer_ptr;
      fifo_popped    <= sum_pop && sum_valid;
      head_valid     <= (held_next != 4'd0);
      after_valid    <= (held_next >= 4'd2);
    end
  end

  always_ff @(posedge clk) begin
    head_entry  <= head_entry_next;
    after_entry <= after_entry_next;
  end

  always_ff @(posedge clk) begin
    if (final_valid_q) begin
      fifo_entry[fifo_write_ptr[2:0]] <= fifo_write_entry;
    end
  end

  // Queue limits. A popped entry is free at once, although the read pointer steps a cycle later.
  logic [3:0] sums_held;

  assign sums_held = fifo_write_ptr - fifo_read_ptr - 4'(fifo_popped);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(row_push && (rows_held == 5'(ROW_DEPTH))));
      assert (!(final_valid_q && (sums_held == 4'(FIFO_DEPTH))));
    end
  end

endmodule

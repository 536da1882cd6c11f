// ----------------------------------------------------------------------------
// grw_beat_buffer.sv    Beat FIFO in four wide macros
// ----------------------------------------------------------------------------

module grw_beat_buffer
  import grw_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               bb_wr,
  input  logic [DATA_W-1:0]  bb_wr_data,
  input  logic               bb_wr_last,
  input  logic [COUNT_W-1:0] bb_wr_count,
  output logic               bb_ready,

  output logic               rd_valid,
  output logic [DATA_W-1:0]  rd_data,
  output logic               rd_last,
  output logic [COUNT_W-1:0] rd_count,
  input  logic               rd_ready,
  input  logic               rd_possible,

  output logic               bb_empty
);

  localparam int BEATS  = 128;
  localparam int PAIR_W = 2 * DATA_W;

  // Beat pointers count modulo 256 so that full and empty differ
  logic [7:0]               write_pointer;
  logic [7:0]               read_pointer;
  logic [7:0]               fetch_pointer;
  logic [6:0]               written_pairs;

  logic [DATA_W-1:0]        pair_low;

  logic [DATA_W-1:0]        hold_beat;
  logic                     hold_valid;
  logic [PAIR_W-1:0]        capture;
  logic                     capture_low_valid;
  logic                     capture_high_valid;
  logic                     read_issued;
  logic                     read_issued_copy;
  logic                     read_issued_low;

  logic [BEATS-1:0]         beat_last;
  logic [COUNT_W-1:0]       beat_count [BEATS];
  logic                     ready_q;

  logic [PAIR_W-1:0]        macro_rdata;
  logic                     macro_read;
  logic                     macro_write;
  logic [5:0]               macro_address;

  // Input register. The accepted beat crosses from the ingress side and its write strobe settles
  // late, so it is registered before it fans out to the pair registers.
  logic                     write_q;
  logic [DATA_W-1:0]        write_data_q;
  logic                     write_last_q;
  logic [COUNT_W-1:0]       write_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= bb_wr;
    end
  end

  always_ff @(posedge clk) begin
    write_data_q  <= bb_wr_data;
    write_last_q  <= bb_wr_last;
    write_count_q <= bb_wr_count;
  end

  // Write side
  logic                     write_even;
  logic                     write_odd;
  logic [PAIR_W-1:0]        write_pair;
  logic                     write_waiting;
  logic [6:0]               waiting_pair;
  logic [DATA_W-1:0]        odd_beat;
  logic                     read_port;

  assign write_even = write_q && !write_pointer[0];
  assign write_odd  = write_q && write_pointer[0];
  assign write_pair = write_waiting ? {odd_beat, pair_low} : {write_data_q, pair_low};

  // Read queue state
  logic [2:0]               queue_count;
  logic                     queue_empty;
  logic                     direct_low;
  logic                     direct_ok;
  logic                     fetch_in_macro;
  logic [7:0]               macro_distance;
  logic [7:0]               fetch_plus_one;
  logic [7:0]               fetch_pair_next;
  logic                     pop;
  logic                     pop_direct;
  logic                     read_want;
  logic [2:0]               held_count;
  logic                     fresh_match;
  logic                     fresh_ready;
  logic                     fresh_held;
  logic                     fresh_go;
  logic                     capture_load;

  // The queue controls read read_issued_copy, because read_issued itself selects the source of all
  // 1,024 capture bits
  always_comb begin
    queue_count = 3'(hold_valid) + 3'(capture_low_valid) + 3'(capture_high_valid);
    if (read_issued_copy) begin
      queue_count = queue_count + 3'd1 + 3'(read_issued_low);
    end
    queue_empty = (queue_count == 3'd0);

    direct_ok  = queue_empty && direct_low;

    // Fetch pointer steps: to the next beat, or past the pair it is in
    fetch_plus_one  = fetch_pointer + 8'd1;
    fetch_pair_next = {fetch_pointer[7:1] + 7'd1, 1'b0};

    macro_distance = {written_pairs, 1'b0} - fetch_pointer;
    fetch_in_macro = (macro_distance != 8'd0) && (macro_distance <= 8'd128);

    // The pair to fetch is the one completed in this cycle, so it is copied into the capture register
    // as it is written, instead of being read back from the macro in two cycles. The copy lands at
    // the next edge, so at most one beat may be left in the queue after this cycle's pop.
    held_count  = 3'(hold_valid) + 3'(capture_low_valid) + 3'(capture_high_valid);
    fresh_match = ((write_odd && (fetch_pointer[7:1] == write_pointer[7:1])) ||
                   (write_waiting && (fetch_pointer[7:1] == waiting_pair))) && !read_issued_copy;

    // A read holds the macro port whenever it could be taken, before rd_ready is known, but not
    // while the edit unit's flops show that it takes no beat. A pair write put off by an unused read
    // would hold the port in the next cycle, when the edit may start a frame and need that read.
    read_port = !write_waiting && fetch_in_macro &&
                ((queue_count <= 3'd1) || (rd_valid && rd_possible && !queue_empty && (queue_count <= 3'd2)));
    fresh_ready = fresh_match && (held_count <= (rd_valid ? 3'd2 : 3'd1));
    fresh_held  = fresh_match && (held_count <= 3'd1);
  end

  // Head of the queue. The data select leaves out the direct-read condition, since the data do not
  // matter while rd_valid is 0. It is one-hot, and each 32-bit word of the beat has its own copy
  // of the select flops, placed near the word, because one flop would fan out to 512 bits.
  localparam int SELECT_COPIES = DATA_W / 32;

  logic [SELECT_COPIES-1:0] head_hold;
  logic [SELECT_COPIES-1:0] head_low;
  logic [SELECT_COPIES-1:0] head_high;
  logic [SELECT_COPIES-1:0] head_pair;

  always_comb begin
    rd_valid = hold_valid || capture_low_valid || capture_high_valid || direct_ok;
    for (int c = 0; c < SELECT_COPIES; c++) begin
      rd_data[32*c +: 32] = ({32{head_hold[c]}} & hold_beat[32*c +: 32]) |
                            ({32{head_low[c]}}  & capture[32*c +: 32]) |
                            ({32{head_high[c]}} & capture[DATA_W + 32*c +: 32]) |
                            ({32{head_pair[c]}} & pair_low[32*c +: 32]);
    end
  end

  // End flag and count of the head beat come from a register. The next head's entry is looked up
  // a cycle ahead, with the next read pointer kept in its own register, and a beat written in that
  // cycle is taken from the write port.
  logic               head_last;
  logic [COUNT_W-1:0] head_count;
  logic [7:0]         read_pointer_next;
  logic               next_last;
  logic [COUNT_W-1:0] next_count;

  always_comb begin
    if (write_q && (write_pointer == read_pointer_next)) begin
      next_last  = write_last_q;
      next_count = write_count_q;
    end else begin
      next_last  = beat_last[read_pointer_next[6:0]];
      next_count = beat_count[read_pointer_next[6:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_last  <= 1'b0;
      head_count <= '0;
    end else if (rd_valid && rd_ready) begin
      head_last  <= next_last;
      head_count <= next_count;
    end else if (write_q && (write_pointer == read_pointer)) begin
      head_last  <= write_last_q;
      head_count <= write_count_q;
    end
  end

  assign rd_last  = head_last;
  assign rd_count = head_count;

  always_comb begin
    pop        = rd_valid && rd_ready;
    pop_direct = pop && queue_empty;

    // rd_ready settles late, so both answers are prepared and it only picks one
    if (rd_ready && rd_valid && !queue_empty) begin
      read_want = read_port && (queue_count <= 3'd2);
    end else begin
      read_want = read_port && (queue_count <= 3'd1);
    end
  end

  // The unpartnered even beat is the next to fetch. The compare is made on the next pointers and
  // registered, both answers again prepared for rd_ready.
  logic [7:0] write_pointer_next;
  logic [7:0] fetch_step_ready;
  logic [7:0] fetch_step_held;
  logic       direct_low_ready;
  logic       direct_low_held;

  always_comb begin
    write_pointer_next = write_pointer + 8'(write_q);

    if (direct_ok) begin
      fetch_step_ready = fresh_ready ? 8'd2 : 8'd1;
    end else if (fresh_ready || (read_port && (queue_count <= 3'd1 || (rd_valid && (queue_count <= 3'd2))))) begin
      fetch_step_ready = fetch_pointer[0] ? 8'd1 : 8'd2;
    end else begin
      fetch_step_ready = 8'd0;
    end
    if (fresh_held || (read_port && (queue_count <= 3'd1))) begin
      fetch_step_held = fetch_pointer[0] ? 8'd1 : 8'd2;
    end else begin
      fetch_step_held = 8'd0;
    end

    direct_low_ready = write_pointer_next[0] && (fetch_pointer + fetch_step_ready == write_pointer_next - 8'd1);
    direct_low_held  = write_pointer_next[0] && (fetch_pointer + fetch_step_held == write_pointer_next - 8'd1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      direct_low <= 1'b0;
    end else begin
      direct_low <= rd_ready ? direct_low_ready : direct_low_held;
    end
  end

  // Reads have the macro port first. A pair is written in the cycle its second beat leaves the
  // input register, straight from that register and pair_low, or in the next cycle from odd_beat and
  // pair_low when a read holds the port; pair_low keeps its beat for that cycle, and a waiting write
  // goes before any read. The port is given out before rd_ready is known, so the address, enable and
  // strobe come from flops through shallow logic; a read that rd_ready then refuses is not captured.
  logic macro_enable;

  assign macro_read    = read_want;
  assign macro_write   = write_waiting || (write_odd && !read_port);
  assign macro_enable  = macro_write || read_port;

  always_comb begin
    if (!macro_write) begin
      macro_address = fetch_pointer[6:1];
    end else if (write_waiting) begin
      macro_address = waiting_pair[5:0];
    end else begin
      macro_address = write_pointer[6:1];
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_macro
    grw_sram_64x256 u_sram (
      .clk        (clk),
      .enable     (macro_enable),
      .write      (macro_write),
      .address    (macro_address),
      .write_data (write_pair[256*m +: 256]),
      .read_data  (macro_rdata[256*m +: 256])
    );
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      written_pairs <= '0;
      write_waiting <= 1'b0;
      waiting_pair  <= '0;
    end else begin
      if (write_q) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (macro_write) begin
        written_pairs <= written_pairs + 7'd1;
      end
      write_waiting <= write_odd && read_port;
      if (write_odd) begin
        waiting_pair <= write_pointer[7:1];
      end
    end
  end

  // The even beat waits in pair_low for its partner, and an odd beat in odd_beat for a delayed
  // write. The wide registers load through clock gates, so no enable select sits in front of their
  // flops.
  logic pair_low_clk;

  grw_clock_gate u_pair_low_gate (
    .clk         (clk),
    .enable      (write_even),
    .test_enable (scan_en),
    .gated_clk   (pair_low_clk)
  );

  always_ff @(posedge pair_low_clk) begin
    pair_low <= write_data_q;
  end

  logic odd_beat_clk;

  grw_clock_gate u_odd_beat_gate (
    .clk         (clk),
    .enable      (write_odd && read_port),
    .test_enable (scan_en),
    .gated_clk   (odd_beat_clk)
  );

  always_ff @(posedge odd_beat_clk) begin
    odd_beat <= write_data_q;
  end


  // Per-beat end flag and byte count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_last <= '0;
    end else if (write_q) begin
      beat_last[write_pointer[6:0]] <= write_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (write_q) begin
      beat_count[write_pointer[6:0]] <= write_count_q;
    end
  end

  // Pair read last cycle, or copied from the pair register. The queue's next state is formed for
  // both values of rd_ready, which only picks one. Bit r of an answer holds the value for
  // rd_ready = r.
  logic [1:0] hold_answer;
  logic [1:0] low_answer;
  logic [1:0] high_answer;
  logic [1:0] hold_load_answer;
  logic [1:0] capture_load_answer;
  logic [1:0] fresh_answer;
  logic       hold_load;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic taken;
      logic taken_hold;
      logic taken_low;
      logic taken_high;
      logic load;
      logic load_low;
      logic low_kept;
      logic high_kept;

      taken      = rd_valid && 1'(r);
      taken_hold = taken && hold_valid;
      taken_low  = taken && !hold_valid && capture_low_valid;
      taken_high = taken && !hold_valid && !capture_low_valid && capture_high_valid;
      load       = read_issued_copy || ((r == 1) ? fresh_ready : fresh_held);
      low_kept   = capture_low_valid && !taken_low;
      high_kept  = capture_high_valid && !taken_high;

      // An even beat that leaves by the direct read in this cycle is not copied again
      load_low = read_issued_copy ? read_issued_low : (!fetch_pointer[0] && !(taken && queue_empty));

      // Beats leave the capture register low half first, so a beat left over when the next pair
      // lands is always the high half, and it moves to the held beat
      hold_load_answer[r]    = load && high_kept;
      capture_load_answer[r] = load;
      fresh_answer[r]        = (r == 1) ? fresh_ready : fresh_held;

      if (load) begin
        low_answer[r]  = load_low;
        high_answer[r] = 1'b1;
        hold_answer[r] = (hold_valid && !taken_hold) || high_kept;
      end else begin
        low_answer[r]  = low_kept;
        high_answer[r] = high_kept;
        hold_answer[r] = hold_valid && !taken_hold;
      end
    end
  end

  // Controls that follow rd_ready
  grw_late_select #(.WIDTH(3)) u_ready_select (
    .select    (rd_ready),
    .when_low  ({capture_load_answer[0], hold_load_answer[0], fresh_answer[0]}),
    .when_high ({capture_load_answer[1], hold_load_answer[1], fresh_answer[1]}),
    .chosen    ({capture_load, hold_load, fresh_go})
  );

  // Select of the next cycle's head, for each answer
  logic [1:0] select_hold;
  logic [1:0] select_low;
  logic [1:0] select_high;
  logic [1:0] select_pair;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      select_hold[r] = hold_answer[r];
      select_low[r]  = !hold_answer[r] && low_answer[r];
      select_high[r] = !hold_answer[r] && !low_answer[r] && high_answer[r];
      select_pair[r] = !hold_answer[r] && !low_answer[r] && !high_answer[r];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer       <= '0;
      read_pointer_next  <= 8'd1;
      fetch_pointer      <= '0;
      hold_valid         <= 1'b0;
      capture_low_valid  <= 1'b0;
      capture_high_valid <= 1'b0;
      read_issued        <= 1'b0;
      read_issued_low    <= 1'b0;
    end else begin
      if (pop) begin
        read_pointer      <= read_pointer_next;
        read_pointer_next <= read_pointer_next + 8'd1;
      end

      if (pop_direct && !fresh_go) begin
        fetch_pointer <= fetch_plus_one;
      end else if (pop_direct || macro_read || fresh_go) begin
        fetch_pointer <= fetch_pair_next;
      end

      read_issued     <= macro_read;
      read_issued_low <= macro_read && !fetch_pointer[0];

      capture_low_valid  <= low_answer[rd_ready];
      capture_high_valid <= high_answer[rd_ready];
      hold_valid         <= hold_answer[rd_ready];
    end
  end

  // Queue control copy
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued_copy <= 1'b0;
    end else begin
      read_issued_copy <= macro_read;
    end
  end

  // Select copies. Each copy is kept through synthesis, which would otherwise merge them, and
  // every copy must agree with the queue state.
  for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_head_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_hold[c] <= 1'b0;
        head_low[c]  <= 1'b0;
        head_high[c] <= 1'b0;
        head_pair[c] <= 1'b1;
      end else begin
        head_hold[c] <= select_hold[rd_ready];
        head_low[c]  <= select_low[rd_ready];
        head_high[c] <= select_high[rd_ready];
        head_pair[c] <= select_pair[rd_ready];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (read_issued_copy == read_issued);
      assert (head_hold == {SELECT_COPIES{hold_valid}});
      assert (head_low == {SELECT_COPIES{!hold_valid && capture_low_valid}});
      assert (head_high == {SELECT_COPIES{!hold_valid && !capture_low_valid && capture_high_valid}});
      assert (head_pair == {SELECT_COPIES{!hold_valid && !capture_low_valid && !capture_high_valid}});
    end
  end

  logic capture_clk;
  logic hold_clk;

  grw_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_load),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  grw_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= read_issued ? macro_rdata : write_pair;
  end

  always_ff @(posedge hold_clk) begin
    hold_beat <= capture[PAIR_W-1:DATA_W];
  end

  // Ready for the next cycle, at most 128 beats between write and read pointers. The write
  // strobe settles late, so both answers are prepared and it only picks one.
  logic [7:0] occupancy_next;

  assign occupancy_next = write_pointer + 8'(write_q) - read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else if (bb_wr) begin
      ready_q <= (occupancy_next <= 8'd126);
    end else begin
      ready_q <= (occupancy_next <= 8'd127);
    end
  end

  assign bb_ready = ready_q;
  assign bb_empty = !write_q && (write_pointer == read_pointer);

endmodule

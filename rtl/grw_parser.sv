// ----------------------------------------------------------------------------
// grw_parser.sv    Frame classification and Geneve view words
// ----------------------------------------------------------------------------

module grw_parser
  import grw_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Beat offered to and accepted by the core
  input  logic                in_valid,
  input  logic                in_take,
  input  logic [DATA_W-1:0]   in_data,
  input  logic [COUNT_W-1:0]  in_count,
  input  logic                in_last,
  input  logic                in_first,
  input  logic [USER_W-1:0]   in_user,
  output logic                hp_ready,
  input  logic                bb_ready,

  // Template sum read
  input  logic                sum_hold,
  output logic                sum_rd,
  output logic                sum_rd_next,
  output logic [5:0]          sum_row,

  // Pipeline control
  input  logic                steer_hold,
  input  logic                slot_free,
  output logic                frame_start,
  output logic                frame_open,

  // Beat to the walker
  output header_beat_t        parse_beat,
  output logic [DATA_W-1:0]   view_data,
  output logic                entry_valid,
  output logic [15:0]         entry_select,

  // Frame fields to the descriptor slot
  output logic [2:0]          info_slot,
  output logic                info_first_write,
  output logic                info_udp_length_write,
  output logic                info_udp_checksum_write,
  output logic                info_geneve_write,
  output logic [USER_W-1:0]   info_user,
  output logic                info_ipv6,
  output logic [1:0]          info_vlans,
  output logic [15:0]         info_ip_length,
  output logic [15:0]         info_ip_checksum,
  output logic [15:0]         info_udp_length,
  output logic [15:0]         info_udp_checksum,
  output logic [15:0]         info_geneve_word
);

  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ETHERTYPE_IPV6 = 16'h86DD;
  localparam logic [15:0] ETHERTYPE_VLAN = 16'h8100;
  localparam logic [15:0] ETHERTYPE_QINQ = 16'h88A8;
  localparam logic [15:0] GENEVE_PORT    = 16'd6081;
  localparam logic [7:0]  PROTOCOL_UDP   = 8'd17;

  function automatic logic [7:0] data_byte(input logic [DATA_W-1:0] data, input int index);
    return data[8*index +: 8];
  endfunction

  function automatic logic [15:0] data_field(input logic [DATA_W-1:0] data, input int index);
    return {data[8*index +: 8], data[8*index+8 +: 8]};
  endfunction

  function automatic logic is_tag(input logic [15:0] ethertype);
    return (ethertype == ETHERTYPE_VLAN) || (ethertype == ETHERTYPE_QINQ);
  endfunction

  // Frame state
  logic                frame_open_q;
  logic                decided_q;
  logic [2:0]          beat_index_q;
  logic [2:0]          slot_q;
  logic [15:0]         tail_q;
  logic                frame_ipv6_q;
  logic [1:0]          frame_vlans_q;
  logic                pending_q;
  logic                candidate_q;
  logic [6:0]          end_word_q;
  logic [2:0]          end_beat_q;

  // Ethernet and VLAN tags of a first beat
  logic [15:0]         type_outer;
  logic [15:0]         type_inner;
  logic [15:0]         type_third;
  logic                tag_outer;
  logic                tag_inner;
  logic [1:0]          vlans;
  logic [15:0]         ethertype;
  logic                ipv4;
  logic                ipv6;

  assign type_outer = data_field(in_data, 12);
  assign type_inner = data_field(in_data, 16);
  assign type_third = data_field(in_data, 20);
  assign tag_outer  = is_tag(type_outer);
  assign tag_inner  = tag_outer && is_tag(type_inner);
  assign vlans      = tag_inner ? 2'd2 : {1'b0, tag_outer};
  assign ethertype  = tag_inner ? type_third : (tag_outer ? type_inner : type_outer);
  assign ipv4       = (ethertype == ETHERTYPE_IPV4);
  assign ipv6       = (ethertype == ETHERTYPE_IPV6);

  // IP and UDP fields of a first beat, by tag count
  logic [15:0]         ip_total_length;
  logic [15:0]         ip_payload_length;
  logic [15:0]         ip_checksum;
  logic [15:0]         udp_length_v4;
  logic [15:0]         udp_length_v6;
  logic [15:0]         udp_checksum_v4;
  logic [15:0]         udp_checksum_v6;

  always_comb begin
    case (vlans)
      2'd0: begin
        ip_total_length   = data_field(in_data, 16);
        ip_payload_length = data_field(in_data, 18);
        ip_checksum       = data_field(in_data, 24);
        udp_length_v4     = data_field(in_data, 38);
        udp_length_v6     = data_field(in_data, 58);
        udp_checksum_v4   = data_field(in_data, 40);
        udp_checksum_v6   = data_field(in_data, 60);
      end
      2'd1: begin
        ip_total_length   = data_field(in_data, 20);
        ip_payload_length = data_field(in_data, 22);
        ip_checksum       = data_field(in_data, 28);
        udp_length_v4     = data_field(in_data, 42);
        udp_length_v6     = data_field(in_data, 62);
        udp_checksum_v4   = data_field(in_data, 44);
        udp_checksum_v6   = data_field(in_data, 60);
      end
      default: begin
        ip_total_length   = data_field(in_data, 24);
        ip_payload_length = data_field(in_data, 26);
        ip_checksum       = data_field(in_data, 32);
        udp_length_v4     = data_field(in_data, 46);
        udp_length_v6     = data_field(in_data, 62);
        udp_checksum_v4   = data_field(in_data, 48);
        udp_checksum_v6   = data_field(in_data, 60);
      end
    endcase
  end

  // Outcome of a beat that completes the checks up to the Geneve base header.
  // A first beat is judged for every layout in parallel and selected once the
  // tags and the ethertype are known: IPv4 with 0, 1 or 2 tags, then IPv6 with 0,
  // 1 or 2 tags
  typedef struct packed {
    logic       complete;
    logic [1:0] kind;
    logic       pending;
    logic       candidate;
  } outcome_t;

  function automatic outcome_t first_outcome(input logic ok, input logic short_udp, input logic late,
                                             input logic short_geneve, input logic [1:0] version,
                                             input logic done, input logic short_end, input logic last);
    outcome_t result;
    result = '0;
    if (!ok || (last && short_udp)) begin
      result.complete = 1'b1;
      result.kind     = KIND_NOT_GENEVE;
    end else if (late) begin
      result.complete = last;
      result.kind     = KIND_ERROR;
      result.pending  = !last;
    end else if (last && short_geneve) begin
      result.complete = 1'b1;
      result.kind     = KIND_ERROR;
    end else if (version != 2'd0) begin
      result.complete = 1'b1;
      result.kind     = KIND_NOT_GENEVE;
    end else begin
      result.candidate = 1'b1;
      result.complete  = done || last;
      result.kind      = (last && (!done || short_end)) ? KIND_ERROR : KIND_GENEVE;
    end
    return result;
  endfunction

  logic [5:0]          layout_ok;
  outcome_t [5:0]      layout_outcome;
  outcome_t            early_outcome;
  logic [2:0]          layout;

  always_comb begin
    for (int v = 0; v < 3; v++) begin
      layout_ok[v]   = (data_byte(in_data, 14 + 4 * v) == 8'h45) && ((data_field(in_data, 20 + 4 * v) & 16'h3FFF) == 16'd0) &&
                       (data_byte(in_data, 23 + 4 * v) == PROTOCOL_UDP) && (data_field(in_data, 36 + 4 * v) == GENEVE_PORT);
      layout_ok[3+v] = (data_byte(in_data, 14 + 4 * v) >> 4 == 8'd6) && (data_byte(in_data, 20 + 4 * v) == PROTOCOL_UDP) &&
                       ((v == 2) || (data_field(in_data, 56 + 4 * v) == GENEVE_PORT));
    end
  end

  assign layout = ipv4 ? {1'b0, vlans} : (3'd3 + {1'b0, vlans});

  // Option area of every layout, found in parallel with the checks: IPv4 with 0, 1
  // or 2 tags and untagged IPv6 in beat 0, tagged IPv6 in beat 1
  logic [3:0][15:0]    early_geneve;
  logic [3:0][6:0]     early_end;
  logic [3:0]          early_done;
  logic [3:0]          early_short;
  logic [1:0][15:0]    late_geneve;
  logic [1:0][6:0]     late_end;
  logic [1:0]          late_done;
  logic [1:0]          late_short;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      early_geneve[i] = data_field(in_data, (i < 3) ? (42 + 4 * i) : 62);
      early_end[i]    = 7'((i < 3) ? (13 + i) : 18) + {1'b0, early_geneve[i][13:8]};
      early_done[i]   = (early_end[i] <= 7'd16);
      early_short[i]  = ({2'd0, in_count} + 9'd2 < {early_end[i], 2'b00});
    end
    for (int i = 0; i < 2; i++) begin
      late_geneve[i] = data_field(in_data, 2 + 4 * i);
      late_end[i]    = 7'(19 + i) + {1'b0, late_geneve[i][13:8]};
      late_done[i]   = (late_end[i] <= 7'd32);
      late_short[i]  = ({2'd0, in_count} + 9'd66 < {late_end[i], 2'b00});
    end
  end

  always_comb begin
    for (int v = 0; v < 3; v++) begin
      layout_outcome[v]   = first_outcome(layout_ok[v], in_count < 7'(38 + 4 * v), 1'b0, in_count < 7'(43 + 4 * v),
                                          early_geneve[v][15:14], early_done[v], early_short[v], in_last);
      layout_outcome[3+v] = first_outcome(layout_ok[3+v], in_count < 7'(58 + 4 * v), v != 0, in_count < 7'd63,
                                          early_geneve[3][15:14], early_done[3], early_short[3], in_last);
    end
    early_outcome = (ipv4 || ipv6) ? layout_outcome[layout] : {1'b1, KIND_NOT_GENEVE, 1'b0, 1'b0};
  end

  // Beat 1 of a tagged IPv6 frame
  logic [15:0]         udp_port_late;
  logic [15:0]         udp_length_late;
  logic [15:0]         udp_checksum_late;
  logic [6:0]          udp_end_late;
  logic [6:0]          geneve_end_late;
  logic                late_index;

  assign late_index        = (frame_vlans_q == 2'd2);
  assign udp_port_late     = data_field(in_data, 0);
  assign udp_length_late   = data_field(in_data, 2);
  assign udp_checksum_late = late_index ? data_field(in_data, 4) : data_field(in_data, 0);
  assign udp_end_late      = late_index ? 7'd2 : 7'd0;
  assign geneve_end_late   = late_index ? 7'd7 : 7'd3;

  outcome_t            late_outcome;

  assign late_outcome = first_outcome(!late_index || (udp_port_late == GENEVE_PORT), in_count < udp_end_late, 1'b0,
                                      in_count < geneve_end_late, late_geneve[late_index][15:14], late_done[late_index],
                                      late_short[late_index], in_last);

  // Frame layout of the current beat
  logic                first_beat;
  logic [2:0]          beat_now;
  logic                ipv6_now;
  logic [1:0]          vlans_now;
  logic [4:0]          start_word;
  logic [15:0]         geneve_now;
  logic [1:0]          early_index;
  logic [9:0]          frame_bytes;

  assign first_beat  = in_first;
  assign beat_now    = first_beat ? 3'd0 : beat_index_q;
  assign ipv6_now    = first_beat ? ipv6 : frame_ipv6_q;
  assign vlans_now   = first_beat ? vlans : frame_vlans_q;
  assign start_word  = (ipv6_now ? 5'd18 : 5'd13) + {3'd0, vlans_now};
  assign early_index = ipv6 ? 2'd3 : vlans;
  assign geneve_now  = first_beat ? early_geneve[early_index] : late_geneve[late_index];
  assign frame_bytes = {1'b0, beat_now, 6'd0} + {3'd0, in_count};

  // Outcome at this beat
  logic                complete;
  logic [1:0]          kind;
  logic                candidate_now;
  logic [6:0]          end_word_now;
  logic [2:0]          end_beat_now;
  logic                pending_next;
  logic                candidate_next;
  logic                later_short;

  assign later_short = (frame_bytes + 10'd2 < {1'b0, end_word_q, 2'b00});

  always_comb begin
    complete       = 1'b0;
    kind           = KIND_GENEVE;
    candidate_now  = 1'b0;
    end_word_now   = end_word_q;
    end_beat_now   = end_beat_q;
    pending_next   = pending_q;
    candidate_next = candidate_q;
    if (first_beat) begin
      complete       = early_outcome.complete;
      kind           = early_outcome.kind;
      candidate_now  = early_outcome.candidate;
      pending_next   = early_outcome.pending;
      candidate_next = early_outcome.candidate && !early_outcome.complete;
      end_word_now   = early_end[early_index];
      end_beat_now   = 3'((early_end[early_index] - 7'd1) >> 4);
    end else if (pending_q) begin
      complete       = late_outcome.complete;
      kind           = late_outcome.kind;
      candidate_now  = late_outcome.candidate;
      pending_next   = late_outcome.pending;
      candidate_next = late_outcome.candidate && !late_outcome.complete;
      end_word_now   = late_end[late_index];
      end_beat_now   = 3'((late_end[late_index] - 7'd1) >> 4);
    end else if (candidate_q) begin
      candidate_now = 1'b1;
      if (end_beat_q == beat_now) begin
        complete       = 1'b1;
        kind           = (in_last && later_short) ? KIND_ERROR : KIND_GENEVE;
        candidate_next = 1'b0;
      end else if (in_last) begin
        complete       = 1'b1;
        kind           = KIND_ERROR;
        candidate_next = 1'b0;
      end
    end
  end

  // View words, shifted by two bytes
  logic [15:0]         tail_now;

  assign tail_now = first_beat ? 16'd0 : tail_q;

  always_comb begin
    view_data[31:0] = {tail_now, data_byte(in_data, 0), data_byte(in_data, 1)};
    for (int w = 1; w < BEAT_WORDS; w++) begin
      view_data[32*w +: 32] = {data_byte(in_data, 4*w-2), data_byte(in_data, 4*w-1), data_byte(in_data, 4*w), data_byte(in_data, 4*w+1)};
    end
  end

  // Beat to the walker. The entry is positional only: a frame that is no candidate
  // has no option area, so its carry is never used. With at most two tags the
  // option area starts at word 13 to 15 for IPv4 and 18 to 20 for IPv6, so the
  // entry beat and the one-hot entry word come from the layout without the add
  logic                header_take;
  logic [2:0]          slot_now;

  assign header_take  = in_take && (first_beat || !decided_q);
  assign slot_now     = !first_beat ? slot_q : ((slot_q == 3'(HEADER_SLOTS - 1)) ? 3'd0 : (slot_q + 3'd1));
  assign entry_valid  = (ipv6_now == beat_now[0]) && (beat_now[2:1] == 2'd0);
  assign entry_select = (ipv6_now ? 16'h0004 : 16'h2000) << vlans_now;

  always_comb begin
    parse_beat           = '0;
    parse_beat.valid     = header_take;
    parse_beat.first     = first_beat;
    parse_beat.complete  = complete;
    parse_beat.kind      = kind;
    parse_beat.slot      = slot_now;
    parse_beat.beat      = beat_now;
    parse_beat.opt_start = start_word;
    parse_beat.opt_end   = candidate_now ? end_word_now : 7'd0;
    parse_beat.last_pass = 1'b1;
  end

  // Acceptance. Beats after the descriptor beat carry nothing for the header path,
  // so they pass even while the steer stage holds
  logic                payload_beat;

  assign payload_beat = !first_beat && decided_q;
  assign hp_ready     = payload_beat || (!steer_hold && (!first_beat || (slot_free && !(in_user[USER_APPEND] && sum_hold))));
  assign frame_start  = in_take && first_beat;
  assign frame_open   = frame_open_q;

  // The template sum read goes out from flops the cycle after the first beat is
  // taken, because the acceptance is too late to address the template macro.
  // The read is decided from the terms of a first beat's acceptance, with the
  // steer hold last, not from in_take, which returns through the core
  logic                sum_rd_q;
  logic [5:0]          sum_row_q;
  logic                sum_take;

  assign sum_take = in_valid && first_beat && in_user[USER_APPEND] && bb_ready && slot_free && !sum_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_rd_q <= 1'b0;
    end else begin
      sum_rd_q <= sum_take && !steer_hold;
    end
  end

  always_ff @(posedge clk) begin
    sum_row_q <= in_user[USER_TMPL_LSB +: 6];
  end

  assign sum_rd      = sum_rd_q;
  assign sum_rd_next = sum_take && !steer_hold;
  assign sum_row     = sum_row_q;

  // Frame fields into the descriptor slot. They are written from the offered beat, so that the
  // slot writes do not wait for the acceptance; an offered beat stays until taken and rewrites the
  // same values into a slot that no other frame holds
  logic                header_offer;
  logic                first_offer;
  logic                geneve_late;
  logic                udp_late_field;

  assign header_offer            = in_valid && (first_beat || !decided_q);
  assign first_offer             = in_valid && first_beat && slot_free;
  assign geneve_late             = ipv6 && (vlans != 2'd0);
  assign udp_late_field          = ipv6 && (vlans == 2'd2);
  assign info_slot               = slot_now;
  assign info_first_write        = first_offer;
  assign info_udp_length_write   = first_beat ? (first_offer && !udp_late_field) : (header_offer && pending_q && (frame_vlans_q == 2'd2));
  assign info_udp_checksum_write = first_beat ? (first_offer && !geneve_late) : (header_offer && pending_q);
  assign info_geneve_write       = first_beat ? (first_offer && !geneve_late) : (header_offer && pending_q);
  assign info_user               = in_user;
  assign info_ipv6               = ipv6;
  assign info_vlans              = vlans;
  assign info_ip_length          = ipv4 ? ip_total_length : ip_payload_length;
  assign info_ip_checksum        = ip_checksum;
  assign info_udp_length         = first_beat ? (ipv4 ? udp_length_v4 : udp_length_v6) : udp_length_late;
  assign info_udp_checksum       = first_beat ? (ipv4 ? udp_checksum_v4 : udp_checksum_v6) : udp_checksum_late;
  assign info_geneve_word        = geneve_now;

  // Frame state update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open_q <= 1'b0;
      decided_q    <= 1'b0;
      beat_index_q <= 3'd0;
      slot_q       <= 3'(HEADER_SLOTS - 1);
      pending_q    <= 1'b0;
      candidate_q  <= 1'b0;
    end else if (in_take) begin
      frame_open_q <= !in_last;
      decided_q    <= (first_beat ? 1'b0 : decided_q) || complete;
      beat_index_q <= (beat_now == 3'd7) ? 3'd7 : (beat_now + 3'd1);
      slot_q       <= slot_now;
      pending_q    <= pending_next;
      candidate_q  <= candidate_next;
    end
  end

  always_ff @(posedge clk) begin
    if (in_take) begin
      tail_q        <= {data_byte(in_data, 62), data_byte(in_data, 63)};
      frame_ipv6_q  <= ipv6_now;
      frame_vlans_q <= vlans_now;
      end_word_q    <= end_word_now;
      end_beat_q    <= end_beat_now;
    end
  end

endmodule

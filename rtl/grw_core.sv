// ----------------------------------------------------------------------------
// grw_core.sv    Switched core, header and payload paths
// ----------------------------------------------------------------------------

module grw_core
  import grw_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Beats from the ingress register
  input  logic                   in_valid,
  input  logic [DATA_W-1:0]      in_data,
  input  logic [COUNT_W-1:0]     in_count,
  input  logic                   in_last,
  input  logic                   in_first,
  input  logic [USER_W-1:0]      in_user,
  output logic                   core_in_ready,

  // Frames to the egress
  output logic                   out_valid,
  output logic [DATA_W-1:0]      out_data,
  output logic [KEEP_W-1:0]      out_keep,
  output logic [USER_W-1:0]      out_user,
  output logic                   out_last,
  input  logic                   out_ready,

  // Status
  output logic                   ev_frame,
  output logic [1:0]             ev_kind,
  output logic                   core_empty,

  // Table commands
  input  logic                   tbl_req,
  input  logic                   tbl_write,
  input  logic                   tbl_table,
  input  logic [7:0]             tbl_row,
  input  logic [2:0]             tbl_word,
  input  logic [255:0]           tbl_wdata,
  input  logic [3:0]             tbl_tlen,
  output logic                   tbl_done,
  output logic [31:0]            tbl_rdata,
  output logic                   clear_done,

  output logic [SCAN_CHAINS-1:0] scan_out
);

  // --------------------------------------------------------------------------
  // Input acceptance
  // --------------------------------------------------------------------------

  logic hp_ready;
  logic bb_ready;
  logic in_take;

  assign core_in_ready = hp_ready & bb_ready;
  assign in_take       = in_valid & core_in_ready;

  // Chains are stitched into the netlist after synthesis
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Table controller
  // --------------------------------------------------------------------------

  logic         rule_wr;
  logic         rule_rd;
  logic         rule_access;
  logic [7:0]   rule_addr;
  logic [63:0]  rule_wdata;
  logic [63:0]  rule_rdata;
  logic         tmpl_wr_req;
  logic         tmpl_rd_req;
  logic [5:0]   tmpl_row;
  logic [255:0] tmpl_wdata;
  logic [3:0]   tmpl_tlen;
  logic         tmpl_wr_done;
  logic         tmpl_rd_done;
  logic [255:0] tmpl_rdata;

  grw_table_ctrl u_table_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .tbl_req      (tbl_req),
    .tbl_write    (tbl_write),
    .tbl_table    (tbl_table),
    .tbl_row      (tbl_row),
    .tbl_word     (tbl_word),
    .tbl_wdata    (tbl_wdata),
    .tbl_tlen     (tbl_tlen),
    .tbl_done     (tbl_done),
    .tbl_rdata    (tbl_rdata),
    .clear_done   (clear_done),
    .rule_wr      (rule_wr),
    .rule_rd      (rule_rd),
    .rule_access  (rule_access),
    .rule_addr    (rule_addr),
    .rule_wdata   (rule_wdata),
    .rule_rdata   (rule_rdata),
    .tmpl_wr_req  (tmpl_wr_req),
    .tmpl_rd_req  (tmpl_rd_req),
    .tmpl_row     (tmpl_row),
    .tmpl_wdata   (tmpl_wdata),
    .tmpl_tlen    (tmpl_tlen),
    .tmpl_wr_done (tmpl_wr_done),
    .tmpl_rd_done (tmpl_rd_done),
    .tmpl_rdata   (tmpl_rdata)
  );

  // --------------------------------------------------------------------------
  // Template table
  // --------------------------------------------------------------------------

  logic         sum_rd;
  logic         sum_rd_next;
  logic [5:0]   sum_row;
  logic         sum_hold;
  logic         sum_valid;
  logic [15:0]  sum_value;
  logic [3:0]   sum_tlen;
  logic         sum_pop;
  logic         word_rd_req;
  logic         word_rd_room;
  logic         word_rd_ack;
  logic [255:0] word_rdata;

  grw_template u_template (
    .clk          (clk),
    .rst_n        (rst_n),
    .sum_rd       (sum_rd),
    .sum_rd_next  (sum_rd_next),
    .sum_row      (sum_row),
    .sum_hold     (sum_hold),
    .sum_valid    (sum_valid),
    .sum_value    (sum_value),
    .sum_tlen     (sum_tlen),
    .sum_pop      (sum_pop),
    .word_rd_req  (word_rd_req),
    .word_rd_room (word_rd_room),
    .word_rd_ack  (word_rd_ack),
    .word_rdata   (word_rdata),
    .tmpl_wr_req  (tmpl_wr_req),
    .tmpl_rd_req  (tmpl_rd_req),
    .tmpl_row     (tmpl_row),
    .tmpl_wdata   (tmpl_wdata),
    .tmpl_tlen    (tmpl_tlen),
    .tmpl_wr_done (tmpl_wr_done),
    .tmpl_rd_done (tmpl_rd_done),
    .tmpl_rdata   (tmpl_rdata)
  );

  // --------------------------------------------------------------------------
  // Header path: parse
  // --------------------------------------------------------------------------

  logic                 steer_hold;
  logic                 slot_free;
  logic                 frame_start;
  logic                 frame_open;
  header_beat_t         parse_beat;
  logic [DATA_W-1:0]    view_data;
  logic                 entry_valid;
  logic [15:0]          entry_select;
  logic [2:0]           info_slot;
  logic                 info_first_write;
  logic                 info_udp_length_write;
  logic                 info_udp_checksum_write;
  logic                 info_geneve_write;
  logic [USER_W-1:0]    info_user;
  logic                 info_ipv6;
  logic [1:0]           info_vlans;
  logic [15:0]          info_ip_length;
  logic [15:0]          info_ip_checksum;
  logic [15:0]          info_udp_length;
  logic [15:0]          info_udp_checksum;
  logic [15:0]          info_geneve_word;

  grw_parser u_parser (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .in_valid                (in_valid),
    .in_take                 (in_take),
    .in_data                 (in_data),
    .in_count                (in_count),
    .in_last                 (in_last),
    .in_first                (in_first),
    .in_user                 (in_user),
    .hp_ready                (hp_ready),
    .bb_ready                (bb_ready),
    .sum_hold                (sum_hold),
    .sum_rd                  (sum_rd),
    .sum_rd_next             (sum_rd_next),
    .sum_row                 (sum_row),
    .steer_hold              (steer_hold),
    .slot_free               (slot_free),
    .frame_start             (frame_start),
    .frame_open              (frame_open),
    .parse_beat              (parse_beat),
    .view_data               (view_data),
    .entry_valid             (entry_valid),
    .entry_select            (entry_select),
    .info_slot               (info_slot),
    .info_first_write        (info_first_write),
    .info_udp_length_write   (info_udp_length_write),
    .info_udp_checksum_write (info_udp_checksum_write),
    .info_geneve_write       (info_geneve_write),
    .info_user               (info_user),
    .info_ipv6               (info_ipv6),
    .info_vlans              (info_vlans),
    .info_ip_length          (info_ip_length),
    .info_ip_checksum        (info_ip_checksum),
    .info_udp_length         (info_udp_length),
    .info_udp_checksum       (info_udp_checksum),
    .info_geneve_word        (info_geneve_word)
  );

  // --------------------------------------------------------------------------
  // Header path: walk
  // --------------------------------------------------------------------------

  header_beat_t                   walk_beat;
  logic [DATA_W-1:0]              walk_data;
  logic [15:0]                    walk_starts;
  logic [BEAT_WORDS-1:0][15:0]    walk_order;
  logic [4:0]                     walk_count;
  logic                           walk_many;
  logic [BEAT_WORDS-1:0][7:0]     walk_hash;
  logic [2:0]                     walk_slot;

  grw_walker #(
    .LANES (LANES)
  ) u_walker (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .steer_hold     (steer_hold),
    .parse_beat     (parse_beat),
    .view_data      (view_data),
    .entry_valid    (entry_valid),
    .entry_select   (entry_select),
    .walk_beat      (walk_beat),
    .walk_data      (walk_data),
    .walk_starts    (walk_starts),
    .walk_order     (walk_order),
    .walk_count     (walk_count),
    .walk_many      (walk_many),
    .walk_hash      (walk_hash),
    .walk_slot      (walk_slot)
  );

  // --------------------------------------------------------------------------
  // Header path: steer and lanes
  // --------------------------------------------------------------------------

  logic [LANES-1:0]               lookup_valid;
  logic [LANES-1:0][7:0]          lookup_address;
  logic [LANES-1:0][23:0]         lookup_key;
  logic                           read_valid;
  logic                           read_first;
  header_beat_t                   result_beat;
  logic [LANES-1:0][4:0]          option_length;
  logic [LANES-1:0][15:0]         option_words;
  logic [LANES-1:0][2:0][15:0]    overwrite_words;
  logic [LANES-1:0][2:0][2:0]     spill_words;
  logic [LANES-1:0]               delete_live;
  logic [LANES-1:0][2:0]          overwrite_live;
  logic [15:0]                    result_lead;
  logic [BEAT_WORDS-1:0][15:0]    result_word_sum;
  logic [15:0]                    result_word_ones;

  grw_steer #(
    .LANES (LANES)
  ) u_steer (
    .clk              (clk),
    .rst_n            (rst_n),
    .rule_access      (rule_access),
    .walk_beat        (walk_beat),
    .walk_data        (walk_data),
    .walk_starts      (walk_starts),
    .walk_order       (walk_order),
    .walk_count       (walk_count),
    .walk_many        (walk_many),
    .walk_hash        (walk_hash),
    .steer_hold       (steer_hold),
    .lookup_valid     (lookup_valid),
    .lookup_address   (lookup_address),
    .lookup_key       (lookup_key),
    .read_valid       (read_valid),
    .read_first       (read_first),
    .result_beat      (result_beat),
    .option_length    (option_length),
    .option_words     (option_words),
    .overwrite_words  (overwrite_words),
    .spill_words      (spill_words),
    .delete_live      (delete_live),
    .overwrite_live   (overwrite_live),
    .result_lead      (result_lead),
    .result_word_sum  (result_word_sum),
    .result_word_ones (result_word_ones)
  );

  logic [LANES-1:0]               result_delete;
  logic [LANES-1:0][2:0]          result_usable;
  logic [LANES-1:0][4:0]          result_argument;
  logic [LANES-1:0][63:0]         lane_rdata;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    grw_lane #(
      .LANE (lane)
    ) u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .rule_wr         (rule_wr),
      .rule_rd         (rule_rd),
      .rule_addr       (rule_addr),
      .rule_wdata      (rule_wdata),
      .rule_rdata      (lane_rdata[lane]),
      .lookup_valid    (lookup_valid[lane]),
      .lookup_address  (lookup_address[lane]),
      .lookup_key      (lookup_key[lane]),
      .result_delete   (result_delete[lane]),
      .result_usable   (result_usable[lane]),
      .result_argument (result_argument[lane])
    );
  end

  // Table reads come from the copy in lane 0
  assign rule_rdata = lane_rdata[0];

  // --------------------------------------------------------------------------
  // Header path: action and descriptors
  // --------------------------------------------------------------------------

  logic         desc_valid;
  descriptor_t  desc;
  logic [15:0]  desc_opt_carry;
  logic         desc_ready;
  logic         header_empty;

  grw_action #(
    .LANES (LANES)
  ) u_action (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .frame_start             (frame_start),
    .frame_open              (frame_open),
    .slot_free               (slot_free),
    .info_slot               (info_slot),
    .info_first_write        (info_first_write),
    .info_udp_length_write   (info_udp_length_write),
    .info_udp_checksum_write (info_udp_checksum_write),
    .info_geneve_write       (info_geneve_write),
    .info_user               (info_user),
    .info_ipv6               (info_ipv6),
    .info_vlans              (info_vlans),
    .info_ip_length          (info_ip_length),
    .info_ip_checksum        (info_ip_checksum),
    .info_udp_length         (info_udp_length),
    .info_udp_checksum       (info_udp_checksum),
    .info_geneve_word        (info_geneve_word),
    .steer_hold              (steer_hold),
    .walk_slot               (walk_slot),
    .read_valid              (read_valid),
    .read_first              (read_first),
    .result_delete           (result_delete),
    .result_usable           (result_usable),
    .result_argument         (result_argument),
    .option_length           (option_length),
    .option_words            (option_words),
    .overwrite_words         (overwrite_words),
    .spill_words             (spill_words),
    .delete_live             (delete_live),
    .overwrite_live          (overwrite_live),
    .result_beat             (result_beat),
    .result_lead             (result_lead),
    .result_word_sum         (result_word_sum),
    .result_word_ones        (result_word_ones),
    .sum_valid               (sum_valid),
    .sum_pop                 (sum_pop),
    .sum_value               (sum_value),
    .sum_tlen                (sum_tlen),
    .desc_valid              (desc_valid),
    .desc                    (desc),
    .desc_opt_carry          (desc_opt_carry),
    .desc_ready              (desc_ready),
    .header_empty            (header_empty)
  );

  // --------------------------------------------------------------------------
  // Payload path: beat buffer
  // --------------------------------------------------------------------------

  logic               rd_valid;
  logic [DATA_W-1:0]  rd_data;
  logic               rd_last;
  logic [COUNT_W-1:0] rd_count;
  logic               rd_ready;
  logic               rd_possible;
  logic               bb_empty;

  grw_beat_buffer u_beat_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .bb_wr       (in_take),
    .bb_wr_data  (in_data),
    .bb_wr_last  (in_last),
    .bb_wr_count (in_count),
    .bb_ready    (bb_ready),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .rd_last     (rd_last),
    .rd_count    (rd_count),
    .rd_ready    (rd_ready),
    .rd_possible (rd_possible),
    .bb_empty    (bb_empty)
  );

  // --------------------------------------------------------------------------
  // Payload path: lengths and edit
  // --------------------------------------------------------------------------

  logic         desc_take;
  logic [7:0]   len_geneve;
  logic [15:0]  len_ip_len;
  logic [15:0]  len_ip_csum;
  logic [15:0]  len_udp_len;
  logic [15:0]  len_udp_csum;
  logic         payload_empty;

  grw_length u_length (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .load           (desc_take),
    .desc           (desc),
    .desc_opt_carry (desc_opt_carry),
    .len_geneve     (len_geneve),
    .len_ip_len     (len_ip_len),
    .len_ip_csum    (len_ip_csum),
    .len_udp_len    (len_udp_len),
    .len_udp_csum   (len_udp_csum)
  );

  grw_edit u_edit (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .desc_valid    (desc_valid),
    .desc          (desc),
    .desc_ready    (desc_ready),
    .desc_take     (desc_take),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_last       (rd_last),
    .rd_count      (rd_count),
    .rd_ready      (rd_ready),
    .rd_possible   (rd_possible),
    .bb_empty      (bb_empty),
    .word_rd_req   (word_rd_req),
    .word_rd_room  (word_rd_room),
    .word_rd_ack   (word_rd_ack),
    .word_rdata    (word_rdata),
    .len_geneve    (len_geneve),
    .len_ip_len    (len_ip_len),
    .len_ip_csum   (len_ip_csum),
    .len_udp_len   (len_udp_len),
    .len_udp_csum  (len_udp_csum),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_keep      (out_keep),
    .out_user      (out_user),
    .out_last      (out_last),
    .out_ready     (out_ready),
    .ev_frame      (ev_frame),
    .ev_kind       (ev_kind),
    .payload_empty (payload_empty)
  );

  assign core_empty = header_empty & payload_empty;

endmodule

// ----------------------------------------------------------------------------
// grw_apb.sv    APB registers, counters and table requests
// ----------------------------------------------------------------------------

module grw_apb
  import grw_pkg::*;
(
  // APB port
  input  logic         apb_pclk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Core clock side
  input  logic         clk,
  input  logic         rst_n,

  // Control bits, synchronized to clk
  output logic         ctrl_enable,
  output logic         ctrl_power,
  output logic         ctrl_tables_valid,

  // Control clear on wake
  input  logic         wake_clear_req,
  output logic         wake_clear_ack,

  // Status
  input  logic [3:0]   state,
  input  logic         table_open,
  input  logic         pwr_ack_synced,
  input  logic         core_selected,
  input  logic         clear_done,

  // Frames leaving the egress port
  input  logic         frame_done,
  input  logic         frame_bypass,
  input  logic [1:0]   frame_kind,

  // Table access
  output logic         table_idle,
  output logic         tbl_req,
  output logic         tbl_write,
  output logic         tbl_table,
  output logic [7:0]   tbl_row,
  output logic [2:0]   tbl_word,
  output logic [255:0] tbl_wdata,
  output logic [3:0]   tbl_tlen,
  input  logic         tbl_done,
  input  logic [31:0]  tbl_rdata
);

  // Register offsets
  localparam logic [11:0] OFFSET_ID             = 12'h000;
  localparam logic [11:0] OFFSET_CTRL           = 12'h004;
  localparam logic [11:0] OFFSET_STATUS         = 12'h008;
  localparam logic [11:0] OFFSET_TBL_ADDR       = 12'h010;
  localparam logic [11:0] OFFSET_TBL_CMD        = 12'h014;
  localparam logic [11:0] OFFSET_TBL_RDATA      = 12'h018;
  localparam logic [11:0] OFFSET_TBL_WDATA      = 12'h020;
  localparam logic [11:0] OFFSET_CNT_PACKETS    = 12'h040;
  localparam logic [11:0] OFFSET_CNT_GENEVE     = 12'h044;
  localparam logic [11:0] OFFSET_CNT_NOT_GENEVE = 12'h048;
  localparam logic [11:0] OFFSET_CNT_ERRORS     = 12'h04C;
  localparam logic [11:0] OFFSET_CNT_BYPASS     = 12'h050;

  localparam logic [31:0] ID_VALUE   = 32'h4752_5701;
  localparam logic [2:0]  CTRL_RESET = 3'b010;

  // Registers read through the clk domain
  localparam logic [2:0] SELECT_STATUS         = 3'd0;
  localparam logic [2:0] SELECT_CNT_PACKETS    = 3'd1;
  localparam logic [2:0] SELECT_CNT_GENEVE     = 3'd2;
  localparam logic [2:0] SELECT_CNT_NOT_GENEVE = 3'd3;
  localparam logic [2:0] SELECT_CNT_ERRORS     = 3'd4;
  localparam logic [2:0] SELECT_CNT_BYPASS     = 3'd5;

  // APB side
  logic [9:0]   word_address;
  logic         is_id;
  logic         is_ctrl;
  logic         is_status;
  logic         is_tbl_addr;
  logic         is_tbl_cmd;
  logic         is_tbl_rdata;
  logic         is_tbl_wdata;
  logic         is_counter;
  logic         is_mapped;
  logic         is_slow;
  logic [2:0]   slow_select;
  logic [31:0]  fast_rdata;

  logic         start;
  logic         write_start;

  logic [2:0]   ctrl_q;
  logic [7:0]   addr_row_q;
  logic [2:0]   addr_word_q;
  logic         addr_table_q;
  logic [3:0]   addr_tlen_q;
  logic [31:0]  tbl_rdata_q;
  logic [255:0] wdata_q;
  logic [7:0]   wdata_load;
  logic [7:0]   wdata_keep;

  logic         pready_q;
  logic         pslverr_q;
  logic [31:0]  prdata_q;
  logic         pending_q;
  logic         request_q;
  logic         request_table_q;
  logic         request_write_q;
  logic [2:0]   request_select_q;

  logic         reply_ack_apb;
  logic         clear_done_apb;
  logic         wake_req_apb;
  logic         wake_ack_q;
  logic         wake_clear;

  // Core clock side
  logic         reply_ack_q;
  logic         reply_error_q;
  logic [31:0]  reply_data_q;
  logic         request_clk;
  logic         clear_done_q;
  logic         request_new;
  logic         snapshot_new;
  logic [31:0]  status_value;
  logic [31:0]  snapshot_value;

  logic [31:0]  count_packets_q;
  logic [31:0]  count_geneve_q;
  logic [31:0]  count_not_geneve_q;
  logic [31:0]  count_errors_q;
  logic [31:0]  count_bypass_q;

  logic         tbl_req_q;
  logic [2:0]   tbl_age_q;
  logic         tbl_settled;
  logic         reply_drop_q;

  // ==========================================================================
  // APB clock domain
  // ==========================================================================

  // Address decode
  assign word_address = apb_paddr[11:2];
  assign is_id        = word_address == OFFSET_ID[11:2];
  assign is_ctrl      = word_address == OFFSET_CTRL[11:2];
  assign is_status    = word_address == OFFSET_STATUS[11:2];
  assign is_tbl_addr  = word_address == OFFSET_TBL_ADDR[11:2];
  assign is_tbl_cmd   = word_address == OFFSET_TBL_CMD[11:2];
  assign is_tbl_rdata = word_address == OFFSET_TBL_RDATA[11:2];
  assign is_tbl_wdata = word_address[9:3] == OFFSET_TBL_WDATA[11:5];
  assign is_counter   = word_address >= OFFSET_CNT_PACKETS[11:2] && word_address <= OFFSET_CNT_BYPASS[11:2];
  assign is_mapped    = is_id | is_ctrl | is_status | is_tbl_addr | is_tbl_cmd | is_tbl_rdata | is_tbl_wdata
                      | is_counter;

  // STATUS and counter reads and TBL_CMD writes wait for the clk domain
  assign is_slow     = apb_pwrite ? is_tbl_cmd : (is_status | is_counter);

  always_comb begin
    case ({word_address, 2'b00})
      OFFSET_CNT_PACKETS:    slow_select = SELECT_CNT_PACKETS;
      OFFSET_CNT_GENEVE:     slow_select = SELECT_CNT_GENEVE;
      OFFSET_CNT_NOT_GENEVE: slow_select = SELECT_CNT_NOT_GENEVE;
      OFFSET_CNT_ERRORS:     slow_select = SELECT_CNT_ERRORS;
      OFFSET_CNT_BYPASS:     slow_select = SELECT_CNT_BYPASS;
      default:               slow_select = SELECT_STATUS;
    endcase
  end

  always_comb begin
    fast_rdata = '0;
    if (is_id) begin
      fast_rdata = ID_VALUE;
    end
    if (is_ctrl) begin
      fast_rdata[2:0] = ctrl_q;
    end
    if (is_tbl_addr) begin
      fast_rdata[7:0]   = addr_row_q;
      fast_rdata[10:8]  = addr_word_q;
      fast_rdata[16]    = addr_table_q;
      fast_rdata[27:24] = addr_tlen_q;
    end
    if (is_tbl_rdata) begin
      fast_rdata = tbl_rdata_q;
    end
    if (is_tbl_wdata) begin
      fast_rdata = wdata_q[32*word_address[2:0] +: 32];
    end
  end

  // Transfer phases
  // A transfer starts at its setup phase, or at its access phase when the
  // setup phase fell in the reset tail. Writes take effect at the start,
  // while address and data are stable, not at the edge that ends the transfer.
  assign start       = apb_psel & ~pending_q & ~pready_q;
  assign write_start = start & apb_pwrite;

  // Responses
  // A transfer to a register of this domain is answered at its start, so its
  // access phase ends in its first cycle. pready is high for one cycle only,
  // the cycle in which the transfer completes.
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
    end else if (pready_q) begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
    end else if (start && !is_slow) begin
      pready_q  <= 1'b1;
      pslverr_q <= ~is_mapped;
      prdata_q  <= apb_pwrite ? '0 : fast_rdata;
    end else if (request_q && reply_ack_apb) begin
      pready_q  <= 1'b1;
      pslverr_q <= reply_error_q;
      prdata_q  <= request_table_q ? '0 : reply_data_q;
    end
  end

  // Requests to the clk domain
  // Four-phase: a request rises only once the previous acknowledge has fallen.
  // The reply is held in clk flops until the request falls.
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      pending_q        <= 1'b0;
      request_q        <= 1'b0;
      request_table_q  <= 1'b0;
      request_write_q  <= 1'b0;
      request_select_q <= '0;
    end else begin
      if (start && is_slow) begin
        pending_q        <= 1'b1;
        request_table_q  <= apb_pwrite;
        request_write_q  <= apb_pwdata[0];
        request_select_q <= slow_select;
      end
      if (pending_q && !request_q && !reply_ack_apb) begin
        request_q <= 1'b1;
      end
      if (request_q && reply_ack_apb) begin
        request_q <= 1'b0;
        pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      tbl_rdata_q <= '0;
    end else if (request_q && reply_ack_apb && request_table_q && !request_write_q && !reply_error_q) begin
      tbl_rdata_q <= reply_data_q;
    end
  end

  // Writable registers
  // The wake clear is applied after a CTRL write of the same cycle.
  assign wake_clear = wake_req_apb & ~wake_ack_q;

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      ctrl_q <= CTRL_RESET;
    end else begin
      if (write_start && is_ctrl) begin
        ctrl_q[0] <= apb_pwdata[0];
        ctrl_q[1] <= apb_pwdata[1];
        ctrl_q[2] <= apb_pwdata[2] & clear_done_apb;
      end
      if (wake_clear) begin
        ctrl_q[0] <= 1'b0;
        ctrl_q[2] <= 1'b0;
      end
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      addr_row_q   <= '0;
      addr_word_q  <= '0;
      addr_table_q <= 1'b0;
      addr_tlen_q  <= '0;
    end else if (write_start && is_tbl_addr) begin
      addr_row_q   <= apb_pwdata[7:0];
      addr_word_q  <= apb_pwdata[10:8];
      addr_table_q <= apb_pwdata[16];
      addr_tlen_q  <= apb_pwdata[27:24];
    end
  end

  // Write data words, with the reset folded into the selects
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      wdata_load[k] = apb_rst_n & write_start & is_tbl_wdata & (word_address[2:0] == 3'(k));
      wdata_keep[k] = apb_rst_n & ~wdata_load[k];
    end
  end

  always_ff @(posedge apb_pclk) begin
    for (int k = 0; k < 8; k++) begin
      wdata_q[32*k +: 32] <= ({32{wdata_load[k]}} & apb_pwdata) | ({32{wdata_keep[k]}} & wdata_q[32*k +: 32]);
    end
  end

  // Wake clear acknowledge
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      wake_ack_q <= 1'b0;
    end else begin
      wake_ack_q <= wake_req_apb;
    end
  end

  // Synchronizers into the APB domain
  grw_sync u_sync_reply_ack (
    .clk (apb_pclk),
    .d   (reply_ack_q),
    .q   (reply_ack_apb)
  );

  grw_sync u_sync_wake_req (
    .clk (apb_pclk),
    .d   (wake_clear_req),
    .q   (wake_req_apb)
  );

  grw_sync u_sync_clear_done (
    .clk (apb_pclk),
    .d   (clear_done_q),
    .q   (clear_done_apb)
  );

  assign apb_prdata     = prdata_q;
  assign apb_pready     = pready_q;
  assign apb_pslverr    = pslverr_q;
  assign wake_clear_ack = wake_ack_q;

  // ==========================================================================
  // Core clock domain
  // ==========================================================================

  // Synchronizers into the clk domain
  grw_sync u_sync_request (
    .clk (clk),
    .d   (request_q),
    .q   (request_clk)
  );

  grw_sync #(.WIDTH(3)) u_sync_ctrl (
    .clk (clk),
    .d   (ctrl_q),
    .q   ({ctrl_tables_valid, ctrl_power, ctrl_enable})
  );

  // Clear done, registered before its synchronizer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_done_q <= 1'b0;
    end else begin
      clear_done_q <= clear_done;
    end
  end

  // Frame counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_packets_q    <= '0;
      count_geneve_q     <= '0;
      count_not_geneve_q <= '0;
      count_errors_q     <= '0;
      count_bypass_q     <= '0;
    end else if (frame_done && frame_bypass) begin
      count_bypass_q <= count_bypass_q + 32'd1;
    end else if (frame_done) begin
      case (frame_kind)
        KIND_GENEVE: begin
          count_packets_q <= count_packets_q + 32'd1;
          count_geneve_q  <= count_geneve_q + 32'd1;
        end
        KIND_NOT_GENEVE: begin
          count_packets_q    <= count_packets_q + 32'd1;
          count_not_geneve_q <= count_not_geneve_q + 32'd1;
        end
        KIND_ERROR: begin
          count_packets_q <= count_packets_q + 32'd1;
          count_errors_q  <= count_errors_q + 32'd1;
        end
        default: begin
        end
      endcase
    end
  end

  // Snapshot select
  assign status_value = {25'd0, core_selected, pwr_ack_synced, clear_done, state};

  always_comb begin
    case (request_select_q)
      SELECT_STATUS:         snapshot_value = status_value;
      SELECT_CNT_PACKETS:    snapshot_value = count_packets_q;
      SELECT_CNT_GENEVE:     snapshot_value = count_geneve_q;
      SELECT_CNT_NOT_GENEVE: snapshot_value = count_not_geneve_q;
      SELECT_CNT_ERRORS:     snapshot_value = count_errors_q;
      SELECT_CNT_BYPASS:     snapshot_value = count_bypass_q;
      default:               snapshot_value = '0;
    endcase
  end

  // Request service
  // The request fields are APB flops, held from before the request rose
  // until after the acknowledge is seen, or until an APB reset, so they are
  // read here only while the synchronized request is high. table_open is the
  // sequencer's own flop for the table-open states, so no state decode lies
  // on this path.
  assign request_new = request_clk & ~reply_ack_q & ~tbl_req_q;

  // Only an APB reset lowers the request under a running command. The command
  // still finishes, but its reply is dropped, and a snapshot request made
  // after the reset is answered meanwhile. A later table command waits for
  // the running one and is then taken on its own.
  assign snapshot_new = request_clk & ~reply_ack_q & ~request_table_q & (~tbl_req_q | reply_drop_q);

  // The table controller stages the fields in the first cycle of tbl_req and
  // starts the access COMMAND_SETTLE cycles later. An APB reset can change the
  // fields at the staging edge, and the synchronized request shows it within
  // those cycles, so a command whose request falls before the access starts
  // is abandoned without an access or a reply.
  assign tbl_settled = tbl_age_q == 3'(COMMAND_SETTLE);

  always_ff @(posedge clk) begin
    if (!rst_n || !tbl_req_q) begin
      tbl_age_q <= '0;
    end else if (!tbl_settled) begin
      tbl_age_q <= tbl_age_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_ack_q   <= 1'b0;
      reply_error_q <= 1'b0;
      reply_data_q  <= '0;
      tbl_req_q     <= 1'b0;
      reply_drop_q  <= 1'b0;
    end else begin
      if (!request_clk) begin
        reply_ack_q <= 1'b0;
      end
      if (snapshot_new) begin
        reply_ack_q   <= 1'b1;
        reply_error_q <= 1'b0;
        reply_data_q  <= snapshot_value;
      end
      if (request_new && request_table_q && !table_open) begin
        reply_ack_q   <= 1'b1;
        reply_error_q <= 1'b1;
        reply_data_q  <= '0;
      end
      if (request_new && request_table_q && table_open) begin
        tbl_req_q <= 1'b1;
      end
      if (tbl_req_q && !request_clk && !tbl_settled) begin
        tbl_req_q <= 1'b0;
      end
      if (tbl_req_q && !request_clk && tbl_settled) begin
        reply_drop_q <= 1'b1;
      end
      if (tbl_req_q && tbl_done) begin
        tbl_req_q    <= 1'b0;
        reply_drop_q <= 1'b0;
      end
      if (tbl_req_q && tbl_done && request_clk && !reply_drop_q) begin
        reply_ack_q   <= 1'b1;
        reply_error_q <= 1'b0;
        reply_data_q  <= tbl_rdata;
      end
    end
  end

  // While a command runs, a reply stands only for a request after an APB reset
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(tbl_req_q && reply_ack_q) || reply_drop_q);
    end
  end

  // A request seen but not yet served also counts as busy, so the sequencer
  // cannot leave a table-open state under a table command. Snapshot requests
  // hold it for their one cycle too, which keeps the APB flops out of the
  // sequencer's logic.
  assign table_idle = ~tbl_req_q & ~(request_clk & ~reply_ack_q);

  // Command fields
  // The held APB flops go straight to the table controller, which stages
  // them in PD_SW, so no wide crossing enable has to span the die.
  assign tbl_req   = tbl_req_q;
  assign tbl_write = request_write_q;
  assign tbl_table = addr_table_q;
  assign tbl_row   = addr_row_q;
  assign tbl_word  = addr_word_q;
  assign tbl_wdata = wdata_q;
  assign tbl_tlen  = addr_tlen_q;

endmodule

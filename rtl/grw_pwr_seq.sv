// ----------------------------------------------------------------------------
// grw_pwr_seq.sv    Power sequencer of the switched domain
// ----------------------------------------------------------------------------

module grw_pwr_seq
  import grw_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // Power controller handshake
  output logic       pwr_request,
  input  logic       pwr_ack,
  output logic       pwr_ack_synced,

  // Control bits, synchronized to clk
  input  logic       ctrl_enable,
  input  logic       ctrl_power,
  input  logic       ctrl_tables_valid,

  // Control clear on wake, to and from the APB domain
  output logic       wake_clear_req,
  input  logic       wake_clear_ack,

  // Conditions
  input  logic       clear_done,
  input  logic       core_empty,
  input  logic       table_idle,
  input  logic       in_stopped,
  input  logic       bypass_empty,
  input  logic       egress_boundary,

  // Controls
  output logic [3:0] state,
  output logic       table_open,
  output logic       iso_data,
  output logic       iso_table,
  output logic       core_clk_en,
  output logic       core_rst,
  output logic       out_sel_core,
  output logic       sel_core_next,
  output logic       in_stop_next,
  output logic       bypass_run
);

  localparam int HOLD_CYCLES = 16;

  logic [3:0] state_q;
  logic [3:0] state_next;
  logic [3:0] cycle_count_q;
  logic       cycles_done;
  logic       ack_synced;
  logic       wake_ack_synced;
  logic       wake_req_q;
  logic       wake_cleared_q;

  logic       pwr_request_next;
  logic       core_clk_en_next;
  logic       core_rst_next;
  logic       iso_table_next;
  logic       core_path_next;
  logic       table_open_next;

  logic       pwr_request_q;
  logic       iso_table_q;
  logic       core_clk_en_q;
  logic       core_rst_q;
  logic       core_path_q;
  logic       table_open_q;

  // Synchronizers
  grw_sync u_sync_pwr_ack (
    .clk (clk),
    .d   (pwr_ack),
    .q   (ack_synced)
  );

  grw_sync u_sync_wake_ack (
    .clk (clk),
    .d   (wake_clear_ack),
    .q   (wake_ack_synced)
  );

  // Control clear on wake
  // A four-phase handshake: the request rises only after the previous
  // acknowledge has fallen, so a reset of either side alone cannot end it early.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_req_q     <= 1'b0;
      wake_cleared_q <= 1'b0;
    end else if (state_q != STATE_WAKE) begin
      wake_req_q     <= 1'b0;
      wake_cleared_q <= 1'b0;
    end else if (wake_req_q && wake_ack_synced) begin
      wake_req_q     <= 1'b0;
      wake_cleared_q <= 1'b1;
    end else if (!wake_req_q && !wake_ack_synced && !wake_cleared_q) begin
      wake_req_q     <= 1'b1;
    end
  end

  // Hold count of RESET_UP, RESET_DOWN and REQUEST
  assign cycles_done = cycle_count_q == 4'(HOLD_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count_q <= '0;
    end else if (state_next != state_q) begin
      cycle_count_q <= '0;
    end else if (!cycles_done) begin
      cycle_count_q <= cycle_count_q + 4'd1;
    end
  end

  // Next state
  // pwr_req rises only in WAKE, entered only from OFF, and OFF only from
  // REQUEST once pwr_ack is seen at 0. REQUEST is held for 16 cycles first,
  // so that the synchronizer shows pwr_ack as sampled after pwr_req fell. A
  // pwr_ack seen at 1 in WAKE is then a rise that follows the last fall of
  // pwr_req, made with VDD_SW on and stable.
  always_comb begin
    state_next = state_q;
    case (state_q)
      STATE_WAKE: begin
        if (wake_cleared_q && !ctrl_power) begin
          state_next = STATE_REQUEST;
        end else if (wake_cleared_q && ack_synced) begin
          state_next = STATE_RESET_UP;
        end
      end
      STATE_RESET_UP: begin
        if (cycles_done) begin
          state_next = STATE_ISOLATED_ON;
        end
      end
      STATE_ISOLATED_ON: begin
        if (!ctrl_power && table_idle) begin
          state_next = STATE_ISOLATE;
        end else if (ctrl_enable && ctrl_tables_valid && clear_done && table_idle) begin
          state_next = STATE_BYPASS_DRAIN;
        end
      end
      STATE_BYPASS_DRAIN: begin
        if (in_stopped && bypass_empty && egress_boundary) begin
          state_next = STATE_ON;
        end
      end
      STATE_ON: begin
        if (!ctrl_enable || !ctrl_power) begin
          state_next = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (in_stopped && core_empty && egress_boundary && table_idle) begin
          state_next = ctrl_power ? STATE_ISOLATED_ON : STATE_ISOLATE;
        end
      end
      STATE_ISOLATE: begin
        state_next = STATE_RESET_DOWN;
      end
      STATE_RESET_DOWN: begin
        if (cycles_done) begin
          state_next = STATE_CLOCK_OFF;
        end
      end
      STATE_CLOCK_OFF: begin
        state_next = STATE_REQUEST;
      end
      STATE_REQUEST: begin
        if (cycles_done && !ack_synced) begin
          state_next = STATE_OFF;
        end
      end
      STATE_OFF: begin
        if (ctrl_power) begin
          state_next = STATE_WAKE;
        end
      end
      default: begin
        state_next = STATE_REQUEST;
      end
    endcase
  end

  // A reset enters REQUEST in any phase of the power handshake, so pwr_req
  // falls and the handshake runs through OFF before VDD_SW is used again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_REQUEST;
    end else begin
      state_q <= state_next;
    end
  end

  // Controls of each state
  always_comb begin
    pwr_request_next = 1'b1;
    core_clk_en_next = 1'b1;
    core_rst_next    = 1'b0;
    iso_table_next   = 1'b0;
    core_path_next   = 1'b0;
    in_stop_next     = 1'b0;
    table_open_next  = 1'b0;
    case (state_next)
      STATE_WAKE: begin
        core_clk_en_next = 1'b0;
        core_rst_next    = 1'b1;
        iso_table_next   = 1'b1;
      end
      STATE_RESET_UP: begin
        core_rst_next    = 1'b1;
        iso_table_next   = 1'b1;
      end
      STATE_ISOLATED_ON: begin
        table_open_next  = 1'b1;
      end
      STATE_BYPASS_DRAIN: begin
        in_stop_next     = 1'b1;
        table_open_next  = 1'b1;
      end
      STATE_ON: begin
        core_path_next   = 1'b1;
        table_open_next  = 1'b1;
      end
      STATE_DRAIN: begin
        core_path_next   = 1'b1;
        in_stop_next     = 1'b1;
        table_open_next  = 1'b1;
      end
      STATE_ISOLATE: begin
        iso_table_next   = 1'b1;
      end
      STATE_RESET_DOWN: begin
        core_rst_next    = 1'b1;
        iso_table_next   = 1'b1;
      end
      STATE_CLOCK_OFF: begin
        core_clk_en_next = 1'b0;
        core_rst_next    = 1'b1;
        iso_table_next   = 1'b1;
      end
      STATE_REQUEST, STATE_OFF: begin
        pwr_request_next = 1'b0;
        core_clk_en_next = 1'b0;
        core_rst_next    = 1'b1;
        iso_table_next   = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // Registered controls
  // The core path and the bypass clock share one flop, because both change
  // only on entering ON or leaving DRAIN. The ingress and the egress register
  // the path select and the stop from the next values themselves, beside the
  // wide selects and the stream clamps that they drive.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pwr_request_q <= 1'b0;
      core_clk_en_q <= 1'b0;
      core_rst_q    <= 1'b1;
      iso_table_q   <= 1'b1;
      core_path_q   <= 1'b0;
      table_open_q  <= 1'b0;
    end else begin
      pwr_request_q <= pwr_request_next;
      core_clk_en_q <= core_clk_en_next;
      core_rst_q    <= core_rst_next;
      iso_table_q   <= iso_table_next;
      core_path_q   <= core_path_next;
      table_open_q  <= table_open_next;
    end
  end

  // Handshake order
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (pwr_request_q || !pwr_request_next || state_q == STATE_OFF);
      assert (state_next != STATE_OFF || state_q == STATE_OFF || (state_q == STATE_REQUEST && !ack_synced));
    end
  end

  // Outputs
  assign state          = state_q;
  assign table_open     = table_open_q;
  assign pwr_ack_synced = ack_synced;
  assign wake_clear_req = wake_req_q;
  assign pwr_request    = pwr_request_q;
  assign iso_data       = ~core_path_q;
  assign iso_table      = iso_table_q;
  assign core_clk_en    = core_clk_en_q;
  assign core_rst       = core_rst_q;
  assign out_sel_core   = core_path_q;
  assign sel_core_next  = core_path_next;
  assign bypass_run     = ~core_path_q;

endmodule

// ----------------------------------------------------------------------------
// grw_table_ctrl.sv    Table commands and table clear after reset
// ----------------------------------------------------------------------------

module grw_table_ctrl
  import grw_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Commands, fields held by the APB domain
  input  logic         tbl_req,
  input  logic         tbl_write,
  input  logic         tbl_table,
  input  logic [7:0]   tbl_row,
  input  logic [2:0]   tbl_word,
  input  logic [255:0] tbl_wdata,
  input  logic [3:0]   tbl_tlen,
  output logic         tbl_done,
  output logic [31:0]  tbl_rdata,
  output logic         clear_done,

  // Rule tables, all lanes
  output logic         rule_wr,
  output logic         rule_rd,
  output logic         rule_access,
  output logic [7:0]   rule_addr,
  output logic [63:0]  rule_wdata,
  input  logic [63:0]  rule_rdata,

  // Template table
  output logic         tmpl_wr_req,
  output logic         tmpl_rd_req,
  output logic [5:0]   tmpl_row,
  output logic [255:0] tmpl_wdata,
  output logic [3:0]   tmpl_tlen,
  input  logic         tmpl_wr_done,
  input  logic         tmpl_rd_done,
  input  logic [255:0] tmpl_rdata
);

  localparam logic [3:0] TLEN_MAX = 4'd8;

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    RULE_WRITE,
    RULE_READ,
    RULE_DATA,
    TEMPLATE,
    RELEASE
  } step_t;

  step_t        step_q;
  logic [7:0]   rule_count_q;
  logic         rule_cleared_q;
  logic [5:0]   template_count_q;
  logic         template_cleared_q;

  logic         rule_wr_q;
  logic         rule_rd_q;
  logic         rule_access_q;
  logic [7:0]   rule_addr_q;
  logic [63:0]  rule_wdata_q;
  logic         tmpl_wr_req_q;
  logic         tmpl_rd_req_q;
  logic [5:0]   tmpl_row_q;
  logic         tbl_done_q;
  logic [31:0]  tbl_rdata_q;
  logic         clear_done_q;

  logic         clearing;
  logic [2:0]   request_age_q;
  logic         request_settled;
  logic         command_load;
  logic         command_keep;
  logic         command_write_q;
  logic         command_table_q;
  logic [7:0]   command_row_q;
  logic [2:0]   command_word_q;
  logic [3:0]   command_tlen_q;
  logic [255:0] command_wdata_q;
  logic [3:0]   command_tlen;

  assign clearing = step_q == CLEAR;

  // Command staging
  // The fields are taken in the first cycle of the request, so a command that
  // waits for the table clear keeps them even if an APB reset clears the
  // registers meanwhile. The access starts COMMAND_SETTLE cycles later, once
  // the APB unit has seen that the request did not fall at the staging.
  always_ff @(posedge clk) begin
    if (!rst_n || !tbl_req) begin
      request_age_q <= '0;
    end else if (!request_settled) begin
      request_age_q <= request_age_q + 3'd1;
    end
  end

  assign request_settled = request_age_q == 3'(COMMAND_SETTLE);
  assign command_load    = rst_n & tbl_req & (request_age_q == 3'd0);
  assign command_keep = rst_n & ~command_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_write_q <= 1'b0;
      command_table_q <= 1'b0;
      command_row_q   <= '0;
      command_word_q  <= '0;
      command_tlen_q  <= '0;
    end else if (command_load) begin
      command_write_q <= tbl_write;
      command_table_q <= tbl_table;
      command_row_q   <= tbl_row;
      command_word_q  <= tbl_word;
      command_tlen_q  <= tbl_tlen;
    end
  end

  always_ff @(posedge clk) begin
    command_wdata_q <= ({256{command_load}} & tbl_wdata) | ({256{command_keep}} & command_wdata_q);
  end

  assign command_tlen = command_tlen_q > TLEN_MAX ? TLEN_MAX : command_tlen_q;

  // Sequence
  // A template request drops for one cycle after each done, so the template
  // unit sees every row of the clear as a request of its own. The rule write
  // data have a register of their own, 0 from reset through the clear, so the
  // wires to the rule macros across the core start at a flop. The steer
  // stage's hold takes a flop of its own, set with either rule strobe: it
  // has one load and can stand beside the steer stage, where rule_wr_q
  // drives the rule macros of every lane.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q             <= CLEAR;
      rule_count_q       <= '0;
      rule_cleared_q     <= 1'b0;
      template_count_q   <= '0;
      template_cleared_q <= 1'b0;
      rule_wr_q          <= 1'b0;
      rule_rd_q          <= 1'b0;
      rule_access_q      <= 1'b0;
      rule_addr_q        <= '0;
      rule_wdata_q       <= '0;
      tmpl_wr_req_q      <= 1'b0;
      tmpl_rd_req_q      <= 1'b0;
      tmpl_row_q         <= '0;
      tbl_done_q         <= 1'b0;
      tbl_rdata_q        <= '0;
      clear_done_q       <= 1'b0;
    end else begin
      rule_wr_q     <= 1'b0;
      rule_rd_q     <= 1'b0;
      rule_access_q <= 1'b0;
      tbl_done_q    <= 1'b0;

      case (step_q)
        CLEAR: begin
          // Rule words, one a cycle
          if (!rule_cleared_q) begin
            rule_wr_q     <= 1'b1;
            rule_access_q <= 1'b1;
            rule_addr_q   <= rule_count_q;
            rule_count_q  <= rule_count_q + 8'd1;
            if (rule_count_q == 8'hFF) begin
              rule_cleared_q <= 1'b1;
            end
          end

          // Template rows, one a request
          if (!template_cleared_q && !tmpl_wr_req_q) begin
            tmpl_wr_req_q <= 1'b1;
            tmpl_row_q    <= template_count_q;
          end
          if (tmpl_wr_req_q && tmpl_wr_done) begin
            tmpl_wr_req_q    <= 1'b0;
            template_count_q <= template_count_q + 6'd1;
            if (template_count_q == 6'h3F) begin
              template_cleared_q <= 1'b1;
            end
          end

          if (rule_cleared_q && template_cleared_q && !rule_wr_q) begin
            clear_done_q <= 1'b1;
            step_q       <= IDLE;
          end
        end

        IDLE: begin
          if (tbl_req && request_settled) begin
            rule_addr_q <= command_row_q;
            tmpl_row_q  <= command_row_q[5:0];
            if (!command_table_q && command_write_q) begin
              rule_wr_q     <= 1'b1;
              rule_access_q <= 1'b1;
              rule_wdata_q  <= command_wdata_q[63:0];
              step_q        <= RULE_WRITE;
            end
            if (!command_table_q && !command_write_q) begin
              rule_rd_q     <= 1'b1;
              rule_access_q <= 1'b1;
              step_q        <= RULE_READ;
            end
            if (command_table_q && command_write_q) begin
              tmpl_wr_req_q <= 1'b1;
              step_q        <= TEMPLATE;
            end
            if (command_table_q && !command_write_q) begin
              tmpl_rd_req_q <= 1'b1;
              step_q        <= TEMPLATE;
            end
          end
        end

        RULE_WRITE: begin
          tbl_done_q <= 1'b1;
          step_q     <= RELEASE;
        end

        // Read data leave lane 0's macro the cycle after the read
        RULE_READ: begin
          step_q <= RULE_DATA;
        end

        RULE_DATA: begin
          tbl_rdata_q <= command_word_q[0] ? rule_rdata[63:32] : rule_rdata[31:0];
          tbl_done_q  <= 1'b1;
          step_q      <= RELEASE;
        end

        TEMPLATE: begin
          if (tmpl_wr_req_q && tmpl_wr_done) begin
            tmpl_wr_req_q <= 1'b0;
            tbl_done_q    <= 1'b1;
            step_q        <= RELEASE;
          end
          if (tmpl_rd_req_q && tmpl_rd_done) begin
            tmpl_rd_req_q <= 1'b0;
            tbl_rdata_q   <= tmpl_rdata[32*command_word_q +: 32];
            tbl_done_q    <= 1'b1;
            step_q        <= RELEASE;
          end
        end

        // Wait for the request to fall, so one command runs once
        RELEASE: begin
          if (!tbl_req && !tbl_done_q) begin
            step_q <= IDLE;
          end
        end

        default: begin
          step_q <= IDLE;
        end
      endcase
    end
  end

  // Outputs
  assign rule_wr     = rule_wr_q;
  assign rule_rd     = rule_rd_q;
  assign rule_access = rule_access_q;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (rule_access_q == (rule_wr_q || rule_rd_q));
    end
  end
  assign rule_addr   = rule_addr_q;
  assign rule_wdata  = rule_wdata_q;
  assign tmpl_wr_req = tmpl_wr_req_q;
  assign tmpl_rd_req = tmpl_rd_req_q;
  assign tmpl_row    = tmpl_row_q;
  assign tmpl_wdata  = command_wdata_q & {256{~clearing}};
  assign tmpl_tlen   = clearing ? 4'd0 : command_tlen;
  assign tbl_done    = tbl_done_q;
  assign tbl_rdata   = tbl_rdata_q;
  assign clear_done  = clear_done_q;

endmodule

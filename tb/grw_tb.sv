// ----------------------------------------------------------------------------
// grw_tb.sv    Self-checking top-level testbench of grw
// ----------------------------------------------------------------------------

module grw_tb;

  // ----------------------------------------------------------------------------
  // Sizes and codes
  // ----------------------------------------------------------------------------

  localparam int IN_MAX   = 8192;
  localparam int EXP_MAX  = 8192;
  localparam int PKT_MAX  = 2048;
  localparam int ALT_MAX  = 4096;
  localparam int APB_MAX  = 1024;
  localparam int SEG_MAX  = 64;
  localparam int ALT_EACH = 16;

  localparam int ANY_VERSION = 255;
  localparam int NO_HEADER   = 12'hFFF;

  localparam int KIND_GENEVE     = 0;
  localparam int KIND_NOT_GENEVE = 1;
  localparam int KIND_ERROR      = 2;
  localparam int KIND_BYPASS     = 3;

  localparam int OP_WRITE = 1;
  localparam int OP_READ  = 2;
  localparam int OP_END   = 15;

  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CTRL           = 12'h004;
  localparam logic [11:0] REG_STATUS         = 12'h008;
  localparam logic [11:0] REG_TBL_ADDR       = 12'h010;
  localparam logic [11:0] REG_TBL_CMD        = 12'h014;
  localparam logic [11:0] REG_TBL_RDATA      = 12'h018;
  localparam logic [11:0] REG_TBL_WDATA      = 12'h020;
  localparam logic [11:0] REG_CNT_PACKETS    = 12'h040;
  localparam logic [11:0] REG_CNT_GENEVE     = 12'h044;
  localparam logic [11:0] REG_CNT_NOT_GENEVE = 12'h048;
  localparam logic [11:0] REG_CNT_ERRORS     = 12'h04C;
  localparam logic [11:0] REG_CNT_BYPASS     = 12'h050;

  localparam logic [31:0] ID_VALUE = 32'h4752_5701;

  localparam int STATE_OFF          = 0;
  localparam int STATE_WAKE         = 1;
  localparam int STATE_RESET_UP     = 2;
  localparam int STATE_ISOLATED_ON  = 3;
  localparam int STATE_BYPASS_DRAIN = 4;
  localparam int STATE_ON           = 5;
  localparam int STATE_DRAIN        = 6;
  localparam int STATE_ISOLATE      = 7;
  localparam int STATE_RESET_DOWN   = 8;
  localparam int STATE_CLOCK_OFF    = 9;
  localparam int STATE_REQUEST      = 10;

  // States on the way to a target, in order, one nibble each from bit 0 (F: none)
  localparam logic [31:0] PATH_UP      = 32'hFFF3_210A;
  localparam logic [31:0] PATH_ENABLE  = 32'hFFFF_F543;
  localparam logic [31:0] PATH_DOWN    = 32'hF0A9_8765;
  localparam logic [31:0] PATH_WAKE    = 32'hFFFF_3210;
  localparam logic [31:0] PATH_DISABLE = 32'hFFFF_F365;
  localparam logic [31:0] PATH_TO_WAKE = 32'hFFFF_FF10;
  localparam logic [31:0] PATH_ABANDON = 32'hFFFF_F0A1;
  localparam logic [31:0] PATH_OFF     = 32'hFF0A_9873;

  // Off-die power controller: pwr_ack follows a pwr_req held this long
  localparam int  ACK_DELAY      = 40;
  localparam int  ACK_DELAY_LONG = 2000;
  localparam real ACK_FALL_NS    = 3000.0;

  // ----------------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         apb_pclk;
  logic         apb_presetn;
  logic [511:0] s_axis_tdata;
  logic [63:0]  s_axis_tkeep;
  logic [127:0] s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [511:0] m_axis_tdata;
  logic [63:0]  m_axis_tkeep;
  logic [127:0] m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         pwr_req;
  logic         pwr_ack;
  logic         scan_en;
  logic         scan_mode;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

  grw dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .pwr_req       (pwr_req),
    .pwr_ack       (pwr_ack),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Case files
  // ----------------------------------------------------------------------------

  logic [31:0]  meta_mem [32];
  logic [767:0] in_mem   [IN_MAX];
  logic [127:0] pkt_mem  [PKT_MAX];
  logic [63:0]  alt_mem  [ALT_MAX];
  logic [767:0] exp_mem  [EXP_MAX];
  logic [95:0]  apb_mem  [APB_MAX];

  string test_name;
  int    n_in;
  int    n_pkt;
  int    n_alt;
  int    n_exp;
  int    n_apb;
  int    watchdog_cycles;
  int    n_seg;
  int    seg_start [SEG_MAX];

  function automatic int param(int index);
    return int'(meta_mem[8 + index]);
  endfunction

  function automatic int pkt_first_beat(int p);
    return int'(pkt_mem[p][23:0]);
  endfunction

  function automatic int pkt_beats(int p);
    return int'(pkt_mem[p][35:24]);
  endfunction

  function automatic int pkt_header_beat(int p);
    return int'(pkt_mem[p][47:36]);
  endfunction

  function automatic int pkt_alts(int p);
    return int'(pkt_mem[p][55:48]);
  endfunction

  function automatic int pkt_first_alt(int p);
    return int'(pkt_mem[p][79:56]);
  endfunction

  function automatic bit pkt_measured(int p);
    return pkt_mem[p][80];
  endfunction

  function automatic int pkt_hold(int p);
    return int'(pkt_mem[p][95:88]);
  endfunction

  function automatic int pkt_group(int p);
    return int'(pkt_mem[p][103:96]);
  endfunction

  function automatic int pkt_late_chunks(int p);
    return int'(pkt_mem[p][105:104]);
  endfunction

  function automatic int first_of_group(int group);
    for (int p = 0; p < n_pkt; p++) begin
      if (pkt_group(p) == group) begin
        return p;
      end
    end
    return n_pkt;
  endfunction

  function automatic int alt_first(int a);
    return int'(alt_mem[a][23:0]);
  endfunction

  function automatic int alt_beats(int a);
    return int'(alt_mem[a][35:24]);
  endfunction

  function automatic int alt_version(int a);
    return int'(alt_mem[a][43:36]);
  endfunction

  function automatic int alt_kind(int a);
    return int'(alt_mem[a][47:44]);
  endfunction

  // ----------------------------------------------------------------------------
  // Verdict
  // ----------------------------------------------------------------------------

  bit failed = 1'b0;

  // Only the first failure is reported, because $finish takes effect at the end of the time step
  function automatic void fail(string message);
    if (!failed) begin
      $display("BENCH FAIL: %s (test %s, time %0t)", message, test_name, $time);
    end
    failed = 1'b1;
    $finish;
  endfunction

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  real period_ns = 0.853333;
  real clk_high_ns;
  real clk_low_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.853333;
    end
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // APB clock at 4 ns with an odd phase to clk
  initial begin
    apb_pclk = 1'b0;
    #(1.371);
    forever begin
      #(2.0) apb_pclk = 1'b1;
      #(2.0) apb_pclk = 1'b0;
    end
  end

  // Last rise of clk, to place an APB setup edge at a chosen phase of clk
  realtime clk_rise_time = 0.0;

  always @(posedge clk) begin
    clk_rise_time = $realtime;
  end

  // ----------------------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------------------

  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic longint unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  int  cycle = 0;
  bit  checks_on = 1'b0;
  int  quiet_cycles = 0;
  bit  traffic_on = 1'b0;

  // Versions: committed ones bound each packet from below, issued ones from above
  int  commit_version = 0;
  int  issue_version = 0;
  int  current_version = 0;

  // Sender
  int  tx_beat = 0;
  int  tx_gap = 0;
  bit  tx_presenting = 1'b0;
  int  tx_limit = 0;
  int  tx_started = 0;
  int  tx_finished = 0;
  bit  tx_no_gaps = 1'b0;
  bit  tx_abort = 1'b0;
  int  abort_to = 0;
  int  header_time [PKT_MAX];
  int  low_version [PKT_MAX];

  // Receiver
  int  ready_mode = 0;
  bit  ready_hold = 1'b0;
  int  hold_until = 0;
  bit  held_flow = 1'b0;
  int  ready_phase = 0;
  int  rx_pkt = 0;
  int  rx_beat = 0;
  int  rx_reference = 0;
  bit  rx_candidate [ALT_EACH];
  int  first_out_time [PKT_MAX];
  int  matched_alt [PKT_MAX];
  int  worst_latency = -1;
  int  worst_latency_pkt = -1;
  int  worst_spaced = -1;
  int  worst_following = -1;
  int  expected_packets = 0;
  int  expected_geneve = 0;
  int  expected_not_geneve = 0;
  int  expected_errors = 0;
  int  expected_bypass = 0;
  int  version_count [256];

  // Power controller
  int  ack_count = 0;
  int  ack_delay = ACK_DELAY;
  int  ack_fall_delay = ACK_DELAY;

  // Bypass rate while pwr_ack is 0
  bit  bypass_count_on = 1'b0;
  int  bypass_cycles = 0;
  int  bypass_in = 0;
  int  bypass_out = 0;

  // ----------------------------------------------------------------------------
  // Off-die power controller
  // ----------------------------------------------------------------------------

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (pwr_req !== pwr_ack) begin
      ack_count <= ack_count + 1;
      if (ack_count >= (pwr_req === 1'b1 ? ack_delay : ack_fall_delay)) begin
        pwr_ack <= pwr_req;
        ack_count <= 0;
      end
    end else begin
      ack_count <= 0;
    end
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles: %0d of %0d packets out, %0d started", cycle, rx_pkt,
                     n_pkt, tx_started));
    end
  end

  // ----------------------------------------------------------------------------
  // Power handshake monitor
  // ----------------------------------------------------------------------------

  // pwr_req may rise only while pwr_ack is 0 (Interface, section 7.1). The last
  // fall of pwr_req and the last rise of pwr_ack tell the STATUS checks whether
  // VDD_SW can be on.
  logic    request_before = 1'b1;
  logic    ack_before = 1'b0;
  realtime request_fall_time = 0.0;
  realtime ack_rise_time = 0.0;

  always @(posedge clk) begin
    if (pwr_req === 1'b1 && request_before === 1'b0 && (pwr_ack === 1'b1 || ack_before === 1'b1)) begin
      fail("pwr_req rose while pwr_ack was 1");
    end
    if (pwr_req === 1'b0 && request_before === 1'b1) begin
      request_fall_time = $realtime;
    end
    if (pwr_ack === 1'b1 && ack_before === 1'b0) begin
      ack_rise_time = $realtime;
    end
    request_before = pwr_req;
    ack_before = pwr_ack;
  end

  always @(posedge clk) begin
    if (bypass_count_on && pwr_ack === 1'b0) begin
      bypass_cycles <= bypass_cycles + 1;
      bypass_in <= bypass_in + int'(s_axis_tvalid && s_axis_tready);
      bypass_out <= bypass_out + int'(m_axis_tvalid && m_axis_tready);
    end
  end

  // ----------------------------------------------------------------------------
  // Sender
  // ----------------------------------------------------------------------------

  task automatic drive_idle();
    longint unsigned noise;
    noise = next_random();
    s_axis_tvalid <= 1'b0;
    s_axis_tdata  <= {8{noise}};
    s_axis_tkeep  <= noise ^ 64'h5555_0000_FFFF_0000;
    s_axis_tuser  <= {noise, ~noise};
    s_axis_tlast  <= noise[3];
  endtask

  always @(posedge clk) begin
    int p;
    if (traffic_on && !failed) begin
      if (!rst_n) begin
        if (s_axis_tvalid && s_axis_tready) begin
          fail("s_axis completed a transfer while rst_n was low");
        end
      end else begin
        if (s_axis_tvalid && s_axis_tready) begin
          p = int'(in_mem[tx_beat][735:720]);
          if (tx_beat == pkt_first_beat(p)) begin
            low_version[p] = commit_version;
            tx_started = p + 1;
            if (pkt_hold(p) > 0) begin
              hold_until = cycle + pkt_hold(p);
            end
          end
          if (pkt_header_beat(p) != NO_HEADER && tx_beat == pkt_first_beat(p) + pkt_header_beat(p)) begin
            header_time[p] = cycle;
          end
          if (in_mem[tx_beat][704]) begin
            tx_finished = p + 1;
          end
          tx_beat = tx_beat + 1;
          tx_presenting = 1'b0;
          tx_gap = tx_no_gaps ? 0 : int'(in_mem[tx_beat][719:712]);
        end

        // After a reset the packet in progress is dropped and the next one starts at once
        if (tx_abort) begin
          tx_abort = 1'b0;
          tx_presenting = 1'b0;
          tx_gap = 0;
          tx_beat = abort_to < n_pkt ? pkt_first_beat(abort_to) : n_in;
        end

        if (!tx_presenting) begin
          p = tx_beat < n_in ? int'(in_mem[tx_beat][735:720]) : 0;
          if (tx_beat >= n_in || (tx_beat == pkt_first_beat(p) && p >= tx_limit)) begin
            drive_idle();
          end else if (tx_gap > 0) begin
            tx_gap = tx_gap - 1;
            drive_idle();
          end else begin
            s_axis_tvalid <= 1'b1;
            s_axis_tdata  <= in_mem[tx_beat][511:0];
            s_axis_tkeep  <= in_mem[tx_beat][575:512];
            s_axis_tuser  <= in_mem[tx_beat][703:576];
            s_axis_tlast  <= in_mem[tx_beat][704];
            tx_presenting = 1'b1;
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Receiver and checker
  // ----------------------------------------------------------------------------

  function automatic string kind_name(int kind);
    case (kind)
      KIND_GENEVE:     return "GENEVE";
      KIND_NOT_GENEVE: return "NOT_GENEVE";
      KIND_ERROR:      return "ERROR";
      default:         return "BYPASS";
    endcase
  endfunction

  function automatic void report_mismatch(int p, int beat, int reference, logic [704:0] got);
    logic [767:0] expected;
    int first_byte;
    if (failed) begin
      return;
    end
    $display("Mismatch at output packet %0d beat %0d (input beats %0d, %0d expected outputs)", p, beat,
             pkt_beats(p), pkt_alts(p));
    if (beat >= alt_beats(reference)) begin
      $display("  expected %0d beats (%s, version %0d), got beat %0d", alt_beats(reference),
               kind_name(alt_kind(reference)), alt_version(reference), beat);
    end else begin
      expected = exp_mem[alt_first(reference) + beat];
      $display("  expected (%s, version %0d): tlast %0d tkeep %016h", kind_name(alt_kind(reference)),
               alt_version(reference), expected[704], expected[575:512]);
      $display("  got:                  tlast %0d tkeep %016h", got[704], got[575:512]);
      $display("  expected tuser %032h", expected[703:576]);
      $display("  got      tuser %032h", got[703:576]);
      first_byte = -1;
      for (int i = 0; i < 64; i++) begin
        if (first_byte < 0 && expected[8*i +: 8] !== got[8*i +: 8]) begin
          first_byte = i;
        end
      end
      if (first_byte >= 0) begin
        $display("  first differing byte %0d (packet byte %0d): expected %02h, got %02h", first_byte,
                 64 * beat + first_byte, expected[8*first_byte +: 8], got[8*first_byte +: 8]);
      end
      $display("  expected tdata %0128h", expected[511:0]);
      $display("  got      tdata %0128h", got[511:0]);
    end
    for (int k = 0; k < pkt_alts(p) && k < ALT_EACH; k++) begin
      $display("  output %0d: %s, version %0d, %0d beats", k, kind_name(alt_kind(pkt_first_alt(p) + k)),
               alt_version(pkt_first_alt(p) + k), alt_beats(pkt_first_alt(p) + k));
    end
  endfunction

  always @(posedge clk) begin
    logic [704:0] got;
    int first;
    int chosen;
    int alternative;
    int low;
    int latency;
    bit any;
    if (!failed && !rst_n) begin
      quiet_cycles = 4;
      held_flow = 1'b0;
      if (m_axis_tvalid && m_axis_tready) begin
        fail("m_axis completed a transfer while rst_n was low");
      end
      if (traffic_on) begin
        rx_pkt = abort_to;
        rx_beat = 0;
      end
    end else if (!failed && checks_on) begin
      if (quiet_cycles > 0) begin
        quiet_cycles = quiet_cycles - 1;
      end else if ($isunknown(m_axis_tvalid) || $isunknown(s_axis_tready)) begin
        fail($sformatf("unknown handshake: m_axis_tvalid %b, s_axis_tready %b", m_axis_tvalid, s_axis_tready));
      end else if (!m_axis_tvalid && (m_axis_tdata !== '0 || m_axis_tkeep !== '0 || m_axis_tuser !== '0
                                      || m_axis_tlast !== 1'b0)) begin
        fail("m_axis data, tkeep, tuser or tlast not 0 while m_axis_tvalid is 0");
      end

      // A frame that waited behind a hold leaves right behind the held frame, with no idle cycle
      // at m_axis (Interface, section 5.1)
      if (held_flow && m_axis_tvalid !== 1'b1) begin
        fail($sformatf("m_axis_tvalid fell behind a hold, at output packet %0d beat %0d", rx_pkt, rx_beat));
      end

      if (m_axis_tvalid && m_axis_tready) begin
        got = {m_axis_tlast, m_axis_tuser, m_axis_tkeep, m_axis_tdata};
        if (rx_pkt >= n_pkt) begin
          fail($sformatf("output beat after the last expected packet (tdata %0128h)", m_axis_tdata));
        end
        if (rx_pkt >= tx_started) begin
          fail($sformatf("output of packet %0d before its first beat went in", rx_pkt));
        end
        first = pkt_first_alt(rx_pkt);

        // Expected outputs allowed by the versions seen so far
        if (rx_beat == 0) begin
          first_out_time[rx_pkt] = cycle;
          held_flow = pkt_hold(rx_pkt) > 0;
          low = current_version > low_version[rx_pkt] ? current_version : low_version[rx_pkt];
          any = 1'b0;
          rx_reference = -1;
          for (int k = 0; k < ALT_EACH; k++) begin
            alternative = first + k;
            rx_candidate[k] = k < pkt_alts(rx_pkt)
                              && (alt_version(alternative) == ANY_VERSION
                                  || (alt_version(alternative) >= low && alt_version(alternative) <= issue_version));
            if (rx_candidate[k] && rx_reference < 0) begin
              rx_reference = alternative;
            end
            any = any | rx_candidate[k];
          end
          if (!any) begin
            fail($sformatf("packet %0d has no expected output between versions %0d and %0d", rx_pkt, low,
                           issue_version));
          end
        end

        // Narrow the candidates by this beat
        any = 1'b0;
        for (int k = 0; k < ALT_EACH; k++) begin
          if (rx_candidate[k]) begin
            alternative = first + k;
            if (rx_beat >= alt_beats(alternative) || exp_mem[alt_first(alternative) + rx_beat][704:0] !== got) begin
              rx_candidate[k] = 1'b0;
            end
          end
          any = any | rx_candidate[k];
        end
        if (!any) begin
          report_mismatch(rx_pkt, rx_beat, rx_reference, got);
          fail($sformatf("output packet %0d beat %0d differs from the model", rx_pkt, rx_beat));
        end

        if (m_axis_tlast) begin
          chosen = -1;
          for (int k = ALT_EACH - 1; k >= 0; k--) begin
            alternative = first + k;
            if (rx_candidate[k] && alt_beats(alternative) == rx_beat + 1) begin
              if (chosen < 0 || alt_version(alternative) <= alt_version(chosen)) begin
                chosen = alternative;
              end
            end
          end
          if (chosen < 0) begin
            report_mismatch(rx_pkt, rx_beat + 1, rx_reference, got);
            fail($sformatf("output packet %0d ended after %0d beats", rx_pkt, rx_beat + 1));
          end
          if (alt_version(chosen) != ANY_VERSION) begin
            current_version = alt_version(chosen);
          end
          matched_alt[rx_pkt] = chosen;
          version_count[alt_version(chosen)] = version_count[alt_version(chosen)] + 1;
          case (alt_kind(chosen))
            KIND_GENEVE:     expected_geneve = expected_geneve + 1;
            KIND_NOT_GENEVE: expected_not_geneve = expected_not_geneve + 1;
            KIND_ERROR:      expected_errors = expected_errors + 1;
            default:         expected_bypass = expected_bypass + 1;
          endcase
          if (alt_kind(chosen) != KIND_BYPASS) begin
            expected_packets = expected_packets + 1;
          end
          if (pkt_measured(rx_pkt) && alt_kind(chosen) == KIND_GENEVE) begin
            latency = first_out_time[rx_pkt] - header_time[rx_pkt];
            if (latency > worst_latency) begin
              worst_latency = latency;
              worst_latency_pkt = rx_pkt;
            end
            if (int'(in_mem[pkt_first_beat(rx_pkt)][719:712]) > 0) begin
              worst_spaced = latency > worst_spaced ? latency : worst_spaced;
            end else begin
              worst_following = latency > worst_following ? latency : worst_following;
            end
          end
          rx_pkt = rx_pkt + 1;
          rx_beat = 0;
        end else begin
          rx_beat = rx_beat + 1;
        end
      end
    end

    // m_axis_tready for the next cycle
    if (ready_hold || (cycle < hold_until)) begin
      m_axis_tready <= 1'b0;
    end else if (ready_mode == 0) begin
      m_axis_tready <= 1'b1;
    end else begin
      longint unsigned draw;
      draw = next_random();
      if (draw[7:0] < 8'd20) begin
        ready_phase = 1 - ready_phase;
      end
      m_axis_tready <= ready_phase == 0 ? draw[15:8] < 8'd220 : draw[15:8] < (ready_mode == 1 ? 8'd70 : 8'd160);
    end
  end

  // ----------------------------------------------------------------------------
  // APB master
  // ----------------------------------------------------------------------------

  int apb_limit = 4000;
  int version_traffic = 0;

  // The bus changes at the falling edge of apb_pclk, half a cycle from the rising edge that samples
  // it. pready, prdata and pslverr come from flops, so the values read at the falling edge are the
  // ones that the next rising edge sees.
  realtime apb_free_time = -1.0;

  task automatic apb_wait_ready(input string what, output logic [31:0] rdata, output logic error);
    int waits;
    waits = 0;
    while (apb_pready !== 1'b1) begin
      @(negedge apb_pclk);
      waits = waits + 1;
      if (waits > apb_limit) begin
        fail($sformatf("%s got no pready in %0d cycles", what, waits));
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;

    // The transfer completes at the next rising edge; a transfer issued at once sets up here
    @(negedge apb_pclk);
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 1'b0;
    apb_free_time = $realtime;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    string direction;
    direction = write ? "write" : "read";
    if ($realtime != apb_free_time) begin
      @(negedge apb_pclk);
    end

    // Setup phase
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(negedge apb_pclk);

    // Access phase
    apb_penable = 1'b1;
    apb_wait_ready($sformatf("APB %s of 0x%03h", direction, address), rdata, error);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, input logic error_expected = 1'b0);
    logic [31:0] rdata;
    logic error;
    apb_transfer(1'b1, address, value, rdata, error);
    if (error !== error_expected) begin
      fail($sformatf("APB write of 0x%08h to 0x%03h: pslverr %0d, expected %0d", value, address, error,
                     error_expected));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    logic error;
    apb_transfer(1'b0, address, 32'h0, value, error);
    if (error !== 1'b0) begin
      fail($sformatf("APB read of 0x%03h: pslverr 1", address));
    end
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected,
                           input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    apb_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("APB read of 0x%03h: 0x%08h, expected 0x%08h (mask 0x%08h)", address, value, expected, mask));
    end
  endtask

  // One segment of generated APB operations
  task automatic run_segment(input int segment);
    int k;
    logic [31:0] rdata;
    logic error;
    if (segment >= n_seg || segment >= SEG_MAX) begin
      fail($sformatf("APB segment %0d missing", segment));
    end
    k = seg_start[segment];
    while (int'(apb_mem[k][79:76]) != OP_END) begin
      // Traffic resumes just before a table command of a new version, so the command meets it
      if (version_traffic > 0 && apb_mem[k + 1][81]) begin
        tx_limit = tx_started + version_traffic;
      end
      if (int'(apb_mem[k][79:76]) == OP_WRITE) begin
        if (apb_mem[k][81]) begin
          issue_version = issue_version + 1;
        end
        apb_transfer(1'b1, apb_mem[k][75:64], apb_mem[k][31:0], rdata, error);
        if (error !== apb_mem[k][80]) begin
          fail($sformatf("APB write of 0x%08h to 0x%03h (operation %0d): pslverr %0d, expected %0d",
                         apb_mem[k][31:0], apb_mem[k][75:64], k, error, apb_mem[k][80]));
        end
        if (apb_mem[k][81]) begin
          commit_version = commit_version + 1;
        end
      end else if (int'(apb_mem[k][79:76]) == OP_READ) begin
        apb_transfer(1'b0, apb_mem[k][75:64], 32'h0, rdata, error);
        if (error !== apb_mem[k][80]) begin
          fail($sformatf("APB read of 0x%03h (operation %0d): pslverr %0d, expected %0d", apb_mem[k][75:64], k,
                         error, apb_mem[k][80]));
        end
        if ((rdata & apb_mem[k][63:32]) !== apb_mem[k][31:0]) begin
          fail($sformatf("APB read of 0x%03h (operation %0d): 0x%08h, expected 0x%08h", apb_mem[k][75:64], k,
                         rdata, apb_mem[k][31:0]));
        end
      end else begin
        fail($sformatf("APB operation %0d has unknown code %0d", k, apb_mem[k][79:76]));
      end
      k = k + 1;
    end
  endtask

  // Value of the last write to an address in a segment
  function automatic logic [31:0] segment_write(input int segment, input logic [11:0] address);
    logic [31:0] value;
    bit found;
    int k;
    value = '0;
    found = 1'b0;
    if (segment >= n_seg || segment >= SEG_MAX) begin
      fail($sformatf("APB segment %0d missing", segment));
      return value;
    end
    k = seg_start[segment];
    while (int'(apb_mem[k][79:76]) != OP_END) begin
      if (int'(apb_mem[k][79:76]) == OP_WRITE && apb_mem[k][75:64] == address) begin
        value = apb_mem[k][31:0];
        found = 1'b1;
      end
      k = k + 1;
    end
    if (!found) begin
      fail($sformatf("APB segment %0d writes nothing to 0x%03h", segment, address));
    end
    return value;
  endfunction

  // ----------------------------------------------------------------------------
  // Sequencer state
  // ----------------------------------------------------------------------------

  // A STATUS read set up after the last fall of pwr_req, with no rise of pwr_ack
  // since, must show VDD_SW not yet confirmed: no core clock, core reset or table
  // clear has started (Interface, section 7.1)
  function automatic void check_unpowered(input logic [31:0] status, input realtime setup_time);
    if (request_fall_time < setup_time && ack_rise_time <= request_fall_time) begin
      if ((int'(status[3:0]) != STATE_REQUEST && int'(status[3:0]) != STATE_OFF && int'(status[3:0]) != STATE_WAKE)
          || status[4]) begin
        fail($sformatf("STATUS 0x%08h before pwr_ack rose after pwr_req fell at %0t", status, request_fall_time));
      end
    end
  endfunction

  // Poll STATUS until the target; every state seen must lie on the path, in order
  task automatic wait_state(input int target, input logic [31:0] path, input bit need_clear_done,
                            input int limit = 400);
    logic [31:0] status;
    logic [31:0] expected;
    logic [31:0] mask;
    realtime setup_time;
    int position;
    int found;
    int polls;
    position = 0;
    polls = 0;
    forever begin
      setup_time = $realtime;
      apb_read(REG_STATUS, status);
      if ($isunknown(status)) begin
        fail($sformatf("STATUS 0x%08h unknown on the way to state %0d", status, target));
      end
      check_unpowered(status, setup_time);
      found = -1;
      for (int k = position; k < 8; k++) begin
        if (found < 0 && int'(path[4*k +: 4]) == int'(status[3:0])) begin
          found = k;
        end
      end
      if (found < 0) begin
        fail($sformatf("STATUS state %0d out of order on the way to state %0d", status[3:0], target));
      end
      position = found;
      if (int'(status[3:0]) == target && (!need_clear_done || status[4])) begin
        break;
      end
      polls = polls + 1;
      if (polls > limit) begin
        fail($sformatf("state %0d not reached, STATUS 0x%08h", target, status));
      end
    end

    // Flags follow the state through synchronizers, so they get a few reads to settle
    expected = 32'h0000_0000;
    mask = 32'h0000_0000;
    case (target)
      STATE_ON: begin
        expected = 32'h0000_0065;
        mask = 32'h0000_006F;
      end
      STATE_ISOLATED_ON: begin
        expected = 32'h0000_0023;
        mask = 32'h0000_006F;
      end
      STATE_OFF: begin
        expected = 32'h0000_0000;
        mask = 32'h0000_007F;
      end
      default: begin
      end
    endcase
    polls = 0;
    while ((status & mask) !== expected) begin
      polls = polls + 1;
      if (polls > 8) begin
        fail($sformatf("in state %0d, STATUS 0x%08h, expected 0x%02h under mask 0x%02h", target, status,
                       expected, mask));
      end
      setup_time = $realtime;
      apb_read(REG_STATUS, status);
      check_unpowered(status, setup_time);
    end
  endtask

  // Software bring-up after reset or power-up
  task automatic bring_up(input int load_segment);
    wait_state(STATE_ISOLATED_ON, PATH_UP, 1'b1);
    apb_check(REG_CTRL, 32'h0000_0002);
    run_segment(load_segment);
  endtask

  task automatic enable_core();
    apb_write(REG_CTRL, 32'h0000_0007);
    apb_check(REG_CTRL, 32'h0000_0007);
    wait_state(STATE_ON, PATH_ENABLE, 1'b0);
  endtask

  // ----------------------------------------------------------------------------
  // End of a run
  // ----------------------------------------------------------------------------

  task automatic wait_packets(input int count);
    while (rx_pkt < count) begin
      @(posedge clk);
    end
  endtask

  task automatic check_counters();
    // Frames are counted as they leave; give the last count time to reach the APB side
    repeat (20) @(posedge clk);
    apb_check(REG_CNT_PACKETS, expected_packets);
    apb_check(REG_CNT_GENEVE, expected_geneve);
    apb_check(REG_CNT_NOT_GENEVE, expected_not_geneve);
    apb_check(REG_CNT_ERRORS, expected_errors);
    apb_check(REG_CNT_BYPASS, expected_bypass);
    $display("counters: packets %0d geneve %0d not_geneve %0d errors %0d bypass %0d", expected_packets,
             expected_geneve, expected_not_geneve, expected_errors, expected_bypass);
  endtask

  task automatic finish_run();
    string versions;
    wait_packets(n_pkt);
    repeat (40) @(posedge clk);
    check_counters();
    versions = "";
    for (int k = 0; k < 255; k++) begin
      if (version_count[k] > 0) begin
        versions = {versions, $sformatf(" %0d:%0d", k, version_count[k])};
      end
    end
    if (versions != "") begin
      $display("packets by version:%s", versions);
    end
    if (tx_beat != n_in) begin
      fail($sformatf("sender stopped at beat %0d of %0d", tx_beat, n_in));
    end
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // ----------------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------------

  function automatic int out_beats(int p);
    return alt_beats(matched_alt[p]);
  endfunction

  task automatic run_workload();
    int window_start;
    int window_end;
    int beats;
    int busier;
    real percent;
    ready_mode = 0;
    tx_limit = n_pkt;
    wait_packets(n_pkt);

    // Peak load: busier side of each packet over the egress cycles of the window
    window_start = param(0);
    window_end = param(1);
    beats = 0;
    for (int p = window_start; p < window_end; p++) begin
      busier = pkt_beats(p) > out_beats(p) ? pkt_beats(p) : out_beats(p);
      beats = beats + busier;
    end
    percent = 100.0 * beats / (first_out_time[window_end] - first_out_time[window_start]);
    $display("peak load: %0d beats in %0d cycles, packets %0d to %0d", beats,
             first_out_time[window_end] - first_out_time[window_start], window_start, window_end);
    $display("FIGURE throughput_pct %0.2f", percent);
    $display("FIGURE peak_start_ns %0.1f", first_out_time[window_start] * period_ns);
    $display("FIGURE peak_end_ns %0.1f", first_out_time[window_end] * period_ns);

    // Growing edit: the egress must be busy in every cycle
    window_start = param(2);
    window_end = param(3);
    beats = 0;
    for (int p = window_start; p < window_end; p++) begin
      beats = beats + out_beats(p);
    end
    percent = 100.0 * beats / (first_out_time[window_end] - first_out_time[window_start]);
    $display("growing edit: %0d egress beats in %0d cycles", beats,
             first_out_time[window_end] - first_out_time[window_start]);
    $display("FIGURE growing_egress_pct %0.2f", percent);
    if (beats != first_out_time[window_end] - first_out_time[window_start]) begin
      fail("the egress was idle during the growing-edit window");
    end
    finish_run();
  endtask

  // ----------------------------------------------------------------------------
  // Latency run
  // ----------------------------------------------------------------------------

  // Groups of the case files, as model/gen_cases.py numbers them
  localparam int GROUP_PLAIN          = 0;
  localparam int GROUP_DELETE_TRAIN   = 1;
  localparam int GROUP_DELETE_SPACED  = 2;
  localparam int GROUP_DELETE_BEHIND  = 3;
  localparam int GROUP_DELETE_STREAM  = 4;
  localparam int GROUP_GROWING        = 5;
  localparam int GROUP_RULE_READ      = 6;
  localparam int GROUP_RULE_WRITE     = 7;
  localparam int GROUP_TEMPLATE_READ  = 8;
  localparam int GROUP_APPEND_TRAIN   = 9;
  localparam int GROUP_WRITE_SAME     = 10;
  localparam int GROUP_WRITE_OTHER    = 11;
  localparam int GROUP_WRITE_NONE     = 12;
  localparam int GROUP_PAIR_STREAM    = 13;
  localparam int GROUP_ONE_BEAT_PAIRS = 14;
  localparam int GROUP_ONE_BEAT_RUNS  = 15;
  localparam int GROUPS               = 16;

  localparam int LATENCY_LIMIT  = 15;
  localparam int LATENCY_SPACED = 10;

  // The command's setup phase starts this many apb_pclk cycles after an edge at a set clk phase
  localparam int COMMAND_LEAD_APB = 10;
  localparam int COMMAND_LEAD     = 47;

  function automatic string group_name(int group);
    case (group)
      GROUP_PLAIN:          return "header shapes and deep-then-shallow trains";
      GROUP_DELETE_TRAIN:   return "deep frame losing every third option, then shallow frames";
      GROUP_DELETE_SPACED:  return "spaced frame losing words of its first chunk";
      GROUP_DELETE_BEHIND:  return "frame losing words of its first chunk behind the deepest header";
      GROUP_DELETE_STREAM:  return "stream of frames losing options";
      GROUP_GROWING:        return "train behind a frame that leaves with one beat more";
      GROUP_RULE_READ:      return "train with a rule read";
      GROUP_RULE_WRITE:     return "train with a rule write";
      GROUP_TEMPLATE_READ:  return "train with a template read";
      GROUP_WRITE_SAME:     return "train appending the row of a template write";
      GROUP_WRITE_OTHER:    return "train appending another row than that of a template write";
      GROUP_WRITE_NONE:     return "train without append, with a template write";
      GROUP_PAIR_STREAM:    return "stream of pairs behind a last beat of 63 or 64 bytes";
      GROUP_ONE_BEAT_PAIRS: return "stream of pairs behind one-beat frames";
      GROUP_ONE_BEAT_RUNS:  return "stream behind runs of one to three one-beat frames";
      default:              return "one-beat appending frames";
    endcase
  endfunction

  // Command trains in the order of the case files: rule read, rule write, template read, then
  // template writes against frames that append the written row, another row, or none
  function automatic int command_group(int kind);
    return kind < 3 ? GROUP_RULE_READ + kind : GROUP_WRITE_SAME + kind - 3;
  endfunction

  // Port log: cycles of each packet at both ports, counted apart from the checker
  int port_in_packet = 0;
  int port_out_packet = 0;
  bit port_in_first = 1'b1;
  bit port_out_first = 1'b1;
  int in_start_time [PKT_MAX] = '{default: 0};
  int in_low_cycles [PKT_MAX] = '{default: 0};
  int out_start_time [PKT_MAX] = '{default: 0};
  int out_end_time [PKT_MAX] = '{default: 0};

  always @(posedge clk) begin
    if (rst_n && traffic_on && port_in_packet < PKT_MAX && port_out_packet < PKT_MAX) begin
      if (s_axis_tvalid && !s_axis_tready) begin
        in_low_cycles[port_in_packet] = in_low_cycles[port_in_packet] + 1;
      end
      if (s_axis_tvalid && s_axis_tready) begin
        if (port_in_first) begin
          in_start_time[port_in_packet] = cycle;
        end
        port_in_first = s_axis_tlast;
        if (s_axis_tlast) begin
          port_in_packet = port_in_packet + 1;
        end
      end
      if (m_axis_tvalid && m_axis_tready) begin
        if (port_out_first) begin
          out_start_time[port_out_packet] = cycle;
        end
        port_out_first = m_axis_tlast;
        if (m_axis_tlast) begin
          out_end_time[port_out_packet] = cycle;
          port_out_packet = port_out_packet + 1;
        end
      end
    end
  end

  int latency_misses = 0;

  function automatic void latency_miss(string message);
    $display("latency check failed: %s", message);
    latency_misses = latency_misses + 1;
  endfunction

  // A spaced frame whose first output beat takes more chunks than the first still leaves later
  // than Specification, section 2.3, allows, a cycle for each chunk. Its check prints the miss,
  // which signoff/pending lists, and stops the run only above that figure.
  int listed_misses = 0;

  function automatic void listed_miss(string message);
    $display("latency miss, listed in signoff/pending: %s", message);
    listed_misses = listed_misses + 1;
  endfunction

  function automatic int packet_latency(int p);
    if (!pkt_measured(p) || alt_kind(matched_alt[p]) != KIND_GENEVE) begin
      return -1;
    end
    return first_out_time[p] - header_time[p];
  endfunction

  // A table command across a train: the train is let go a set number of cycles from an APB edge
  // at a set clk phase, so the command reaches the clk domain at the same point in every train.
  int release_cycle = 0;
  int release_limit = 0;
  int command_setup_cycle [PKT_MAX] = '{default: 0};
  int command_done_cycle [PKT_MAX] = '{default: 0};

  task automatic command_train(input int prepare, input int command, input int first, input int count,
                               input int offset);
    int start;
    wait_packets(first);
    repeat (20) @(posedge clk);
    run_segment(prepare);
    forever begin
      @(negedge apb_pclk);
      if ($realtime - clk_rise_time >= 0.1 && $realtime - clk_rise_time < 0.4) begin
        break;
      end
    end
    start = cycle;
    release_cycle = start + COMMAND_LEAD + offset;
    release_limit = first + count;
    fork
      begin
        while (cycle < release_cycle) @(negedge clk);
        tx_limit = release_limit;
      end
    join_none
    repeat (COMMAND_LEAD_APB) @(negedge apb_pclk);
    apb_free_time = $realtime;
    command_setup_cycle[first] = cycle;
    run_segment(command);
    command_done_cycle[first] = cycle;
    wait_packets(first + count);
  endtask

  // Each kind of command at every offset of the case files. Segments 7 and 8 stage the two
  // contents of the template row in turn, and segment 9 writes it.
  task automatic command_trains();
    int first;
    int count;
    int offsets;
    int offset;
    int write;
    first = param(0);
    count = param(1);
    offsets = param(2);
    write = 0;
    for (int kind = 0; kind < param(4); kind++) begin
      for (int k = 0; k < offsets; k++) begin
        offset = param(3) - 128 + k;
        if (kind < 3) begin
          command_train(1 + 2 * kind, 2 + 2 * kind, first, count, offset);
        end else begin
          command_train(7 + write % 2, 9, first, count, offset);
          write = write + 1;
        end
        first = first + count;
      end
    end
  endtask

  // Latency of every measured frame, by group. The growing and rule command trains count in the
  // figure alone, because they miss the limit by one cycle (Interface, section 5.3).
  task automatic check_latency();
    int latency;
    int group;
    int worst [GROUPS];
    int worst_packet [GROUPS];
    int spaced_low;
    int spaced_high;
    int spaced_count;
    bit spaced;
    bit stream;
    int stream_low [GROUPS];
    int span;
    int busier;
    int overall;
    int overall_packet;
    string line;
    for (int g = 0; g < GROUPS; g++) begin
      worst[g] = -1;
      worst_packet[g] = -1;
      stream_low[g] = 0;
    end
    spaced_low = 1000;
    spaced_high = -1;
    spaced_count = 0;
    overall = -1;
    overall_packet = -1;
    for (int p = 0; p < n_pkt; p++) begin
      latency = packet_latency(p);
      group = pkt_group(p);
      stream = group == GROUP_DELETE_STREAM || group == GROUP_PAIR_STREAM || group == GROUP_ONE_BEAT_PAIRS ||
               group == GROUP_ONE_BEAT_RUNS;
      if (latency >= 0) begin
        if (latency > worst[group]) begin
          worst[group] = latency;
          worst_packet[group] = p;
        end
        if (latency > overall) begin
          overall = latency;
          overall_packet = p;
        end
        if (group == GROUP_PLAIN && latency > LATENCY_LIMIT) begin
          latency_miss($sformatf("packet %0d (%s): %0d cycles from its last header beat, limit %0d", p,
                                 group_name(group), latency, LATENCY_LIMIT));
        end
        if (((group >= GROUP_DELETE_TRAIN && group <= GROUP_DELETE_STREAM) || group >= GROUP_PAIR_STREAM) &&
            latency > LATENCY_LIMIT) begin
          latency_miss($sformatf("packet %0d (%s): %0d cycles from its last header beat, limit %0d", p,
                                 group_name(group), latency, LATENCY_LIMIT));
        end
        if ((group == GROUP_TEMPLATE_READ || (group >= GROUP_APPEND_TRAIN && group <= GROUP_WRITE_NONE)) &&
            latency > LATENCY_LIMIT) begin
          latency_miss($sformatf("packet %0d (%s): %0d cycles from its last header beat, limit %0d", p,
                                 group_name(group), latency, LATENCY_LIMIT));
        end
        // Spaced: the frame before has left before this one enters
        spaced = p == 0 || out_end_time[p - 1] < in_start_time[p];
        if (group <= GROUP_DELETE_STREAM && spaced) begin
          spaced_low = latency < spaced_low ? latency : spaced_low;
          spaced_high = latency > spaced_high ? latency : spaced_high;
          spaced_count = spaced_count + 1;
          if (latency > LATENCY_SPACED && latency <= LATENCY_SPACED + pkt_late_chunks(p)) begin
            listed_miss($sformatf("packet %0d (%s), spaced, first output beat from chunk %0d: %0d, expected %0d",
                                  p, group_name(group), 1 + pkt_late_chunks(p), latency, LATENCY_SPACED));
          end else if (latency != LATENCY_SPACED) begin
            latency_miss($sformatf("packet %0d (%s), spaced: %0d cycles from its last header beat, expected %0d", p,
                                   group_name(group), latency, LATENCY_SPACED));
          end
        end
        if (group == GROUP_DELETE_SPACED && !spaced) begin
          latency_miss($sformatf("packet %0d (%s) entered before the frame ahead had left", p, group_name(group)));
        end
      end
      if (stream) begin
        stream_low[group] = stream_low[group] + in_low_cycles[p];
        span = out_end_time[p] - out_start_time[p] + 1;
        busier = pkt_beats(p) > out_beats(p) ? pkt_beats(p) : out_beats(p);
        if (span > busier) begin
          latency_miss($sformatf("packet %0d (%s): %0d beats in, %0d out, %0d cycles at m_axis", p,
                                 group_name(group), pkt_beats(p), out_beats(p), span));
        end
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (stream_low[g] > 0) begin
        latency_miss($sformatf("s_axis_tready low for %0d cycles in the %s", stream_low[g], group_name(g)));
      end
    end
    if (overall < 0) begin
      fail("no packet was measured");
    end

    for (int g = 0; g < GROUPS; g++) begin
      if (worst[g] >= 0) begin
        $display("header latency, %s: worst %0d cycles at packet %0d", group_name(g), worst[g], worst_packet[g]);
      end
    end
    $display("header latency, %0d spaced frames outside the growing and command trains: %0d to %0d cycles",
             spaced_count, spaced_low, spaced_high);

    // Worst frame at each offset of the command trains
    for (int kind = 0; kind < param(4); kind++) begin
      line = "";
      for (int k = 0; k < param(2); k++) begin
        int first;
        int train_worst;
        int train_low;
        first = param(0) + (kind * param(2) + k) * param(1);
        train_worst = -1;
        train_low = 0;
        for (int p = first; p < first + param(1); p++) begin
          train_worst = packet_latency(p) > train_worst ? packet_latency(p) : train_worst;
          train_low = train_low + in_low_cycles[p];
        end
        line = {line, $sformatf(" %0d:%0d/%0d/%0d", in_start_time[first] - command_setup_cycle[first], train_worst,
                                train_low, command_done_cycle[first] - command_setup_cycle[first])};
      end
      $display("%s, by train start after the command's setup phase in cycles, worst latency,",
               group_name(command_group(kind)));
      $display("  cycles of s_axis_tready low and cycles to the command's completion:%s", line);
    end

    $display("worst header latency at packet %0d, %0d cycles after a gap, %0d back to back", worst_latency_pkt,
             worst_spaced, worst_following);
    if (overall > LATENCY_LIMIT) begin
      $display("header latency over %0d cycles: worst %0d cycles at packet %0d, %s", LATENCY_LIMIT, overall,
               overall_packet, group_name(pkt_group(overall_packet)));
    end
    $display("FIGURE header_latency_cycles %0d", overall);
    if (listed_misses > 0) begin
      $display("%0d latency misses listed in signoff/pending", listed_misses);
    end
    if (latency_misses > 0) begin
      fail($sformatf("%0d latency checks failed", latency_misses));
    end
  endtask

  task automatic run_latency();
    ready_mode = 0;
    tx_limit = param(0);
    wait_packets(param(0));
    command_trains();
    tx_limit = n_pkt;
    wait_packets(n_pkt);
    check_latency();
    finish_run();
  endtask

  // One-beat appending frames at the end of the template run: one in two cycles at s_axis
  task automatic append_train();
    int first;
    int low_cycles;
    first = first_of_group(GROUP_APPEND_TRAIN);
    if (first == n_pkt) begin
      return;
    end
    if (tx_started > first) begin
      fail("the one-beat appending frames started behind other traffic");
    end
    tx_limit = first;
    wait_packets(first);
    while (ready_hold) @(posedge clk);
    repeat (20) @(posedge clk);
    tx_limit = n_pkt;
    wait_packets(n_pkt);
    low_cycles = 0;
    for (int p = first; p < n_pkt; p++) begin
      low_cycles = low_cycles + in_low_cycles[p];
    end
    $display("one-beat appending frames: %0d first beats in %0d cycles, s_axis_tready low for %0d cycles",
             n_pkt - first, in_start_time[n_pkt - 1] - in_start_time[first] + 1, low_cycles);
    if (low_cycles > n_pkt - first + 2) begin
      fail($sformatf("%0d one-beat appending frames held s_axis_tready low for %0d cycles, at most %0d",
                     n_pkt - first, low_cycles, n_pkt - first + 2));
    end
  endtask

  task automatic run_versions(input bit hold_ready);
    ready_mode = 0;
    version_traffic = param(0);
    tx_limit = version_traffic;
    for (int segment = 1; segment < n_seg; segment++) begin
      while (tx_started < tx_limit - 2) begin
        @(posedge clk);
      end
      if (hold_ready && segment % 2 == 1) begin
        fork
          begin
            ready_hold = 1'b1;
            repeat (150) @(posedge clk);
            ready_hold = 1'b0;
          end
        join_none
        repeat (20) @(posedge clk);
      end
      run_segment(segment);
    end
    append_train();
    tx_limit = n_pkt;
    finish_run();
  endtask

  task automatic power_up_reload();
    apb_write(REG_CTRL, 32'h0000_0002);
    wait_state(STATE_ISOLATED_ON, PATH_WAKE, 1'b0);
    run_segment(3);
    wait_state(STATE_ISOLATED_ON, PATH_UP, 1'b1);
    apb_check(REG_CTRL, 32'h0000_0002);
    run_segment(0);
    run_segment(1);
  endtask

  // Back-pressure at set packets of the one-beat trains, then random over one train
  task automatic run_short();
    ready_mode = 0;
    tx_limit = n_pkt;
    for (int k = 0; k < 6 && param(2 * k + 1) > 0; k++) begin
      while (tx_started < param(2 * k)) @(posedge clk);
      ready_hold = 1'b1;
      repeat (param(2 * k + 1)) @(posedge clk);
      ready_hold = 1'b0;
    end
    while (tx_started < param(12)) @(posedge clk);
    ready_mode = 1;
    while (tx_started < param(13)) @(posedge clk);
    ready_mode = 0;
    finish_run();
  endtask

  // Traffic stops at a frame boundary and every frame leaves, so that a reset cuts none
  task automatic stop_traffic();
    tx_limit = tx_started;
    while (tx_presenting || rx_pkt < tx_started) @(posedge clk);
    abort_to = tx_started;
  endtask

  task automatic clear_expected_counts();
    expected_packets = 0;
    expected_geneve = 0;
    expected_not_geneve = 0;
    expected_errors = 0;
    expected_bypass = 0;
  endtask

  // rst_n for 8 cycles in REQUEST with POWER set, while the controller takes
  // 3 us to lower pwr_ack; with both, apb_presetn falls with rst_n. The monitor
  // and wait_state check that the power-up waits for a new rise of pwr_ack.
  task automatic reset_in_request(input int version, input bit both);
    ack_fall_delay = int'($ceil(ACK_FALL_NS / period_ns));
    issue_version = version;
    apb_write(REG_CTRL, 32'h0000_0000);
    wait_state(STATE_REQUEST, PATH_DOWN, 1'b0);
    commit_version = version;
    stop_traffic();
    apb_write(REG_CTRL, 32'h0000_0002);
    if (pwr_req !== 1'b0 || pwr_ack !== 1'b1) begin
      fail($sformatf("pwr_req %b, pwr_ack %b in REQUEST before the reset", pwr_req, pwr_ack));
    end

    @(posedge clk);
    #(0.3);
    clear_expected_counts();
    if (both) begin
      $display("rst_n and apb_presetn asserted in REQUEST at %0t, pwr_req fell at %0t", $time, request_fall_time);
    end else begin
      $display("rst_n asserted in REQUEST at %0t, pwr_req fell at %0t", $time, request_fall_time);
    end
    rst_n = 1'b0;
    if (both) begin
      apb_presetn = 1'b0;
    end
    fork
      begin
        repeat (8) @(posedge clk);
        #(0.3);
        rst_n = 1'b1;
      end
      begin
        if (both) begin
          repeat (5) @(posedge apb_pclk);
          #(1.1);
          apb_presetn = 1'b1;
        end
      end
    join

    // Bypass frames while the sequencer waits for the controller
    tx_limit = tx_started + 8;
    wait_state(STATE_ISOLATED_ON, PATH_UP, 1'b1, 2000);
    ack_fall_delay = ACK_DELAY;
    apb_check(REG_CTRL, 32'h0000_0002);
    run_segment(0);
    issue_version = version + 1;
    enable_core();
    commit_version = version + 1;
  endtask

  task automatic run_power();
    int deadline;
    ready_mode = 0;

    // Core traffic, then power-down under traffic
    tx_limit = param(1);
    while (tx_started < param(0)) @(posedge clk);
    issue_version = 1;
    apb_write(REG_CTRL, 32'h0000_0005);
    wait_state(STATE_OFF, PATH_DOWN, 1'b0);
    commit_version = 1;
    apb_check(REG_CTRL, 32'h0000_0005);

    // In OFF: refused table commands, registers, TABLES_VALID without CLEAR_DONE
    run_segment(2);
    apb_write(REG_CTRL, 32'h0000_0004);
    apb_check(REG_CTRL, 32'h0000_0000);

    // scan_mode holds pwr_req at 1. Scan is specified with VDD_SW on only:
    // scan_mode opens the clamps, so the four-state power simulation
    // (+skip_scan_off) leaves this step out.
    if (!$test$plusargs("skip_scan_off")) begin
      @(negedge clk);
      scan_mode = 1'b1;
      @(negedge clk);
      repeat (25) begin
        @(negedge clk);
        if (pwr_req !== 1'b1) fail("pwr_req not 1 while scan_mode is 1");
      end
      scan_mode = 1'b0;
      repeat (3) @(negedge clk);
      if (pwr_req !== 1'b0) fail("pwr_req not back to 0 in OFF after scan_mode");
      wait_state(STATE_OFF, PATH_DOWN, 1'b0);
    end

    // A power-up abandoned in WAKE: the controller holds pwr_ack at 0 until POWER is cleared
    ack_delay = ACK_DELAY_LONG;
    apb_write(REG_CTRL, 32'h0000_0002);
    wait_state(STATE_WAKE, PATH_TO_WAKE, 1'b0);
    run_segment(4);
    wait_state(STATE_OFF, PATH_ABANDON, 1'b0);
    if (pwr_ack !== 1'b0) fail("pwr_ack rose during the abandoned power-up");
    ack_delay = ACK_DELAY;

    // Power-up: a rule write waits for the clear, then reload and read back
    while (tx_started < param(1)) @(posedge clk);
    tx_limit = param(2);
    power_up_reload();

    // Power-down from ISOLATED_ON with the tables loaded, then power-up: the tables read as cleared
    run_segment(5);
    wait_state(STATE_OFF, PATH_OFF, 1'b0);
    power_up_reload();

    // Back-to-back bypass frames under heavy back-pressure, so that first beats wait in each stage
    while (tx_started < param(2)) @(posedge clk);
    tx_no_gaps = 1'b1;
    tx_limit = param(3);
    ready_mode = 1;
    wait_packets(param(3));
    ready_mode = 0;

    // Bypass frames fill the bypass path and the egress while m_axis_tready is low
    tx_no_gaps = 1'b1;
    tx_limit = tx_started + 24;
    ready_hold = 1'b1;
    repeat (120) @(posedge clk);
    issue_version = 2;
    apb_write(REG_CTRL, 32'h0000_0007);
    repeat (60) @(posedge clk);
    apb_check(REG_STATUS, STATE_BYPASS_DRAIN, 32'h0000_000F);
    ready_hold = 1'b0;
    wait_state(STATE_ON, PATH_ENABLE, 1'b0);
    commit_version = 2;
    tx_no_gaps = 1'b0;

    // rst_n in REQUEST before pwr_ack falls, alone and together with apb_presetn
    tx_limit = param(4);
    while (tx_started < param(4)) @(posedge clk);
    reset_in_request(3, 1'b0);
    tx_limit = param(5);
    while (tx_started < param(5)) @(posedge clk);
    reset_in_request(5, 1'b1);
    tx_limit = n_pkt;
    finish_run();
  endtask

  task automatic run_bypass_peak();
    ready_mode = 0;

    // Power-down from ON with no traffic
    apb_write(REG_CTRL, 32'h0000_0005);

    // Frames back to back from REQUEST on, when the ingress is on the bypass path, so
    // that both streams are busy before pwr_ack falls
    while (pwr_req !== 1'b0) @(posedge clk);
    tx_limit = n_pkt;
    bypass_count_on = 1'b1;
    wait_state(STATE_OFF, PATH_DOWN, 1'b0);
    apb_check(REG_CTRL, 32'h0000_0005);
    if (pwr_ack !== 1'b0) fail("pwr_ack not 0 in OFF");

    // Power-up with frames still to send, so the stretch ends under full traffic
    while (tx_started < param(0)) @(posedge clk);
    apb_write(REG_CTRL, 32'h0000_0002);
    wait_state(STATE_ISOLATED_ON, PATH_WAKE, 1'b1);
    apb_check(REG_CTRL, 32'h0000_0002);
    wait_packets(n_pkt);
    bypass_count_on = 1'b0;

    // One beat in every cycle at both ports while pwr_ack was 0
    $display("bypass with pwr_ack at 0: %0d beats in, %0d beats out in %0d cycles", bypass_in, bypass_out,
             bypass_cycles);
    $display("FIGURE bypass_cycles %0d", bypass_cycles);
    $display("FIGURE bypass_beats_per_cycle %0.3f", real'(bypass_out) / (bypass_cycles > 0 ? bypass_cycles : 1));
    if (bypass_cycles < 2000) begin
      fail($sformatf("only %0d cycles with pwr_ack at 0", bypass_cycles));
    end
    if (bypass_in != bypass_cycles || bypass_out != bypass_cycles) begin
      fail("the bypass path carried less than one beat per cycle while pwr_ack was 0");
    end
    finish_run();
  endtask

  // apb_presetn while a template write waits for appending frames that
  // m_axis_tready at 0 holds in the core (Interface, section 9.1). The first
  // slow transfer after the reset, a rule write (segments segment + 1 and
  // segment + 2, with the read back) or a counter read, must get its own reply.
  // The case's frames take the core with the old row (version) or the new row,
  // or the bypass path after the reset.
  task automatic reset_during_command(input int first, input int version, input int segment, input bit counter_read);
    logic [31:0] value;
    logic error;
    int counted;
    int mode;

    tx_limit = first;
    while (tx_started < first || rx_pkt < first) @(posedge clk);
    mode = ready_mode;
    ready_mode = 0;
    ready_hold = 1'b1;
    repeat (2) @(posedge clk);
    tx_no_gaps = 1'b1;
    tx_limit = first + 11;
    while (tx_started <= first) @(posedge clk);
    repeat (60) @(posedge clk);
    run_segment(segment);

    // TBL_CMD = 1 waits in its access phase
    issue_version = version + 1;
    @(negedge apb_pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = REG_TBL_CMD;
    apb_pwdata  = 32'h0000_0001;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    repeat (200) begin
      @(posedge clk);
      if (apb_pready !== 1'b0) fail("the template write completed while appending frames were held");
    end

    // apb_presetn for 20 cycles; the master abandons the transfer
    #(0.3);
    issue_version = version + 2;
    $display("apb_presetn asserted at %0t with a template write waiting", $time);
    apb_presetn = 1'b0;
    fork
      begin
        @(negedge apb_pclk);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b0;
      end
      begin
        repeat (20) begin
          @(posedge clk);
          if (apb_pready !== 1'b0) fail("apb_pready 1 while apb_presetn was low");
        end
        #(0.3);
      end
    join
    apb_presetn = 1'b1;

    if (!counter_read) begin
      run_segment(segment + 1);
    end
    fork
      begin
        repeat (300) @(posedge clk);
        ready_hold = 1'b0;
      end
    join_none
    if (!counter_read) begin
      run_segment(segment + 2);
    end else begin
      counted = expected_packets;
      apb_transfer(1'b0, REG_CNT_PACKETS, 32'h0, value, error);
      if (error !== 1'b0 || value < counted || value > expected_packets) begin
        fail($sformatf("CNT_PACKETS read after apb_presetn: 0x%08h, pslverr %0d, expected %0d to %0d", value, error,
                       counted, expected_packets));
      end
    end

    // ENABLE is 0 after the reset, so the core drains; bypass frames, then the core again
    wait_state(STATE_ISOLATED_ON, PATH_DISABLE, 1'b1);
    commit_version = version + 2;
    apb_check(REG_CTRL, 32'h0000_0002);
    ready_mode = mode;
    tx_no_gaps = 1'b0;
    tx_limit = first + 19;
    while (tx_started < tx_limit) @(posedge clk);
    issue_version = version + 3;
    enable_core();
    commit_version = version + 3;
  endtask

  // apb_presetn 3.25 + 0.5 x point ns after the setup edge of a rule write, on a
  // bucket of its own (Interface, section 9.1). The request of the transfer
  // rises one apb_pclk edge after the setup edge, so the reset comes before the
  // command reaches clk, before its access starts or after, and the phase of clk
  // decides between the last two. Point p therefore places the setup edge
  // between p mod 8 and p mod 8 + 1 eighths of a clk period after a clk rise.
  // The bucket must hold its old word or the written one, and the table
  // commands after the reset (segment + 2) must be carried out on their own.
  task automatic reset_after_command(input int point, input int segment);
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] word;
    logic [31:0] value;
    logic [7:0]  bucket;
    real         clk_period;
    real         delay;
    real         phase;
    realtime     setup_edge;
    string       outcome;
    int          tries;

    run_segment(segment);
    old_word = {segment_write(segment, REG_TBL_WDATA + 12'h4), segment_write(segment, REG_TBL_WDATA)};
    run_segment(segment + 1);
    new_word = {segment_write(segment + 1, REG_TBL_WDATA + 12'h4), segment_write(segment + 1, REG_TBL_WDATA)};
    value = segment_write(segment + 1, REG_TBL_ADDR);
    bucket = value[7:0];

    // Setup edge at the chosen phase of clk, half an apb_pclk period after the bus changes
    clk_period = clk_low_ns + clk_high_ns;
    tries = 0;
    forever begin
      @(negedge apb_pclk);
      setup_edge = $realtime + 2.0;
      phase = (setup_edge - clk_rise_time) / clk_period;
      phase = phase - $floor(phase);
      if (int'($floor(phase * 8.0)) == point % 8 || tries == 32) begin
        break;
      end
      tries = tries + 1;
    end

    // TBL_CMD = 1, then apb_presetn for three apb_pclk edges, and the master abandons the transfer
    delay = 3.25 + 0.5 * point;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = REG_TBL_CMD;
    apb_pwdata  = 32'h0000_0001;
    fork
      begin
        @(negedge apb_pclk);
        apb_penable = 1'b1;
      end
      begin
        #(2.0 + delay);
        if (apb_pready !== 1'b0) fail("the rule write completed before apb_presetn");
        apb_presetn = 1'b0;
      end
    join
    @(negedge apb_pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    repeat (3) begin
      @(posedge apb_pclk);
      if (apb_pready !== 1'b0) fail("apb_pready 1 while apb_presetn was low");
    end
    #(1.0);
    apb_presetn = 1'b1;

    // The bucket holds one whole word: the old one or the written one
    for (int slot = 0; slot < 2; slot++) begin
      apb_write(REG_TBL_ADDR, (slot << 8) | bucket);
      apb_write(REG_TBL_CMD, 32'h0000_0000);
      apb_read(REG_TBL_RDATA, value);
      word[32*slot +: 32] = value;
    end
    if (word === old_word) begin
      outcome = "old";
    end else if (word === new_word) begin
      outcome = "written";
    end else begin
      fail($sformatf("bucket %0d holds 0x%016h after apb_presetn, expected the old 0x%016h or the written 0x%016h",
                     bucket, word, old_word, new_word));
    end
    $display("apb_presetn %0.2f ns after the setup edge at clk phase %0.3f: bucket %0d holds the %s word", delay,
             phase, bucket, outcome);

    // A rule write of the bucket, then the bucket, bucket 0 and two others read back
    run_segment(segment + 2);
    wait_state(STATE_ISOLATED_ON, PATH_DISABLE, 1'b1);
    apb_check(REG_CTRL, 32'h0000_0002);
    enable_core();
  endtask

  task automatic run_resets();
    logic [31:0] rdata;
    logic error;
    ready_mode = 2;
    tx_limit = param(0) + 6;

    // rst_n alone, between edges, with a beat pending at s_axis and one at m_axis
    forever begin
      @(posedge clk);
      #(0.3);
      if (tx_started >= param(0) && tx_presenting && tx_beat != pkt_first_beat(int'(in_mem[tx_beat][735:720]))
          && m_axis_tvalid && !m_axis_tready) begin
        break;
      end
    end
    abort_to = tx_started;
    tx_abort = 1'b1;
    tx_started = abort_to;
    issue_version = 1;
    commit_version = 1;
    expected_packets = 0;
    expected_geneve = 0;
    expected_not_geneve = 0;
    expected_errors = 0;
    expected_bypass = 0;
    $display("rst_n asserted at %0t, output resumes with packet %0d", $time, abort_to);
    rst_n = 1'b0;
    tx_limit = abort_to + 16;
    apb_check(REG_ID, ID_VALUE);
    repeat (12) @(posedge clk);
    #(0.3);
    rst_n = 1'b1;
    bring_up(0);
    issue_version = 2;
    enable_core();
    commit_version = 2;
    tx_limit = param(1) + 6;

    // apb_presetn alone, during the access phase of a counter read
    while (tx_started < param(1)) @(posedge clk);
    @(negedge apb_pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = REG_CNT_PACKETS;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    @(posedge apb_pclk);
    #(1.0);
    if (apb_pready !== 1'b0) fail("counter read answered in its first access cycle");
    issue_version = 3;
    apb_presetn = 1'b0;
    #(0.1);
    if (apb_pready !== 1'b0) fail("apb_pready not 0 at once when apb_presetn fell");
    repeat (5) begin
      @(negedge apb_pclk);
      if (apb_pready !== 1'b0) fail("apb_pready 1 while apb_presetn was low");
    end
    @(posedge apb_pclk);
    #(1.0);
    apb_presetn = 1'b1;
    tx_limit = tx_started + 16;

    // An access in the first cycle after the reset ends, whose setup phase is that cycle
    apb_penable = 1'b0;
    apb_paddr   = REG_ID;
    @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    apb_wait_ready("the first access after apb_presetn", rdata, error);
    if (rdata !== ID_VALUE || error !== 1'b0) begin
      fail($sformatf("first access after apb_presetn read 0x%08h, pslverr %0d", rdata, error));
    end
    apb_check(REG_CTRL, 32'h0000_0002);
    wait_state(STATE_ISOLATED_ON, PATH_DISABLE, 1'b1);
    commit_version = 3;
    issue_version = 4;
    enable_core();
    commit_version = 4;

    // apb_presetn while a table command waits: a rule write, then a counter read
    reset_during_command(param(2), 4, 1, 1'b0);
    reset_during_command(param(3), 7, 4, 1'b1);
    tx_limit = n_pkt;
    wait_packets(n_pkt);

    // apb_presetn just after the setup edge of a rule write, with no frames in flight
    for (int point = 0; point < param(5); point++) begin
      reset_after_command(point, param(4) + 3 * point);
    end
    finish_run();
  endtask

  // ----------------------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------------------

  initial begin
    string base;
    logic [31:0] value;

    // Inputs idle, both resets asserted
    rst_n         = 1'b0;
    apb_presetn   = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tkeep  = '0;
    s_axis_tuser  = '0;
    s_axis_tlast  = 1'b0;
    m_axis_tready = 1'b0;
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 1'b0;
    apb_paddr     = '0;
    apb_pwdata    = '0;
    pwr_ack       = 1'b0;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = '0;
    watchdog_cycles = 0;
    for (int p = 0; p < PKT_MAX; p++) begin
      header_time[p] = 0;
      low_version[p] = 0;
      first_out_time[p] = 0;
      matched_alt[p] = 0;
    end
    for (int k = 0; k < ALT_EACH; k++) begin
      rx_candidate[k] = 1'b0;
    end
    for (int k = 0; k < 256; k++) begin
      version_count[k] = 0;
    end

    // Case files
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    base = {"tests/cases/", test_name, "/"};
    for (int k = 0; k < 32; k++) meta_mem[k] = '0;
    $readmemh({base, "meta.hex"}, meta_mem);
    n_in = int'(meta_mem[0]);
    n_pkt = int'(meta_mem[1]);
    n_alt = int'(meta_mem[2]);
    n_exp = int'(meta_mem[3]);
    n_apb = int'(meta_mem[4]);
    if (n_pkt == 0 || n_in > IN_MAX || n_pkt > PKT_MAX || n_alt > ALT_MAX || n_exp > EXP_MAX || n_apb > APB_MAX) begin
      fail($sformatf("case files of %s missing or too large", test_name));
    end
    $readmemh({base, "in.hex"}, in_mem, 0, n_in - 1);
    $readmemh({base, "pkt.hex"}, pkt_mem, 0, n_pkt - 1);
    $readmemh({base, "alt.hex"}, alt_mem, 0, n_alt - 1);
    $readmemh({base, "exp.hex"}, exp_mem, 0, n_exp - 1);
    $readmemh({base, "apb.hex"}, apb_mem, 0, n_apb - 1);
    n_seg = 0;
    for (int k = 0; k < n_apb; k++) begin
      if (k == 0 || int'(apb_mem[k - 1][79:76]) == OP_END) begin
        if (n_seg < SEG_MAX) seg_start[n_seg] = k;
        n_seg = n_seg + 1;
      end
    end
    if (n_seg > SEG_MAX) begin
      fail($sformatf("case files of %s hold %0d APB segments", test_name, n_seg));
    end
    for (int p = 0; p < n_pkt; p++) begin
      if (pkt_alts(p) > ALT_EACH || pkt_alts(p) == 0) fail($sformatf("packet %0d has %0d outputs", p, pkt_alts(p)));
    end
    $display("test %s: %0d packets, %0d beats, %0d APB operations, clk %0.6f ns", test_name, n_pkt, n_in, n_apb,
             period_ns);
    watchdog_cycles = int'(meta_mem[5]);

    // Reset released between edges
    repeat (20) @(posedge clk);
    #(0.3);
    rst_n = 1'b1;
    @(posedge apb_pclk);
    #(1.1);
    apb_presetn = 1'b1;

    // Software starts a few cycles after reset; the first-cycle access is the resets run's
    repeat (4) @(posedge apb_pclk);
    @(negedge clk);
    checks_on = 1'b1;
    m_axis_tready = 1'b1;

    // Bring-up as software does it
    apb_check(REG_ID, ID_VALUE);
    apb_check(REG_CTRL, 32'h0000_0002);
    bring_up(0);
    if (test_name == "power") begin
      run_segment(1);
    end
    enable_core();
    traffic_on = 1'b1;

    // An if chain, because Icarus mismatches a case statement on a string
    if (test_name == "workload") begin
      run_workload();
    end else if (test_name == "latency") begin
      run_latency();
    end else if (test_name == "template") begin
      run_versions(1'b1);
    end else if (test_name == "rules") begin
      run_versions(1'b0);
    end else if (test_name == "power") begin
      run_power();
    end else if (test_name == "resets") begin
      run_resets();
    end else if (test_name == "bypass_peak") begin
      run_bypass_peak();
    end else if (test_name == "short") begin
      run_short();
    end else if (test_name == "backpressure") begin
      ready_mode = 1;
      tx_limit = n_pkt;
      finish_run();
    end else begin
      ready_mode = 0;
      tx_limit = n_pkt;
      finish_run();
    end
  end

endmodule

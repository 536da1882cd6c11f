// ----------------------------------------------------------------------------
// grw_power_sim.sv    Switched supply and unknown-value monitor, power run
// ----------------------------------------------------------------------------

// Runs as a second top beside grw_tb (+test=power) on the netlist. VDD_SW is
// taken as off from the fall of pwr_req to the next rise of pwr_ack, the
// longest time that the power handshake allows, so a pwr_req that rises again
// while pwr_ack is still 1 finds it off. While it is off every output of a
// switched cell is forced unknown; on the way down every switched flop, clock
// gate and macro word loses its state, so it stays unknown after power-up
// until the logic writes it.
module grw_power_sim;

  `include "power_domain.svh"

  localparam int SHOW_LIMIT = 24;

  // ----------------------------------------------------------------------------
  // Switched supply
  // ----------------------------------------------------------------------------

  bit      supply_on   = 1'b0;
  logic    ack_before  = 1'b0;
  int      power_downs = 0;
  int      power_ups   = 0;
  realtime off_time    = 0.0;

  initial begin
    switch_off();
  end

  always @(grw_tb.pwr_req or grw_tb.pwr_ack) begin
    if (grw_tb.pwr_req === 1'b1 && grw_tb.pwr_ack === 1'b1 && ack_before !== 1'b1 && !supply_on) begin
      switch_on();
      supply_on = 1'b1;
      power_ups = power_ups + 1;
      $display("POWERSIM VDD_SW on at %0.3f ns, off for %0.3f ns", $realtime, $realtime - off_time);
    end else if ((grw_tb.pwr_req !== 1'b1 || grw_tb.pwr_ack !== 1'b1) && supply_on) begin
      switch_off();
      supply_on = 1'b0;
      power_downs = power_downs + 1;
      off_time = $realtime;
      $display("POWERSIM VDD_SW off at %0.3f ns", $realtime);
    end
    ack_before = grw_tb.pwr_ack;
  end

  // ----------------------------------------------------------------------------
  // Always-on flops and output ports
  // ----------------------------------------------------------------------------

  localparam int GROUPS = 12;

  function automatic string group_name(input int group);
    case (group)
      0:       return "s_axis_tready";
      1:       return "m_axis_tvalid";
      2:       return "m_axis_tlast";
      3:       return "m_axis_tdata";
      4:       return "m_axis_tkeep";
      5:       return "m_axis_tuser";
      6:       return "apb_pready";
      7:       return "apb_pslverr";
      8:       return "apb_prdata";
      9:       return "pwr_req";
      10:      return "scan_out";
      default: return "always-on flops";
    endcase
  endfunction

  function automatic bit unknown(input logic [511:0] value);
    return (^value) === 1'bx;
  endfunction

  // Flops change only at their own clock's rising edge, so both falling edges
  // see every state; checks start once both resets have been released
  bit checking = 1'b0;
  int checks   = 0;
  int failures = 0;
  int unknown_checks [GROUPS];

  initial begin
    for (int group = 0; group < GROUPS; group++) unknown_checks[group] = 0;
    wait (grw_tb.rst_n === 1'b1 && grw_tb.apb_presetn === 1'b1);
    checking = 1'b1;
    $display("POWERSIM checks from %0.3f ns: %0d always-on flop outputs, 774 output bits, %0d switched cells",
             $realtime, ALWAYS_ON_FLOPS, SWITCHED_CELLS);
  end

  // The first unknown of each group is shown in full
  task automatic report_first(input int group, input string clock_name);
    $display("POWERSIM unknown %s from %0.3f ns (falling edge of %s), VDD_SW %s, %0d power-downs, %0d power-ups",
             group_name(group), $realtime, clock_name, supply_on ? "on" : "off", power_downs, power_ups);
    case (group)
      0:       $display("  s_axis_tready %b", grw_tb.s_axis_tready);
      6:       $display("  apb_pready %b", grw_tb.apb_pready);
      7:       $display("  apb_pslverr %b", grw_tb.apb_pslverr);
      8:       $display("  apb_prdata %h", grw_tb.apb_prdata);
      9:       $display("  pwr_req %b", grw_tb.pwr_req);
      10:      $display("  scan_out %h", grw_tb.scan_out);
      11:      report_always_on(SHOW_LIMIT);
      default: begin
        $display("  m_axis_tvalid %b tready %b tlast %b tkeep %h, output packet %0d beat %0d", grw_tb.m_axis_tvalid,
                 grw_tb.m_axis_tready, grw_tb.m_axis_tlast, grw_tb.m_axis_tkeep, grw_tb.rx_pkt, grw_tb.rx_beat);
        $display("  m_axis_tdata %h", grw_tb.m_axis_tdata);
        $display("  m_axis_tuser %h", grw_tb.m_axis_tuser);
      end
    endcase
  endtask

  task automatic check(input string clock_name);
    logic [GROUPS-1:0] found;
    checks = checks + 1;
    found[0]  = unknown(grw_tb.s_axis_tready);
    found[1]  = unknown(grw_tb.m_axis_tvalid);
    found[2]  = unknown(grw_tb.m_axis_tlast);
    found[3]  = unknown(grw_tb.m_axis_tdata);
    found[4]  = unknown(grw_tb.m_axis_tkeep);
    found[5]  = unknown(grw_tb.m_axis_tuser);
    found[6]  = unknown(grw_tb.apb_pready);
    found[7]  = unknown(grw_tb.apb_pslverr);
    found[8]  = unknown(grw_tb.apb_prdata);
    found[9]  = unknown(grw_tb.pwr_req);
    found[10] = unknown(grw_tb.scan_out);
    found[11] = (^always_on_state) === 1'bx;
    if (found != '0) begin
      failures = failures + 1;
    end
    for (int group = 0; group < GROUPS; group++) begin
      if (found[group]) begin
        unknown_checks[group] = unknown_checks[group] + 1;
        if (unknown_checks[group] == 1) report_first(group, clock_name);
      end
    end
  endtask

  always @(negedge grw_tb.clk) begin
    if (checking) check("clk");
  end

  always @(negedge grw_tb.apb_pclk) begin
    if (checking) check("apb_pclk");
  end

  // ----------------------------------------------------------------------------
  // Verdict
  // ----------------------------------------------------------------------------

  final begin
    $display("POWERSIM %0d checks, %0d with an unknown value, %0d power-downs, %0d power-ups, bench %s", checks,
             failures, power_downs, power_ups, grw_tb.failed ? "failed" : "finished");
    for (int group = 0; group < GROUPS; group++) begin
      if (unknown_checks[group] > 0) begin
        $display("POWERSIM %s unknown in %0d checks", group_name(group), unknown_checks[group]);
      end
    end
    if (failures == 0 && !grw_tb.failed && power_downs >= 1 && power_ups >= 2) begin
      $display("POWERSIM PASS");
    end else begin
      $display("POWERSIM FAIL");
    end
  end

endmodule

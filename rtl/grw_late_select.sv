// ----------------------------------------------------------------------------
// grw_late_select.sv    Late select between two prepared answers
// ----------------------------------------------------------------------------

module grw_late_select #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] when_low,
  input  logic [WIDTH-1:0] when_high,
  output logic [WIDTH-1:0] chosen
);

  // Synthesis keeps every module as its own level, so this select stays the last gate of each
  // answer. Inside the unit it would be pushed to the front of the logic that prepares them.
  assign chosen = select ? when_high : when_low;

endmodule

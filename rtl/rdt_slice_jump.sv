// Jump check of a held context's base against the sender's oldest unacknowledged PSN.
module rdt_slice_jump
  import rdt_pkg::*;
(
  input  logic [PSN_W-1:0] base,
  input  logic [PSN_W-1:0] oldest,        // psn - dist
  output logic             jump,
  output logic             far,           // a whole window or more: every position is passed
  output logic             wraps,         // the passed positions wrap past 127
  output logic [7:0]       row_above,     // positions base + 16 and up, by rows of 16
  output logic [7:0]       row_at,
  output logic [15:0]      column_from    // columns at or above the base's in its own row
);

  localparam int OFFSET_W = $clog2(WINDOW);

  logic [PSN_W-1:0] ahead;

  // JUMP CHECK
  // The oldest PSN lies above the base by less than half the PSN space.
  assign ahead = oldest - base;
  assign jump = (ahead != '0) & !ahead[PSN_W-1];
  assign far = |ahead[PSN_W-2:OFFSET_W];
  assign wraps = (oldest[OFFSET_W-1:0] < base[OFFSET_W-1:0]);

  // BASE POSITION
  // Rows and columns are selected by the hit before the 128 positions are expanded, which keeps four full masks
  // out of the compare stage.
  assign row_at = 8'(1) << base[OFFSET_W-1:4];
  assign row_above = (8'hFF << base[OFFSET_W-1:4]) & ~row_at;
  assign column_from = 16'hFFFF << base[3:0];

endmodule

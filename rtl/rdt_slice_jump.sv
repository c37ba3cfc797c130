// Base jump of a held context to the sender's oldest unacknowledged PSN, with the bitmap positions it passes.
module rdt_slice_jump
  import rdt_pkg::*;
(
  input  logic [PSN_W-1:0]  base,
  input  logic [PSN_W-1:0]  oldest,        // psn - dist
  input  logic [WINDOW-1:0] oldest_upper,  // positions at or above oldest mod 128
  output logic              jump,
  output logic [WINDOW-1:0] passed         // positions of PSNs from base up to oldest, valid with jump
);

  localparam int OFFSET_W = $clog2(WINDOW);

  logic [PSN_W-1:0]  ahead;
  logic              far;
  logic [WINDOW-1:0] base_upper;
  logic              wraps;

  // JUMP CHECK
  // The oldest PSN lies above the base by less than half the PSN space.
  assign ahead = oldest - base;
  assign jump = (ahead != '0) & !ahead[PSN_W-1];
  assign far = |ahead[PSN_W-2:OFFSET_W];

  // PASSED POSITIONS
  // Equal offsets with a jump mean a whole window or more, which clears every position.
  assign base_upper = {WINDOW{1'b1}} << base[OFFSET_W-1:0];
  assign wraps = (oldest[OFFSET_W-1:0] < base[OFFSET_W-1:0]);

  always_comb begin
    if (far) begin
      passed = '1;
    end else if (wraps) begin
      passed = base_upper | ~oldest_upper;
    end else begin
      passed = base_upper & ~oldest_upper;
    end
  end

endmodule

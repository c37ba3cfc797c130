// Window check, bit set and base slide of one packet against its source context.
module rdt_slice_window
  import rdt_pkg::*;
(
  input  logic [PSN_W-1:0]  psn,
  input  logic [PAGE_W-1:0] previous_page, // psn page minus one
  input  logic [WINDOW-1:0] psn_bit,      // one-hot psn mod 128
  input  logic              jump,         // base moved to the oldest PSN, slide from there
  input  logic [PAGE_W-1:0] start_page,   // page of the slide start: the psn, or the base after a jump
  input  logic [PAGE_W-1:0] start_next_page,
  input  logic [$clog2(WINDOW)-1:0] start_offset,
  input  logic [WINDOW-1:0] upper_mask,   // positions at or above the slide start
  input  logic [PSN_W-1:0]  base,
  input  logic [WINDOW-1:0] bitmap,
  output logic [PSN_W-1:0]  next_base,
  output logic [WINDOW-1:0] next_bitmap,
  output logic [1:0]        reason,       // reasons 0 to 3 only
  output logic              deliver,
  output logic              at_base       // psn equals base
);

  localparam int OFFSET_W = $clog2(WINDOW);

  logic [PSN_W-1:0]    distance;
  logic [PAGE_W-1:0]   psn_page;
  logic [PAGE_W-1:0]   base_page;
  logic                same_page;
  logic                below_base;
  logic                in_window;
  logic                stale;
  logic                received;
  logic                fresh;
  logic                slide;
  logic [WINDOW-1:0]   marked;
  logic [WINDOW-1:0]   upper_fill;
  logic [WINDOW-1:0]   upper_run;
  logic [WINDOW-1:0]   lower_run;
  logic                wraps;
  logic [WINDOW-1:0]   upper_before;
  logic [WINDOW-1:0]   lower_before;
  logic [WINDOW-1:0]   passed;
  logic [WINDOW-1:0]   upper_zero;
  logic [WINDOW-1:0]   lower_zero;
  logic [OFFSET_W-1:0] upper_offset;
  logic [OFFSET_W-1:0] lower_offset;
  logic                all_marked;
  logic [OFFSET_W-1:0] first_zero_offset;
  logic [PAGE_W-1:0]   slide_page;

  // WINDOW CHECK
  // The base page is compared with the psn's page, or with the page below it when the psn's offset
  // is below the base's. The page below comes registered from stage C, so that no subtraction from
  // the base lies in the merge loop.
  assign psn_page = psn[PSN_W-1:OFFSET_W];
  assign base_page = base[PSN_W-1:OFFSET_W];
  assign same_page = (psn_page == base_page);
  assign below_base = (psn[OFFSET_W-1:0] < base[OFFSET_W-1:0]);
  assign in_window = below_base ? (previous_page == base_page) : same_page;
  assign received = |(bitmap & psn_bit);
  assign fresh = in_window & !received;

  // Stale or beyond only picks the reason, which leaves the loop.
  assign distance = psn - base;
  assign stale = distance[PSN_W-1];

  // Without a jump the bit at the base is never set. A packet at the base is therefore always fresh,
  // and the slide needs only the equality, not the subtraction. A jump leaves the base on the oldest
  // PSN, which may have been received, so it always slides.
  assign at_base = same_page & (psn[OFFSET_W-1:0] == base[OFFSET_W-1:0]);
  assign slide = jump | at_base;

  // VERDICT
  always_comb begin
    if (in_window) begin
      reason = received ? REASON_DUPLICATE[1:0] : REASON_DELIVER[1:0];
    end else if (stale) begin
      reason = REASON_STALE[1:0];
    end else begin
      reason = REASON_BEYOND[1:0];
    end
  end

  assign deliver = fresh;

  // RUNS OF RECEIVED BITS
  // The slide only happens at the base, and the run search starts there: at the packet's own bit, or
  // at the oldest PSN after a jump. Positions below it are filled with ones, and one prefix AND from
  // bit 0 then gives the run above it.
  assign marked = bitmap | psn_bit;
  assign upper_fill = marked | ~upper_mask;

  rdt_slice_prefix_and u_upper_prefix (
    .bits  (upper_fill),
    .prefix(upper_run)
  );

  rdt_slice_prefix_and u_lower_prefix (
    .bits  (marked),
    .prefix(lower_run)
  );

  // The wrap and full-window flags are plain reductions, shallower than the top of the prefix.
  assign wraps = &upper_fill;
  assign all_marked = &marked;
  assign upper_before = {upper_run[WINDOW-2:0], 1'b1};
  assign lower_before = {lower_run[WINDOW-2:0], 1'b1};
  assign passed = (upper_run & upper_mask) | ({WINDOW{wraps}} & lower_run & ~upper_mask);

  // FIRST ZERO AFTER THE RUN
  assign upper_zero = upper_before & ~upper_fill;
  assign lower_zero = lower_before & ~marked & ~upper_mask;

  always_comb begin
    upper_offset = '0;
    lower_offset = '0;
    for (int position = 0; position < WINDOW; position++) begin
      upper_offset |= upper_zero[position] ? OFFSET_W'(position) : '0;
      lower_offset |= lower_zero[position] ? OFFSET_W'(position) : '0;
    end
  end

  // With all 128 bits set the base moves up by exactly 128, back to the start's offset.
  always_comb begin
    if (!wraps) begin
      first_zero_offset = upper_offset;
    end else if (all_marked) begin
      first_zero_offset = start_offset;
    end else begin
      first_zero_offset = lower_offset;
    end
  end

  // NEXT CONTEXT
  assign slide_page = wraps ? start_next_page : start_page;
  assign next_base = slide ? {slide_page, first_zero_offset} : base;

  // A slide always marks the packet's bit first, and every passed bit is marked.
  assign next_bitmap = (bitmap | (psn_bit & {WINDOW{fresh}})) & ~(passed & {WINDOW{slide}});

endmodule

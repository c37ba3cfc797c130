// Acknowledgment coalescing table of the slice with its release order and acknowledgment credits.
module rdt_slice_coalesce
  import rdt_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 reserve,
  output logic                 reserve_ready,

  input  logic                 done_valid,
  input  logic [KEY_W-1:0]     done_key,
  input  logic [SET_W-1:0]     done_set,
  input  logic [1:0]           done_way,
  input  logic [PSN_W-1:0]     done_base,
  input  logic [WINDOW-1:0]    done_bitmap,
  input  logic                 done_evict,

  input  logic [COUNT_W-1:0]   ack_count,
  input  logic [TIMEOUT_W-1:0] ack_timeout,
  input  logic                 dup_release,
  input  logic                 done_repeat,

  input  logic                 ack_credit,
  output logic                 ack_send,
  output logic [ACK_W-1:0]     ack_word
);

  localparam int TALLY_W = $clog2(ENTRIES + 1);
  localparam int CREDIT_W = $clog2(ACK_FIFO_DEPTH + 1);

  // Pressure keeps this many entries not held: four reservations in R to W, one for the
  // queue head and one for a hot source that moves to a new entry on a count release.
  localparam int PRESSURE_IDLE = 6;

  // ENTRY STATE
  logic [ENTRIES-1:0]   held;             // attached to its context, takes updates
  logic [ENTRIES-1:0]   frozen;           // released, waits for an acknowledgment credit
  logic [ENTRIES-1:0]   reached;          // count at least ACK_COUNT
  logic [ENTRIES-1:0]   expired;          // held at least ACK_TIMEOUT cycles
  logic [KEY_W-1:0]     entry_key [ENTRIES];
  logic [SET_W-1:0]     entry_set [ENTRIES];
  logic [1:0]           entry_way [ENTRIES];
  logic [PSN_W-1:0]     entry_cum [ENTRIES];
  logic [SACK_W-1:0]    entry_sack [ENTRIES];
  logic [COUNT_W-1:0]   entry_count [ENTRIES];
  logic [ENTRIES-1:0][ENTRIES-1:0] older;          // [row][column]: row taken before column

  // UPDATE
  logic [SACK_W-1:0]    done_sack;
  logic [ENTRIES-1:0]   match;
  logic [ENTRIES-1:0]   update;
  logic [ENTRIES-1:0]   free;
  logic [ENTRIES-1:0]   take;
  logic                 take_any;
  logic                 reached_on_take;
  logic                 expired_on_take;
  logic                 repeat_release;

  // RELEASE
  logic [ENTRIES-1:0]   oldest_held;
  logic [ENTRIES-1:0]   oldest_frozen;
  logic [ENTRIES-1:0]   held_next;
  logic [TALLY_W-1:0]   held_count;
  logic                 pressure;
  logic [ENTRIES-1:0]   freeze;

  // SEND
  logic [ENTRIES-1:0]   send_entry;
  logic [CREDIT_W-1:0]  credits;
  logic [TALLY_W-1:0]   spare;            // free entries not reserved

  // SELECTIVE MAP
  // Bit i of the map is PSN cum + 1 + i, kept at bitmap position (cum + 1 + i) mod 128.
  assign done_sack = SACK_W'(({done_bitmap, done_bitmap} >> done_base[$clog2(WINDOW)-1:0]) >> 1);

  // CONTEXT MATCH
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      match[index] = held[index] & (entry_way[index] == done_way) & (entry_set[index] == done_set);
      free[index] = !held[index] & !frozen[index];
    end
  end

  // OLDEST ENTRIES BY TAKE ORDER
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      oldest_held[index] = held[index];
      oldest_frozen[index] = frozen[index];
      for (int other = 0; other < ENTRIES; other++) begin
        oldest_held[index] = oldest_held[index] & !(held[other] & older[other][index]);
        oldest_frozen[index] = oldest_frozen[index] & !(frozen[other] & older[other][index]);
      end
    end
  end

  // TABLE PRESSURE
  // Pressure is registered, so it counts the entries held at the end of this cycle: the entry taken is in and the
  // entries released are out. It then releases in the next cycle, and exactly one entry for each one taken.
  always_comb begin
    held_count = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      held_count = held_count + TALLY_W'(held_next[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pressure <= 1'b0;
    end else begin
      pressure <= (held_count > TALLY_W'(ENTRIES - PRESSURE_IDLE));
    end
  end

  // RELEASE
  // An entry is released in the cycle its condition holds and takes no more updates. The context's
  // next packet then takes a new entry, and an evicted context's entry is detached the same way.
  assign freeze = held & (reached | expired | ({ENTRIES{pressure}} & oldest_held)
                          | ({ENTRIES{done_valid & done_evict}} & match));

  // UPDATE OR TAKE
  assign update = {ENTRIES{done_valid & !done_evict}} & match & ~freeze;
  assign take_any = done_valid & !(|update);
  assign take = {ENTRIES{take_any}} & free & (~free + ENTRIES'(1));

  // ENTRY FLAGS
  assign held_next = (held | take) & ~freeze;

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= '0;
      frozen <= '0;
    end else begin
      held <= held_next;
      frozen <= (frozen | freeze) & ~send_entry;
    end
  end

  // ENTRY FIELDS
  // The release flags are registered beside the count and timer to keep the compares out of the
  // release path. A new ACK_COUNT or ACK_TIMEOUT therefore acts one cycle after its write.
  assign reached_on_take = (ack_count <= COUNT_W'(1));
  assign expired_on_take = (ack_timeout == '0);

  // REPEATED PACKET RELEASE
  // With DUP_RELEASE set, a duplicate or stale packet marks the entry that it updates or takes as reached, so
  // that the entry is released in the next cycle as on its count.
  assign repeat_release = dup_release & done_repeat;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic                 field_enable;
    logic                 field_clk;
    logic                 timer_enable;
    logic                 timer_clk;
    logic [KEY_W-1:0]     key;
    logic [SET_W-1:0]     set;
    logic [1:0]           way;
    logic [PSN_W-1:0]     cum;
    logic [SACK_W-1:0]    sack;
    logic [COUNT_W-1:0]   count;
    logic [COUNT_W-1:0]   count_next;
    logic [TIMEOUT_W-1:0] timer;
    logic [TIMEOUT_W-1:0] timer_next;
    logic                 timer_expired;
    logic                 count_reached;
    logic                 reached_next;

    assign field_enable = take[index] | update[index] | reset;
    assign timer_enable = take[index] | held[index] | reset;

    rdt_clock_gate u_field_gate (
      .clk        (clk),
      .enable     (field_enable),
      .test_enable(scan_en),
      .gated_clk  (field_clk)
    );

    rdt_clock_gate u_timer_gate (
      .clk        (clk),
      .enable     (timer_enable),
      .test_enable(scan_en),
      .gated_clk  (timer_clk)
    );

    // COUNT AND TIMER, SATURATING
    assign count_next = (count == '1) ? count : count + COUNT_W'(1);
    assign timer_next = (timer == '1) ? timer : timer + TIMEOUT_W'(1);

    always_ff @(posedge field_clk) begin
      if (take[index]) begin
        key <= done_key;
        set <= done_set;
        way <= done_way;
        count <= COUNT_W'(1);
      end else begin
        count <= count_next;
      end
      cum <= done_base;
      sack <= done_sack;
    end

    always_ff @(posedge timer_clk) begin
      if (take[index]) begin
        timer <= '0;
        timer_expired <= expired_on_take;
      end else begin
        timer <= timer_next;
        timer_expired <= (timer_next >= ack_timeout);
      end
    end

    always_comb begin
      if (take[index]) begin
        reached_next = reached_on_take;
      end else if (update[index]) begin
        reached_next = (count_next >= ack_count);
      end else begin
        reached_next = (count >= ack_count);
      end
    end

    // The field enable also holds in reset, when no entry is held, so the term needs no other condition.
    always_ff @(posedge clk) begin
      count_reached <= reached_next | (repeat_release & field_enable);
    end

    assign entry_key[index] = key;
    assign entry_set[index] = set;
    assign entry_way[index] = way;
    assign entry_cum[index] = cum;
    assign entry_sack[index] = sack;
    assign entry_count[index] = count;
    assign expired[index] = timer_expired;
    assign reached[index] = count_reached;
  end

  // TAKE ORDER
  // One register for each pair of entries holds which of the two was taken first, and the rest of
  // the relation is derived from it.
  for (genvar row = 0; row < ENTRIES; row++) begin : g_row
    assign older[row][row] = 1'b0;

    for (genvar column = row + 1; column < ENTRIES; column++) begin : g_pair
      logic row_first;

      always_ff @(posedge clk) begin
        if (take[row]) begin
          row_first <= 1'b0;
        end else if (take[column]) begin
          row_first <= 1'b1;
        end
      end

      assign older[row][column] = row_first;
      assign older[column][row] = !row_first;
    end
  end

  // SEND
  // Released entries leave oldest first. A source releases an entry before it takes the next,
  // which keeps its acknowledgments in packet order.
  assign ack_send = (|frozen) & (credits != '0);
  assign send_entry = {ENTRIES{ack_send}} & oldest_frozen;

  always_comb begin
    ack_word = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (oldest_frozen[index]) begin
        ack_word |= {entry_count[index], entry_sack[index], entry_cum[index], entry_key[index]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_W'(ACK_FIFO_DEPTH);
    end else begin
      credits <= credits + CREDIT_W'(ack_credit) - CREDIT_W'(ack_send);
    end
  end

  // RESERVATIONS
  // A packet reserves an entry at issue and gives it back at write-back unless it took one.
  assign reserve_ready = (spare != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      spare <= TALLY_W'(ENTRIES);
    end else begin
      spare <= spare - TALLY_W'(reserve) + TALLY_W'(done_valid & !take_any) + TALLY_W'(ack_send);
    end
  end

endmodule

`timescale 1ns / 1ps

module plaster_rdt_reset_tb;

  localparam int READY_LIMIT = 400;
  localparam int KEYS = 8;
  localparam int PACKETS_PER_KEY = 8;
  localparam int DRAIN_CYCLES = 300;
  localparam int SLICES = 4;
  localparam int EARLY_WINDOW = 1000;
  localparam int TIMEOUT_WAIT = 200;
  localparam int CONTROL_WAIT = 50;
  localparam int RELEASE_WINDOW = 40;
  localparam logic [23:0] ADDR_ACK_CONTROL = 24'h000002;

  // CLOCK
  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // DESIGN
  // Every input but scan_en starts unknown. The parser and the scheduler share the reset, so their valid and ready
  // are low while it lasts, and the header data stays unknown until the first header.
  logic rst_n = 1'bx;
  logic hdr_valid = 1'bx;
  logic hdr_ready;
  logic [95:0] hdr_data = 'x;
  logic vrd_valid;
  logic [31:0] vrd_data;
  logic ack_valid;
  logic ack_ready = 1'bx;
  logic [127:0] ack_data;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = 'x;
  logic [19:0] scan_out;

  plaster_rdt dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_data (hdr_data),
    .vrd_valid(vrd_valid),
    .vrd_data (vrd_data),
    .ack_valid(ack_valid),
    .ack_ready(ack_ready),
    .ack_data (ack_data),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // CONTROL OUTPUTS
  // From the first edge that samples rst_n low, hdr_ready, vrd_valid and ack_valid must be known after every edge,
  // and low until rst_n is sampled high again.
  int cycle = 0;
  bit reset_seen = 1'b0;
  bit in_reset = 1'b0;
  int unknown = 0;
  int high_in_reset = 0;
  int first_unknown = -1;
  int headers = 0;
  int verdicts = 0;
  int acks = 0;
  bit taken = 1'b0;
  int duplicates = 0;
  int stale = 0;
  int early_acks = 0;
  int released_acks = 0;
  int early_until = -1;
  int release_from = -1;

  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b0) begin
      reset_seen = 1'b1;
      in_reset = 1'b1;
    end else if (rst_n === 1'b1) begin
      in_reset = 1'b0;
    end
    if (reset_seen && !in_reset) begin
      if (hdr_valid === 1'b1 && hdr_ready === 1'b1) begin
        headers++;
        taken = 1'b1;
      end
      if (vrd_valid === 1'b1) begin
        verdicts++;
        if (vrd_data[19:17] === 3'd1) duplicates++;
        if (vrd_data[19:17] === 3'd2) stale++;
      end
      if (ack_valid === 1'b1 && ack_ready === 1'b1) begin
        acks++;
        if (cycle <= early_until) begin
          early_acks++;
          $display("cycle %0d: early acknowledgment of key %0d with count %0d", cycle, ack_data[31:0], ack_data[127:120]);
        end
        if (release_from >= 0 && cycle >= release_from && cycle < release_from + RELEASE_WINDOW
            && ack_data[127:120] === 8'd2) begin
          released_acks++;
        end
      end
    end
  end

  always @(negedge clk) begin
    if (reset_seen) begin
      if ($isunknown({hdr_ready, vrd_valid, ack_valid})) begin
        if (first_unknown < 0) begin
          first_unknown = cycle;
          $display("cycle %0d: hdr_ready %b vrd_valid %b ack_valid %b", cycle, hdr_ready, vrd_valid, ack_valid);
        end
        unknown++;
      end
      if (in_reset && (hdr_ready === 1'b1 || vrd_valid === 1'b1 || ack_valid === 1'b1)) high_in_reset++;
    end
  end

  // STIMULUS
  function automatic logic [95:0] header(logic [31:0] key, logic [23:0] psn, logic [1:0] kind = 2'd0,
                                         logic [6:0] distance = 7'd0);
    return {15'd0, distance, kind, 16'd0, psn, key};
  endfunction

  // Each header sent gets the next handle.
  int handle = 0;

  task automatic send(logic [95:0] data);
    data[71:56] = 16'(handle);
    hdr_valid = 1'b1;
    hdr_data = data;
    handle++;
    taken = 1'b0;
    do @(negedge clk); while (!taken && cycle < 20000);
    hdr_valid = 1'b0;
  endtask

  // REPEATED PACKETS
  // Keys 16 to 19 and 32 to 35 reach slices 0 to 3. A first packet 1002 with dist 2 opens the context at base 1000,
  // so 1002 again is a duplicate and 999 is stale. Their entries hold three packets, below ACK_COUNT, and must wait
  // for ACK_TIMEOUT unless DUP_RELEASE is set.
  task automatic send_repeats();
    early_until = cycle + EARLY_WINDOW;
    for (int slice = 0; slice < SLICES; slice++) send(header(32'(16 + slice), 24'd1002, 2'd0, 7'd2));
    for (int slice = 0; slice < SLICES; slice++) send(header(32'(16 + slice), 24'd1002));
    for (int slice = 0; slice < SLICES; slice++) send(header(32'(16 + slice), 24'd999));
    while (cycle < early_until + TIMEOUT_WAIT) @(negedge clk);
  endtask

  // One held entry a slice, then ACK_CONTROL written on an idle block and a duplicate on each entry 50 cycles later.
  // Each entry must leave at once with a count of two.
  task automatic send_release();
    early_until = cycle + 100000;
    for (int slice = 0; slice < SLICES; slice++) send(header(32'(32 + slice), 24'd1002, 2'd0, 7'd2));
    repeat (DRAIN_CYCLES) @(negedge clk);
    send(header(32'd1, ADDR_ACK_CONTROL, 2'd1));
    repeat (CONTROL_WAIT - 1) @(negedge clk);
    early_until = cycle;
    release_from = cycle;
    for (int slice = 0; slice < SLICES; slice++) send(header(32'(32 + slice), 24'd1002));
    repeat (RELEASE_WINDOW) @(negedge clk);
  endtask

  // The specification's minimum reset is 16 cycles. The self-test shortens it with +reset_cycles. Before the reset,
  // rst_n is unknown for +power_up_cycles. Ahead of the traffic, +test=repeat sends the repeated packets and
  // +test=release the ACK_CONTROL write.
  int reset_cycles = 16;
  int power_up_cycles = 4;
  string test = "traffic";

  initial begin
    int waited;
    int expected_acks;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("power_up_cycles=%d", power_up_cycles));
    void'($value$plusargs("test=%s", test));
    $display("test %s, reset of %0d cycles after %0d unknown cycles", test, reset_cycles, power_up_cycles);

    // The RTL's assertions judge registers that hold their power-up values until the reset has acted, so they are
    // armed once it has.
    $assertoff;
    repeat (power_up_cycles) @(negedge clk);

    rst_n = 1'b0;
    hdr_valid = 1'b0;
    ack_ready = 1'b0;
    repeat (reset_cycles) @(negedge clk);
    rst_n = 1'b1;
    $asserton;

    waited = 0;
    while (hdr_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    $display("hdr_ready after %0d cycles", waited);

    ack_ready = 1'b1;
    expected_acks = KEYS;
    if (test == "repeat") begin
      send_repeats();
      expected_acks += SLICES;
    end else if (test == "release") begin
      send_release();
      expected_acks += SLICES;
    end else if (test != "traffic") begin
      $error("unknown test %s", test);
    end

    // Eight packets for each of eight sources reach every slice, and each source's table entry is released by
    // count, so the gated coalescing entries and FIFO entries are all written once.
    for (int packet = 0; packet < PACKETS_PER_KEY; packet++) begin
      for (int key = 0; key < KEYS; key++) begin
        send(header(32'(key), 24'(1000 + packet)));
      end
    end
    repeat (DRAIN_CYCLES) @(negedge clk);

    $display("RESET unknown_outputs %0d first_unknown %0d high_in_reset %0d ready_wait %0d headers %0d verdicts %0d acks %0d duplicates %0d stale %0d early_acks %0d released_acks %0d",
             unknown, first_unknown, high_in_reset, waited, headers, verdicts, acks, duplicates, stale, early_acks,
             released_acks);
    if (unknown == 0 && high_in_reset == 0 && waited < READY_LIMIT && headers == handle
        && verdicts == headers && acks == expected_acks) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
    end
    $finish;
  end

endmodule

`timescale 1ns / 1ps

module pressure_tb;

  import rdt_ref_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int READY_LIMIT = 400;
  localparam int TRAIN = 64;
  localparam int HOT_SET = 200;
  localparam int COUNT = 8;
  localparam int DRAIN_LIMIT = 300;
  localparam longint CYCLE_LIMIT = 20000;

  // CLOCK
  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // DESIGN
  logic rst_n = 1'b0;
  logic hdr_valid = 1'b0;
  logic hdr_ready;
  logic [95:0] hdr_data = '0;
  logic vrd_valid;
  logic [31:0] vrd_data;
  logic ack_valid;
  logic ack_ready = 1'b1;
  logic [127:0] ack_data;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  // verilator lint_off UNUSEDSIGNAL
  logic [19:0] scan_out;
  // verilator lint_on UNUSEDSIGNAL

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

  // SLICE PROBES
  // The table size and reserve are read from the coalescing table, so that the fill follows the design. Issue and
  // write-back of each slice only explain a stall and time the reservation.
  int entries;
  int reserve;
  logic [SLICES-1:0] slice_reserve;
  logic [SLICES-1:0] slice_done;
  logic [SLICES-1:0] slice_starved;

  assign slice_reserve = {dut.u_slice3.reserve, dut.u_slice2.reserve, dut.u_slice1.reserve, dut.u_slice0.reserve};
  assign slice_done = {dut.u_slice3.done_valid, dut.u_slice2.done_valid, dut.u_slice1.done_valid,
                       dut.u_slice0.done_valid};
  assign slice_starved = {dut.u_slice3.head_valid & !dut.u_slice3.reserve_ready,
                          dut.u_slice2.head_valid & !dut.u_slice2.reserve_ready,
                          dut.u_slice1.head_valid & !dut.u_slice1.reserve_ready,
                          dut.u_slice0.head_valid & !dut.u_slice0.reserve_ready};

  // BENCH STATE
  rdt_ref_model model;
  longint cycle = 0;
  int errors = 0;
  logic rst_n_prev = 1'b0;
  logic [95:0] send_data[$];
  logic [15:0] next_handle = '0;
  longint accept_cycle[logic [15:0]];
  longint verdict_cycle[logic [15:0]];

  // case under way
  int slice_now = 0;
  logic [31:0] hot_key = '0;
  bit train_on = 1'b0;
  bit probe_on = 1'b0;
  longint probe_issue = -1;
  longint probe_done = -1;
  int starved_cycles = 0;
  int ready_low_cycles = 0;
  int hot_acks = 0;
  int other_acks = 0;
  int total_stalls = 0;

  function automatic void report_error(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // MONITOR AND DRIVER
  always @(posedge clk) begin
    string problem;
    int latency;
    bit taken;

    cycle++;
    taken = hdr_valid && hdr_ready === 1'b1;
    if (taken) begin
      problem = model.accept(hdr_data, cycle);
      if (problem != "") report_error(problem);
      accept_cycle[hdr_data[71:56]] = cycle;
    end
    if (rst_n_prev === 1'b1 && $isunknown({hdr_ready, vrd_valid, ack_valid})) begin
      report_error($sformatf("control output unknown: hdr_ready %b vrd_valid %b ack_valid %b", hdr_ready, vrd_valid,
                             ack_valid));
    end

    if (vrd_valid === 1'b1) begin
      problem = model.check_verdict(vrd_data, cycle, latency);
      if (problem != "") report_error(problem);
      verdict_cycle[vrd_data[15:0]] = cycle;
    end

    if (ack_valid === 1'b1 && ack_ready) begin
      problem = model.check_ack(ack_data, cycle);
      if (problem != "") report_error(problem);
      if (train_on) begin
        if (ack_data[31:0] == hot_key) begin
          hot_acks++;
        end else begin
          other_acks++;
        end
      end
    end

    if (probe_on && slice_reserve[slice_now] && probe_issue < 0) probe_issue = cycle;
    if (probe_on && slice_done[slice_now] && probe_done < 0) probe_done = cycle;
    if (train_on && slice_starved[slice_now]) starved_cycles++;
    if (train_on && hdr_valid && hdr_ready !== 1'b1) ready_low_cycles++;

    if (rst_n === 1'b0 && rst_n_prev === 1'b1) model.reset(cycle);
    rst_n_prev = rst_n;
    model.tick(cycle);

    if (cycle > CYCLE_LIMIT) begin
      $display("ERROR cycle %0d: watchdog", cycle);
      $display("PRESSURE FAIL");
      $fatal(1, "watchdog");
    end

    if (!hdr_valid || taken) begin
      if (send_data.size() > 0) begin
        hdr_valid <= 1'b1;
        hdr_data <= send_data.pop_front();
      end else begin
        hdr_valid <= 1'b0;
      end
    end
  end

  // STIMULUS
  function automatic logic [15:0] send(logic [31:0] key, logic [23:0] psn, logic [6:0] distance);
    logic [15:0] handle;
    handle = next_handle;
    send_data.push_back(make_header(key, psn, handle, KIND_PACKET, distance));
    next_handle++;
    return handle;
  endfunction

  function automatic void send_config(logic [23:0] address, logic [31:0] value);
    send_data.push_back(make_header(value, address, next_handle, KIND_CONFIG, 7'd0));
    next_handle++;
  endfunction

  task automatic settle();
    int waited;
    waited = 0;
    while ((send_data.size() > 0 || hdr_valid || model.verdicts_due() > 0) && waited < DRAIN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (waited == DRAIN_LIMIT) report_error($sformatf("%0d verdicts still due", model.verdicts_due()));
    repeat (8) @(posedge clk);
  endtask

  task automatic restart();
    int waited;
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    waited = 0;
    while (hdr_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (waited == READY_LIMIT) report_error("hdr_ready stayed low after reset");
  endtask

  // PRESSURE CASE
  // Other sources, each with one packet held in its own entry, fill the table up to the most that the reserve lets
  // stay held without an early release. A train of one further source then runs at one header a cycle, and its
  // count releases each free an entry one cycle after the next packet has taken a new one.
  task automatic run_case(int slice, bit dup_release, int number);
    int others;
    longint latency;
    int stalls;
    int late;
    int waited;
    logic [15:0] probe;
    logic [15:0] first;
    logic [23:0] start;
    longint last_verdict;

    others = entries - reserve - 1;
    slice_now = slice;
    restart();

    // configuration
    send_config(ADDRESS_ACK_COUNT, 32'(COUNT));
    send_config(ADDRESS_ACK_TIMEOUT, 32'(ACK_TIMEOUT_RESET));
    send_config(ADDRESS_ACK_CONTROL, {31'd0, dup_release});
    settle();

    // one other source alone, for the uncontended latency and the reservation time
    probe_issue = -1;
    probe_done = -1;
    probe_on = 1'b1;
    probe = send(key_for(2'(slice), 8'd1, 22'(number * 64 + 1)), 24'(number * 1000), 7'd0);
    settle();
    probe_on = 1'b0;
    latency = verdict_cycle[probe] - accept_cycle[probe];

    // the other sources
    for (int source = 2; source <= others; source++) begin
      void'(send(key_for(2'(slice), 8'(source), 22'(number * 64 + source)), 24'(number * 1000 + source), 7'd0));
    end
    settle();

    // Hot train. The first packet opens the context one PSN above its base, so that a resent PSN is a duplicate
    // and not stale. Every sixth packet, and one more right behind one of them, resends the first PSN, and with
    // DUP_RELEASE set these release the entry more often than the count does.
    hot_key = key_for(2'(slice), 8'(HOT_SET), 22'(number * 64 + 63));
    start = 24'(number * 1000 + 500);
    starved_cycles = 0;
    ready_low_cycles = 0;
    hot_acks = 0;
    other_acks = 0;
    train_on = 1'b1;
    first = next_handle;
    for (int packet = 0; packet < TRAIN; packet++) begin
      if (packet % 6 == 4 || packet == 29) begin
        void'(send(hot_key, start + 24'd1, 7'd1));
      end else begin
        void'(send(hot_key, start + 24'(packet + 1), 7'(packet + 1)));
      end
    end
    settle();
    repeat (20) @(posedge clk);
    train_on = 1'b0;

    // Every train verdict must leave at the probe's latency behind the first header's acceptance plus its place in
    // the train.
    last_verdict = 0;
    late = 0;
    for (int packet = 0; packet < TRAIN; packet++) begin
      logic [15:0] handle;
      handle = first + 16'(packet);
      if (!verdict_cycle.exists(handle)) begin
        report_error($sformatf("no verdict for handle %0d of the train", handle));
      end else begin
        if (verdict_cycle[handle] > last_verdict) last_verdict = verdict_cycle[handle];
        if (verdict_cycle[handle] != accept_cycle[first] + latency + longint'(packet)) late++;
      end
    end
    stalls = int'(last_verdict - accept_cycle[first] - latency) - (TRAIN - 1);
    total_stalls += stalls;
    $display("case u_slice%0d DUP_RELEASE %0d: %0d other sources held, reserve %0d of %0d entries, reservation %0d cycles from issue to write-back, latency %0d, train of %0d verdicts in %0d cycles, %0d stall cycles, %0d cycles with no entry to reserve, hdr_ready low %0d cycles, %0d acknowledgments of the train",
             slice, dup_release, others, reserve, entries, int'(probe_done - probe_issue), latency, TRAIN,
             int'(last_verdict - verdict_cycle[first]) + 1, stalls, starved_cycles, ready_low_cycles, hot_acks);
    if (stalls != 0 || late != 0) begin
      report_error($sformatf("u_slice%0d with DUP_RELEASE %0d: the train's %0d verdicts took %0d cycles, %0d stall cycles (%0d with no entry to reserve) with %0d other sources held and a reserve of %0d",
                             slice, dup_release, TRAIN, int'(last_verdict - verdict_cycle[first]) + 1, stalls,
                             starved_cycles, others, reserve));
    end
    if (other_acks != 0) begin
      report_error($sformatf("u_slice%0d: %0d entries of other sources left during the train, so the table was not held full",
                             slice, other_acks));
    end
    if (dup_release ? hot_acks <= TRAIN / COUNT : hot_acks != TRAIN / COUNT) begin
      report_error($sformatf("u_slice%0d with DUP_RELEASE %0d: the train was acknowledged %0d times against %0d count releases",
                             slice, dup_release, hot_acks, TRAIN / COUNT));
    end

    // A short timeout then releases the other sources, and every packet must be acknowledged.
    send_config(ADDRESS_ACK_TIMEOUT, 32'd1);
    settle();
    waited = 0;
    while (model.packets_unacknowledged() > 0 && waited < DRAIN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (model.packets_unacknowledged() > 0) begin
      report_error($sformatf("u_slice%0d: %0d packets never acknowledged:%s", slice, model.packets_unacknowledged(),
                             model.unacknowledged_report()));
    end
  endtask

  initial begin
    int number;
    model = new();
    entries = dut.u_slice1.u_coalesce.ENTRIES;
    reserve = dut.u_slice1.u_coalesce.PRESSURE_IDLE;

    number = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int dup_release = 0; dup_release < 2; dup_release++) begin
        run_case(slice, 1'(dup_release), number);
        number++;
      end
    end

    $display("FIGURE pressure_stall_cycles %0d", total_stalls);
    if (errors == 0) begin
      $display("PRESSURE PASS");
    end else begin
      $display("PRESSURE FAIL");
    end
    $finish;
  end

endmodule

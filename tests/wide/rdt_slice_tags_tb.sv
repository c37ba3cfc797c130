`timescale 1ns / 1ps

module rdt_slice_tags_tb;

  import rdt_pkg::*;

  localparam int TAG_BASE_LSB = 33;
  localparam int TAG_RANK_LSB = 57;
  localparam int RANDOM_CYCLES = 4000;
  localparam int SCAN_CYCLES = 8;
  localparam int ERRORS_SHOWN = 20;

  typedef logic [WAYS-1:0][TAG_W-1:0] word_t;

  // CLOCK
  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // DESIGN
  logic             scan_en = 1'b0;
  logic             read_enable = 1'b0;
  logic [SET_W-1:0] read_address = '0;
  logic             write_enable = 1'b0;
  logic [SET_W-1:0] write_address = '0;
  word_t            write_data = '0;
  word_t            read_data;

  rdt_slice_tags dut (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .read_address (read_address),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // REFERENCE
  word_t stored [SETS];
  bit    known [SETS];
  word_t last_read;
  bit    last_read_known = 1'b0;
  int    cycle = 0;
  int    errors = 0;
  int    writes = 0;
  int    reads = 0;
  int    idle_cycles = 0;
  int    scan_cycles = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $error("cycle %0d: %s", cycle, text);
    end
  endtask

  // MACRO CLOCK
  // The gate must pass exactly one edge for each read or write and none in an idle cycle, while scan_en opens it
  // in every cycle. Both counters move at the rising edge and are compared at the falling one.
  int macro_edges = 0;
  int gated_cycles = 0;

  always @(posedge dut.u_tag.macro_clk) begin
    macro_edges++;
  end

  always @(posedge clk) begin
    cycle++;
    if (read_enable | write_enable | scan_en) begin
      gated_cycles++;
    end
  end

  always @(negedge clk) begin
    if (macro_edges != gated_cycles) begin
      fail($sformatf("%0d macro clock edges for %0d cycles with an access or scan_en", macro_edges, gated_cycles));
      gated_cycles = macro_edges;   // each stray or missing edge is reported once
    end
  end

  // ACCESSES
  // Inputs change at the falling edge. A check after the rising edge looks at the port and also at the macro's own
  // pins and array, since a store that swapped its ways on both sides would read back correctly.
  task automatic check_macro_word(logic [SET_W-1:0] set, word_t expected, string what);
    logic [WAYS*TAG_W-1:0] macro_word;
    macro_word = dut.u_tag.u_macro.memory[set];
    for (int way = 0; way < WAYS; way++) begin
      if (macro_word[TAG_W*way +: TAG_W] !== expected[way]) begin
        fail($sformatf("%s of set %0d: macro bits %0d:%0d hold %h, way %0d was written %h", what, set,
                       TAG_W*way + TAG_W - 1, TAG_W*way, macro_word[TAG_W*way +: TAG_W], way, expected[way]));
      end
    end
  endtask

  task automatic write_set(logic [SET_W-1:0] set, word_t data, string what);
    read_enable = 1'b0;
    write_enable = 1'b1;
    write_address = set;
    write_data = data;
    read_address = SET_W'($urandom);
    @(posedge clk);
    if (dut.u_tag.u_macro.ce_in !== 1'b1 || dut.u_tag.u_macro.we_in !== 1'b1
        || dut.u_tag.u_macro.addr_in !== set || dut.u_tag.u_macro.wd_in !== data) begin
      fail($sformatf("%s of set %0d: macro pins ce %b we %b address %0d at the write edge", what, set,
                     dut.u_tag.u_macro.ce_in, dut.u_tag.u_macro.we_in, dut.u_tag.u_macro.addr_in));
    end
    @(negedge clk);
    stored[set] = data;
    known[set] = 1'b1;
    writes++;
    check_macro_word(set, data, what);
    last_read = read_data;
    last_read_known = 1'b1;
  endtask

  task automatic read_set(logic [SET_W-1:0] set);
    read_enable = 1'b1;
    write_enable = 1'b0;
    read_address = set;
    write_address = SET_W'($urandom);
    write_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    @(negedge clk);
    reads++;
    if (known[set]) begin
      for (int way = 0; way < WAYS; way++) begin
        if (read_data[way] !== stored[set][way]) begin
          fail($sformatf("read of set %0d: way %0d is %h, expected %h", set, way, read_data[way], stored[set][way]));
        end
        if (dut.u_tag.u_macro.rd_out[TAG_W*way +: TAG_W] !== stored[set][way]) begin
          fail($sformatf("read of set %0d: macro read bits %0d:%0d are %h, expected way %0d %h", set,
                         TAG_W*way + TAG_W - 1, TAG_W*way, dut.u_tag.u_macro.rd_out[TAG_W*way +: TAG_W], way,
                         stored[set][way]));
        end
      end
    end
    last_read = read_data;
    last_read_known = known[set];
  endtask

  // The pipeline takes the read data one cycle after the read, but a gated macro keeps its last output, that of a
  // write too, until its next access.
  task automatic idle();
    read_enable = 1'b0;
    write_enable = 1'b0;
    read_address = SET_W'($urandom);
    write_address = SET_W'($urandom);
    @(negedge clk);
    idle_cycles++;
    if (last_read_known && read_data !== last_read) begin
      fail("read data changed in an idle cycle");
    end
  endtask

  function automatic word_t random_word();
    word_t word;
    for (int way = 0; way < WAYS; way++) begin
      word[way] = {$urandom, $urandom};
    end
    return word;
  endfunction

  // WRITE-BACK
  // As in the pipeline, every way of the set is written: the looked-up ways with new ranks and keys, and the
  // chosen way with a new base. Each way gets a value unlike its old one, so a way that is not written shows.
  task automatic write_back(logic [SET_W-1:0] set);
    word_t data;
    int    chosen;
    data = random_word();
    chosen = $urandom_range(WAYS - 1);
    data[chosen][TAG_BASE_LSB +: PSN_W] = PSN_W'($urandom);
    for (int way = 0; way < WAYS; way++) begin
      if (known[set] && data[way] === stored[set][way]) begin
        data[way] = ~data[way];
      end
    end
    write_set(set, data, "write-back");
  endtask

  // RUN
  initial begin
    int seed;
    word_t clear_word;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    @(negedge clk);

    // Table clear: every set in turn, way k with rank k, as after reset.
    for (int way = 0; way < WAYS; way++) begin
      clear_word[way] = TAG_W'(way) << TAG_RANK_LSB;
    end
    for (int set = 0; set < SETS; set++) begin
      write_set(SET_W'(set), clear_word, "table clear");
    end
    for (int set = 0; set < SETS; set++) begin
      read_set(SET_W'(set));
    end

    // Distinct words in every set, then random traffic of reads, write-backs and idle cycles.
    for (int set = 0; set < SETS; set++) begin
      write_back(SET_W'(set));
    end
    repeat (RANDOM_CYCLES) begin
      case ($urandom_range(3))
        0: read_set(SET_W'($urandom));
        1: write_back(SET_W'($urandom));
        default: begin
          if ($urandom_range(1)) begin
            read_set(SET_W'($urandom));
          end
          repeat ($urandom_range(1, 4)) idle();
        end
      endcase
    end

    // Scan shift opens the gate in every cycle. scan_en moves a quarter cycle after the falling edge, away from
    // the gated clock's own falling edge, at which the idle check reads it.
    idle();
    #0.25 scan_en = 1'b1;
    repeat (SCAN_CYCLES) begin
      @(negedge clk);
      scan_cycles++;
    end
    #0.25 scan_en = 1'b0;
    last_read_known = 1'b0;
    for (int set = 0; set < SETS; set += 17) begin
      read_set(SET_W'(set));
    end
    idle();

    $display("TAGS writes %0d reads %0d idle %0d scan %0d macro_edges %0d errors %0d", writes, reads, idle_cycles,
             scan_cycles, macro_edges, errors);
    if (errors == 0) begin
      $display("TAGS PASS");
    end else begin
      $display("TAGS FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #200000;
    $error("watchdog: the run did not end");
    $display("TAGS FAIL");
    $finish;
  end

endmodule

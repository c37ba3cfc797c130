// Receive tracker slice, the hardened partition instantiated four times at the top.
module rdt_slice
  import rdt_pkg::*;
#(
  parameter int COALESCE_ENTRIES = 21
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]       scan_out,

  // OWN INTERFACE
  input  logic             req_valid,
  input  logic [REQ_W-1:0] req_data,
  output logic             req_credit,
  output logic             res_valid,
  output logic [RES_W-1:0] res_data,
  output logic             ack_valid,
  output logic [ACK_W-1:0] ack_data,
  input  logic             ack_credit,

  // PASS-THROUGH, SPINE SIDE
  input  logic             thru_spine_req_valid,
  input  logic [REQ_W-1:0] thru_spine_req_data,
  output logic             thru_spine_req_credit,
  output logic             thru_spine_res_valid,
  output logic [RES_W-1:0] thru_spine_res_data,
  output logic             thru_spine_ack_valid,
  output logic [ACK_W-1:0] thru_spine_ack_data,
  input  logic             thru_spine_ack_credit,

  // PASS-THROUGH, OUTER SIDE
  output logic             thru_outer_req_valid,
  output logic [REQ_W-1:0] thru_outer_req_data,
  input  logic             thru_outer_req_credit,
  input  logic             thru_outer_res_valid,
  input  logic [RES_W-1:0] thru_outer_res_data,
  input  logic             thru_outer_ack_valid,
  input  logic [ACK_W-1:0] thru_outer_ack_data,
  output logic             thru_outer_ack_credit
);

  if (COALESCE_ENTRIES < 8 || COALESCE_ENTRIES > 24) begin : g_entries_check
    $error("COALESCE_ENTRIES must lie between 8 and 24");
  end

  logic                 reset;

  // INPUT REGISTERS
  logic                 req_valid_q;
  logic [REQ_W-1:0]     req_data_q;
  logic                 ack_credit_q;

  // QUEUE AND PIPELINE
  logic                 head_valid;
  logic [REQ_W-1:0]     head_data;
  logic                 issue;
  logic                 table_ready;
  logic                 credit;
  logic                 reserve;
  logic                 reserve_ready;
  logic                 result_valid;
  logic [RES_W-1:0]     result_data;
  logic [RES_W-1:0]     result_word;

  // WRITE-BACK TO TABLE AND REGISTERS
  logic                 done_valid;
  logic [KEY_W-1:0]     done_key;
  logic [SET_W-1:0]     done_set;
  logic [1:0]           done_way;
  logic [PSN_W-1:0]     done_base;
  logic [WINDOW-1:0]    done_bitmap;
  logic                 done_evict;
  logic                 config_valid;
  logic [PSN_W-1:0]     config_address;
  logic [TIMEOUT_W-1:0] config_data;
  logic [COUNT_W-1:0]   ack_count;
  logic [TIMEOUT_W-1:0] ack_timeout;
  logic                 dup_release;
  logic                 done_repeat;
  logic                 ack_send;
  logic [ACK_W-1:0]     ack_word;

  // STATION CLOCKS
  logic                 result_clk;
  logic                 ack_clk;

  // RESET
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid_q <= 1'b0;
      ack_credit_q <= 1'b0;
    end else begin
      req_valid_q <= req_valid;
      ack_credit_q <= ack_credit;
    end
  end

  // STATION CLOCK GATES
  // The stations fed from ports stay ungated. Enabled from a port, a gate's clock was built up to 75 ps late to
  // give the enable setup time, and the port data then needed hold cells on every bit.
  rdt_clock_gate u_result_gate (
    .clk(clk), .enable(result_valid), .test_enable(scan_en), .gated_clk(result_clk)
  );
  rdt_clock_gate u_ack_gate (
    .clk(clk), .enable(ack_send), .test_enable(scan_en), .gated_clk(ack_clk)
  );

  always_ff @(posedge clk) begin
    req_data_q <= req_data;
  end

  // REQUEST QUEUE
  rdt_slice_queue u_queue (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .table_ready(table_ready),
    .in_valid   (req_valid_q),
    .in_data    (req_data_q),
    .pop        (issue),
    .head_valid (head_valid),
    .head_data  (head_data),
    .credit     (credit)
  );

  // SRAM PIPELINE
  rdt_slice_pipeline u_pipeline (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .issue         (issue),
    .table_ready   (table_ready),
    .reserve_ready (reserve_ready),
    .reserve       (reserve),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .done_valid    (done_valid),
    .done_key      (done_key),
    .done_set      (done_set),
    .done_way      (done_way),
    .done_base     (done_base),
    .done_bitmap   (done_bitmap),
    .done_evict    (done_evict),
    .config_valid  (config_valid),
    .config_address(config_address),
    .config_data   (config_data)
  );

  // CONFIGURATION REGISTERS
  rdt_slice_config u_config (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .write_valid  (config_valid),
    .write_address(config_address),
    .write_data   (config_data),
    .ack_count    (ack_count),
    .ack_timeout  (ack_timeout),
    .dup_release  (dup_release)
  );

  // REPEATED PACKET
  // The result word holds the verdict of the packet that is in stage W, where it updates the coalescing table.
  assign done_repeat = (result_word[RES_W-1 -: 2] == REASON_DUPLICATE[1:0])
                     | (result_word[RES_W-1 -: 2] == REASON_STALE[1:0]);

  // COALESCING TABLE
  rdt_slice_coalesce #(
    .ENTRIES(COALESCE_ENTRIES)
  ) u_coalesce (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .reserve      (reserve),
    .reserve_ready(reserve_ready),
    .done_valid   (done_valid),
    .done_key     (done_key),
    .done_set     (done_set),
    .done_way     (done_way),
    .done_base    (done_base),
    .done_bitmap  (done_bitmap),
    .done_evict   (done_evict),
    .ack_count    (ack_count),
    .ack_timeout  (ack_timeout),
    .dup_release  (dup_release),
    .done_repeat  (done_repeat),
    .ack_credit   (ack_credit_q),
    .ack_send     (ack_send),
    .ack_word     (ack_word)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      req_credit <= 1'b0;
      res_valid <= 1'b0;
      ack_valid <= 1'b0;
    end else begin
      req_credit <= credit;
      res_valid <= result_valid;
      ack_valid <= ack_send;
    end
  end

  always_ff @(posedge result_clk) begin
    result_word <= result_data;
  end

  always_ff @(posedge ack_clk) begin
    ack_data <= ack_word;
  end

  assign res_data = result_word;

  // PASS-THROUGH STATIONS
  always_ff @(posedge clk) begin
    if (reset) begin
      thru_outer_req_valid <= 1'b0;
      thru_spine_req_credit <= 1'b0;
      thru_spine_res_valid <= 1'b0;
      thru_spine_ack_valid <= 1'b0;
      thru_outer_ack_credit <= 1'b0;
    end else begin
      thru_outer_req_valid <= thru_spine_req_valid;
      thru_spine_req_credit <= thru_outer_req_credit;
      thru_spine_res_valid <= thru_outer_res_valid;
      thru_spine_ack_valid <= thru_outer_ack_valid;
      thru_outer_ack_credit <= thru_spine_ack_credit;
    end
  end

  always_ff @(posedge clk) begin
    thru_outer_req_data <= thru_spine_req_data;
    thru_spine_res_data <= thru_outer_res_data;
    thru_spine_ack_data <= thru_outer_ack_data;
  end

  // SCAN
  // The chains exist only in the netlist. The RTL drives their outputs low.
  assign scan_out = '0;

endmodule

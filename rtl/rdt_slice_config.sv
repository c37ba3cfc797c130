// Acknowledgment count, timeout and control registers of one slice.
module rdt_slice_config
  import rdt_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 write_valid,
  input  logic [PSN_W-1:0]     write_address,
  input  logic [TIMEOUT_W-1:0] write_data,
  output logic [COUNT_W-1:0]   ack_count,
  output logic [TIMEOUT_W-1:0] ack_timeout,
  output logic                 dup_release
);

  logic count_enable;
  logic count_clk;
  logic timeout_enable;
  logic timeout_clk;
  logic control_write;

  // ACK_COUNT
  assign count_enable = (write_valid & (write_address == ADDR_ACK_COUNT)) | reset;

  rdt_clock_gate u_count_gate (
    .clk        (clk),
    .enable     (count_enable),
    .test_enable(scan_en),
    .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset) begin
      ack_count <= ACK_COUNT_RESET;
    end else begin
      ack_count <= write_data[COUNT_W-1:0];
    end
  end

  // ACK_TIMEOUT
  assign timeout_enable = (write_valid & (write_address == ADDR_ACK_TIMEOUT)) | reset;

  rdt_clock_gate u_timeout_gate (
    .clk        (clk),
    .enable     (timeout_enable),
    .test_enable(scan_en),
    .gated_clk  (timeout_clk)
  );

  always_ff @(posedge timeout_clk) begin
    if (reset) begin
      ack_timeout <= ACK_TIMEOUT_RESET;
    end else begin
      ack_timeout <= write_data[TIMEOUT_W-1:0];
    end
  end

  // ACK_CONTROL
  // DUP_RELEASE is clocked without a gate and keeps its value through its data input, so that reset reaches it
  // without an enable.
  assign control_write = write_valid & (write_address == ADDR_ACK_CONTROL);

  always_ff @(posedge clk) begin
    if (reset) begin
      dup_release <= 1'b0;
    end else if (control_write) begin
      dup_release <= write_data[0];
    end
  end

endmodule

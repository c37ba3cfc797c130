// Single-port 256x256 SRAM wrapper that turns separate read and write requests into macro pins.
module rdt_sram_256x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic       chip_enable;
  logic [7:0] address;
  logic       macro_clk;
  logic       accessed;    // checks only

  assign chip_enable = read_enable | write_enable;
  assign address = write_enable ? write_address : read_address;

  // The macro has one address port, so a read and a write in one cycle would lose data. The check
  // holds from the first reset on, since a random start state may raise both enables before it.
  always_ff @(posedge clk) begin
    assert (!(read_enable === 1'b1 && write_enable === 1'b1));
  end

  // IDLE MACRO CHECK
  // A macro that is neither read nor written must see no clock edge, or its gate saves nothing.
  always_ff @(posedge clk) begin
    accessed <= read_enable | write_enable;
  end

  always @(negedge macro_clk) begin
    if (!scan_en) begin
      assert (accessed !== 1'b0);
    end
  end

  // MACRO CLOCK GATE
  // The macro's view charges every clock edge, so an idle macro gets no edge at all.
  rdt_clock_gate u_gate (
    .clk        (clk),
    .enable     (chip_enable),
    .test_enable(scan_en),
    .gated_clk  (macro_clk)
  );

  fakeram7_256x256 u_macro (
    .clk    (macro_clk),
    .ce_in  (chip_enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule

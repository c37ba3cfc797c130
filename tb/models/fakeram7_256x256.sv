// Simulation model of the 256x256 SRAM macro of the wide-tag derivative, written from the macro's Liberty view and
// abstract: one address port, write enable, chip enable, rising-edge clock, no write mask, and read data that
// changes only at a clock edge with chip enable high. Writes overwrite the whole word.
module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [0:255];

  // Read data lasts one cycle, as on the macro, so that a late capture shows up in simulation.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

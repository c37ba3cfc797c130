// Tag store of the wide-tag derivative: the four ways' tag words of a set in one 256x256 SRAM word. Way k takes
// bits 64k+63 to 64k. Stage R reads all four ways and every write (write-back or table clear) writes all four, so
// the store has one read and one write port and no write mask.
module rdt_slice_tags
  import rdt_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       read_enable,
  input  logic [SET_W-1:0]           read_address,
  input  logic                       write_enable,
  input  logic [SET_W-1:0]           write_address,
  input  logic [WAYS-1:0][TAG_W-1:0] write_data,
  output logic [WAYS-1:0][TAG_W-1:0] read_data
);

  // A packed array of ways puts way k at bits 64k+63 to 64k of the macro word.
  rdt_sram_256x256 u_tag (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .read_address (read_address),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

endmodule

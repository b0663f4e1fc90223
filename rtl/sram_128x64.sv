// Single-port 128 x 64 snapshot memory
module sram_128x64 (
  input  logic        clk,
  input  logic        shift,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Scan shift clocks the macro with random enables, so the shift blocks every access.
  logic enable;

  assign enable = chip_enable && !shift;

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule

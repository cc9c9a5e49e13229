// One 128 x 64 register file macro with its read and write clocks gated

module sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_clock;
  logic write_clock;

  // Macro clocks
  // The macro draws power on every clock edge, so each port clock runs only in a cycle that uses it.
  clock_gate read_gate (
    .clk        (clk),
    .enable     (read_enable),
    .test_enable(scan_en),
    .gated_clk  (read_clock)
  );

  clock_gate write_gate (
    .clk        (clk),
    .enable     (write_enable),
    .test_enable(scan_en),
    .gated_clk  (write_clock)
  );

  // Macro
  // The enables are held off in shift, where the test enable keeps both clocks running.
  fakeregfile_128x64 macro (
    .rclk     (read_clock),
    .ren_in   (read_enable & ~scan_en),
    .raddr_in (read_address),
    .rdata_out(read_data),
    .wclk     (write_clock),
    .wen_in   (write_enable & ~scan_en),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in (write_mask)
  );

endmodule

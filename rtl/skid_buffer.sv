// Two-entry stream buffer whose ready and valid outputs come straight from flops

module skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             held_valid;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             output_open;
  logic             output_load;
  logic             spare_load;
  logic             output_clock;
  logic             spare_clock;

  // Handshake
  // The synchronized reset asserts at once, so it cuts both handshakes before the flops clear.
  assign in_ready  = ~spare_valid & ~reset;
  assign out_valid = held_valid & ~reset;
  assign accept    = in_valid & in_ready;

  assign output_open = ~held_valid | out_ready;
  assign output_load = output_open & (spare_valid | accept);
  assign spare_load  = accept & ~output_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (output_open) begin
      held_valid  <= spare_valid | accept;
      spare_valid <= 1'b0;
    end else if (accept) begin
      spare_valid <= 1'b1;
    end
  end

  // Data
  clock_gate output_gate (
    .clk        (clk),
    .enable     (output_load),
    .test_enable(scan_en),
    .gated_clk  (output_clock)
  );

  clock_gate spare_gate (
    .clk        (clk),
    .enable     (spare_load),
    .test_enable(scan_en),
    .gated_clk  (spare_clock)
  );

  always_ff @(posedge output_clock) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clock) begin
    spare_data <= in_data;
  end

endmodule

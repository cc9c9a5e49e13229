// Bench top that takes each muon at the spacing its word asks for, for the project's own runs

// Bits [40:36] of a muon word, reserved bits that the slice ignores, give the clk cycles by which it
// must follow the muon ahead, or 0 for any spacing. We hold the bench's producer at no gaps and no
// withdrawn words, so that the word stands offered in time, and close the handshake on both sides
// until its cycle has come. A word taken at any other spacing fails the run, unless the bench stopped
// its muons for a timed counter write in between, which it may do in the middle of an event. The
// first muon of an event waits for its buffer, so the cases give it no spacing.

`timescale 1ns / 1ps

module mds_paced_tb #(
  parameter int DISTANCE_UNITS = 8
);

  wire        clk;
  wire        rst_n;
  wire        hclk;
  wire        hresetn;
  wire        cluster_valid;
  wire        cluster_ready;
  wire [63:0] cluster_data;
  wire        muon_valid;
  wire [63:0] muon_data;
  wire        candidate_valid;
  wire        candidate_ready;
  wire [71:0] candidate_data;
  wire        hsel;
  wire [11:0] haddr;
  wire [1:0]  htrans;
  wire        hwrite;
  wire [2:0]  hsize;
  wire [31:0] hwdata;
  wire        hready;
  wire        hreadyout;
  wire [31:0] hrdata;
  wire        hresp;
  wire        scan_en;
  wire [8:0]  scan_in;
  wire [8:0]  scan_out;

  // handshake as the slice and the bench see it
  wire        muon_ready_slice;
  wire        muon_ready_bench;
  wire        offered;
  wire        taken;
  wire        due;
  wire [4:0]  spacing;
  int         elapsed = 1 << 20;
  bit         stopped = 1'b0;
  wire        stopping;
  int         on_time = 0;
  int         late = 0;

  assign spacing = muon_data[40:36];
  assign due     = !muon_valid || elapsed >= int'(spacing);
  assign offered = muon_valid && due;
  assign taken   = offered && muon_ready_slice === 1'b1;

  assign muon_ready_bench = muon_ready_slice && due;

  mds #(.DISTANCE_UNITS(DISTANCE_UNITS)) dut (
    .muon_valid(offered),
    .muon_ready(muon_ready_slice),
    .*
  );

  mds_bench bench (
    .muon_ready(muon_ready_bench),
    .*
  );

  initial begin
    force bench.muon_gap = 0;
    force bench.withdraw_percent = 0;
  end

  // The bench's producer is free when its stop index is past every word.
  assign stopping = stopped || bench.muon_stop < (1 << 30);

  always @(posedge clk) begin
    if (taken && spacing != 0) begin
      if (elapsed == int'(spacing)) begin
        on_time++;
      end else if (stopping) begin
        late++;
      end else begin
        $error("BENCH FAIL %m: muon word %h taken %0d cycles behind the one ahead, not %0d", muon_data, elapsed,
               spacing);
      end
    end
    elapsed <= taken ? 1 : (elapsed < (1 << 20) ? elapsed + 1 : elapsed);
    stopped <= !taken && stopping;
  end

  final begin
    $display("FIGURE paced_muons %0d on time, %0d late behind a stop for a counter write", on_time, late);
  end

endmodule

// Bench top that starts events 300 clk cycles apart, for the typical-occupancy workload

// Each event's first cluster word is held, by closing the cluster handshake on both sides, until
// 300 cycles (+event_spacing=N) after the first word of the event before was taken. A first word
// taken at any other spacing fails the run. The top stays at the slice's ports, so that sign-off can
// run it, and it prints the steady state of the events as paced_from_ns and paced_to_ns.

`timescale 1ns / 1ps

module mds_typical_tb;

  wire        clk;
  wire        rst_n;
  wire        hclk;
  wire        hresetn;
  wire        cluster_valid;
  wire [63:0] cluster_data;
  wire        muon_valid;
  wire        muon_ready;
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

  // cluster handshake as the slice and the bench see it
  wire        cluster_valid_bench;
  wire        cluster_ready_slice;
  wire        due;
  wire        taken;
  int         spacing = 300;
  bit         first_word = 1'b1;
  bit         started = 1'b0;
  int         elapsed = 0;
  int         events_started = 0;
  int         on_time = 0;
  int         late = 0;
  realtime    last_edge_ns = 0;
  realtime    period_ns = 0;
  realtime    first_start_ns = 0;
  realtime    last_start_ns = 0;

  assign due           = !first_word || !started || elapsed >= spacing;
  assign cluster_valid = cluster_valid_bench && due;
  assign taken         = cluster_valid && cluster_ready_slice === 1'b1;

  mds dut (
    .cluster_ready(cluster_ready_slice),
    .*
  );

  mds_bench bench (
    .cluster_valid(cluster_valid_bench),
    .cluster_ready(cluster_ready_slice && due),
    .*
  );

  initial begin
    int value;
    if ($value$plusargs("event_spacing=%d", value)) spacing = value;
  end

  always @(posedge clk) begin
    if (taken && first_word) begin
      if (started && elapsed != spacing) begin
        late++;
        $error("BENCH FAIL %m: event %0d's first cluster word taken %0d cycles after the previous event's, not %0d",
               events_started, elapsed, spacing);
      end else if (started) begin
        on_time++;
      end
      if (!started) first_start_ns = $realtime;
      last_start_ns = $realtime;
      events_started++;
      started <= 1'b1;
    end
    period_ns = $realtime - last_edge_ns;
    last_edge_ns = $realtime;
    // The steady state runs from the first event's start to SPACING cycles after the last one's, a
    // window that [power] from_ns and to_ns can name. The events have all started once a cycle passes
    // beyond the spacing with no start; the figures are printed then, so that the bench's BENCH PASS
    // stays its last line.
    if (started && !(taken && first_word) && elapsed == spacing) begin
      $display("FIGURE paced_events %0d", events_started);
      $display("FIGURE paced_on_time %0d", on_time);
      $display("FIGURE paced_late %0d", late);
      $display("FIGURE paced_spacing_cycles %0d", spacing);
      $display("FIGURE paced_from_ns %0.3f", first_start_ns);
      $display("FIGURE paced_to_ns %0.3f", last_start_ns + spacing * period_ns);
    end
    if (taken) begin
      first_word <= cluster_data[63];
    end
    elapsed <= (taken && first_word) ? 1 : (elapsed < (1 << 20) ? elapsed + 1 : elapsed);
  end

endmodule

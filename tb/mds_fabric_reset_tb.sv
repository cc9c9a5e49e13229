// Testbench top for the AHB slave under hresetn, on two copies of the slice in lockstep

`timescale 1ns / 1ps

module mds_fabric_reset_tb #(
  parameter int DISTANCE_UNITS = 8
);

  localparam logic [11:0] WINDOW_ADDRESS = 12'h080;
  localparam logic [11:0] THRESHOLD_ADDRESS = 12'h084;
  localparam logic [11:0] STATUS_ADDRESS = 12'h088;
  localparam logic [1:0]  IDLE = 2'b00;
  localparam logic [1:0]  NONSEQ = 2'b10;
  localparam realtime     OUTPUT_DELAY = 0.1;

  // run settings
  string test_name = "";
  int    seed = 1;
  real   clk_period_ns = 1.0;
  int    hclk_period_ps = 2500;
  int    hclk_phase_ps = 337;
  int    fall_ps;
  int    skew_ps = 30;
  int    watchdog_us = 100;

  // Ports
  logic        clk;
  logic        rst_n;
  logic        hclk;
  logic        hresetn;
  logic        hresetn_late;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        scan_en;
  logic [8:0]  scan_in;

  wire         hready;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;
  wire         hready_late;
  wire         hreadyout_late;
  wire  [31:0] hrdata_late;
  wire         hresp_late;

  // Single subordinate: each copy's hready is its own hreadyout.
  assign hready = hreadyout;
  assign hready_late = hreadyout_late;

  wire        cluster_ready;
  wire        muon_ready;
  wire        candidate_valid;
  wire [71:0] candidate_data;
  wire [8:0]  scan_out;
  wire        cluster_ready_late;
  wire        muon_ready_late;
  wire        candidate_valid_late;
  wire [71:0] candidate_data_late;
  wire [8:0]  scan_out_late;

  // Skew model
  // Two copies of the slice run in lockstep on the same stimulus. The copy under test (dut) takes
  // hresetn; the late copy takes hresetn_late, which falls skew_ps later at a cut. Right after the edge
  // that follows a cut, dut's bridge request flop is given the value that the late copy's request flop
  // took, so that flop sees the fabric reset skew_ps after everything else in dut. This works on any
  // coding of the bridge, because it touches one flop by its name and nothing between the reset pin
  // and that flop.
  mds #(
    .DISTANCE_UNITS(DISTANCE_UNITS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .cluster_valid  (1'b0),
    .cluster_ready  (cluster_ready),
    .cluster_data   (64'd0),
    .muon_valid     (1'b0),
    .muon_ready     (muon_ready),
    .muon_data      (64'd0),
    .candidate_valid(candidate_valid),
    .candidate_ready(1'b1),
    .candidate_data (candidate_data),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  mds #(
    .DISTANCE_UNITS(DISTANCE_UNITS)
  ) late (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn_late),
    .cluster_valid  (1'b0),
    .cluster_ready  (cluster_ready_late),
    .cluster_data   (64'd0),
    .muon_valid     (1'b0),
    .muon_ready     (muon_ready_late),
    .muon_data      (64'd0),
    .candidate_valid(candidate_valid_late),
    .candidate_ready(1'b1),
    .candidate_data (candidate_data_late),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready_late),
    .hreadyout      (hreadyout_late),
    .hrdata         (hrdata_late),
    .hresp          (hresp_late),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out_late)
  );

  // Failures
  int errors = 0;

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    $display("BENCH FAIL: %s: %s (at %0.3f ns)", test_name, message, $realtime);
    errors++;
    if (errors >= 10) begin
      finish_run();
    end
  endtask

  // Clocks
  // Rising hclk edge n is at hclk_phase_ps + n * hclk_period_ps; edge 0 is the first.
  int hclk_edges = 0;

  initial begin
    clk = 1'b0;
    hclk = 1'b0;
  end

  always @(posedge hclk) begin
    hclk_edges++;
  end

  function automatic realtime edge_ns(input int number);
    return (hclk_phase_ps + number * hclk_period_ps) / 1000.0;
  endfunction

  task automatic wait_until(input realtime time_ns);
    if (time_ns > $realtime) begin
      #(time_ns - $realtime);
    end
  endtask

  // Leaves the caller OUTPUT_DELAY after the next rising hclk edge, where the master drives.
  task automatic next_cycle(input int cycles = 1);
    repeat (cycles) @(posedge hclk);
    #(OUTPUT_DELAY);
  endtask

  // Write accesses performed on the compute side
  int writes = 0;

  always @(posedge clk) begin
    if (dut.registers.access === 1'b1 && dut.registers.write === 1'b1) begin
      writes++;
    end
  end

  // Outputs that must be settled at 1 and 0
  // Sampled every 10 ps from 1 ps after arming, away from the zero-time steps of an edge; hrdata must
  // also be 0 once hclk has had an edge in the reset. One failure is reported per arming.
  bit      watch = 1'b0;
  bit      watch_failed;
  bit      watch_hrdata;
  string   watch_label;
  realtime watch_from_ns;

  task automatic arm_watch(input string label);
    watch_label = label;
    watch_from_ns = $realtime;
    watch_failed = 1'b0;
    watch_hrdata = 1'b0;
    watch = 1'b1;
  endtask

  always @(posedge watch) begin
    #0.001;
    while (watch) begin
      if (!watch_failed && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        watch_failed = 1'b1;
        fail($sformatf("hreadyout %b hresp %b %0d ps after %s, expected 1 and 0", hreadyout, hresp,
                       int'(($realtime - watch_from_ns) * 1000.0), watch_label));
      end
      if (!watch_failed && watch_hrdata && !hresetn && hrdata !== 32'h0) begin
        watch_failed = 1'b1;
        fail($sformatf("hrdata %h %0d ps after %s, expected 0 from the first hclk edge in the reset", hrdata,
                       int'(($realtime - watch_from_ns) * 1000.0), watch_label));
      end
      #0.01;
    end
  end

  always @(posedge hclk) begin
    if (watch && !hresetn) begin
      watch_hrdata <= 1'b1;
    end
  end

  // AHB-Lite master
  task automatic bus_idle();
    hsel = 1'b0;
    htrans = IDLE;
    haddr = '0;
    hwrite = 1'b0;
    hsize = 3'd2;
  endtask

  task automatic show_address(input logic [11:0] address, input logic write);
    hsel = 1'b1;
    htrans = NONSEQ;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;
  endtask

  // Called OUTPUT_DELAY after an edge; returns OUTPUT_DELAY after the edge that completes the transfer.
  task automatic ahb_transfer(input logic [11:0] address, input logic write, input logic [31:0] wdata,
                              output logic error, output logic [31:0] rdata);
    int waits;
    show_address(address, write);
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (hready !== 1'b1 && waits < 40);
    #(OUTPUT_DELAY);
    bus_idle();
    hwdata = write ? wdata : 32'h0;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (hready !== 1'b1 && waits < 40);
    error = hresp;
    rdata = hrdata;
    if (waits >= 40) begin
      fail($sformatf("%s of %h not completed in 40 hclk cycles", write ? "write" : "read", address));
      error = 1'b1;
    end
    #(OUTPUT_DELAY);
    hwdata = 32'h0;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] value);
    logic        error;
    logic [31:0] rdata;
    ahb_transfer(address, 1'b1, value, error, rdata);
    if (error !== 1'b0) begin
      fail($sformatf("write of %h to %h answered ERROR, expected OKAY", value, address));
    end
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] value);
    logic error;
    ahb_transfer(address, 1'b0, 32'h0, error, value);
    if (error !== 1'b0) begin
      fail($sformatf("read of %h answered ERROR, expected OKAY", address));
    end
  endtask

  task automatic register_expect(input logic [11:0] address, input logic [31:0] expected, input string when);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected) begin
      fail($sformatf("register %h reads %h %s, expected %h", address, value, when, expected));
    end
  endtask

  // Resets
  // Both copies take both pins down together unless a cut gives the late copy its own fall.
  task automatic both_resets(input int release_edge);
    rst_n = 1'b0;
    hresetn = 1'b0;
    hresetn_late = 1'b0;
    wait_until(edge_ns(release_edge) + 1.0);
    rst_n = 1'b1;
    hresetn = 1'b1;
    hresetn_late = 1'b1;
  endtask

  // The first transfers after a release, with the idle bus watched until then
  task automatic first_transfers(input string when);
    int writes_before;
    next_cycle(10);
    watch = 1'b0;
    writes_before = writes;
    register_write(WINDOW_ADDRESS, 32'h0000_0321);
    register_expect(WINDOW_ADDRESS, 32'h0000_0321, when);
    if (writes != writes_before + 1) begin
      fail($sformatf("%0d write accesses for one write %s, expected 1", writes - writes_before, when));
    end
  endtask

  // Power-up with the record set
  // The start state has the bridge's record of an address phase taken in reset at 1, everything else
  // unknown. Both pins fall fall_ps before the first hclk edge, so no edge sees them high.
  task automatic power_up_record();
    force dut.bridge.reset_transfer = 1'b1;
    force late.bridge.reset_transfer = 1'b1;
    release dut.bridge.reset_transfer;
    release late.bridge.reset_transfer;
    wait_until(edge_ns(0) - fall_ps / 1000.0);
    if (dut.bridge.reset_transfer !== 1'b1) begin
      fail("the start state lost the record before the fall");
    end
    arm_watch("hresetn fell at power-up");
    both_resets(20);
    arm_watch("the release of the power-up reset, with the bus idle");
    first_transfers("after the power-up reset");
  endtask

  // Record, and its qualifier where there is one, at 1 in both copies
  task automatic power_on_start_state();
    force dut.bridge.reset_transfer = 1'b1;
    force late.bridge.reset_transfer = 1'b1;
`ifdef RECORD_QUALIFIER
    force dut.bridge.`RECORD_QUALIFIER = 1'b1;
    force late.bridge.`RECORD_QUALIFIER = 1'b1;
`endif
    release dut.bridge.reset_transfer;
    release late.bridge.reset_transfer;
`ifdef RECORD_QUALIFIER
    release dut.bridge.`RECORD_QUALIFIER;
    release late.bridge.`RECORD_QUALIFIER;
`endif

    if (dut.bridge.reset_transfer !== 1'b1 || late.bridge.reset_transfer !== 1'b1) begin
      fail("the start state lost the record at power-on");
    end
`ifdef RECORD_QUALIFIER
    if (dut.bridge.`RECORD_QUALIFIER !== 1'b1 || late.bridge.`RECORD_QUALIFIER !== 1'b1) begin
      fail("the start state lost the qualifier of the record at power-on");
    end
`endif
  endtask

  // Power-on reset held from time zero
  // Both pins are low from time zero and the record starts at 1, with its qualifier where the
  // macro RECORD_QUALIFIER names one. The simulator takes the pins' step to 0 at time zero as a
  // fall, which clears that first setting, so the start state is set again 5 ps later, between two
  // samples of the watch. No edge of hresetn follows it, and only the pin's mask keeps the outputs
  // at 1 and 0 until the first hclk edge. The zero delay lets every process reach its event control
  // before the watch is armed.
  task automatic power_on_held();
    power_on_start_state();
    #0;
    arm_watch("power-on with hresetn held low");
    #0.005;
    power_on_start_state();

    both_resets(20);
    arm_watch("the release of the power-on reset, with the bus idle");
    first_transfers("after the power-on reset");
  endtask

  // Second fall before the slave leaves reset
  // After a fabric reset of 16 cycles the master starts a read of status at once, so its address phase
  // ends at the first edge after the release, which the slave records. hresetn falls again before edge
  // fall_edge after the release (2 or 3), the master is reset, and the recorded transfer is dropped
  // like any in flight.
  task automatic second_fall(input int offset_ps, input int release_ps, input int fall_edge);
    int release_edge;
    next_cycle(2);
    wait_until(edge_ns(hclk_edges) - 1.25);
    hresetn = 1'b0;
    hresetn_late = 1'b0;
    arm_watch("the first fall of hresetn");
    release_edge = hclk_edges + 17;
    wait_until(edge_ns(release_edge) - release_ps / 1000.0);
    watch = 1'b0;
    hresetn = 1'b1;
    hresetn_late = 1'b1;
    show_address(STATUS_ADDRESS, 1'b0);

    @(posedge hclk);
    if (hready !== 1'b1) begin
      fail($sformatf("hready %b at the first edge after the release, expected 1", hready));
    end
    #0.001;
    if (hreadyout !== 1'b0 || hresp !== 1'b0) begin
      fail($sformatf("hreadyout %b hresp %b after an address phase taken in reset, expected 0 and 0",
                     hreadyout, hresp));
    end
    #(OUTPUT_DELAY - 0.001);
    bus_idle();

    wait_until(edge_ns(release_edge + fall_edge - 1) - offset_ps / 1000.0);
    hresetn = 1'b0;
    hresetn_late = 1'b0;
    arm_watch($sformatf("the second fall of hresetn, %0d ps before edge %0d after the release", offset_ps,
                        fall_edge));
    wait_until(edge_ns(release_edge + fall_edge + 16) - 1.25);
    hresetn = 1'b1;
    hresetn_late = 1'b1;
    arm_watch($sformatf("the release after the second fall %0d ps before its edge, with the bus idle", offset_ps));
    first_transfers($sformatf("after the second fall %0d ps before its edge", offset_ps));
    register_expect(STATUS_ADDRESS, 32'h0001_0000, "after the second fall");
  endtask

  // Cut transfers
  // After a write of 0x1111 to the window, either a write of 0x2222 to the threshold has its data cycle
  // cut (cut_write) or a read of the threshold has its address phase cut (cut_read): hresetn falls
  // offset_ps before the edge that would raise the request, and skew_ps later in the late copy.
  task automatic take_late_request(input int offset_ps);
    logic own;
    logic other;
    own = dut.bridge.request;
    other = late.bridge.request;
    if (other === 1'b1) begin
      force dut.bridge.request = 1'b1;
    end else begin
      force dut.bridge.request = 1'b0;
    end
    release dut.bridge.request;
    $display("%s offset %0d ps: request %b, late copy %b", test_name, offset_ps, own, other);
  endtask

  // In cut_write_cleared the master takes hwdata to 0 at the fall, as one with an asynchronous reset on
  // it does, and the threshold starts at 0x0005 so that a write of that 0 shows. Its falls come at
  // least twice the skew before the edge, where both copies see them first.
  bit          master_clears_hwdata = 1'b0;
  logic [31:0] old_threshold = 32'h0;

  task automatic cut_transfer(input bit cut_read, input int offset_ps);
    int          cut_edge;
    int          writes_before;
    logic [31:0] value;
    string       when;

    // both domains from reset, then the window
    wait_until(edge_ns(hclk_edges) - 1.25);
    both_resets(hclk_edges + 20);
    next_cycle(10);
    if (master_clears_hwdata) begin
      register_write(THRESHOLD_ADDRESS, old_threshold);
    end
    register_write(WINDOW_ADDRESS, 32'h0000_1111);
    next_cycle($urandom_range(6, 12));
    writes_before = writes;

    if (cut_read) begin
      // the read's address phase ends at the edge just after the fall
      show_address(THRESHOLD_ADDRESS, 1'b0);
      cut_edge = hclk_edges;
    end else begin
      // the write's address phase ends at edge E, and its data cycle ends at the edge after the fall
      show_address(THRESHOLD_ADDRESS, 1'b1);
      @(posedge hclk);
      if (hready !== 1'b1) begin
        fail("threshold write not taken at once");
      end
      #(OUTPUT_DELAY);
      bus_idle();
      hwdata = 32'h0000_2222;
      cut_edge = hclk_edges;
    end

    wait_until(edge_ns(cut_edge) - offset_ps / 1000.0);
    hresetn = 1'b0;
    arm_watch($sformatf("hresetn fell %0d ps before the edge of the cut", offset_ps));
    fork
      begin
        #(skew_ps * 1ps);
        hresetn_late = 1'b0;
      end
    join_none
    if (master_clears_hwdata) begin
      hwdata = 32'h0;
    end
    @(posedge hclk);
    // an address phase that ends in reset may be recorded, which holds hreadyout low
    if (cut_read) begin
      watch = 1'b0;
    end
    #0.001;
    take_late_request(offset_ps);
    #(OUTPUT_DELAY - 0.001);
    bus_idle();
    hwdata = 32'h0;

    // the master is reset with the slave
    wait_until(edge_ns(cut_edge + 20) + 1.0);
    hresetn = 1'b1;
    hresetn_late = 1'b1;
    next_cycle(10);
    watch = 1'b0;

    when = $sformatf("after a %s cut by hresetn %0d ps before its edge",
                     cut_read ? "read of the threshold" : "write of 00002222 to the threshold", offset_ps);
    register_expect(WINDOW_ADDRESS, 32'h0000_1111, when);
    register_read(THRESHOLD_ADDRESS, value);
    if (cut_read) begin
      if (writes != writes_before) begin
        fail($sformatf("%0d write accesses on the compute side %s, expected none", writes - writes_before, when));
      end
      if (value !== old_threshold) begin
        fail($sformatf("threshold reads %h %s, expected %h", value, when, old_threshold));
      end
    end else begin
      if (value !== 32'h0000_2222 && value !== old_threshold) begin
        fail($sformatf("threshold reads %h %s, expected 00002222 (performed) or %h (not performed)", value, when,
                       old_threshold));
      end else if (writes != writes_before + int'(value === 32'h0000_2222)) begin
        fail($sformatf("%0d write accesses on the compute side %s with the threshold at %h, expected %0d",
                       writes - writes_before, when, value, int'(value === 32'h0000_2222)));
      end
    end
  endtask

  // Offsets of a fall before its edge from low up to below limit: a few fixed ones and random phases.
  // The cuts keep below the skew, so that the late copy's fall comes after the edge.
  function automatic void pick_offsets(input int low, input int limit, ref int offsets[$]);
    int fixed[$] = '{10, 20, 30, 60, 1250};
    foreach (fixed[i]) begin
      if (fixed[i] >= low && fixed[i] < limit) offsets.push_back(fixed[i]);
    end
    repeat (3) offsets.push_back($urandom_range(low, limit - 1));
  endfunction

  initial begin
    real period;
    int  value;
    int  offsets[$];
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", value)) seed = value;
    if ($value$plusargs("period_ns=%f", period)) clk_period_ns = period;
    if ($value$plusargs("hclk_phase_ps=%d", value)) hclk_phase_ps = value;
    if ($value$plusargs("skew_ps=%d", value)) skew_ps = value;
    void'($urandom(seed));
    if ($value$plusargs("fall_ps=%d", value)) begin
      fall_ps = value;
    end else begin
      fall_ps = $urandom_range(1, hclk_phase_ps - 1);
    end

    // pins high until the test takes them down, except at a power-on held from time zero
    rst_n = test_name != "power_on_held";
    hresetn = rst_n;
    hresetn_late = rst_n;
    scan_en = 1'b0;
    scan_in = '0;
    hwdata = '0;
    bus_idle();

    fork
      forever begin
        #(clk_period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(hclk_phase_ps / 1000.0);
        forever begin
          hclk = 1'b1;
          #(hclk_period_ps / 2000.0);
          hclk = 1'b0;
          #(hclk_period_ps / 2000.0);
        end
      end
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: no end after %0d us", watchdog_us));
        finish_run();
      end
    join_none

    $display("test %s, seed %0d, clk %0.3f ns, hclk %0d ps from %0d ps, %0d distance units", test_name, seed,
             clk_period_ns, hclk_period_ps, hclk_phase_ps, DISTANCE_UNITS);

    case (test_name)
      "power_up_record": begin
        if (fall_ps <= 0 || fall_ps >= hclk_phase_ps) begin
          fail($sformatf("fall_ps %0d does not put the fall before the first hclk edge", fall_ps));
        end else begin
          $display("the pins fall %0d ps before the first hclk edge", fall_ps);
          power_up_record();
        end
      end
      "power_on_held": power_on_held();
      "second_fall": begin
        wait_until(edge_ns(0) - 0.1);
        both_resets(20);
        next_cycle(10);
        pick_offsets(1, hclk_period_ps, offsets);
        foreach (offsets[i]) begin
          second_fall(offsets[i], $urandom_range(100, hclk_period_ps - 100), 2);
        end
        second_fall(10, $urandom_range(100, hclk_period_ps - 100), 3);
        second_fall($urandom_range(1, hclk_period_ps - 1), $urandom_range(100, hclk_period_ps - 100), 3);
      end
      "cut_write", "cut_read": begin
        wait_until(edge_ns(0) - 0.1);
        pick_offsets(1, skew_ps, offsets);
        offsets.push_back(2 * skew_ps);
        foreach (offsets[i]) begin
          cut_transfer(test_name == "cut_read", offsets[i]);
        end
      end
      "cut_write_cleared": begin
        master_clears_hwdata = 1'b1;
        old_threshold = 32'h0000_0005;
        wait_until(edge_ns(0) - 0.1);
        pick_offsets(2 * skew_ps, hclk_period_ps, offsets);
        foreach (offsets[i]) begin
          cut_transfer(1'b0, offsets[i]);
        end
      end
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule

// Muon minimum-ionizing deposit subtractor slice

module mds #(
  parameter int DISTANCE_UNITS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        cluster_valid,
  output logic        cluster_ready,
  input  logic [63:0] cluster_data,

  input  logic        muon_valid,
  output logic        muon_ready,
  input  logic [63:0] muon_data,

  output logic        candidate_valid,
  input  logic        candidate_ready,
  output logic [71:0] candidate_data,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Scan chains are stitched in the layout flow.
  assign scan_out = '0;

  // Resets
  logic compute_reset_n;
  logic fabric_reset_n;
  logic reset;
  logic fabric_reset;

  reset_synchronizer compute_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_n_out(compute_reset_n)
  );

  reset_synchronizer fabric_reset_sync (
    .clk      (hclk),
    .rst_n_in (hresetn),
    .rst_n_out(fabric_reset_n)
  );

  assign reset        = ~compute_reset_n;
  assign fabric_reset = ~fabric_reset_n;

  // Configuration
  logic        request;
  logic [11:0] request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] read_data;
  logic [4:0]  table_index;
  logic [15:0] table_factor;
  logic [15:0] table_deposit;
  logic [20:0] window;
  logic [15:0] threshold;
  logic        threshold_floor;
  logic [11:0] buffer_states;
  logic        count_dropped;
  logic        count_unmatched;
  logic        count_event;

  ahb_bridge bridge (
    .hclk           (hclk),
    .reset          (fabric_reset),
    .hresetn        (hresetn),
    .compute_reset  (reset),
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
    .request        (request),
    .request_address(request_address),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .read_data      (read_data),
    .scan_en        (scan_en)
  );

  config_regs registers (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .request        (request),
    .request_address(request_address),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .read_data      (read_data),
    .table_index    (table_index),
    .table_factor   (table_factor),
    .table_deposit  (table_deposit),
    .window         (window),
    .threshold      (threshold),
    .threshold_floor(threshold_floor),
    .buffer_states  (buffer_states),
    .count_dropped  (count_dropped),
    .count_unmatched(count_unmatched),
    .count_event    (count_event)
  );

  // Event buffers
  logic            take;
  logic [1:0]      take_buffer;
  logic            fill_done;
  logic [1:0]      fill_buffer;
  logic            search_done;
  logic [1:0]      search_buffer;
  logic            read_start;
  logic [1:0]      read_buffer;
  logic            read_done;
  logic [1:0]      done_buffer;
  logic [3:0]      buffer_free;
  logic [3:0]      buffer_filled;
  logic [3:0]      buffer_searched;
  logic [3:0][9:0] event_numbers;

  event_control events (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .take           (take),
    .take_buffer    (take_buffer),
    .fill_done      (fill_done),
    .fill_buffer    (fill_buffer),
    .search_done    (search_done),
    .search_buffer  (search_buffer),
    .read_start     (read_start),
    .read_buffer    (read_buffer),
    .read_done      (read_done),
    .done_buffer    (done_buffer),
    .buffer_states  (buffer_states),
    .buffer_free    (buffer_free),
    .buffer_filled  (buffer_filled),
    .buffer_searched(buffer_searched),
    .event_numbers  (event_numbers)
  );

  // Cluster writer
  logic [3:0]      write_request;
  logic [3:0]      next_write_request;
  logic [3:0]      cluster_request;
  logic            cluster_slot;
  logic [6:0]      cluster_address;
  logic [51:0]     cluster_word;
  logic [3:0][6:0] neighbourhood_address;
  logic [7:0]      neighbourhood_occupancy;
  logic [6:0]      row_occupancy_address;
  logic [7:0]      row_occupancy;

  cluster_writer clusters (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .cluster_valid    (cluster_valid),
    .cluster_ready    (cluster_ready),
    .cluster_data     (cluster_data),
    .buffer_free      (buffer_free),
    .take             (take),
    .take_buffer      (take_buffer),
    .fill_done        (fill_done),
    .fill_buffer      (fill_buffer),
    .bank_busy_next   (next_write_request),
    .write_request    (cluster_request),
    .write_slot       (cluster_slot),
    .write_address    (cluster_address),
    .write_data       (cluster_word),
    .search_address   (neighbourhood_address),
    .search_occupancy (neighbourhood_occupancy),
    .readout_address  (row_occupancy_address),
    .readout_occupancy(row_occupancy),
    .count_dropped    (count_dropped)
  );

  // Muon propagation
  logic        muon_read;
  logic [7:0]  muon_read_enable;
  logic        search_valid;
  logic        search_empty;
  logic        search_last;
  logic [1:0]  search_muon_buffer;
  logic [7:0]  search_eta;
  logic [8:0]  search_phi;
  logic [9:0]  search_rows;
  logic [15:0] search_deposit;
  logic [7:0]  search_candidates;

  muon_propagator #(
    .DISTANCE_UNITS(DISTANCE_UNITS)
  ) muons (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .muon_valid       (muon_valid),
    .muon_ready       (muon_ready),
    .muon_data        (muon_data),
    .buffer_filled    (buffer_filled),
    .table_index      (table_index),
    .table_factor     (table_factor),
    .table_deposit    (table_deposit),
    .read_address     (neighbourhood_address),
    .occupancy        (neighbourhood_occupancy),
    .read_request     (muon_read),
    .read_enable      (muon_read_enable),
    .search_valid     (search_valid),
    .search_empty     (search_empty),
    .search_last      (search_last),
    .search_buffer    (search_muon_buffer),
    .search_eta       (search_eta),
    .search_phi       (search_phi),
    .search_rows      (search_rows),
    .search_deposit   (search_deposit),
    .search_candidates(search_candidates)
  );

  // Banks
  logic        row_read;
  logic [7:0]  row_read_enable;
  logic [6:0]  row_address;
  logic        write_slot;
  logic [6:0]  write_address;
  logic [15:0] write_energy;
  logic [7:0][63:0] macro_data;
  logic [7:0][32:0] search_data;
  logic [7:0][51:0] readout_data;

  for (genvar k = 0; k < 4; k++) begin : bank
    bank_port port (
      .clk                  (clk),
      .reset                (reset),
      .scan_en              (scan_en),
      .muon_read            (muon_read),
      .muon_read_enable     (muon_read_enable[2*k +: 2]),
      .muon_read_address    (neighbourhood_address[k]),
      .readout_read         (row_read),
      .readout_read_enable  (row_read_enable[2*k +: 2]),
      .readout_address      (row_address),
      .read_data            (macro_data[2*k +: 2]),
      .muon_write           (write_request[k]),
      .muon_write_slot      (write_slot),
      .muon_write_address   (write_address),
      .muon_write_energy    (write_energy),
      .cluster_write        (cluster_request[k]),
      .cluster_write_slot   (cluster_slot),
      .cluster_write_address(cluster_address),
      .cluster_write_data   (cluster_word)
    );
  end

  for (genvar i = 0; i < 8; i++) begin : slot_data
    assign search_data[i]  = {macro_data[i][34:26], macro_data[i][23:16], macro_data[i][15:0]};
    assign readout_data[i] = macro_data[i][51:0];
  end

  // Search
  logic        winner_valid;
  logic        winner_empty;
  logic        winner_last;
  logic [1:0]  winner_buffer;
  logic [15:0] winner_deposit;
  logic        winner_match;
  logic [1:0]  winner_bank;
  logic        winner_slot;
  logic [4:0]  winner_row;
  logic [15:0] winner_energy;

  search #(
    .DISTANCE_UNITS(DISTANCE_UNITS)
  ) nearest (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .muon_valid     (search_valid),
    .muon_empty     (search_empty),
    .muon_last      (search_last),
    .muon_buffer    (search_muon_buffer),
    .muon_eta       (search_eta),
    .muon_phi       (search_phi),
    .muon_rows      (search_rows),
    .muon_deposit   (search_deposit),
    .muon_candidates(search_candidates),
    .read_data      (search_data),
    .window         (window),
    .winner_valid   (winner_valid),
    .winner_empty   (winner_empty),
    .winner_last    (winner_last),
    .winner_buffer  (winner_buffer),
    .winner_deposit (winner_deposit),
    .winner_match   (winner_match),
    .winner_bank    (winner_bank),
    .winner_slot    (winner_slot),
    .winner_row     (winner_row),
    .winner_energy  (winner_energy)
  );

  // Update
  energy_update #(
    .DISTANCE_UNITS(DISTANCE_UNITS)
  ) update (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .winner_valid   (winner_valid),
    .winner_empty   (winner_empty),
    .winner_last    (winner_last),
    .winner_buffer  (winner_buffer),
    .winner_deposit (winner_deposit),
    .winner_match   (winner_match),
    .winner_bank    (winner_bank),
    .winner_slot    (winner_slot),
    .winner_row     (winner_row),
    .winner_energy  (winner_energy),
    .write_request     (write_request),
    .next_write_request(next_write_request),
    .write_slot     (write_slot),
    .write_address  (write_address),
    .write_energy   (write_energy),
    .search_done    (search_done),
    .search_buffer  (search_buffer),
    .count_unmatched(count_unmatched)
  );

  // Readout
  readout candidates (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .buffer_searched  (buffer_searched),
    .event_numbers    (event_numbers),
    .read_start       (read_start),
    .read_buffer      (read_buffer),
    .read_done        (read_done),
    .done_buffer      (done_buffer),
    .occupancy_address(row_occupancy_address),
    .occupancy        (row_occupancy),
    .muon_read        (muon_read),
    .row_read         (row_read),
    .row_read_enable  (row_read_enable),
    .row_address      (row_address),
    .read_data        (readout_data),
    .threshold        ({threshold[15:1], threshold_floor}),
    .candidate_valid  (candidate_valid),
    .candidate_ready  (candidate_ready),
    .candidate_data   (candidate_data),
    .count_event      (count_event)
  );

endmodule

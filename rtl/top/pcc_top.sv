// Citadel-PCC top

module pcc_top (
  input          clk_core,
  input          clk_ring,
  input          rst_core_n,
  input          rst_ring_n,
  input  [7:0]   hit_in_valid,
  input  [511:0] hit_in_data,
  input          ttc_bc0,
  input          ttc_oc0,
  output [7:0]   hit_out_valid,
  output [511:0] hit_out_data,
  output [7:0]   hit_out_cluster_start,
  output         lumi_valid,
  output [11:0]  lumi_bx,
  output [8:0]   lumi_clusters,
  output         lumi_truncated,
  output         ro_valid,
  output         ro_sop,
  output         ro_eop,
  output [31:0]  ro_data,
  input          ring_req_valid,
  output         ring_req_ready,
  input          ring_req_write,
  input  [3:0]   ring_req_node,
  input  [15:0]  ring_req_addr,
  input  [31:0]  ring_req_wdata,
  output         ring_rsp_valid,
  output [1:0]   ring_rsp_status,
  output [31:0]  ring_rsp_rdata,
  input          scan_en,
  input          scan_mode,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  logic             partition_core_reset_n;
  logic             partition_ring_reset_n;
  logic             top_core_reset_n;
  logic             top_ring_reset_n;
  logic             ring_synchronized_reset_n;

  logic             bx_start;
  logic [11:0]      bx_number;
  logic             bx_first_orbit;
  logic             timebase_running;
  logic [11:0]      crossing;
  logic [15:0]      nibble;
  logic             sync_error;
  logic             readout_start;
  logic [15:0]      readout_nibble;
  logic             readout_partial;
  logic             readout_sync_error;
  logic             readout_early_end;
  logic [7:0]       chip_id;
  logic [11:0]      nibble_orbits_m1;

  logic [7:0]       partition_hit_valid;
  logic [7:0][63:0] partition_hit_data;
  logic [7:0]       partition_cluster_start;
  logic [7:0]       xcnt_valid;
  logic [7:0][5:0]  xcnt_clusters;
  logic [7:0]       xcnt_truncated;
  logic [7:0]       hist_valid;
  logic [7:0][31:0] hist_data;

  logic             master_frame;
  logic [15:0]      master_data;
  logic [8:0]       ring_frame;
  logic [8:0][15:0] ring_data;

  logic             reg_request;
  logic             reg_write;
  logic [15:0]      reg_address;
  logic [31:0]      reg_write_data;
  logic             reg_done;
  logic [1:0]       reg_status;
  logic [31:0]      reg_read_data;

  logic [7:0][7:0]  scan_partition_in;
  logic [7:0][7:0]  scan_partition_out;
  logic [7:0]       scan_own_in;

  // Resets
  pcc_reset_distribution u_reset_distribution (
    .clk_core                  (clk_core),
    .clk_ring                  (clk_ring),
    .rst_core_n                (rst_core_n),
    .rst_ring_n                (rst_ring_n),
    .scan_mode                 (scan_mode),
    .partition_core_reset_n    (partition_core_reset_n),
    .partition_ring_reset_n    (partition_ring_reset_n),
    .top_core_reset_n          (top_core_reset_n),
    .top_ring_reset_n          (top_ring_reset_n),
    .ring_synchronized_reset_n (ring_synchronized_reset_n)
  );

  // Timebase
  pcc_timebase u_timebase (
    .clk                (clk_core),
    .reset_n            (top_core_reset_n),
    .ttc_bc0            (ttc_bc0),
    .ttc_oc0            (ttc_oc0),
    .nibble_orbits_m1   (nibble_orbits_m1),
    .bx_start           (bx_start),
    .bx_number          (bx_number),
    .bx_first_orbit     (bx_first_orbit),
    .running            (timebase_running),
    .crossing           (crossing),
    .nibble             (nibble),
    .sync_error         (sync_error),
    .readout_start      (readout_start),
    .readout_nibble     (readout_nibble),
    .readout_partial    (readout_partial),
    .readout_sync_error (readout_sync_error),
    .readout_early_end  (readout_early_end)
  );

  // Partitions, north to south
  assign scan_partition_in[0] = scan_in;

  pcc_partition u_partition_0 (
    .clk_core              (clk_core),
    .clk_ring              (clk_ring),
    .rst_core_n            (partition_core_reset_n),
    .rst_ring_n            (partition_ring_reset_n),
    .hit_in_valid          (hit_in_valid[0]),
    .hit_in_data           (hit_in_data[63:0]),
    .bx_start              (bx_start),
    .bx_number             (bx_number),
    .bx_first_orbit        (bx_first_orbit),
    .hit_out_valid         (partition_hit_valid[0]),
    .hit_out_data          (partition_hit_data[0]),
    .hit_out_cluster_start (partition_cluster_start[0]),
    .xcnt_valid            (xcnt_valid[0]),
    .xcnt_clusters         (xcnt_clusters[0]),
    .xcnt_truncated        (xcnt_truncated[0]),
    .hist_valid            (hist_valid[0]),
    .hist_data             (hist_data[0]),
    .ring_in_frame         (ring_frame[0]),
    .ring_in_data          (ring_data[0]),
    .ring_out_frame        (ring_frame[1]),
    .ring_out_data         (ring_data[1]),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .scan_in               (scan_partition_in[0]),
    .scan_out              (scan_partition_out[0])
  );

  pcc_partition u_partition_1 (
    .clk_core              (clk_core),
    .clk_ring              (clk_ring),
    .rst_core_n            (partition_core_reset_n),
    .rst_ring_n            (partition_ring_reset_n),
    .hit_in_valid          (hit_in_valid[1]),
    .hit_in_data           (hit_in_data[127:64]),
    .bx_start              (bx_start),
    .bx_number             (bx_number),
    .bx_first_orbit        (bx_first_orbit),
    .hit_out_valid         (partition_hit_valid[1]),
    .hit_out_data          (partition_hit_data[1]),
    .hit_out_cluster_start (partition_cluster_start[1]),
    .xcnt_valid            (xcnt_valid[1]),
    .xcnt_clusters         (xcnt_clusters[1]),
    .xcnt_truncated        (xcnt_truncated[1]),
    .hist_valid            (hist_valid[1]),
    .hist_data             (hist_data[1]),
    .ring_in_frame         (ring_frame[1]),
    .ring_in_data          (ring_data[1]),
    .ring_out_frame        (ring_frame[2]),
    .ring_out_data         (ring_data[2]),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .scan_in               (scan_partition_in[1]),
    .scan_out              (scan_partition_out[1])
  );

  pcc_partition u_partition_2 (
    .clk_core              (clk_core),
    .clk_ring              (clk_ring),
    .rst_core_n            (partition_core_reset_n),
    .rst_ring_n            (partition_ring_reset_n),
    .hit_in_valid          (hit_in_valid[2]),
    .hit_in_data           (hit_in_data[191:128]),
    .bx_start              (bx_start),
    .bx_number             (bx_number),
    .bx_first_orbit        (bx_first_orbit),
    .hit_out_valid         (partition_hit_valid[2]),
    .hit_out_data          (partition_hit_data[2]),
    .hit_out_cluster_start (partition_cluster_start[2]),
    .xcnt_valid            (xcnt_valid[2]),
    .xcnt_clusters         (xcnt_clusters[2]),
    .xcnt_truncated        (xcnt_truncated[2]),
    .hist_valid            (hist_valid[2]),
    .hist_data             (hist_data[2]),
    .ring_in_frame         (ring_frame[2]),
    .ring_in_data          (ring_data[2]),
    .ring_out_frame        (ring_frame[3]),
    .ring_out_data         (ring_data[3]),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .scan_in               (scan_partition_in[2]),
    .scan_out              (scan_partition_out[2])
  );

  pcc_partition u_partition_3 (
    .clk_core              (clk_core),
    .clk_ring              (clk_ring),
    .rst_core_n            (partition_core_reset_n),
    .rst_ring_n            (partition_ring_reset_n),
    .hit_in_valid          (hit_in_valid[3]),
    .hit_in_data           (hit_in_data[255:192]),
    .bx_start              (bx_start),
    .bx_number             (bx_number),
    .bx_first_orbit        (bx_first_orbit),
    .hit_out_valid         (partition_hit_valid[3]),
    .hit_out_data          (partition_hit_data[3]),
    .hit_out_cluster_start (partition_cluster_start[3]),
    .xcnt_valid            (xcnt_valid[3]),
    .xcnt_clusters         (xcnt_clusters[3]),
    .xcnt_truncated        (xcnt_truncated[3]),
    .hist_valid            (hist_valid[3]),
    .hist_data             (hist_data[3]),
    .ring_in_frame         (ring_frame[3]),
    .ring_in_data          (ring_data[3]),
    .ring_out_frame        (ring_frame[4]),
    .ring_out_data         (ring_data[4]),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .scan_in               (scan_partition_in[3]),
    .scan_out              (scan_partition_out[3])
  );

  pcc_partition u_partition_4 (
    .clk_core              (clk_core),
    .clk_ring              (clk_ring),
    .rst_core_n            (partition_core_reset_n),
    .rst_ring_n            (partition_ring_reset_n),
    .hit_in_valid          (hit_in_valid[4]),
    .hit_in_data           (hit_in_data[319:256]),
    .bx_start              (bx_start),
    .bx_number             (bx_number),
    .bx_first_orbit        (bx_first_orbit),
    .hit_out_valid         (partition_hit_valid[4]),
    .hit_out_data          (partition_hit_data[4]),
    .hit_out_cluster_start (partition_cluster_start[4]),
    .xcnt_valid            (xcnt_valid[4]),
    .xcnt_clusters         (xcnt_clusters[4]),
    .xcnt_truncated        (xcnt_truncated[4]),
    .hist_valid            (hist_valid[4]),
    .hist_data             (hist_data[4]),
    .ring_in_frame         (ring_frame[4]),
    .ring_in_data          (ring_data[4]),
    .ring_out_frame        (ring_frame[5]),
    .ring_out_data         (ring_data[5]),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .scan_in               (scan_partition_in[4]),
    .scan_out              (scan_partition_out[4])
  );

  pcc_partition u_partition_5 (
    .clk_core              (clk_core),
    .clk_ring              (clk_ring),
    .rst_core_n            (partition_core_reset_n),
    .rst_ring_n            (partition_ring_reset_n),
    .hit_in_valid          (hit_in_valid[5]),
    .hit_in_data           (hit_in_data[383:320]),
    .bx_start              (bx_start),
    .bx_number             (bx_number),
    .bx_first_orbit        (bx_first_orbit),
    .hit_out_valid         (partition_hit_valid[5]),
    .hit_out_data          (partition_hit_data[5]),
    .hit_out_cluster_start (partition_cluster_start[5]),
    .xcnt_valid            (xcnt_valid[5]),
    .xcnt_clusters         (xcnt_clusters[5]),
    .xcnt_truncated        (xcnt_truncated[5]),
    .hist_valid            (hist_valid[5]),
    .hist_data             (hist_data[5]),
    .ring_in_frame         (ring_frame[5]),
    .ring_in_data          (ring_data[5]),
    .ring_out_frame        (ring_frame[6]),
    .ring_out_data         (ring_data[6]),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .scan_in               (scan_partition_in[5]),
    .scan_out              (scan_partition_out[5])
  );

  pcc_partition u_partition_6 (
    .clk_core              (clk_core),
    .clk_ring              (clk_ring),
    .rst_core_n            (partition_core_reset_n),
    .rst_ring_n            (partition_ring_reset_n),
    .hit_in_valid          (hit_in_valid[6]),
    .hit_in_data           (hit_in_data[447:384]),
    .bx_start              (bx_start),
    .bx_number             (bx_number),
    .bx_first_orbit        (bx_first_orbit),
    .hit_out_valid         (partition_hit_valid[6]),
    .hit_out_data          (partition_hit_data[6]),
    .hit_out_cluster_start (partition_cluster_start[6]),
    .xcnt_valid            (xcnt_valid[6]),
    .xcnt_clusters         (xcnt_clusters[6]),
    .xcnt_truncated        (xcnt_truncated[6]),
    .hist_valid            (hist_valid[6]),
    .hist_data             (hist_data[6]),
    .ring_in_frame         (ring_frame[6]),
    .ring_in_data          (ring_data[6]),
    .ring_out_frame        (ring_frame[7]),
    .ring_out_data         (ring_data[7]),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .scan_in               (scan_partition_in[6]),
    .scan_out              (scan_partition_out[6])
  );

  pcc_partition u_partition_7 (
    .clk_core              (clk_core),
    .clk_ring              (clk_ring),
    .rst_core_n            (partition_core_reset_n),
    .rst_ring_n            (partition_ring_reset_n),
    .hit_in_valid          (hit_in_valid[7]),
    .hit_in_data           (hit_in_data[511:448]),
    .bx_start              (bx_start),
    .bx_number             (bx_number),
    .bx_first_orbit        (bx_first_orbit),
    .hit_out_valid         (partition_hit_valid[7]),
    .hit_out_data          (partition_hit_data[7]),
    .hit_out_cluster_start (partition_cluster_start[7]),
    .xcnt_valid            (xcnt_valid[7]),
    .xcnt_clusters         (xcnt_clusters[7]),
    .xcnt_truncated        (xcnt_truncated[7]),
    .hist_valid            (hist_valid[7]),
    .hist_data             (hist_data[7]),
    .ring_in_frame         (ring_frame[7]),
    .ring_in_data          (ring_data[7]),
    .ring_out_frame        (ring_frame[8]),
    .ring_out_data         (ring_data[8]),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .scan_in               (scan_partition_in[7]),
    .scan_out              (scan_partition_out[7])
  );

  // Hit output stage
  pcc_hit_output u_hit_output (
    .clk                     (clk_core),
    .reset_n                 (top_core_reset_n),
    .partition_valid         (partition_hit_valid),
    .partition_data          (partition_hit_data),
    .partition_cluster_start (partition_cluster_start),
    .hit_out_valid           (hit_out_valid),
    .hit_out_data            (hit_out_data),
    .hit_out_cluster_start   (hit_out_cluster_start)
  );

  // Luminosity
  pcc_lumi_adder u_lumi_adder (
    .clk            (clk_core),
    .reset_n        (top_core_reset_n),
    .xcnt_valid     (xcnt_valid),
    .xcnt_clusters  (xcnt_clusters),
    .xcnt_truncated (xcnt_truncated),
    .crossing       (crossing),
    .lumi_valid     (lumi_valid),
    .lumi_bx        (lumi_bx),
    .lumi_clusters  (lumi_clusters),
    .lumi_truncated (lumi_truncated)
  );

  // Histogram readout
  pcc_packet_framer u_packet_framer (
    .clk                (clk_core),
    .reset_n            (top_core_reset_n),
    .hist_valid         (hist_valid),
    .hist_data          (hist_data),
    .readout_start      (readout_start),
    .readout_nibble     (readout_nibble),
    .readout_partial    (readout_partial),
    .readout_sync_error (readout_sync_error),
    .readout_early_end  (readout_early_end),
    .chip_id            (chip_id),
    .lumi_valid         (lumi_valid),
    .lumi_truncated     (lumi_truncated),
    .ro_valid           (ro_valid),
    .ro_sop             (ro_sop),
    .ro_eop             (ro_eop),
    .ro_data            (ro_data)
  );

  // Register ring
  pcc_ring_master u_ring_master (
    .clk                  (clk_ring),
    .reset_n              (top_ring_reset_n),
    .reset_synchronized_n (ring_synchronized_reset_n),
    .ring_req_valid       (ring_req_valid),
    .ring_req_ready       (ring_req_ready),
    .ring_req_write       (ring_req_write),
    .ring_req_node        (ring_req_node),
    .ring_req_addr        (ring_req_addr),
    .ring_req_wdata       (ring_req_wdata),
    .ring_rsp_valid       (ring_rsp_valid),
    .ring_rsp_status      (ring_rsp_status),
    .ring_rsp_rdata       (ring_rsp_rdata),
    .ring_out_frame       (master_frame),
    .ring_out_data        (master_data),
    .ring_in_frame        (ring_frame[8]),
    .ring_in_data         (ring_data[8])
  );

  pcc_ring_node u_ring_node (
    .clk_ring       (clk_ring),
    .rst_ring_n     (top_ring_reset_n),
    .clk_core       (clk_core),
    .rst_core_n     (top_core_reset_n),
    .scan_mode      (scan_mode),
    .ring_in_frame  (master_frame),
    .ring_in_data   (master_data),
    .ring_out_frame (ring_frame[0]),
    .ring_out_data  (ring_data[0]),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_done       (reg_done),
    .reg_status     (reg_status),
    .reg_read_data  (reg_read_data)
  );

  pcc_top_regs u_top_regs (
    .clk              (clk_core),
    .reset_n          (top_core_reset_n),
    .reg_request      (reg_request),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_done         (reg_done),
    .reg_status       (reg_status),
    .reg_read_data    (reg_read_data),
    .timebase_running (timebase_running),
    .sync_error       (sync_error),
    .nibble           (nibble),
    .chip_id          (chip_id),
    .nibble_orbits_m1 (nibble_orbits_m1)
  );


  // Scan lockup latches after each partition
  pcc_scan_lockup scan_lockup_0 (
    .clk_core (clk_core),
    .clk_ring (clk_ring),
    .d        (scan_partition_out[0]),
    .q        (scan_partition_in[1])
  );

  pcc_scan_lockup scan_lockup_1 (
    .clk_core (clk_core),
    .clk_ring (clk_ring),
    .d        (scan_partition_out[1]),
    .q        (scan_partition_in[2])
  );

  pcc_scan_lockup scan_lockup_2 (
    .clk_core (clk_core),
    .clk_ring (clk_ring),
    .d        (scan_partition_out[2]),
    .q        (scan_partition_in[3])
  );

  pcc_scan_lockup scan_lockup_3 (
    .clk_core (clk_core),
    .clk_ring (clk_ring),
    .d        (scan_partition_out[3]),
    .q        (scan_partition_in[4])
  );

  pcc_scan_lockup scan_lockup_4 (
    .clk_core (clk_core),
    .clk_ring (clk_ring),
    .d        (scan_partition_out[4]),
    .q        (scan_partition_in[5])
  );

  pcc_scan_lockup scan_lockup_5 (
    .clk_core (clk_core),
    .clk_ring (clk_ring),
    .d        (scan_partition_out[5]),
    .q        (scan_partition_in[6])
  );

  pcc_scan_lockup scan_lockup_6 (
    .clk_core (clk_core),
    .clk_ring (clk_ring),
    .d        (scan_partition_out[6]),
    .q        (scan_partition_in[7])
  );

  pcc_scan_lockup scan_lockup_7 (
    .clk_core (clk_core),
    .clk_ring (clk_ring),
    .d        (scan_partition_out[7]),
    .q        (scan_own_in)
  );

  // The flow inserts the top's own flip-flops between scan_own_in and
  // scan_out after placement.
  assign scan_out = scan_own_in;

endmodule

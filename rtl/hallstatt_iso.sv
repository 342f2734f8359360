// Isolation-sum engine of one phi sector: lanes, issue, twelve tiles, gather and results.
module hallstatt_iso
  import iso_pkg::*;
(
  input  logic clk_core,
  input  logic rst_n,

  // CANDIDATE LANES
  input  logic cand0_valid,
  output logic cand0_ready,
  input  logic [PACKET_BITS-1:0] cand0_data,
  input  logic cand1_valid,
  output logic cand1_ready,
  input  logic [PACKET_BITS-1:0] cand1_data,

  // TOWER LOAD
  input  logic tower_valid,
  output logic tower_ready,
  input  logic [BEAT_BITS-1:0] tower_data,

  // RESULT LANES
  output logic res0_valid,
  input  logic res0_ready,
  output logic [RESULT_BITS-1:0] res0_data,
  output logic res1_valid,
  input  logic res1_ready,
  output logic [RESULT_BITS-1:0] res1_data,

  // SCAN
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS-1:0] scan_in,  // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS-1:0] scan_out
);

  logic pipe_rst_n;

  logic query;
  logic [1:0] lane_ended;
  logic tower_take;
  logic tower_load;
  logic [1:0] beat_band;
  logic [1:0] beat_block;
  logic [3:0] beat_column;
  logic config_copy;

  logic [1:0] decode_valid;
  logic [1:0][TILES-1:0] decode_mask;
  logic [1:0][TILE_ROWS-1:0][OFFSET_BITS-1:0] decode_eta;
  logic [1:0][TILE_COLS-1:0][OFFSET_BITS-1:0] decode_phi;
  logic [1:0][ID_BITS-1:0] decode_id;
  logic [1:0][PT_BITS-1:0] decode_pt;
  logic [1:0] issue;
  logic [1:0] config_valid;
  logic [1:0][1:0] config_address;
  logic [1:0][15:0] config_value;

  logic [RADIUS_BITS-1:0] inner_r2;
  logic [RADIUS_BITS-1:0] outer_r2;
  logic [RHO_BITS-1:0] rho;
  logic [ALPHA_BITS-1:0] alpha;

  logic [TILES-1:0] query_valid;
  logic [TILES-1:0] query_lane;
  logic [TILES-1:0][OFFSET_BITS-1:0] query_eta;
  logic [TILES-1:0][OFFSET_BITS-1:0] query_phi;
  logic [TILES-1:0] load_valid;
  logic [TILE_ROWS-1:0][3:0] load_column;
  logic [TILE_ROWS-1:0][BEAT_BITS-1:0] load_data;
  logic [TILES-1:0] result_valid;
  logic [TILES-1:0] result_lane;
  logic [TILES-1:0][TILE_SUM_BITS-1:0] result_sum;
  logic [TILES-1:0][TILE_COUNT_BITS-1:0] result_count;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILES-1:0][TILE_CHAINS-1:0] tile_scan_out;  // stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */

  logic [1:0] issue_valid;
  logic [1:0][ID_BITS-1:0] issue_id;
  logic [1:0][PT_BITS-1:0] issue_pt;
  logic [1:0] side_valid;
  logic [1:0][ID_BITS-1:0] side_id;
  logic [1:0][PT_BITS-1:0] side_pt;
  logic [1:0][PT_BITS+ALPHA_BITS-8:0] side_threshold;
  logic [1:0] decision_valid;
  logic [1:0][RESULT_BITS-1:0] decision_data;
  logic [1:0] credit_return;

  assign scan_out = '0;

  // RESET
  iso_reset_pipe u_reset_pipe (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .pipe_rst_n(pipe_rst_n)
  );

  // SEQUENCER
  iso_sequencer u_sequencer (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .pipe_rst_n(pipe_rst_n),
    .tower_valid(tower_valid),
    .tower_ready(tower_ready),
    .tower_take(tower_take),
    .tower_load(tower_load),
    .beat_band(beat_band),
    .beat_block(beat_block),
    .beat_column(beat_column),
    .query(query),
    .lane_ended(lane_ended),
    .issued(issue_valid),
    .config_copy(config_copy)
  );

  // TOWER INPUT
  iso_tower_input u_tower_input (
    .clk_core(clk_core),
    .pipe_rst_n(pipe_rst_n),
    .scan_en(scan_en),
    .tower_data(tower_data),
    .tower_take(tower_take),
    .tower_load(tower_load),
    .beat_band(beat_band),
    .beat_block(beat_block),
    .beat_column(beat_column),
    .load_valid(load_valid),
    .load_column(load_column),
    .load_data(load_data)
  );

  // LANE INPUTS
  iso_lane_input u_lane_input_0 (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .pipe_rst_n(pipe_rst_n),
    .scan_en(scan_en),
    .cand_valid(cand0_valid),
    .cand_ready(cand0_ready),
    .cand_data(cand0_data),
    .query(query),
    .ended(lane_ended[0]),
    .issue(issue[0]),
    .decode_valid(decode_valid[0]),
    .decode_mask(decode_mask[0]),
    .decode_eta(decode_eta[0]),
    .decode_phi(decode_phi[0]),
    .decode_id(decode_id[0]),
    .decode_pt(decode_pt[0]),
    .config_valid(config_valid[0]),
    .config_address(config_address[0]),
    .config_value(config_value[0])
  );

  iso_lane_input u_lane_input_1 (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .pipe_rst_n(pipe_rst_n),
    .scan_en(scan_en),
    .cand_valid(cand1_valid),
    .cand_ready(cand1_ready),
    .cand_data(cand1_data),
    .query(query),
    .ended(lane_ended[1]),
    .issue(issue[1]),
    .decode_valid(decode_valid[1]),
    .decode_mask(decode_mask[1]),
    .decode_eta(decode_eta[1]),
    .decode_phi(decode_phi[1]),
    .decode_id(decode_id[1]),
    .decode_pt(decode_pt[1]),
    .config_valid(config_valid[1]),
    .config_address(config_address[1]),
    .config_value(config_value[1])
  );

  // CONFIGURATION
  iso_config u_config (
    .clk_core(clk_core),
    .pipe_rst_n(pipe_rst_n),
    .scan_en(scan_en),
    .write_valid(config_valid),
    .write_address(config_address),
    .write_value(config_value),
    .copy(config_copy),
    .inner_r2(inner_r2),
    .outer_r2(outer_r2),
    .rho(rho),
    .alpha(alpha)
  );

  // ISSUE
  iso_issue u_issue (
    .clk_core(clk_core),
    .pipe_rst_n(pipe_rst_n),
    .scan_en(scan_en),
    .decode_valid(decode_valid),
    .decode_mask(decode_mask),
    .decode_eta(decode_eta),
    .decode_phi(decode_phi),
    .decode_id(decode_id),
    .decode_pt(decode_pt),
    .issue(issue),
    .credit_return(credit_return),
    .query_valid(query_valid),
    .query_lane(query_lane),
    .query_eta(query_eta),
    .query_phi(query_phi),
    .side_valid(issue_valid),
    .side_id(issue_id),
    .side_pt(issue_pt)
  );

  // SIDEBAND
  iso_sideband u_sideband_0 (
    .clk_core(clk_core),
    .pipe_rst_n(pipe_rst_n),
    .scan_en(scan_en),
    .alpha(alpha),
    .in_valid(issue_valid[0]),
    .in_id(issue_id[0]),
    .in_pt(issue_pt[0]),
    .out_valid(side_valid[0]),
    .out_id(side_id[0]),
    .out_pt(side_pt[0]),
    .out_threshold(side_threshold[0])
  );

  iso_sideband u_sideband_1 (
    .clk_core(clk_core),
    .pipe_rst_n(pipe_rst_n),
    .scan_en(scan_en),
    .alpha(alpha),
    .in_valid(issue_valid[1]),
    .in_id(issue_id[1]),
    .in_pt(issue_pt[1]),
    .out_valid(side_valid[1]),
    .out_id(side_id[1]),
    .out_pt(side_pt[1]),
    .out_threshold(side_threshold[1])
  );

  // TILES
  // Instance t holds eta band t / 4 and phi block t % 4.
  iso_tile u_tile_0 (
    .clk_core(clk_core),
    .rst_n(pipe_rst_n),
    .query_valid(query_valid[0]),
    .query_lane(query_lane[0]),
    .query_eta(query_eta[0]),
    .query_phi(query_phi[0]),
    .load_valid(load_valid[0]),
    .load_col(load_column[0]),
    .load_data(load_data[0]),
    .cfg_inner_r2(inner_r2),
    .cfg_outer_r2(outer_r2),
    .result_valid(result_valid[0]),
    .result_lane(result_lane[0]),
    .result_sum(result_sum[0]),
    .result_count(result_count[0]),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(tile_scan_out[0])
  );

  iso_tile u_tile_1 (
    .clk_core(clk_core),
    .rst_n(pipe_rst_n),
    .query_valid(query_valid[1]),
    .query_lane(query_lane[1]),
    .query_eta(query_eta[1]),
    .query_phi(query_phi[1]),
    .load_valid(load_valid[1]),
    .load_col(load_column[0]),
    .load_data(load_data[0]),
    .cfg_inner_r2(inner_r2),
    .cfg_outer_r2(outer_r2),
    .result_valid(result_valid[1]),
    .result_lane(result_lane[1]),
    .result_sum(result_sum[1]),
    .result_count(result_count[1]),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(tile_scan_out[1])
  );

  iso_tile u_tile_2 (
    .clk_core(clk_core),
    .rst_n(pipe_rst_n),
    .query_valid(query_valid[2]),
    .query_lane(query_lane[2]),
    .query_eta(query_eta[2]),
    .query_phi(query_phi[2]),
    .load_valid(load_valid[2]),
    .load_col(load_column[0]),
    .load_data(load_data[0]),
    .cfg_inner_r2(inner_r2),
    .cfg_outer_r2(outer_r2),
    .result_valid(result_valid[2]),
    .result_lane(result_lane[2]),
    .result_sum(result_sum[2]),
    .result_count(result_count[2]),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(tile_scan_out[2])
  );

  iso_tile u_tile_3 (
    .clk_core(clk_core),
    .rst_n(pipe_rst_n),
    .query_valid(query_valid[3]),
    .query_lane(query_lane[3]),
    .query_eta(query_eta[3]),
    .query_phi(query_phi[3]),
    .load_valid(load_valid[3]),
    .load_col(load_column[0]),
    .load_data(load_data[0]),
    .cfg_inner_r2(inner_r2),
    .cfg_outer_r2(outer_r2),
    .result_valid(result_valid[3]),
    .result_lane(result_lane[3]),
    .result_sum(result_sum[3]),
    .result_count(result_count[3]),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(tile_scan_out[3])
  );

  iso_tile u_tile_4 (
    .clk_core(clk_core),
    .rst_n(pipe_rst_n),
    .query_valid(query_valid[4]),
    .query_lane(query_lane[4]),
    .query_eta(query_eta[4]),
    .query_phi(query_phi[4]),
    .load_valid(load_valid[4]),
    .load_col(load_column[1]),
    .load_data(load_data[1]),
    .cfg_inner_r2(inner_r2),
    .cfg_outer_r2(outer_r2),
    .result_valid(result_valid[4]),
    .result_lane(result_lane[4]),
    .result_sum(result_sum[4]),
    .result_count(result_count[4]),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(tile_scan_out[4])
  );

  iso_tile u_tile_5 (
    .clk_core(clk_core),
    .rst_n(pipe_rst_n),
    .query_valid(query_valid[5]),
    .query_lane(query_lane[5]),
    .query_eta(query_eta[5]),
    .query_phi(query_phi[5]),
    .load_valid(load_valid[5]),
    .load_col(load_column[1]),
    .load_data(load_data[1]),
    .cfg_inner_r2(inner_r2),
    .cfg_outer_r2(outer_r2),
    .result_valid(result_valid[5]),
    .result_lane(result_lane[5]),
    .result_sum(result_sum[5]),
    .result_count(result_count[5]),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(tile_scan_out[5])
  );

  iso_tile u_tile_6 (
    .clk_core(clk_core),
    .rst_n(pipe_rst_n),
    .query_valid(query_valid[6]),
    .query_lane(query_lane[6]),
    .query_eta(query_eta[6]),
    .query_phi(query_phi[6]),
    .load_valid(load_valid[6]),
    .load_col(load_column[1]),
    .load_data(load_data[1]),
    .cfg_inner_r2(inner_r2),
    .cfg_outer_r2(outer_r2),
    .result_valid(result_valid[6]),
    .result_lane(result_lane[6]),
    .result_sum(result_sum[6]),
    .result_count(result_count[6]),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(tile_scan_out[6])
  );

  iso_tile u_tile_7 (
    .clk_core(clk_core),
    .rst_n(pipe_rst_n),
    .query_valid(query_valid[7]),
    .query_lane(query_lane[7]),
    .query_eta(query_eta[7]),
    .query_phi(query_phi[7]),
    .load_valid(load_valid[7]),
    .load_col(load_column[1]),
    .load_data(load_data[1]),
    .cfg_inner_r2(inner_r2),
    .cfg_outer_r2(outer_r2),
    .result_valid(result_valid[7]),
    .result_lane(result_lane[7]),
    .result_sum(result_sum[7]),
    .result_count(result_count[7]),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(tile_scan_out[7])
  );

  iso_tile u_tile_8 (
    .clk_core(clk_core),
    .rst_n(pipe_rst_n),
    .query_valid(query_valid[8]),
    .query_lane(query_lane[8]),
    .query_eta(query_eta[8]),
    .query_phi(query_phi[8]),
    .load_valid(load_valid[8]),
    .load_col(load_column[2]),
    .load_data(load_data[2]),
    .cfg_inner_r2(inner_r2),
    .cfg_outer_r2(outer_r2),
    .result_valid(result_valid[8]),
    .result_lane(result_lane[8]),
    .result_sum(result_sum[8]),
    .result_count(result_count[8]),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(tile_scan_out[8])
  );

  iso_tile u_tile_9 (
    .clk_core(clk_core),
    .rst_n(pipe_rst_n),
    .query_valid(query_valid[9]),
    .query_lane(query_lane[9]),
    .query_eta(query_eta[9]),
    .query_phi(query_phi[9]),
    .load_valid(load_valid[9]),
    .load_col(load_column[2]),
    .load_data(load_data[2]),
    .cfg_inner_r2(inner_r2),
    .cfg_outer_r2(outer_r2),
    .result_valid(result_valid[9]),
    .result_lane(result_lane[9]),
    .result_sum(result_sum[9]),
    .result_count(result_count[9]),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(tile_scan_out[9])
  );

  iso_tile u_tile_10 (
    .clk_core(clk_core),
    .rst_n(pipe_rst_n),
    .query_valid(query_valid[10]),
    .query_lane(query_lane[10]),
    .query_eta(query_eta[10]),
    .query_phi(query_phi[10]),
    .load_valid(load_valid[10]),
    .load_col(load_column[2]),
    .load_data(load_data[2]),
    .cfg_inner_r2(inner_r2),
    .cfg_outer_r2(outer_r2),
    .result_valid(result_valid[10]),
    .result_lane(result_lane[10]),
    .result_sum(result_sum[10]),
    .result_count(result_count[10]),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(tile_scan_out[10])
  );

  iso_tile u_tile_11 (
    .clk_core(clk_core),
    .rst_n(pipe_rst_n),
    .query_valid(query_valid[11]),
    .query_lane(query_lane[11]),
    .query_eta(query_eta[11]),
    .query_phi(query_phi[11]),
    .load_valid(load_valid[11]),
    .load_col(load_column[2]),
    .load_data(load_data[2]),
    .cfg_inner_r2(inner_r2),
    .cfg_outer_r2(outer_r2),
    .result_valid(result_valid[11]),
    .result_lane(result_lane[11]),
    .result_sum(result_sum[11]),
    .result_count(result_count[11]),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(tile_scan_out[11])
  );

  // GATHER
  iso_gather u_gather (
    .clk_core(clk_core),
    .pipe_rst_n(pipe_rst_n),
    .scan_en(scan_en),
    .rho(rho),
    .tile_valid(result_valid),
    .tile_lane(result_lane),
    .tile_sum(result_sum),
    .tile_count(result_count),
    .side_valid(side_valid),
    .side_id(side_id),
    .side_pt(side_pt),
    .side_threshold(side_threshold),
    .decision_valid(decision_valid),
    .decision_data(decision_data)
  );

  // RESULT LANES
  iso_result_fifo u_result_fifo_0 (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .pipe_rst_n(pipe_rst_n),
    .scan_en(scan_en),
    .in_valid(decision_valid[0]),
    .in_data(decision_data[0]),
    .res_valid(res0_valid),
    .res_ready(res0_ready),
    .res_data(res0_data),
    .credit_return(credit_return[0])
  );

  iso_result_fifo u_result_fifo_1 (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .pipe_rst_n(pipe_rst_n),
    .scan_en(scan_en),
    .in_valid(decision_valid[1]),
    .in_data(decision_data[1]),
    .res_valid(res1_valid),
    .res_ready(res1_ready),
    .res_data(res1_data),
    .credit_return(credit_return[1])
  );

endmodule

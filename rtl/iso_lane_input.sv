// Candidate lane register and packet decode.
module iso_lane_input
  import iso_pkg::*;
(
  input  logic clk_core,
  input  logic rst_n,       // from the pin, unregistered
  input  logic pipe_rst_n,
  input  logic scan_en,

  // LANE PORT
  input  logic cand_valid,
  output logic cand_ready,
  input  logic [PACKET_BITS-1:0] cand_data,

  // PHASE
  input  logic query,
  output logic ended,

  // DECODED CANDIDATE
  input  logic issue,
  output logic decode_valid,
  output logic [TILES-1:0] decode_mask,
  output logic [TILE_ROWS-1:0][OFFSET_BITS-1:0] decode_eta,  // offset from each band's origin
  output logic [TILE_COLS-1:0][OFFSET_BITS-1:0] decode_phi,  // offset from each block's origin
  output logic [ID_BITS-1:0] decode_id,
  output logic [PT_BITS-1:0] decode_pt,

  // CONFIGURATION WRITE
  output logic config_valid,
  output logic [1:0] config_address,
  output logic [15:0] config_value
);

  logic [1:0][PACKET_BITS-1:0] entry;
  logic write_index;
  logic read_index;
  logic [1:0] occupancy;
  logic [1:0] occupancy_next;
  logic push;
  logic pop;
  logic ended_next;

  logic [PACKET_BITS-1:0] head;
  kind_t head_kind;
  logic [PT_BITS-1:0] head_pt;
  logic [ETA_BITS-1:0] head_eta;
  logic [PHI_BITS-1:0] head_phi;
  logic [ID_BITS-1:0] head_id;
  logic [TILE_ROWS-1:0] band_touched;
  logic [TILE_COLS-1:0] block_touched;
  logic load_candidate;
  logic load_config;
  logic decode_clock;
  logic config_clock;
  logic ready_q;

  // SKID BUFFER
  assign push = cand_valid & cand_ready;

  assign pop = query && !ended && occupancy != 2'd0 && (!decode_valid || issue);

  // The entries load through a flop enable on the free clock, not a clock gate. A gate is clocked ahead
  // of the registers, and its enable would come straight from cand_valid within the port budget.
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic [PACKET_BITS-1:0] stored;

    always_ff @(posedge clk_core) begin
      if (push && write_index == 1'(index)) begin
        stored <= cand_data;
      end
    end

    assign entry[index] = stored;
  end

  assign occupancy_next = occupancy + 2'(push) - 2'(pop);

  always_ff @(posedge clk_core) begin
    if (!pipe_rst_n) begin
      write_index <= 1'b0;
      read_index <= 1'b0;
      occupancy <= '0;
    end else begin
      write_index <= write_index ^ push;
      read_index <= read_index ^ pop;
      occupancy <= occupancy_next;
    end
  end

  // LANE READY
  // The end-of-event packet closes the lane at the edge that decodes it. Because the ready flop is set a
  // cycle ahead, one more packet can still arrive in that cycle, and it waits in the buffer until the next
  // QUERY. rst_n closes the port in the cycle in which it is low, so nothing transfers at an edge that
  // samples it low.
  assign ended_next = query && (ended || (pop && head_kind == KIND_END));

  always_ff @(posedge clk_core) begin
    if (!pipe_rst_n) begin
      ended <= 1'b0;
    end else begin
      ended <= ended_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || !pipe_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= query && !ended_next && occupancy_next != 2'd2;
    end
  end

  assign cand_ready = ready_q & rst_n;

  // PACKET FIELDS
  assign head = entry[read_index];
  assign head_kind = kind_t'(head[47:46]);
  assign head_pt = head[45:32];
  assign head_eta = head[31:27];
  assign head_phi = head[26:21];
  assign head_id = head[20:13];

  // TILE WINDOW
  // The window spans REACH towers either side of the candidate, clipped to the map by the tiles themselves.
  always_comb begin
    for (int band = 0; band < TILE_ROWS; band++) begin
      band_touched[band] = int'(head_eta) + REACH >= band * TILE_ETA && int'(head_eta) <= band * TILE_ETA + TILE_ETA - 1 + REACH;
    end
    for (int block = 0; block < TILE_COLS; block++) begin
      block_touched[block] = int'(head_phi) + REACH >= block * TILE_PHI && int'(head_phi) <= block * TILE_PHI + TILE_PHI - 1 + REACH;
    end
  end

  // DECODE REGISTER
  assign load_candidate = pop && head_kind == KIND_CANDIDATE;

  always_ff @(posedge clk_core) begin
    if (!pipe_rst_n) begin
      decode_valid <= 1'b0;
    end else if (pop) begin
      decode_valid <= head_kind == KIND_CANDIDATE;
    end else if (issue) begin
      decode_valid <= 1'b0;
    end
  end

  iso_clock_gate u_decode_gate (
    .clk(clk_core),
    .enable(load_candidate),
    .test_enable(scan_en),
    .gated_clk(decode_clock)
  );

  always_ff @(posedge decode_clock) begin
    for (int band = 0; band < TILE_ROWS; band++) begin
      for (int block = 0; block < TILE_COLS; block++) begin
        decode_mask[band * TILE_COLS + block] <= band_touched[band] && block_touched[block];
      end
      decode_eta[band] <= OFFSET_BITS'(int'(head_eta) - band * TILE_ETA);
    end
    for (int block = 0; block < TILE_COLS; block++) begin
      decode_phi[block] <= OFFSET_BITS'(int'(head_phi) - block * TILE_PHI);
    end
    decode_id <= head_id;
    decode_pt <= head_pt;
  end

  // CONFIGURATION WRITE
  // Addresses 4 to 15 hold no register and are dropped here.
  assign load_config = pop && head_kind == KIND_CONFIG && head[45:44] == 2'd0;

  always_ff @(posedge clk_core) begin
    if (!pipe_rst_n) begin
      config_valid <= 1'b0;
    end else begin
      config_valid <= load_config;
    end
  end

  iso_clock_gate u_config_gate (
    .clk(clk_core),
    .enable(load_config),
    .test_enable(scan_en),
    .gated_clk(config_clock)
  );

  always_ff @(posedge config_clock) begin
    config_address <= head[43:42];
    config_value <= head[15:0];
  end

endmodule

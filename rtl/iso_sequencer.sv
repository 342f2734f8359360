// Event phases of the engine: tower load, queries and the drain between them.
module iso_sequencer
  import iso_pkg::*;
(
  input  logic clk_core,
  input  logic rst_n,       // from the pin, unregistered
  input  logic pipe_rst_n,

  // TOWER PORT
  input  logic tower_valid,
  output logic tower_ready,
  output logic tower_take,
  output logic tower_load,
  output logic [1:0] beat_band,
  output logic [1:0] beat_block,
  output logic [3:0] beat_column,

  // LANES
  output logic query,
  input  logic [1:0] lane_ended,
  input  logic [1:0] issued,  // sideband valid after the issue edge

  // CONFIGURATION
  output logic config_copy
);

  // The last query leaves the tiles at the edge that starts LOAD, and its towers are overwritten three
  // edges later at the earliest, which leaves room for spine stages added in closure.
  localparam int DRAIN_CYCLES = TILE_LATENCY - 2;
  localparam int COPY_CYCLES = 16;

  logic beat_last;
  logic leave;
  logic query_next;
  logic [2:0] drain;
  logic [4:0] copy_timer;
  logic ready_q;

  // TOWER BEATS
  assign tower_take = tower_valid & tower_ready;
  assign tower_load = tower_valid & ready_q;

  assign beat_last = beat_band == 2'(TILE_ROWS - 1) && beat_block == 2'(TILE_COLS - 1) && beat_column == 4'(TILE_PHI - 1);

  always_ff @(posedge clk_core) begin
    if (!pipe_rst_n) begin
      beat_band <= '0;
      beat_block <= '0;
      beat_column <= '0;
    end else if (tower_take) begin
      if (beat_column != 4'(TILE_PHI - 1)) begin
        beat_column <= beat_column + 4'd1;
      end else begin
        beat_column <= '0;
        if (beat_block != 2'(TILE_COLS - 1)) begin
          beat_block <= beat_block + 2'd1;
        end else begin
          beat_block <= '0;
          if (beat_band != 2'(TILE_ROWS - 1)) begin
            beat_band <= beat_band + 2'd1;
          end else begin
            beat_band <= '0;
          end
        end
      end
    end
  end

  // DRAIN
  always_ff @(posedge clk_core) begin
    if (!pipe_rst_n) begin
      drain <= '0;
    end else if (|issued) begin
      drain <= 3'(DRAIN_CYCLES);
    end else if (drain != '0) begin
      drain <= drain - 3'd1;
    end
  end

  assign leave = query && (&lane_ended) && !(|issued) && drain == '0;

  // PHASE
  always_comb begin
    query_next = query;
    if (!query && tower_take && beat_last) begin
      query_next = 1'b1;
    end
    if (leave) begin
      query_next = 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!pipe_rst_n) begin
      query <= 1'b0;
    end else begin
      query <= query_next;
    end
  end

  // TOWER READY
  // rst_n closes the port in the cycle in which it is low, so no beat transfers at an edge that samples it low.
  always_ff @(posedge clk_core) begin
    if (!rst_n || !pipe_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !query_next;
    end
  end

  assign tower_ready = ready_q & rst_n;

  // CONFIGURATION COPY
  always_ff @(posedge clk_core) begin
    if (!pipe_rst_n) begin
      copy_timer <= '0;
    end else if (leave) begin
      copy_timer <= 5'(COPY_CYCLES);
    end else if (copy_timer != '0) begin
      copy_timer <= copy_timer - 5'd1;
    end
  end

  assign config_copy = copy_timer == 5'd1;

endmodule

// Tower port register on the north strip and distribution of each beat to its tile.
module iso_tower_input
  import iso_pkg::*;
(
  input  logic clk_core,
  input  logic pipe_rst_n,
  input  logic scan_en,

  // NORTH PORT
  input  logic [BEAT_BITS-1:0] tower_data,
  input  logic tower_take,
  input  logic tower_load,  // tower_take without rst_n, for the data registers
  input  logic [1:0] beat_band,
  input  logic [1:0] beat_block,
  input  logic [3:0] beat_column,

  // TILES
  output logic [TILES-1:0] load_valid,
  output logic [TILE_ROWS-1:0][3:0] load_column,
  output logic [TILE_ROWS-1:0][BEAT_BITS-1:0] load_data
);

  logic [TILES-1:0] strip_tile_valid;
  logic [TILE_ROWS-1:0] strip_band_valid;
  logic [3:0] strip_column;
  logic [BEAT_BITS-1:0] strip_data;

  // NORTH STRIP
  // Tile and band selects are decoded before the strip register, so the hop to the spine carries no logic.
  always_ff @(posedge clk_core) begin
    if (!pipe_rst_n) begin
      strip_tile_valid <= '0;
      strip_band_valid <= '0;
    end else begin
      for (int tile = 0; tile < TILES; tile++) begin
        strip_tile_valid[tile] <= tower_take && beat_band == 2'(tile / TILE_COLS) && beat_block == 2'(tile % TILE_COLS);
      end
      for (int band = 0; band < TILE_ROWS; band++) begin
        strip_band_valid[band] <= tower_take && beat_band == 2'(band);
      end
    end
  end

  // The strip register loads through a flop enable on the free clock. A clock gate here would take
  // its enable from tower_valid and be clocked ahead of the registers, which the port budget can't carry.
  // Its enable leaves out rst_n, which would have to cross the die to the strip within the port budget. A
  // word loaded at an edge that samples rst_n low has no valid bit, so no tile takes it.
  always_ff @(posedge clk_core) begin
    if (tower_load) begin
      strip_column <= beat_column;
      strip_data <= tower_data;
    end
  end

  // SPINE
  always_ff @(posedge clk_core) begin
    if (!pipe_rst_n) begin
      load_valid <= '0;
    end else begin
      load_valid <= strip_tile_valid;
    end
  end

  for (genvar band = 0; band < TILE_ROWS; band++) begin : g_band
    logic band_clock;
    logic [3:0] column;
    logic [BEAT_BITS-1:0] data;

    iso_clock_gate u_gate (
      .clk(clk_core),
      .enable(strip_band_valid[band]),
      .test_enable(scan_en),
      .gated_clk(band_clock)
    );

    always_ff @(posedge band_clock) begin
      column <= strip_column;
      data <= strip_data;
    end

    assign load_column[band] = column;
    assign load_data[band] = data;
  end

endmodule

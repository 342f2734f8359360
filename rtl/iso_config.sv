// Pending and active configuration registers written by the lanes' packets.
module iso_config
  import iso_pkg::*;
(
  input  logic clk_core,
  input  logic pipe_rst_n,
  input  logic scan_en,

  // WRITES FROM THE LANES
  input  logic [1:0] write_valid,
  input  logic [1:0][1:0] write_address,
  input  logic [1:0][15:0] write_value,
  input  logic copy,

  // ACTIVE SET
  output logic [RADIUS_BITS-1:0] inner_r2,
  output logic [RADIUS_BITS-1:0] outer_r2,
  output logic [RHO_BITS-1:0] rho,
  output logic [ALPHA_BITS-1:0] alpha
);

  localparam int REGISTERS = 4;

  // RESET SETTING
  localparam logic [RADIUS_BITS-1:0] RESET_INNER_R2 = 4'd1;
  localparam logic [RADIUS_BITS-1:0] RESET_OUTER_R2 = 4'd10;
  localparam logic [RHO_BITS-1:0] RESET_RHO = 8'd6;
  localparam logic [ALPHA_BITS-1:0] RESET_ALPHA = 8'd26;

  logic [1:0][RADIUS_BITS-1:0] radius_value;
  logic [REGISTERS-1:0] lane0_write;
  logic [REGISTERS-1:0] lane1_write;
  logic [REGISTERS-1:0] lane1_written;
  logic [REGISTERS-1:0] pending_enable;
  logic [REGISTERS-1:0] pending_clock;
  logic [RADIUS_BITS-1:0] pending_inner_r2;
  logic [RADIUS_BITS-1:0] pending_outer_r2;
  logic [RHO_BITS-1:0] pending_rho;
  logic [ALPHA_BITS-1:0] pending_alpha;
  logic active_clock;

  // WRITE SELECT
  // Lane 1 wins a tie, and a lane-0 write is ignored once lane 1 has written the register in this event.
  always_comb begin
    radius_value[0] = write_value[0][15:RADIUS_BITS] != '0 ? '1 : write_value[0][RADIUS_BITS-1:0];
    radius_value[1] = write_value[1][15:RADIUS_BITS] != '0 ? '1 : write_value[1][RADIUS_BITS-1:0];
    for (int index = 0; index < REGISTERS; index++) begin
      lane1_write[index] = write_valid[1] && write_address[1] == 2'(index);
      lane0_write[index] = write_valid[0] && write_address[0] == 2'(index) && !lane1_written[index];
      pending_enable[index] = lane0_write[index] || lane1_write[index] || !pipe_rst_n;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!pipe_rst_n || copy) begin
      lane1_written <= '0;
    end else begin
      lane1_written <= lane1_written | lane1_write;
    end
  end

  // PENDING SET
  for (genvar index = 0; index < REGISTERS; index++) begin : g_pending
    iso_clock_gate u_gate (
      .clk(clk_core),
      .enable(pending_enable[index]),
      .test_enable(scan_en),
      .gated_clk(pending_clock[index])
    );
  end

  always_ff @(posedge pending_clock[CFG_INNER_R2]) begin
    if (!pipe_rst_n) begin
      pending_inner_r2 <= RESET_INNER_R2;
    end else begin
      pending_inner_r2 <= lane1_write[CFG_INNER_R2] ? radius_value[1] : radius_value[0];
    end
  end

  always_ff @(posedge pending_clock[CFG_OUTER_R2]) begin
    if (!pipe_rst_n) begin
      pending_outer_r2 <= RESET_OUTER_R2;
    end else begin
      pending_outer_r2 <= lane1_write[CFG_OUTER_R2] ? radius_value[1] : radius_value[0];
    end
  end

  always_ff @(posedge pending_clock[CFG_RHO]) begin
    if (!pipe_rst_n) begin
      pending_rho <= RESET_RHO;
    end else begin
      pending_rho <= lane1_write[CFG_RHO] ? write_value[1][RHO_BITS-1:0] : write_value[0][RHO_BITS-1:0];
    end
  end

  always_ff @(posedge pending_clock[CFG_ALPHA]) begin
    if (!pipe_rst_n) begin
      pending_alpha <= RESET_ALPHA;
    end else begin
      pending_alpha <= lane1_write[CFG_ALPHA] ? write_value[1][ALPHA_BITS-1:0] : write_value[0][ALPHA_BITS-1:0];
    end
  end

  // ACTIVE SET
  iso_clock_gate u_active_gate (
    .clk(clk_core),
    .enable(copy || !pipe_rst_n),
    .test_enable(scan_en),
    .gated_clk(active_clock)
  );

  always_ff @(posedge active_clock) begin
    if (!pipe_rst_n) begin
      inner_r2 <= RESET_INNER_R2;
      outer_r2 <= RESET_OUTER_R2;
      rho <= RESET_RHO;
      alpha <= RESET_ALPHA;
    end else begin
      inner_r2 <= pending_inner_r2;
      outer_r2 <= pending_outer_r2;
      rho <= pending_rho;
      alpha <= pending_alpha;
    end
  end

endmodule

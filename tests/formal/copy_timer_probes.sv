`define SEQUENCER u_sequencer

module copy_timer_probes
  import iso_pkg::*;
();

  // VIEWS COMPARED BETWEEN THE COPIES
  logic [4:0] view_timer;
  logic [2 * RADIUS_BITS + RHO_BITS + ALPHA_BITS-1:0] view_active;
  logic [3:0] view_written;

  // The copy timer, the active set and lane1_written differ between the copies for part of each
  // drain, so they are left out of the register comparison. Each copy instead presents a view that
  // must be equal in both: the original maps its timer onto the values the mutant holds, and shows
  // its pending set in place of the active set from the cycle the mutant copies until its own copy.
`ifndef MUTANT
  logic mutant_copied;
  assign mutant_copied = `SEQUENCER.copy_timer != '0 && `SEQUENCER.copy_timer <= 5'd8;

  assign view_timer = `SEQUENCER.copy_timer == 5'd16 ? 5'd16
                    : `SEQUENCER.copy_timer == 5'd15 ? 5'd15
                    : `SEQUENCER.copy_timer == 5'd14 ? 5'd12
                    : `SEQUENCER.copy_timer == 5'd13 ? 5'd11
                    : `SEQUENCER.copy_timer == 5'd12 ? 5'd8
                    : `SEQUENCER.copy_timer == 5'd11 ? 5'd7
                    : `SEQUENCER.copy_timer == 5'd10 ? 5'd4
                    : `SEQUENCER.copy_timer == 5'd9 ? 5'd3
                    : 5'd0;
  assign view_active = mutant_copied
                     ? {u_config.pending_inner_r2, u_config.pending_outer_r2, u_config.pending_rho, u_config.pending_alpha}
                     : {u_config.inner_r2, u_config.outer_r2, u_config.rho, u_config.alpha};
  assign view_written = mutant_copied ? '0 : u_config.lane1_written;

  // INVARIANTS OF THE ORIGINAL
  // Beats taken since the end of QUERY never outrun the copy timer, so QUERY can't start again
  // while a copy is due. No packet is decoded and no candidate issued in that time, and the
  // gather takes no rho product once the timer is at 13 or below.
  logic [7:0] beat_index;
  assign beat_index = 8'(`SEQUENCER.beat_band) * 8'(TILE_COLS * TILE_PHI) + 8'(`SEQUENCER.beat_block) * 8'(TILE_PHI)
                    + 8'(`SEQUENCER.beat_column);

  always_comb begin
    assert (`SEQUENCER.copy_timer <= 5'd16);
    assert (`SEQUENCER.copy_timer == '0 || !`SEQUENCER.query);
    assert (`SEQUENCER.copy_timer == '0 || beat_index + 8'(`SEQUENCER.copy_timer) <= 8'd16);
    assert (!`SEQUENCER.query || (beat_index == '0 && !`SEQUENCER.tower_ready));
    assert (`SEQUENCER.beat_column <= 4'(TILE_PHI - 1) && `SEQUENCER.beat_band <= 2'(TILE_ROWS - 1));
    assert (!u_lane_input_0.ended || !u_lane_input_0.decode_valid);
    assert (!u_lane_input_1.ended || !u_lane_input_1.decode_valid);
    assert (`SEQUENCER.copy_timer == '0 || (!u_lane_input_0.decode_valid && !u_lane_input_0.config_valid));
    assert (`SEQUENCER.copy_timer == '0 || (!u_lane_input_1.decode_valid && !u_lane_input_1.config_valid));
    assert (`SEQUENCER.copy_timer == '0 || (u_issue.side_valid == '0 && u_issue.query_valid == '0));
    assert (`SEQUENCER.copy_timer == '0 || `SEQUENCER.copy_timer > 5'd13 || u_gather.total_valid == '0);
  end
`else
  assign view_timer = `SEQUENCER.copy_timer;
  assign view_active = {u_config.inner_r2, u_config.outer_r2, u_config.rho, u_config.alpha};
  assign view_written = u_config.lane1_written;
`endif

endmodule

bind hallstatt_iso copy_timer_probes u_probes ();

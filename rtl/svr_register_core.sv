// Core side of the register port, with the settings copy, need_settings and the status snapshot.

module svr_register_core (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            settings_request,   // reg_clk level
  input  logic [19:0]     settings_hold,      // reg_clk, stable while settings_request is high
  input  logic            status_request,     // reg_clk level
  input  logic            status_clear,       // reg_clk, stable while status_request is high
  input  logic [111:0]    counts,
  input  logic [15:0]     frames_high,
  input  logic [63:0]     quaternion,
  input  logic            aligned,
  input  logic [1:0]      handed_offset,
  input  logic            stopped,
  input  logic            pilot_lost,
  output logic            settings_acknowledge,
  output logic            need_settings,
  output logic            status_acknowledge,
  output logic [178:0]    snapshot,           // stable while status_acknowledge is high
  output logic [15:0]     frames_high_snapshot,
  output logic            stopped_snapshot,
  output logic            pilot_lost_snapshot,
  output logic            clear_counts,
  output logic            track_en,
  output logic            flip_en,
  output logic [3:0]      gain_shift,
  output logic [6:0]      ring_low,
  output logic [6:0]      ring_high
);

  // SYNCHRONIZERS

  logic settings_seen;
  logic status_seen;

  svr_sync2 u_settings_sync (
    .clk       (clk),
    .level_in  (settings_request),
    .level_out (settings_seen)
  );

  svr_sync2 u_status_sync (
    .clk       (clk),
    .level_in  (status_request),
    .level_out (status_seen)
  );

  // SETTINGS
  // A copy clears need_settings only if the request was seen low since the reset, so that a
  // transfer caught in flight by the reset is answered but another one is asked for.

  logic settings_take;
  logic request_low_seen;

  assign settings_take = settings_seen && !settings_acknowledge;

  always_ff @(posedge clk) begin
    if (rst) begin
      settings_acknowledge <= 1'b0;
      request_low_seen <= 1'b0;
      need_settings <= 1'b1;
      track_en <= 1'b1;
      flip_en <= 1'b1;
      gain_shift <= 4'd6;
      ring_low <= 7'd25;
      ring_high <= 7'd38;
    end else if (settings_take) begin
      settings_acknowledge <= 1'b1;
      if (request_low_seen)
        need_settings <= 1'b0;
      {ring_high, ring_low, gain_shift, flip_en, track_en} <= settings_hold;
    end else if (!settings_seen) begin
      settings_acknowledge <= 1'b0;
      request_low_seen <= 1'b1;
    end
  end

  // STATUS
  // No snapshot is taken while need_settings is high, so a status access that waits across
  // a core reset sees the core not ready before it can see an acknowledge.

  logic snapshot_take;
  logic snapshot_clk;

  assign snapshot_take = status_seen && !status_acknowledge && !need_settings;
  assign clear_counts = snapshot_take && status_clear;

  always_ff @(posedge clk) begin
    if (rst)
      status_acknowledge <= 1'b0;
    else if (snapshot_take)
      status_acknowledge <= 1'b1;
    else if (!status_seen)
      status_acknowledge <= 1'b0;
  end

  svr_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot_take),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= {handed_offset, aligned, quaternion, counts};
    frames_high_snapshot <= frames_high;
    stopped_snapshot <= stopped;
    pilot_lost_snapshot <= pilot_lost;
  end

endmodule

// Register port on reg_clk, with the settings and status handshakes to the core.

module svr_register_port #(
  parameter int LANES = 12
) (
  input  logic            reg_clk,
  input  logic            reg_rst,
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            reg_req,
  input  logic            reg_we,
  input  logic [7:0]      reg_addr,
  // Bits outside the register fields are ignored on write
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic            reg_ack,
  output logic            reg_err,
  output logic [31:0]     reg_rdata,
  input  logic [111:0]    counts,
  input  logic [15:0]     frames_high,
  input  logic [63:0]     quaternion,
  input  logic            aligned,
  input  logic [1:0]      handed_offset,
  input  logic            stopped,
  input  logic            pilot_lost,
  output logic            clear_counts,
  output logic            track_en,
  output logic            flip_en,
  output logic [3:0]      gain_shift,
  output logic [6:0]      ring_low,
  output logic [6:0]      ring_high
);

  // CORE SIDE

  logic         settings_request;
  logic [19:0]  settings_hold;
  logic         status_request;
  logic         status_clear;
  logic         settings_acknowledge;
  logic         need_settings;
  logic         status_acknowledge;
  logic [178:0] snapshot;
  logic [15:0]  frames_high_snapshot;
  logic         stopped_snapshot;
  logic         pilot_lost_snapshot;

  svr_register_core u_core (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .settings_request     (settings_request),
    .settings_hold        (settings_hold),
    .status_request       (status_request),
    .status_clear         (status_clear),
    .counts               (counts),
    .frames_high          (frames_high),
    .quaternion           (quaternion),
    .aligned              (aligned),
    .handed_offset        (handed_offset),
    .stopped              (stopped),
    .pilot_lost           (pilot_lost),
    .settings_acknowledge (settings_acknowledge),
    .need_settings        (need_settings),
    .status_acknowledge   (status_acknowledge),
    .snapshot             (snapshot),
    .frames_high_snapshot (frames_high_snapshot),
    .stopped_snapshot     (stopped_snapshot),
    .pilot_lost_snapshot  (pilot_lost_snapshot),
    .clear_counts         (clear_counts),
    .track_en             (track_en),
    .flip_en              (flip_en),
    .gain_shift           (gain_shift),
    .ring_low             (ring_low),
    .ring_high            (ring_high)
  );

  // SYNCHRONIZERS

  logic settings_ack_seen;
  logic need_seen;
  logic status_ack_seen;
  logic core_ready;

  svr_sync2 u_settings_ack_sync (
    .clk       (reg_clk),
    .level_in  (settings_acknowledge),
    .level_out (settings_ack_seen)
  );

  svr_sync2 u_need_sync (
    .clk       (reg_clk),
    .level_in  (need_settings),
    .level_out (need_seen)
  );

  svr_sync2 u_status_ack_sync (
    .clk       (reg_clk),
    .level_in  (status_acknowledge),
    .level_out (status_ack_seen)
  );

  assign core_ready = !need_seen;

  // ADDRESS DECODE

  localparam logic [7:0] ID_ADDRESS = 8'h00;
  localparam logic [7:0] CONTROL_ADDRESS = 8'h01;
  localparam logic [7:0] RING_ADDRESS = 8'h02;
  localparam logic [7:0] PORT_STATUS_ADDRESS = 8'h03;
  localparam logic [7:0] CLEAR_ADDRESS = 8'h1f;
  localparam logic [7:0] REVISION = 8'h01;           // raised by every metal-only change

  logic id_access;
  logic control_access;
  logic ring_access;
  logic port_status_access;
  logic status_access;
  logic clear_access;
  logic gain_allowed;
  logic refused;
  logic core_access;

  assign id_access = reg_addr == ID_ADDRESS;
  assign control_access = reg_addr == CONTROL_ADDRESS;
  assign ring_access = reg_addr == RING_ADDRESS;
  assign port_status_access = reg_addr == PORT_STATUS_ADDRESS;
  assign status_access = reg_addr >= 8'h10 && reg_addr <= 8'h19;
  assign clear_access = reg_addr == CLEAR_ADDRESS;
  assign gain_allowed = reg_wdata[11:8] >= 4'd2 && reg_wdata[11:8] <= 4'd10;
  assign core_access = status_access || clear_access;

  always_comb begin
    if (!(id_access || control_access || ring_access || port_status_access || core_access))
      refused = 1'b1;
    else if (reg_we)
      refused = id_access || port_status_access || status_access || (control_access && !gain_allowed);
    else
      refused = clear_access;
  end

  // SETTINGS REGISTERS

  logic        track_setting;
  logic        flip_setting;
  logic [3:0]  gain_setting;
  logic [6:0]  ring_low_setting;
  logic [6:0]  ring_high_setting;
  logic        settings_pending;
  logic        settings_busy;
  logic        serve;
  logic        local_write;

  assign local_write = serve && reg_we && !refused && (control_access || ring_access);

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      track_setting <= 1'b1;
      flip_setting <= 1'b1;
      gain_setting <= 4'd6;
      ring_low_setting <= 7'd25;
      ring_high_setting <= 7'd38;
    end else if (local_write && control_access) begin
      track_setting <= reg_wdata[0];
      flip_setting <= reg_wdata[1];
      gain_setting <= reg_wdata[11:8];
    end else if (local_write) begin
      ring_low_setting <= reg_wdata[6:0];
      ring_high_setting <= reg_wdata[14:8];
    end
  end

  // SETTINGS TRANSFER
  // A transfer starts only with the acknowledge seen low, which covers one left high by a reset of this side.

  typedef enum logic [1:0] {
    TRANSFER_IDLE,
    TRANSFER_RISE,
    TRANSFER_FALL
  } transfer_state_t;

  transfer_state_t transfer_state;
  logic            transfer_start;

  assign transfer_start = transfer_state == TRANSFER_IDLE && (settings_pending || need_seen) && !settings_ack_seen;
  assign settings_busy = transfer_state != TRANSFER_IDLE || settings_pending || need_seen;

  always_ff @(posedge reg_clk) begin
    if (transfer_start)
      settings_hold <= {ring_high_setting, ring_low_setting, gain_setting, flip_setting, track_setting};
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      transfer_state <= TRANSFER_IDLE;
      settings_request <= 1'b0;
      settings_pending <= 1'b1;
    end else begin
      case (transfer_state)
        TRANSFER_IDLE: begin
          if (transfer_start) begin
            settings_request <= 1'b1;
            transfer_state <= TRANSFER_RISE;
          end
        end
        TRANSFER_RISE: begin
          if (settings_ack_seen) begin
            settings_request <= 1'b0;
            transfer_state <= TRANSFER_FALL;
          end
        end
        default: begin
          if (!settings_ack_seen)
            transfer_state <= TRANSFER_IDLE;
        end
      endcase
      if (local_write)
        settings_pending <= 1'b1;
      else if (transfer_start)
        settings_pending <= 1'b0;
    end
  end

  // ACCESSES
  // After an acknowledge the port waits for reg_req low before it serves again.

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WAIT_LOW,
    ACCESS_WAIT_HIGH
  } access_state_t;

  access_state_t access_state;
  logic          armed;
  logic          answer;
  logic          answer_error;
  logic [31:0]   answer_data;
  logic          status_start;
  logic [31:0]   local_data;
  logic [31:0]   status_data;
  logic          ack_register;
  logic          err_register;
  logic [31:0]   rdata_register;

  assign serve = armed && reg_req && access_state == ACCESS_IDLE;

  always_comb begin
    case (reg_addr[1:0])
      2'd0: local_data = {16'h5356, REVISION, 8'(LANES)};
      2'd1: local_data = {20'd0, gain_setting, 6'd0, flip_setting, track_setting};
      2'd2: local_data = {17'd0, ring_high_setting, 1'b0, ring_low_setting};
      default: local_data = {30'd0, settings_busy, core_ready};
    endcase
  end

  always_comb begin
    case (reg_addr[3:0])
      4'h0: status_data = {frames_high_snapshot, snapshot[15:0]};
      4'h7: status_data = {snapshot[127:112], snapshot[143:128]};
      4'h8: status_data = {snapshot[159:144], snapshot[175:160]};
      4'h9: status_data = {22'd0, snapshot[178:177], 4'd0, pilot_lost_snapshot, stopped_snapshot, 1'b0, snapshot[176]};
      default: status_data = {16'd0, snapshot[16*reg_addr[2:0] +: 16]};
    endcase
  end

  always_comb begin
    answer = 1'b0;
    answer_error = 1'b0;
    answer_data = '0;
    status_start = 1'b0;
    case (access_state)
      ACCESS_IDLE: begin
        if (serve && (refused || (core_access && !core_ready))) begin
          answer = 1'b1;
          answer_error = 1'b1;
        end else if (serve && core_access) begin
          status_start = !status_ack_seen;
        end else if (serve) begin
          answer = 1'b1;
          answer_data = reg_we ? 32'd0 : local_data;
        end
      end
      ACCESS_WAIT_LOW: begin
        if (!core_ready) begin
          answer = 1'b1;
          answer_error = 1'b1;
        end else begin
          status_start = !status_ack_seen;
        end
      end
      default: begin
        if (!core_ready) begin
          answer = 1'b1;
          answer_error = 1'b1;
        end else if (status_ack_seen) begin
          answer = 1'b1;
          answer_data = reg_we ? 32'd0 : status_data;
        end
      end
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (status_start)
      status_clear <= reg_we;
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      access_state <= ACCESS_IDLE;
      armed <= 1'b1;
      status_request <= 1'b0;
      ack_register <= 1'b0;
      err_register <= 1'b0;
      rdata_register <= '0;
    end else begin
      if (answer)
        access_state <= ACCESS_IDLE;
      else if (status_start)
        access_state <= ACCESS_WAIT_HIGH;
      else if (serve && core_access)
        access_state <= ACCESS_WAIT_LOW;
      if (answer)
        armed <= 1'b0;
      else if (!reg_req)
        armed <= 1'b1;
      if (status_start)
        status_request <= 1'b1;
      else if (answer)
        status_request <= 1'b0;
      ack_register <= answer;
      err_register <= answer_error;
      rdata_register <= answer_data;
    end
  end

  // The outputs are held low while the reset is high, which also drops an answer registered at the edge that raised it
  assign reg_ack = ack_register && !reg_rst;
  assign reg_err = err_register && !reg_rst;
  assign reg_rdata = reg_rst ? 32'd0 : rdata_register;

endmodule

// Top level of the twelve-lane derivative of Santolina-SVR, with each lane a hardened block.

module santolina_svr_x12 (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                stk_valid,
  input  logic                stk_sof,
  input  logic [335:0]        stk_data,
  output logic                fec_valid,
  output logic                fec_sof,
  output logic [191:0]        fec_soft,
  output logic [23:0]         fec_bits,
  input  logic                reg_clk,
  input  logic                reg_rst_n,
  input  logic                reg_req,
  input  logic                reg_we,
  input  logic [7:0]          reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic                reg_err,
  output logic [31:0]         reg_rdata,
  input  logic                scan_en,
  // Chains 0 to 11 end in the lanes' segments. The top's own flops are stitched into the netlist after the
  // floorplan, so scan_in[15:12] is unread and scan_out[15:12] is tied low here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]         scan_out
);

  localparam int LANES = 12;
  localparam int WINDOW_HALF = (36 + LANES - 1) / LANES;
  localparam int SOFT_DELAY = WINDOW_HALF + 29;

  assign scan_out[15:LANES] = '0;

  // RESETS

  logic rst;
  logic reg_rst;

  svr_reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  svr_reset_sync u_reg_reset (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .rst   (reg_rst)
  );

  // INPUT REGISTERS

  logic in_valid;
  logic in_sof;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_sof <= 1'b0;
    end else begin
      in_valid <= stk_valid;
      in_sof <= stk_sof & stk_valid;
    end
  end

  // VALID AND PILOT DELAY

  logic [SOFT_DELAY-1:0] valid_delay;
  logic [SOFT_DELAY-1:0] sof_delay;
  logic                  out_valid;
  logic                  out_sof;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_delay <= '0;
      sof_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[SOFT_DELAY-2:0], in_valid};
      sof_delay <= {sof_delay[SOFT_DELAY-2:0], in_sof};
    end
  end

  assign out_valid = valid_delay[SOFT_DELAY-1];
  assign out_sof = sof_delay[SOFT_DELAY-1];

  // SETTINGS

  logic       track_en;
  logic       flip_en;
  logic [3:0] gain_shift;
  logic [6:0] ring_low;
  logic [6:0] ring_high;

  // LANES

  logic [108*LANES-1:0] coef;
  logic [21*LANES-1:0]  c2;
  logic [21*LANES-1:0]  c3;
  logic [11*LANES-1:0]  flip_term;
  logic [24*LANES-1:0]  fourth;
  logic [36*LANES-1:0]  window_sum;
  logic [9*LANES-1:0]   theta;
  logic [11*LANES-1:0]  unwrapped;
  logic [16*LANES-1:0]  soft_fields;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    svr_lane_x12 u_lane (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .scan_in    (scan_in[k]),
      .scan_out   (scan_out[k]),
      .lane_data  (stk_data[28*k +: 28]),
      .data_valid (stk_valid),
      .in_valid   (in_valid),
      .coef       (coef[108*k +: 108]),
      .ring_low   (ring_low),
      .ring_high  (ring_high),
      .c2         (c2[21*k +: 21]),
      .c3         (c3[21*k +: 21]),
      .flip_term  (flip_term[11*k +: 11]),
      .fourth     (fourth[24*k +: 24]),
      .window_sum (window_sum[36*k +: 36]),
      .theta      (theta[9*k +: 9]),
      .unwrapped  (unwrapped[11*k +: 11]),
      .soft_field (soft_fields[16*k +: 16])
    );
  end

  // TRACKER

  logic [63:0] quaternion;
  logic        flip_event;

  svr_tracker #(
    .LANES (LANES)
  ) u_tracker (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .c2         (c2),
    .c3         (c3),
    .flip_term  (flip_term),
    .track_en   (track_en),
    .flip_en    (flip_en),
    .gain_shift (gain_shift),
    .coef       (coef),
    .quaternion (quaternion),
    .flip_event (flip_event)
  );

  // PHASE ESTIMATE

  logic        window_active;
  logic [10:0] u_first;
  logic [10:0] u_last;

  svr_window #(
    .LANES       (LANES),
    .WINDOW_HALF (WINDOW_HALF)
  ) u_window (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .fourth        (fourth),
    .window_sum    (window_sum),
    .window_active (window_active)
  );

  svr_unwrap #(
    .LANES       (LANES),
    .WINDOW_HALF (WINDOW_HALF)
  ) u_unwrap (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .theta         (theta),
    .window_active (window_active),
    .unwrapped     (unwrapped),
    .u_first       (u_first),
    .u_last        (u_last)
  );

  // FRAMES

  logic             slot;
  logic             flag_slot;
  logic [1:0]       offset;
  logic             aligned;
  logic [1:0]       handed_offset;
  logic [111:0]     counts;
  logic [15:0]      frames_high;
  logic             stopped;
  logic             pilot_lost;
  logic             clear_counts;

  svr_frame_track u_frame (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .out_sof       (out_sof),
    .u_first       (u_first),
    .u_last        (u_last),
    .pilot_signs   ({soft_fields[15], soft_fields[7]}),
    .flip_event    (flip_event),
    .clear_counts  (clear_counts),
    .flag_slot     (flag_slot),
    .slot          (slot),
    .offset        (offset),
    .aligned       (aligned),
    .handed_offset (handed_offset),
    .counts        (counts),
    .frames_high   (frames_high),
    .stopped       (stopped),
    .pilot_lost    (pilot_lost)
  );

  // FRAME BUFFER AND OUTPUT

  logic [16*LANES-1:0] read_soft;
  logic                read_valid;
  logic                read_slot;

  svr_frame_buffer #(
    .LANES (LANES)
  ) u_fbuf (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .soft_fields (soft_fields),
    .valid      (out_valid),
    .slot       (slot),
    .flag_slot  (flag_slot),
    .read_soft  (read_soft),
    .read_valid (read_valid),
    .read_slot  (read_slot)
  );

  svr_slip_corrector #(
    .LANES (LANES)
  ) u_out (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .read_soft  (read_soft),
    .read_valid (read_valid),
    .read_slot  (read_slot),
    .offset     (offset),
    .fec_valid  (fec_valid),
    .fec_sof    (fec_sof),
    .fec_soft   (fec_soft),
    .fec_bits   (fec_bits)
  );

  // REGISTER PORT

  svr_register_port #(
    .LANES (LANES)
  ) u_regs (
    .reg_clk       (reg_clk),
    .reg_rst       (reg_rst),
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_err       (reg_err),
    .reg_rdata     (reg_rdata),
    .counts        (counts),
    .frames_high   (frames_high),
    .quaternion    (quaternion),
    .aligned       (aligned),
    .handed_offset (handed_offset),
    .stopped       (stopped),
    .pilot_lost    (pilot_lost),
    .clear_counts  (clear_counts),
    .track_en      (track_en),
    .flip_en       (flip_en),
    .gain_shift    (gain_shift),
    .ring_low      (ring_low),
    .ring_high     (ring_high)
  );

endmodule

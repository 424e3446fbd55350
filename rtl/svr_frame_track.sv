// Frame position, pilot offsets and slip records, with the offset of each cycle that leaves the buffer.

module svr_frame_track (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          out_sof,         // n+M+29
  input  logic [10:0]   u_first,         // n+M+29
  input  logic [10:0]   u_last,          // n+M+29
  input  logic [1:0]    pilot_signs,     // n+M+29, signs of I and Q of lane 0
  input  logic          flip_event,
  input  logic          clear_counts,
  input  logic          flag_slot,       // n+M+287
  output logic          slot,            // n+M+29
  output logic [1:0]    offset,          // n+M+288
  output logic          aligned,
  output logic [1:0]    handed_offset,
  output logic [111:0]  counts,          // FRAMES[15:0] to FLIPS, 16 bits each
  output logic [15:0]   frames_high,     // FRAMES[31:16]
  output logic          stopped,         // a counter at its stop value
  output logic          pilot_lost       // two slots in a row without a pilot, sticky
);

  // FRAME POSITION

  logic [7:0] position;                  // position of the cycle before
  logic       position_full;             // position is 255
  logic       regular_slot;
  logic       first_pilot;
  logic       offslot;
  logic       realign;
  logic       pilot;
  logic       closing;
  logic [7:0] frame_position;

  assign regular_slot = aligned && position_full;
  assign first_pilot = !aligned && out_sof;
  assign offslot = aligned && out_sof && !regular_slot;
  assign slot = regular_slot || first_pilot || realign;
  assign pilot = slot && out_sof;
  assign closing = slot && aligned;
  assign frame_position = slot ? 8'd0 : position + 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned <= 1'b0;
      position <= '0;
      position_full <= 1'b0;
    end else begin
      aligned <= aligned || out_sof;
      position <= frame_position;
      position_full <= frame_position == 8'd255;
    end
  end

  // REALIGNMENT
  // An off-slot pilot arms the realignment for the cycle exactly 256 later, and a slot
  // with a pilot or the end of that wait disarms it.

  logic       offslot_armed;
  logic [7:0] offslot_age;               // cycles since the off-slot pilot, less one
  logic       realign_due;               // armed, and the pilot was 256 cycles ago

  assign realign = offslot && realign_due;

  always_ff @(posedge clk) begin
    if (rst) begin
      offslot_armed <= 1'b0;
      offslot_age <= '0;
      realign_due <= 1'b0;
    end else if (offslot && !realign) begin
      offslot_armed <= 1'b1;
      offslot_age <= '0;
      realign_due <= 1'b0;
    end else begin
      if (pilot || offslot_age == 8'd255)
        offslot_armed <= 1'b0;
      offslot_age <= offslot_age + 8'd1;
      realign_due <= offslot_armed && !pilot && offslot_age == 8'd254;
    end
  end

  // SLIP RECORDS

  logic        [10:0] frame_reference;   // U(a, 0) of the open frame
  logic signed [10:0] slot_deviation;
  logic signed [10:0] frame_deviation;
  logic               above;
  logic               below;
  logic               was_above;
  logic               was_below;
  logic               up_crossing;
  logic               down_crossing;
  logic               up_found;
  logic               down_found;
  logic        [7:0]  up_position;
  logic        [7:0]  down_position;

  // Both deviations are formed before the slot is known
  assign slot_deviation = u_last - u_first;
  assign frame_deviation = u_last - frame_reference;
  assign above = slot ? slot_deviation > 11'sd128 : frame_deviation > 11'sd128;
  assign below = slot ? slot_deviation < -11'sd128 : frame_deviation < -11'sd128;
  assign up_crossing = above && !(was_above && !slot);
  assign down_crossing = below && !(was_below && !slot);

  always_ff @(posedge clk) begin
    if (slot)
      frame_reference <= u_first;
    if (up_crossing)
      up_position <= frame_position;
    if (down_crossing)
      down_position <= frame_position;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      was_above <= 1'b0;
      was_below <= 1'b0;
      up_found <= 1'b0;
      down_found <= 1'b0;
    end else begin
      was_above <= above;
      was_below <= below;
      up_found <= up_crossing || (up_found && !slot);
      down_found <= down_crossing || (down_found && !slot);
    end
  end

  // OFFSETS

  logic [1:0] pilot_quadrant;
  logic [1:0] opening_offset;            // A of the open frame
  logic [1:0] net;
  logic       slip_up;
  logic       slip_down;

  assign pilot_quadrant = {pilot_signs[0], pilot_signs[1] ^ pilot_signs[0]};
  assign net = pilot_quadrant - opening_offset;
  assign slip_up = pilot && (net == 2'd3) && up_found;
  assign slip_down = pilot && (net == 2'd1) && down_found;

  always_ff @(posedge clk) begin
    if (rst) begin
      opening_offset <= 2'd0;
      handed_offset <= 2'd0;
    end else begin
      if (pilot)
        opening_offset <= pilot_quadrant;
      if (closing)
        handed_offset <= pilot ? pilot_quadrant : opening_offset;
    end
  end

  // FRAME RECORDS
  // A frame's record is complete at its closing slot, at most 256 cycles after its opening slot,
  // and is taken when the opening slot leaves the buffer 258 cycles after it was seen here.
  // At most two complete records wait at once, so four entries leave room.

  typedef struct packed {
    logic [1:0] opening;
    logic [1:0] closing;
    logic       switch_over;
    logic [7:0] switch_position;
  } frame_record_t;

  frame_record_t records [4];
  logic [1:0]    write_pointer;
  logic [1:0]    read_pointer;

  always_ff @(posedge clk) begin
    if (closing) begin
      records[write_pointer].opening <= opening_offset;
      records[write_pointer].closing <= pilot ? pilot_quadrant : opening_offset;
      records[write_pointer].switch_over <= slip_up || slip_down;
      records[write_pointer].switch_position <= slip_up ? up_position : down_position;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (closing)
        write_pointer <= write_pointer + 2'd1;
      if (flag_slot)
        read_pointer <= read_pointer + 2'd1;
    end
  end

  // OFFSET OF THE OUTPUT CYCLE

  frame_record_t current;
  frame_record_t record_now;
  logic          in_frame;
  logic [7:0]    output_position;        // position of the output cycle before
  logic [7:0]    position_now;
  logic [1:0]    offset_now;

  assign record_now = flag_slot ? records[read_pointer] : current;
  assign position_now = flag_slot ? 8'd0 : output_position + 8'd1;

  always_comb begin
    if (!(in_frame || flag_slot))
      offset_now = 2'd0;
    else if (record_now.switch_over && position_now >= record_now.switch_position)
      offset_now = record_now.closing;
    else
      offset_now = record_now.opening;
  end

  always_ff @(posedge clk) begin
    current <= record_now;
    output_position <= position_now;
    offset <= offset_now;
  end

  always_ff @(posedge clk) begin
    if (rst)
      in_frame <= 1'b0;
    else if (flag_slot)
      in_frame <= 1'b1;
  end

  // COUNTERS

  logic [6:0] events;

  assign events[0] = slot;
  assign events[1] = pilot && closing && net[0];
  assign events[2] = pilot && closing && (net == 2'd2);
  assign events[3] = offslot && !realign;
  assign events[4] = regular_slot && !out_sof;
  assign events[5] = realign;
  assign events[6] = flip_event;

  // A counter stops at all ones, FRAMES at 0xFFFFFFFF and the others at 0xFFFF. The flag is set
  // on the step to that value, to keep the all-ones test out of the increment path. The high half
  // of FRAMES is a register of its own, so that the other counters keep their bit positions.
  logic [6:0] saturated;

  // Clock gate of the counters and their stop flags. An event opens it also for a stopped counter,
  // which then holds. Four of the events come only with a slot, so stop flags in the enable would
  // give them terms that matter only once FRAMES has stopped.
  logic count_load;
  logic count_clk;

  assign count_load = rst || clear_counts || |events;

  svr_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (count_load),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst || clear_counts) begin
      frames_high <= '0;
      counts[15:0] <= '0;
      saturated[0] <= 1'b0;
    end else if (events[0] && !saturated[0]) begin
      {frames_high, counts[15:0]} <= {frames_high, counts[15:0]} + 32'd1;
      saturated[0] <= {frames_high, counts[15:0]} == 32'hfffffffe;
    end
    for (int i = 1; i < 7; i++) begin
      if (rst || clear_counts) begin
        counts[16*i +: 16] <= '0;
        saturated[i] <= 1'b0;
      end else if (events[i] && !saturated[i]) begin
        counts[16*i +: 16] <= counts[16*i +: 16] + 16'd1;
        saturated[i] <= counts[16*i +: 16] == 16'hfffe;
      end
    end
  end

  assign stopped = |saturated;

  // PILOT LOSS
  // A slot with a pilot is an event of FRAMES, so the counters' clock gate already opens for
  // every change of these two flags. CLEAR_COUNTS leaves the record of the last slot alone.
  logic last_slot_missing;

  always_ff @(posedge count_clk) begin
    if (rst)
      last_slot_missing <= 1'b0;
    else if (events[4])
      last_slot_missing <= 1'b1;
    else if (pilot)
      last_slot_missing <= 1'b0;
    if (rst || clear_counts)
      pilot_lost <= 1'b0;
    else if (events[4] && last_slot_missing)
      pilot_lost <= 1'b1;
  end

endmodule

// Frame buffer that holds every cycle of soft fields for exactly 256 cycles in two SRAM banks.

module svr_frame_buffer #(
  parameter int LANES = 12
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [16*LANES-1:0] soft_fields, // n+M+29
  input  logic                valid,       // n+M+29
  input  logic                slot,        // n+M+29
  output logic                flag_slot,   // n+M+287
  output logic [16*LANES-1:0] read_soft,   // n+M+288
  output logic                read_valid,  // n+M+288
  output logic                read_slot    // n+M+288
);

  localparam int RAMS = LANES / 2;

  // ADDRESS AND BANK
  // Each bank has its own copy of the counter at its SRAM pins, and one-hot copies select the flags,
  // so that the counter itself drives no long wire.

  logic [7:0]  address;
  logic        bank;
  logic [7:0]  next_address;
  logic        next_bank;
  logic [7:0]  ram_address [2];
  logic [1:0]  ram_write;
  logic [15:0] low_select;               // address[3:0], one-hot
  logic [31:0] high_select;              // {bank, address[7:4]}, one-hot

  assign {next_bank, next_address} = {bank, address} + 9'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      address <= '0;
      bank <= 1'b0;
      ram_address[0] <= '0;
      ram_address[1] <= '0;
      ram_write <= 2'b01;
      low_select <= 16'd1;
      high_select <= 32'd1;
    end else begin
      address <= next_address;
      bank <= next_bank;
      ram_address[0] <= next_address;
      ram_address[1] <= next_address;
      ram_write <= {next_bank, ~next_bank};
      low_select <= {low_select[14:0], low_select[15]};
      if (low_select[15])
        high_select <= {high_select[30:0], high_select[31]};
    end
  end

  // WRITE REGISTER

  logic                write_clk;
  logic [16*LANES-1:0] write_soft;
  logic                write_valid;
  logic                write_slot;

  svr_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_soft <= soft_fields;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_slot <= 1'b0;
    end else begin
      write_valid <= valid;
      write_slot <= slot;
    end
  end

  // SRAM BANKS
  // The macro draws its clock energy at every edge, enabled or not, so each one is clocked only for
  // an access that counts: a write of a valid cycle, or a read of an entry whose flag is set.
  // Skipped words are never read, because their flags stay clear.
  logic [32*RAMS-1:0] bank_data [2];
  logic [31:0]        valid_groups;
  logic [31:0]        read_high;
  logic [1:0]         bank_access;
  logic               read_next;

  assign read_next = |(valid_groups & read_high);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_access[b] = ram_write[b] ? write_valid : read_next;

    for (genvar j = 0; j < RAMS; j++) begin : g_ram
      logic ram_clk;

      svr_clock_gate u_ram_gate (
        .clk       (clk),
        .enable    (bank_access[b]),
        .scan_en   (scan_en),
        .gated_clk (ram_clk)
      );

      svr_sram_256x32 u_ram (
        .clk        (ram_clk),
        .enable     (1'b1),
        .write      (ram_write[b]),
        .address    (ram_address[b]),
        .write_data (write_soft[32*j +: 32]),
        .read_data  (bank_data[b][32*j +: 32])
      );
    end
  end

  // FLAGS
  // The flags are indexed {bank, address} and written with the SRAM word. The read of the other bank
  // takes two cycles, first the sixteen flags of each group at the next low address, then the group.
  // That is safe because the entry read was written 256 cycles earlier.

  logic [511:0] valid_flags;
  logic [511:0] slot_flags;
  logic [15:0]  next_low;
  logic [31:0]  slot_groups;
  logic         flag_valid;              // n+M+287
  logic         read_bank;

  assign next_low = {low_select[14:0], low_select[15]};
  assign read_high = {high_select[15:0], high_select[31:16]};

  // Each group of sixteen is written in 16 cycles out of 512, so it has a clock gate of its own.
  for (genvar group = 0; group < 32; group++) begin : g_flag_group
    logic        flag_clk;
    logic [15:0] group_valid;
    logic [15:0] group_slot;

    svr_clock_gate u_flag_gate (
      .clk       (clk),
      .enable    (rst || high_select[group]),
      .scan_en   (scan_en),
      .gated_clk (flag_clk)
    );

    always_ff @(posedge flag_clk) begin
      if (rst) begin
        group_valid <= '0;
        group_slot <= '0;
      end else begin
        for (int low = 0; low < 16; low++) begin
          if (high_select[group] && low_select[low]) begin
            group_valid[low] <= write_valid;
            group_slot[low] <= write_slot;
          end
        end
      end
    end

    assign valid_flags[16*group +: 16] = group_valid;
    assign slot_flags[16*group +: 16] = group_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_groups <= '0;
      slot_groups <= '0;
      flag_valid <= 1'b0;
      flag_slot <= 1'b0;
    end else begin
      for (int group = 0; group < 32; group++) begin
        valid_groups[group] <= |(valid_flags[16*group +: 16] & next_low);
        slot_groups[group] <= |(slot_flags[16*group +: 16] & next_low);
      end
      flag_valid <= read_next;
      flag_slot <= |(slot_groups & read_high);
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= ~bank;
  end

  // READ REGISTER

  logic read_clk;

  svr_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (flag_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_soft <= read_bank ? bank_data[1] : bank_data[0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      read_valid <= flag_valid;
      read_slot <= flag_slot;
    end
  end

endmodule

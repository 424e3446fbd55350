// Fixed delay line in banks that shift in turn, so that each word is clocked once in BANKS cycles.
module svr_delay_ring #(
  parameter int WIDTH = 20,
  parameter int BANKS = 4,         // at least 2
  parameter int STAGES = 2,
  parameter bit AHEAD = 1'b1,      // the delay is BANKS * STAGES cycles, one more without AHEAD
  parameter bit TAKE_GATED = 1'b1  // without it the output register loads every cycle
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [STAGES-1:0] stage_load,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              take,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              clear,
  input  logic [WIDTH-1:0]  in_word,
  output logic [WIDTH-1:0]  out_word
);

  // TURN
  // One-hot. The bank marked shifts at the next edge: stage 0 takes in_word, and stage s the word
  // that stage 0 took s*BANKS cycles earlier, each only where stage_load[s] is high. With AHEAD the
  // output register reads the last stage of the bank that shifts one edge later, which then holds
  // the word stored BANKS*STAGES-1 cycles earlier. Without it, the output register takes the word
  // that the bank in turn shifts out, stored BANKS*STAGES cycles earlier.
  logic [BANKS-1:0] turn;
  logic [BANKS-1:0] next_turn;

  assign next_turn = {turn[BANKS-2:0], turn[BANKS-1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= BANKS'(1);
    end else begin
      turn <= next_turn;
    end
  end

  // BANKS
  // Odd stages hold the complement, so that the flops of the kit, which only have an inverted
  // output, chain without inverters.
  localparam logic [WIDTH-1:0] LAST_POLARITY = (STAGES % 2 == 0) ? '1 : '0;
  logic [WIDTH-1:0] last_word [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [WIDTH-1:0] stage_word [STAGES];

    for (genvar s = 0; s < STAGES; s++) begin : g_stage
      logic             stage_clock;
      logic [WIDTH-1:0] stage_q;

      svr_clock_gate u_gate (.clk(clk), .enable(turn[b] && stage_load[s]), .scan_en(scan_en), .gated_clk(stage_clock));

      if (s == 0) begin : g_first
        always_ff @(posedge stage_clock) begin
          stage_q <= in_word;
        end
      end else begin : g_next
        always_ff @(posedge stage_clock) begin
          stage_q <= ~stage_word[s-1];
        end
      end

      assign stage_word[s] = stage_q;
    end

    assign last_word[b] = stage_word[STAGES-1] ^ LAST_POLARITY;
  end

  // READ
  logic [WIDTH-1:0] selected;

  always_comb begin
    selected = '0;
    for (int b = 0; b < BANKS; b++) begin
      selected = selected | (last_word[b] & {WIDTH{AHEAD ? next_turn[b] : turn[b]}});
    end
  end

  // OUTPUT REGISTER
  // A register that loads every cycle stands on the bare clock, as the block's other ones do.
  if (TAKE_GATED) begin : g_out_gated
    logic out_clock;

    svr_clock_gate u_out_gate (.clk(clk), .enable(take), .scan_en(scan_en), .gated_clk(out_clock));

    always_ff @(posedge out_clock) begin
      out_word <= clear ? '0 : selected;
    end
  end else begin : g_out_free
    always_ff @(posedge clk) begin
      out_word <= clear ? '0 : selected;
    end
  end

endmodule

`timescale 1ns/1ps

// LANE COUNT AND DESIGNS
`ifndef SVR_LANES
`define SVR_LANES 6
`endif
`ifndef SVR_TOP
`define SVR_TOP santolina_svr
`endif
`ifndef SVR_NETLIST
`define SVR_NETLIST santolina_svr_netlist
`endif

module scan_shift_tb;

  localparam int LANES = `SVR_LANES;
  localparam int LATENCY = 292 + (36 + LANES - 1) / LANES;
  localparam int FRAME = 256;
  localparam real SHIFT_HALF = 5.0;              // 100 MHz shift clock
  localparam real CORE_HALF = 0.34483;
  localparam int TRAFFIC_CYCLES = 1200;

  // PINS

  logic                clk = 1'b0;
  logic                reg_clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                reg_rst_n = 1'b0;
  logic                stk_valid = 1'b0;
  logic                stk_sof = 1'b0;
  logic [28*LANES-1:0] stk_data = '0;
  logic                reg_req = 1'b0;
  logic                reg_we = 1'b0;
  logic [7:0]          reg_addr = '0;
  logic [31:0]         reg_wdata = '0;
  logic                scan_en = 1'b1;
  logic [15:0]         scan_in = '0;

  logic                fec_valid;
  logic                fec_sof;
  logic [16*LANES-1:0] fec_soft;
  logic [2*LANES-1:0]  fec_bits;
  logic                reg_ack;
  logic                reg_err;
  logic [31:0]         reg_rdata;
  logic [15:0]         scan_out;

  logic                rtl_fec_valid;
  logic                rtl_fec_sof;
  logic [16*LANES-1:0] rtl_fec_soft;
  logic [2*LANES-1:0]  rtl_fec_bits;
  logic                rtl_reg_ack;
  logic                rtl_reg_err;
  logic [31:0]         rtl_reg_rdata;
  logic [15:0]         rtl_scan_out;

  // DESIGNS

  `SVR_NETLIST dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .stk_valid (stk_valid),
    .stk_sof   (stk_sof),
    .stk_data  (stk_data),
    .fec_valid (fec_valid),
    .fec_sof   (fec_sof),
    .fec_soft  (fec_soft),
    .fec_bits  (fec_bits),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_err   (reg_err),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // The RTL runs beside the netlist from the reset on and gives every output cycle by cycle.
  `SVR_TOP reference (
    .clk       (clk),
    .rst_n     (rst_n),
    .stk_valid (stk_valid),
    .stk_sof   (stk_sof),
    .stk_data  (stk_data),
    .fec_valid (rtl_fec_valid),
    .fec_sof   (rtl_fec_sof),
    .fec_soft  (rtl_fec_soft),
    .fec_bits  (rtl_fec_bits),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (rtl_reg_ack),
    .reg_err   (rtl_reg_err),
    .reg_rdata (rtl_reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (rtl_scan_out)
  );

  // CHAINS
  // CHAINS, LENGTH, INVERSIONS and chain_state, the QN of every flop by its position in the chain.
  `include "scan_chains.svh"

  int errors = 0;
  int revision = 0;                        // REVISION of ID, 1 from release 1.3

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic bit pattern_bit(int chain, int index);
    logic [31:0] value;
    value = 32'(chain * 7919 + index + 1) * 32'h9e37_79b9;
    value = value ^ (value >> 15);
    value = value * 32'h85eb_ca6b;
    value = value ^ (value >> 13);
    return value[11];
  endfunction

  // Zeros, ones and a pattern, each one chain length long, then zeros to flush the pattern out.
  function automatic bit stream_bit(int chain, int step);
    if (step < 0)
      return 1'b0;
    case (step / LENGTH[chain])
      0: return 1'b0;
      1: return 1'b1;
      2: return pattern_bit(chain, step - 2 * LENGTH[chain]);
      default: return 1'b0;
    endcase
  endfunction

  // SHIFT

  int scan_out_errors [CHAINS];
  int position_errors [CHAINS];

  task automatic shift_chains();
    int steps;
    bit expected;
    int age;

    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_out_errors[chain] = 0;
      position_errors[chain] = 0;
    end
    steps = 4 * MAX_LENGTH + 1;
    for (int step = 0; step < steps; step++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream_bit(chain, step);
      #(SHIFT_HALF);

      // Before shift edge number step, flop p holds the bit that entered step - 1 - p edges ago,
      // inverted once by every flop up to and including p.
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step >= LENGTH[chain]) begin
          expected = stream_bit(chain, step - LENGTH[chain]) ^ INVERSIONS[chain][0];
          if (scan_out[chain] !== expected) begin
            scan_out_errors[chain]++;
            errors++;
            if (scan_out_errors[chain] <= 3)
              $display("ERROR %0.3f ns: scan_out[%0d] is %b at shift %0d, expected %b", $realtime, chain,
                       scan_out[chain], step, expected);
          end
        end
        for (int position = 0; position < LENGTH[chain]; position++) begin
          age = step - 1 - position;
          if (age < 0)
            break;
          expected = stream_bit(chain, age) ^ !position[0];
          if (chain_state[chain][position] !== expected) begin
            position_errors[chain]++;
            errors++;
            if (position_errors[chain] <= 3)
              $display("ERROR %0.3f ns: chain %0d position %0d holds %b at shift %0d, expected %b", $realtime, chain,
                       position, chain_state[chain][position], step, expected);
          end
        end
      end

      clk = 1'b1;
      reg_clk = 1'b1;
      #(SHIFT_HALF);
      clk = 1'b0;
      reg_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      if (scan_out_errors[chain] + position_errors[chain] > 0)
        $display("NOTE chain %0d (%0d flops): %0d scan_out errors, %0d position errors", chain, LENGTH[chain],
                 scan_out_errors[chain], position_errors[chain]);
    $display("NOTE %0d shifts through %0d chains of up to %0d flops", steps, CHAINS, MAX_LENGTH);
  endtask

  // FUNCTION

  bit     running = 1'b0;
  longint edge_count = 0;
  int     since_reset = 0;
  longint first_input = -1;
  longint first_output = -1;
  int     mismatches = 0;
  int     valid_run = 0;

  initial begin
    wait (running);
    forever #(CORE_HALF) clk = !clk;
  end

  // The odd offset lets the register clock edges drift across the core clock.
  initial begin
    wait (running);
    #3.217;
    forever #5.0 reg_clk = !reg_clk;
  end

  // Traffic with a gap every few hundred cycles and a pilot every FRAME valid cycles.
  always @(posedge clk) begin
    logic [28*LANES-1:0] words;
    bit valid;

    if (running) begin
      edge_count = edge_count + 1;
      since_reset = rst_n ? since_reset + 1 : 0;
      valid = since_reset > 8 && (edge_count % 300) >= 12;
      for (int k = 0; k < LANES; k++)
        words[28*k +: 28] = 28'($urandom);
      stk_valid <= valid;
      stk_sof <= valid && valid_run % FRAME == 0;
      stk_data <= valid ? words : '0;
      if (valid) begin
        if (first_input < 0)
          first_input = edge_count + 1;
        valid_run++;
      end
    end
  end

  always @(negedge clk) begin
    if (running && rst_n) begin
      if (fec_valid === 1'b1 && first_output < 0)
        first_output = edge_count;
      if ({fec_valid, fec_sof, fec_soft, fec_bits} !== {rtl_fec_valid, rtl_fec_sof, rtl_fec_soft, rtl_fec_bits}) begin
        mismatches++;
        if (mismatches <= 5)
          fail($sformatf("cycle %0d: fec_valid %b fec_sof %b fec_bits %h, RTL %b %b %h", edge_count, fec_valid,
                         fec_sof, fec_bits, rtl_fec_valid, rtl_fec_sof, rtl_fec_bits));
      end
    end
  end

  always @(negedge reg_clk) begin
    if (running && reg_rst_n && {reg_ack, reg_err, reg_rdata} !== {rtl_reg_ack, rtl_reg_err, rtl_reg_rdata}) begin
      mismatches++;
      if (mismatches <= 5)
        fail($sformatf("register port: ack %b err %b rdata %h, RTL %b %b %h", reg_ack, reg_err, reg_rdata,
                       rtl_reg_ack, rtl_reg_err, rtl_reg_rdata));
    end
  end

  task automatic access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] answer,
                        output bit refused);
    int waited;

    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 40);
    if (reg_ack !== 1'b1)
      fail($sformatf("no acknowledge for address %h", address));
    answer = reg_rdata;
    refused = reg_err;
    reg_req = 1'b0;
  endtask

  task automatic check_read(logic [7:0] address, logic [31:0] expected);
    logic [31:0] answer;
    bit refused;

    access(1'b0, address, '0, answer, refused);
    if (refused || answer !== expected)
      fail($sformatf("read of %h gave %h (err %b), expected %h", address, answer, refused, expected));
  endtask

  task automatic run_function();
    logic [31:0] answer;
    bit refused;

    scan_en = 1'b0;
    scan_in = '0;
    running = 1'b1;
    repeat (4)
      @(posedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (2)
      @(posedge clk);
    rst_n = 1'b1;

    void'($value$plusargs("revision=%d", revision));
    check_read(8'h00, {16'h5356, 8'(revision), 8'(LANES)});
    access(1'b1, 8'h02, 32'h0000_2418, answer, refused);
    check_read(8'h02, 32'h0000_2418);
    for (int tries = 0; tries < 40; tries++) begin
      access(1'b0, 8'h03, '0, answer, refused);
      if (answer[0] && !answer[1])
        break;
    end
    if (!answer[0] || answer[1])
      fail($sformatf("PORT_STATUS %h, the core never became ready", answer));
    check_read(8'h11, 32'h0);
    access(1'b0, 8'h10, '0, answer, refused);

    while (edge_count < TRAFFIC_CYCLES || first_input < 0 || edge_count < first_input + LATENCY + 300)
      @(posedge clk);
    if (first_output < 0)
      fail("fec_valid never rose");
    else if (first_output - first_input != LATENCY)
      fail($sformatf("latency %0d cycles, expected %0d", first_output - first_input, LATENCY));
    $display("NOTE latency %0d cycles, %0d output cycles compared with the RTL", first_output - first_input,
             edge_count - first_output);
  endtask

  // MAIN

  initial begin
    shift_chains();
    run_function();
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL %0d errors", errors);
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "watchdog: scan shift not finished after 200 us");
  end

endmodule

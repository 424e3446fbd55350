`timescale 1ns/1ps

// LANE COUNT AND TOP
`ifndef SVR_LANES
`define SVR_LANES 6
`endif
`ifndef SVR_TOP
`define SVR_TOP santolina_svr
`endif

module four_state_tb;

  localparam int LANES = `SVR_LANES;
  localparam int FRAME = 256;
  localparam int CHECK_CYCLES = 900;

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

  logic                fec_valid;
  logic                fec_sof;
  logic [16*LANES-1:0] fec_soft;
  logic [2*LANES-1:0]  fec_bits;
  logic                reg_ack;
  logic                reg_err;
  logic [31:0]         reg_rdata;
  logic [15:0]         scan_out;

  `SVR_TOP dut (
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
    .scan_en   (1'b0),
    .scan_in   (16'h0000),
    .scan_out  (scan_out)
  );

  // CLOCKS

  initial
    forever #0.34483 clk = !clk;

  initial begin
    #3.217;
    forever #5.0 reg_clk = !reg_clk;
  end

  // TRAFFIC

  bit     checking = 1'b0;
  longint edge_count = 0;
  int     valid_run = 0;

  always @(posedge clk) begin
    logic [28*LANES-1:0] words;
    bit valid;

    edge_count = edge_count + 1;
    valid = checking && (edge_count % 200) >= 8;
    for (int k = 0; k < LANES; k++)
      words[28*k +: 28] = 28'($urandom);
    stk_valid <= valid;
    stk_sof <= valid && valid_run % FRAME == 0;
    stk_data <= words;
    if (valid)
      valid_run++;
  end

  // CHECKS

  int checked = 0;
  int errors = 0;
  int filled_at = -1;
  int scan_unknown_until = 0;

  // The chains end on data flops without reset, so scan_out is judged once the data path has filled.
  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if (filled_at < 0 && fec_valid === 1'b1)
        filled_at = checked;
      if (filled_at < 0 && $isunknown(scan_out))
        scan_unknown_until = checked;
      if (filled_at >= 0)
        foreach (scan_out[i])
          if ($isunknown(scan_out[i]))
            report($sformatf("scan_out[%0d]", i), scan_out[i]);
      if ($isunknown(fec_valid))
        report("fec_valid", fec_valid);
      if ($isunknown(fec_sof))
        report("fec_sof", fec_sof);
      if ($isunknown(reg_ack))
        report("reg_ack", reg_ack);
      if ($isunknown(reg_err))
        report("reg_err", reg_err);
    end
  end

  function automatic void report(string name, logic value);
    errors++;
    if (errors <= 10)
      $display("ERROR %0.3f ns, cycle %0d after reset: %s is %b", $realtime, checked, name, value);
  endfunction

  task automatic access(bit write, logic [7:0] address, logic [31:0] data);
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
    end while (reg_ack !== 1'b1 && waited < 20);
    reg_req = 1'b0;
  endtask

  // MAIN

  initial begin
    #41.3 reg_rst_n = 1'b1;
    #4.71 rst_n = 1'b1;

    // Both internal resets have been released three clocks after their pins.
    repeat (3)
      @(posedge reg_clk);
    @(negedge clk);
    checking = 1'b1;

    access(1'b0, 8'h00, '0);
    access(1'b1, 8'h02, 32'h0000_2418);
    access(1'b0, 8'h03, '0);
    access(1'b0, 8'h10, '0);
    access(1'b1, 8'h40, 32'h1);
    wait (checked >= CHECK_CYCLES);

    if (filled_at < 0 || filled_at > CHECK_CYCLES - 300) begin
      errors++;
      $display("ERROR fec_valid rose at cycle %0d, too late for scan_out to be checked", filled_at);
    end
    $display("NOTE %0d cycles checked, %0d unknown control outputs", checked, errors);
    $display("NOTE first fec_valid at cycle %0d, scan_out unknown until cycle %0d", filled_at, scan_unknown_until);
    if (errors == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL");
      $fatal(1, "unknown control outputs after reset");
    end
    $finish;
  end

  initial begin
    #20000;
    $fatal(1, "watchdog: four-state run not finished after 20 us");
  end

endmodule

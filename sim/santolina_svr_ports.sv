// Port timing around the routed netlist, for timed gate-level runs of the testbench.

`ifndef CORE_INPUT_NS
`define CORE_INPUT_NS 0.0
`endif
`ifndef REGISTER_INPUT_NS
`define REGISTER_INPUT_NS 0.0
`endif
`ifndef CLOCK_START_NS
`define CLOCK_START_NS 0.0
`endif
`ifndef CORE_CLOCK_DELAY_NS
`define CORE_CLOCK_DELAY_NS 0.0
`endif

module santolina_svr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stk_valid,
  input  logic         stk_sof,
  input  logic [167:0] stk_data,
  output logic         fec_valid,
  output logic         fec_sof,
  output logic [95:0]  fec_soft,
  output logic [11:0]  fec_bits,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic         reg_err,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // INPUTS AT THE MEAN CLOCK ARRIVAL
  // The testbench drives on the clock port's edge, and the SDC budgets inputs from the mean clock
  // arrival at the registers, so the routed block gets its inputs that much later. The bench changes
  // them once a clock cycle at most, longer than the delay, so these delays drop no edge. Resets and
  // scan inputs are asynchronous or constant and pass as they are.
  wire         stk_valid_late;
  wire         stk_sof_late;
  wire [167:0] stk_data_late;
  wire         reg_req_late;
  wire         reg_we_late;
  wire [7:0]   reg_addr_late;
  wire [31:0]  reg_wdata_late;

  assign #(`CORE_INPUT_NS) stk_valid_late = stk_valid;
  assign #(`CORE_INPUT_NS) stk_sof_late = stk_sof;
  assign #(`CORE_INPUT_NS) stk_data_late = stk_data;
  assign #(`REGISTER_INPUT_NS) reg_req_late = reg_req;
  assign #(`REGISTER_INPUT_NS) reg_we_late = reg_we;
  assign #(`REGISTER_INPUT_NS) reg_addr_late = reg_addr;
  assign #(`REGISTER_INPUT_NS) reg_wdata_late = reg_wdata;

  // OUTPUTS AT THE REQUIRED TIME
  // The bench samples the outputs on the falling edge of clk, half a period after the edge, while
  // the SDC lets them settle until the output budget's required time, later in the cycle. The block
  // therefore runs on clk delayed by CORE_CLOCK_DELAY_NS, 1.5 periods less that required time, and
  // each of its edges stands for the bench's next edge, so that the bench samples at the required
  // time and the latency in cycles stays as it is. The delay is longer than a clock pulse, so it is
  // a transport delay.
  logic clk_late = 1'b0;

  always @(clk) begin
    clk_late <= #(`CORE_CLOCK_DELAY_NS) clk;
  end

  // CLOCK START
  // With cell delays every net is unknown from time 0 until its driver's delay has passed, and a
  // register without reset that takes an unknown value keeps it until data reaches it. Both clocks
  // are held low until the first falling edge of clk after CLOCK_START_NS, so that fewer do.
  logic clocks_on = 1'b0;
  wire  clk_started = clk_late & clocks_on;
  wire  reg_clk_started = reg_clk & clocks_on;

  initial begin
    if (`CLOCK_START_NS > 0.0) begin
      #(`CLOCK_START_NS);
      @(negedge clk_late);
    end
    clocks_on = 1'b1;
  end

  // ROUTED NETLIST
  santolina_svr_routed u_routed (
    .clk       (clk_started),
    .rst_n     (rst_n),
    .stk_valid (stk_valid_late),
    .stk_sof   (stk_sof_late),
    .stk_data  (stk_data_late),
    .fec_valid (fec_valid),
    .fec_sof   (fec_sof),
    .fec_soft  (fec_soft),
    .fec_bits  (fec_bits),
    .reg_clk   (reg_clk_started),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req_late),
    .reg_we    (reg_we_late),
    .reg_addr  (reg_addr_late),
    .reg_wdata (reg_wdata_late),
    .reg_ack   (reg_ack),
    .reg_err   (reg_err),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule

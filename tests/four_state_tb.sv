// Four-state run of a netlist from power-up: every control output known once reset has acted
module four_state_tb;
  timeunit 1ps;
  timeprecision 1ps;

  // Half periods in ps
  localparam int CORE_HALF = 470;
  localparam int LANE_HALF = 640;
  localparam int HCLK_HALF = 1250;

  // Reset minimums of the interface
  localparam int ASYNC_RESET_PS = 20000;
  localparam int HRESET_CYCLES = 4;

  // Inputs change this long after the edge that launches them
  localparam int LAUNCH_PS = 100;

  localparam int RUN_CORE_CYCLES = 2000;
  localparam int MAX_REPORTS = 10;

  // Clocks and resets start known, every other input starts at X
  logic [3:0]   rx_clk = '0;
  logic [3:0]   rx_rst_n = '1;
  logic [131:0] rx_data [4];
  logic [3:0]   rx_status [4];
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b1;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;

  wire  [131:0] dmx0_data;
  wire          dmx0_valid;
  wire  [1:0]   dmx0_frame;
  wire  [131:0] dmx1_data;
  wire          dmx1_valid;
  wire  [1:0]   dmx1_frame;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;
  wire          irq;
  wire  [15:0]  scan_out;

  tuff_fps dut (
    .rx_clk0    (rx_clk[0]),
    .rx0_rst_n  (rx_rst_n[0]),
    .rx0_data   (rx_data[0]),
    .rx0_status (rx_status[0]),
    .rx_clk1    (rx_clk[1]),
    .rx1_rst_n  (rx_rst_n[1]),
    .rx1_data   (rx_data[1]),
    .rx1_status (rx_status[1]),
    .rx_clk2    (rx_clk[2]),
    .rx2_rst_n  (rx_rst_n[2]),
    .rx2_data   (rx_data[2]),
    .rx2_status (rx_status[2]),
    .rx_clk3    (rx_clk[3]),
    .rx3_rst_n  (rx_rst_n[3]),
    .rx3_data   (rx_data[3]),
    .rx3_status (rx_status[3]),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .dmx0_data  (dmx0_data),
    .dmx0_valid (dmx0_valid),
    .dmx0_frame (dmx0_frame),
    .dmx1_data  (dmx1_data),
    .dmx1_valid (dmx1_valid),
    .dmx1_frame (dmx1_frame),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .irq        (irq),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks
  always #CORE_HALF core_clk = ~core_clk;
  always #HCLK_HALF hclk = ~hclk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(97 * lane);
      forever #LANE_HALF rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // Lane inputs once known: block lock and random blocks
  bit inputs_known;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_input
    always @(posedge rx_clk[lane]) begin
      if (inputs_known) begin
        #LAUNCH_PS;
        rx_status[lane] <= 4'b0001;
        rx_data[lane] <= {$urandom, $urandom, $urandom, $urandom, 4'($urandom)};
      end
    end
  end

  // A single slave, so the bus's hready is the slave's own
  assign hready = inputs_known ? hreadyout : 1'bx;

  // Checks
  bit core_check;
  bit ahb_check;
  int core_cycles;
  int hclk_cycles;
  int core_unknown;
  int hclk_unknown;

  function automatic void unknown(string outputs, logic [7:0] value);
    if (core_unknown + hclk_unknown <= MAX_REPORTS)
      $error("%s unknown at %0t ps: %b", outputs, $time, value);
  endfunction

  always @(negedge core_clk) begin
    if (core_check) begin
      core_cycles++;
      if ($isunknown({dmx0_valid, dmx1_valid, dmx0_frame, dmx1_frame})) begin
        core_unknown++;
        unknown("dmx0_valid, dmx1_valid, dmx0_frame, dmx1_frame",
                {2'b00, dmx0_valid, dmx1_valid, dmx0_frame, dmx1_frame});
      end
    end
  end

  always @(negedge hclk) begin
    if (ahb_check) begin
      hclk_cycles++;
      if ($isunknown({hreadyout, hresp, irq})) begin
        hclk_unknown++;
        unknown("hreadyout, hresp, irq", {5'b00000, hreadyout, hresp, irq});
      end
    end
  end

  // AHB-Lite transfers, driven after the rising edge and decided at the falling one
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    @(posedge hclk);
    #LAUNCH_PS;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;
    do @(negedge hclk); while (hready !== 1'b1);
    @(posedge hclk);
    #LAUNCH_PS;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'h0;
    do @(negedge hclk); while (hreadyout !== 1'b1);
    read_data = hrdata;
    error = hresp;
  endtask

  bit ahb_done;

  task automatic ahb_sequence();
    logic [31:0] value;
    logic error;

    ahb_transfer(1'b0, 12'h000, 32'h0, value, error);
    if (error !== 1'b0 || value !== 32'h4650_5301)
      $error("ID read gave %h, error %b", value, error);
    ahb_transfer(1'b1, 12'h028, 32'h0000_001F, value, error);
    ahb_transfer(1'b0, 12'h040, 32'h0, value, error);
    ahb_transfer(1'b0, 12'h3FC, 32'h0, value, error);
    if (error !== 1'b1)
      $error("read of an unused address gave no ERROR");
    ahb_transfer(1'b0, 12'h02C, 32'h0, value, error);
    ahb_done = 1'b1;
  endtask

  // Sequence
  initial begin
    bit skip_core_reset;

    skip_core_reset = $test$plusargs("skip_core_reset");
    if (skip_core_reset)
      $display("core_rst_n is never asserted");

    // With scan flops in the netlist an unknown scan_en spoils every
    // register, which no reset can then clear. The option holds both test
    // pins at their functional value from power-up instead.
    if ($test$plusargs("test_pins_low")) begin
      scan_en = 1'b0;
      test_mode = 1'b0;
      $display("scan_en and test_mode are 0 from power-up");
    end

    // Power-up with unknown inputs, then every reset at its minimum length.
    // hresetn starts later so that all resets end together, on an hclk edge.
    repeat (2) @(posedge hclk);
    #LAUNCH_PS;
    rx_rst_n = '0;
    if (!skip_core_reset)
      core_rst_n = 1'b0;
    fork
      begin
        repeat (3) @(posedge core_clk);
        core_check = 1'b1;
      end
    join_none

    #(ASYNC_RESET_PS - HRESET_CYCLES * 2 * HCLK_HALF);
    hresetn = 1'b0;
    fork
      begin
        repeat (2) @(posedge hclk);
        ahb_check = 1'b1;
      end
    join_none
    repeat (HRESET_CYCLES) @(posedge hclk);
    #LAUNCH_PS;

    // Release and known inputs
    rx_rst_n = '1;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    for (int lane = 0; lane < 4; lane++) begin
      rx_status[lane] = 4'b0001;
      rx_data[lane] = '0;
    end
    inputs_known = 1'b1;

    repeat (100) @(posedge hclk);
    fork
      ahb_sequence();
    join_none

    repeat (RUN_CORE_CYCLES) @(posedge core_clk);
    if (!ahb_done)
      $error("the AHB transfers did not finish");
    $display("four-state: %0d core_clk cycles checked, %0d with an unknown output; %0d hclk cycles checked, %0d with an unknown output",
             core_cycles, core_unknown, hclk_cycles, hclk_unknown);
    if (core_unknown + hclk_unknown > 0 || !ahb_done || core_cycles == 0 || hclk_cycles == 0) begin
      $display("FOUR STATE FAIL");
      $fatal(1, "four-state check failed");
    end
    $display("FOUR STATE PASS");
    $finish;
  end

endmodule

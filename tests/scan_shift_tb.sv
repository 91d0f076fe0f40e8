// Scan shift through every chain of a netlist, against the lengths of the chain report
module scan_shift_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int SCAN_HALF = 5000;
  localparam int ALTERNATING_BITS = 16;
  localparam int MAX_REPORTS = 10;

  // One scan clock drives all six clock ports
  logic         scan_clk = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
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

  tuff_fps dut (
    .rx_clk0    (scan_clk),
    .rx0_rst_n  (1'b1),
    .rx0_data   (132'h0),
    .rx0_status (4'h0),
    .rx_clk1    (scan_clk),
    .rx1_rst_n  (1'b1),
    .rx1_data   (132'h0),
    .rx1_status (4'h0),
    .rx_clk2    (scan_clk),
    .rx2_rst_n  (1'b1),
    .rx2_data   (132'h0),
    .rx2_status (4'h0),
    .rx_clk3    (scan_clk),
    .rx3_rst_n  (1'b1),
    .rx3_data   (132'h0),
    .rx3_status (4'h0),
    .core_clk   (scan_clk),
    .core_rst_n (1'b1),
    .dmx0_data  (dmx0_data),
    .dmx0_valid (dmx0_valid),
    .dmx0_frame (dmx0_frame),
    .dmx1_data  (dmx1_data),
    .dmx1_valid (dmx1_valid),
    .dmx1_frame (dmx1_frame),
    .hclk       (scan_clk),
    .hresetn    (1'b1),
    .hsel       (1'b0),
    .haddr      (12'h0),
    .htrans     (2'b00),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hwdata     (32'h0),
    .hready     (1'b1),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .irq        (irq),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #SCAN_HALF scan_clk = ~scan_clk;

  // Chain lengths from the table of the chain report, checked against the
  // registers that the report lists under each chain
  int length [CHAINS];

  function automatic void read_report(string path);
    int file;
    string line;
    string domain;
    int rows;
    int chain;
    int count;
    int listed [CHAINS];
    int section;
    bit in_table;

    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open the chain report %s", path);
    rows = 0;
    section = -1;
    in_table = 1'b0;
    for (int k = 0; k < CHAINS; k++)
      listed[k] = 0;

    while ($fgets(line, file)) begin
      if (line.len() > 0 && line[line.len() - 1] == "\n")
        line = line.substr(0, line.len() - 2);
      if (line.len() >= 6 && line.substr(0, 5) == "chain ") begin
        in_table = 1'b1;
      end else if (in_table) begin
        if (line.len() == 0) begin
          in_table = 1'b0;
        end else begin
          if ($sscanf(line, "%d %s %d", chain, domain, count) != 3 || chain != rows || rows >= CHAINS)
            $fatal(1, "unexpected row in the chain table: %s", line);
          length[rows] = count;
          rows++;
        end
      end else if ($sscanf(line, "Chain %d", chain) == 1 && line.substr(0, 5) == "Chain ") begin
        if (chain < 0 || chain >= CHAINS)
          $fatal(1, "unexpected chain section: %s", line);
        section = chain;
      end else if (section >= 0 && line.len() > 2 && line.substr(0, 1) == "  ") begin
        listed[section]++;
      end else if (line.len() > 0) begin
        section = -1;
      end
    end
    $fclose(file);

    if (rows != CHAINS)
      $fatal(1, "the chain table has %0d rows, not %0d", rows, CHAINS);
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] < 1 || listed[k] != length[k])
        $fatal(1, "chain %0d: the table gives %0d registers and the list %0d", k, length[k], listed[k]);
    end
  endfunction

  // Shift and compare
  initial begin
    string report;
    string change;
    int changed_chain;
    int delta;
    int margin;
    int longest;
    int cycles;
    bit pattern [CHAINS][$];
    logic expected;
    int compared [CHAINS];
    int wrong [CHAINS];
    int reports;
    int failed_chains;

    if (!$value$plusargs("chain_report=%s", report))
      $fatal(1, "no +chain_report given");
    if (!$value$plusargs("margin=%d", margin))
      margin = 256;
    read_report(report);

    // A deliberate error in the expected length, to see the check fail
    if ($value$plusargs("length_change=%s", change)) begin
      if ($sscanf(change, "%d:%d", changed_chain, delta) != 2 || changed_chain < 0 || changed_chain >= CHAINS)
        $fatal(1, "+length_change takes CHAIN:DELTA, not %s", change);
      length[changed_chain] += delta;
      $display("chain %0d is expected %0d registers longer than the report says", changed_chain, delta);
    end

    longest = 0;
    for (int k = 0; k < CHAINS; k++)
      longest = (length[k] > longest) ? length[k] : longest;
    cycles = longest + margin;

    // Alternating bits first, then random ones, a pattern of its own for each chain
    for (int k = 0; k < CHAINS; k++) begin
      for (int t = 0; t < cycles; t++)
        pattern[k].push_back((t < ALTERNATING_BITS) ? bit'(t % 2) : bit'($urandom % 2));
      compared[k] = 0;
      wrong[k] = 0;
    end
    reports = 0;

    // Bit t goes in before rising edge t. Every link inverts, so after edge
    // t scan_out[k] holds bit t - length + 1, inverted where the length is
    // odd, and is unknown while the chain still holds power-up values.
    for (int t = 0; t < cycles; t++) begin
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = pattern[k][t];
      @(posedge scan_clk);
      @(negedge scan_clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (t < length[k] - 1) begin
          expected = 1'bx;
        end else begin
          expected = pattern[k][t - length[k] + 1] ^ length[k][0];
          compared[k]++;
        end
        if (scan_out[k] !== expected) begin
          wrong[k]++;
          reports++;
          if (reports <= MAX_REPORTS)
            $error("chain %0d after edge %0d: scan_out %b, expected %b", k, t, scan_out[k], expected);
        end
      end
    end

    failed_chains = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %2d: %5d registers, %s, %4d bits compared, %4d edges wrong", k, length[k],
               length[k][0] ? "inverted" : "true    ", compared[k], wrong[k]);
      if (wrong[k] > 0 || compared[k] == 0)
        failed_chains++;
    end
    $display("scan shift: %0d edges, %0d of %0d chains wrong", cycles, failed_chains, CHAINS);
    if (failed_chains > 0) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "scan shift check failed");
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule

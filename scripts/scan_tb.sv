`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLE_LIMIT = 20000;
  localparam int CHECKED_BITS = 512;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;

  // shift at 250 MHz
  always #2.0 clk = ~clk;

  // functional inputs are left open, since shift never reads them
  `SCAN_TOP dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  bit pattern [CHAINS][CYCLE_LIMIT];
  int length [CHAINS];
  int checked [CHAINS];
  int errors = 0;
  int flops = 0;
  int seed = 1;

  // Every flop starts unknown, so a chain's output stays unknown until its last flop holds a
  // shifted bit, which takes exactly as many cycles as the chain has flops. Each SDFH flop
  // passes its bit on inverted from QN, so the bit leaves inverted after a chain of odd length.
  initial begin
    int cycle;
    bit done;
    void'($value$plusargs("flops=%d", flops));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      checked[chain] = 0;
      for (int index = 0; index < CYCLE_LIMIT; index++) begin
        pattern[chain][index] = 1'($urandom);
      end
    end

    // shift
    cycle = 0;
    done = 1'b0;
    @(negedge clk);
    while (!done && cycle < CYCLE_LIMIT) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0 && !$isunknown(scan_out[chain])) begin
          length[chain] = cycle;
        end
        if (length[chain] >= 0) begin
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ length[chain][0])) begin
            if (errors < 20) begin
              $display("SCAN FAIL chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], pattern[chain][cycle - length[chain]] ^ length[chain][0]);
            end
            errors++;
          end
          checked[chain]++;
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      done = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (checked[chain] < CHECKED_BITS) done = 1'b0;
      end
      @(negedge clk);
      cycle++;
    end

    // chains against the scan flops of the netlist
    begin
      int total;
      total = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] <= 0) begin
          $display("SCAN FAIL chain %0d: scan_out %s after %0d cycles", chain,
                   length[chain] == 0 ? "known before any shift" : "still unknown", cycle);
          errors++;
        end else if (checked[chain] < CHECKED_BITS) begin
          $display("SCAN FAIL chain %0d: %0d flops, only %0d bits compared", chain, length[chain],
                   checked[chain]);
          errors++;
        end else begin
          $display("SCAN chain %0d: %0d flops, %0d bits compared", chain, length[chain], checked[chain]);
          total += length[chain];
        end
      end
      if (total != flops) begin
        $display("SCAN FAIL chains hold %0d flops, the netlist has %0d scan flops", total, flops);
        errors++;
      end
      if (errors == 0) begin
        $display("SCAN PASS %0d chains, %0d flops", CHAINS, total);
      end else begin
        $error("SCAN FAIL %0d errors", errors);
      end
    end
    $finish;
  end

endmodule

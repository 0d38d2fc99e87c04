`timescale 1ns/1ps
// Shift test of a set of scan chains, shared by the chain testbenches of both levels
module scan_flush #(
  parameter int  CHAINS    = 4,
  parameter real PERIOD_NS = 50.0
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int REPORT_LIMIT = 5;

  int          lengths [CHAINS];
  int          longest;
  int          shortest;
  int          failures;
  int          reported [CHAINS];
  int          arrival [CHAINS];
  logic [15:0] drive_lfsr [CHAINS];
  logic [15:0] expect_lfsr [CHAINS];

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = !clk;
  end

  // Galois LFSR, x^16 + x^14 + x^13 + x^11 + 1
  function automatic logic [15:0] advance(input logic [15:0] state);
    return state[0] ? (state >> 1) ^ 16'hB400 : state >> 1;
  endfunction

  function automatic logic [15:0] seed(input int chain);
    return 16'hACE1 ^ 16'(chain * 16'h1F35 + 1);
  endfunction

  // Chain list, one flop a line as "chain position name" in shift order, with # comments
  task automatic read_chain_list();
    string path;
    string line;
    int    file;
    int    chain;
    int    position;
    if (!$value$plusargs("chain_list=%s", path)) begin
      $fatal(1, "SCAN FAIL: no +chain_list given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL: cannot read the chain list %s", path);
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %d", chain, position) != 2 || chain < 0 || chain >= CHAINS
          || position != lengths[chain]) begin
        $fatal(1, "SCAN FAIL: chain list %s is out of order at: %s", path, line);
      end
      lengths[chain]++;
    end
    $fclose(file);
  endtask

  task automatic mismatch(input string phase, input int chain, input int edges, input logic seen, input logic wanted);
    failures++;
    if (reported[chain] < REPORT_LIMIT) begin
      $display("%s: scan_out[%0d] is %b after %0d shifts, expected %b", phase, chain, seen, edges, wanted);
    end
    reported[chain]++;
  endtask

  initial begin
    scan_in = '0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = 0;
      reported[chain] = 0;
      arrival[chain] = -1;
    end

    // Lengths and balance
    read_chain_list();
    longest = 0;
    shortest = 1 << 30;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] == 0) begin
        $fatal(1, "SCAN FAIL: chain %0d is not in the chain list", chain);
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      shortest = lengths[chain] < shortest ? lengths[chain] : shortest;
    end
    if (10 * longest > 11 * shortest) begin
      $display("balance: longest chain %0d is more than 10%% over the shortest %0d", longest, shortest);
      failures++;
    end

    // Flush with zeros
    // Every flop starts unknown, so scan_out must read 0 from exactly the chain's length on.
    for (int edges = 0; edges <= longest + 8; edges++) begin
      if (edges > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (edges >= lengths[chain] && scan_out[chain] !== 1'b0) begin
            mismatch("flush", chain, edges, scan_out[chain], 1'b0);
          end
        end
      end
      scan_in = '0;
      @(negedge clk);
    end

    // Lone marker bit
    for (int edges = 0; edges <= longest + 8; edges++) begin
      if (edges > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (scan_out[chain] === 1'b1 && arrival[chain] < 0) begin
            arrival[chain] = edges;
          end
          if (scan_out[chain] !== (edges == lengths[chain])) begin
            mismatch("marker", chain, edges, scan_out[chain], edges == lengths[chain]);
          end
        end
      end
      scan_in = edges == 0 ? '1 : '0;
      @(negedge clk);
    end

    // A different stream on every chain
    // The expected stream starts once the first driven bit can have reached scan_out, and zeros are still
    // leaving the chain before that. A crossed chain or a stuck, inverted or dropped bit shows here.
    for (int chain = 0; chain < CHAINS; chain++) begin
      drive_lfsr[chain] = seed(chain);
      expect_lfsr[chain] = seed(chain);
    end
    for (int edges = 0; edges <= 2 * longest; edges++) begin
      if (edges > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (edges < lengths[chain]) begin
            if (scan_out[chain] !== 1'b0) begin
              mismatch("stream", chain, edges, scan_out[chain], 1'b0);
            end
          end else begin
            if (scan_out[chain] !== expect_lfsr[chain][0]) begin
              mismatch("stream", chain, edges, scan_out[chain], expect_lfsr[chain][0]);
            end
            expect_lfsr[chain] = advance(expect_lfsr[chain]);
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = drive_lfsr[chain][0];
        drive_lfsr[chain] = advance(drive_lfsr[chain]);
      end
      @(negedge clk);
    end

    // Verdict
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops listed, marker arrived after %0d shifts, %0d mismatches", chain,
               lengths[chain], arrival[chain], reported[chain]);
    end
    if (failures > 0) begin
      $fatal(1, "SCAN FAIL: %0d mismatches on %0d chains", failures, CHAINS);
    end
    $display("SCAN PASS: %0d chains of %0d to %0d flops", CHAINS, shortest, longest);
    $finish;
  end

endmodule

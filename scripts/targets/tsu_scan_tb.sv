// ============================================================================
// tsu_scan_tb.sv : scan shift through every chain of a netlist
// ============================================================================
`timescale 1ns/1ps
module tsu_scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 80;
`else
  localparam int CHAINS = 16;
`endif
  localparam real PERIOD_NS = 10.0;

  logic              clk;
  logic              rst_n;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Only the clocks, the reset and the scan ports are driven; every other
  // input floats, since shift takes no functional data.
`ifdef SCAN_TOP
  tsu_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_pclk    (clk),
    .apb_presetn (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  tsu_slice dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // ==========================================================================
  // Shift clock
  // ==========================================================================
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Patterns and capture
  // ==========================================================================
  int          max_length;
  int          cycles;
  logic [31:0] lfsr [CHAINS];
  logic        sent [CHAINS][];
  logic        seen [CHAINS][];

  function automatic logic [31:0] lfsr_next(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    if (!$value$plusargs("max_length=%d", max_length)) begin
      $display("SCAN ERROR no +max_length");
      $finish;
    end
    cycles = 2 * max_length + 256;
    for (int c = 0; c < CHAINS; c++) begin
      sent[c] = new[cycles];
      seen[c] = new[cycles];
      lfsr[c] = 32'h1 + 32'h9E37_79B9 * (c + 1);
    end

    rst_n   = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    // Sample and drive at the falling edge, away from the flops' own edge
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][t] = scan_out[c];
        lfsr[c]    = lfsr_next(lfsr[c]);
        scan_in[c] = lfsr[c][0];
        sent[c][t] = scan_in[c];
      end
    end
    judge();
    $finish;
  end

  // ==========================================================================
  // Length and polarity of each chain
  // ==========================================================================
  // The bit driven in cycle t is at scan_out in cycle t + length. Only
  // samples after max_length cycles are judged, once every flop has been
  // loaded from scan_in.
  task automatic judge();
    for (int c = 0; c < CHAINS; c++) begin
      int unknown;
      int found_length;
      int found_invert;
      unknown      = 0;
      found_length = -1;
      found_invert = 0;
      for (int t = max_length; t < cycles; t++) begin
        if ($isunknown(seen[c][t])) unknown++;
      end
      if (unknown == 0) begin
        for (int length = 0; length <= max_length && found_length < 0; length++) begin
          for (int invert = 0; invert < 2 && found_length < 0; invert++) begin
            bit match;
            match = 1'b1;
            for (int t = max_length; t < cycles && match; t++) begin
              if (seen[c][t] !== (sent[c][t - length] ^ logic'(invert))) match = 1'b0;
            end
            if (match) begin
              found_length = length;
              found_invert = invert;
            end
          end
        end
      end
      if (unknown > 0) begin
        $display("SCAN CHAIN %0d UNKNOWN %0d", c, unknown);
      end else if (found_length < 0) begin
        $display("SCAN CHAIN %0d NOMATCH", c);
      end else begin
        $display("SCAN CHAIN %0d LENGTH %0d INVERT %0d", c, found_length, found_invert);
      end
    end
    $display("SCAN DONE %0d chains, %0d cycles", CHAINS, cycles);
  endtask

endmodule

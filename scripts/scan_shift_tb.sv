// Scan shift through every chain of one level, lengths from +lengths=FILE
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int PORTS = 10;
  localparam int EXTRA = 64;

  logic clk = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;
  int length [PORTS];
  int longest = 0;
  logic [PORTS-1:0] shifted [$];
  int mismatches [PORTS];
  int first_bad [PORTS];

  scan_shift_dut dut (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #20 clk = ~clk;

  initial begin
    string file;
    for (int k = 0; k < PORTS; k++) begin
      length[k] = 0;
      mismatches[k] = 0;
      first_bad[k] = -1;
    end
    if ($value$plusargs("lengths=%s", file)) begin
      $readmemh(file, length);
    end
    for (int k = 0; k < PORTS; k++) begin
      if (length[k] > longest) begin
        longest = length[k];
      end
    end
    if (longest == 0) begin
      $display("FAIL scan_shift: no chain length given");
      $finish;
    end

    // one new bit a chain before each rising edge, compared after it
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        for (int k = 0; k < PORTS; k++) begin
          if (length[k] > 0 && cycle - length[k] >= 0 && cycle - length[k] < EXTRA) begin
            if (scan_out[k] !== shifted[cycle - length[k]][k]) begin
              mismatches[k]++;
              if (first_bad[k] < 0) begin
                first_bad[k] = cycle;
              end
            end
          end
        end
      end
      scan_in = PORTS'($urandom);
      shifted.push_back(scan_in);
    end
    @(negedge clk);

    for (int k = 0; k < PORTS; k++) begin
      if (length[k] > 0) begin
        $display("CHAIN %0d length %0d mismatches %0d first %0d", k, length[k], mismatches[k], first_bad[k]);
      end
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule

// Activity window of a power run, bound into mcdp_top. Under traffic it is
// the bench's measuring window of the load (mcdp_tb.load_window); in the idle
// run it opens a fixed time after reset, once the DRAM initialization is
// over, and lasts 3,000 cycles. +power_stop=open or +power_stop=close ends
// the run there, so that two runs give the window by difference.
`timescale 1ns/1ps

module power_window (
  input logic clk,
  input logic rst_n
);

  localparam int CYCLES = 3000;
  localparam int IDLE_START = 1500;

  string stop = "";
  string file = "";
  bit idle_run;
  int since_reset = 0;
  int opened = -1;
  int length = 0;

  initial begin
    void'($value$plusargs("power_stop=%s", stop));
    idle_run = $test$plusargs("power_idle");
    if ($value$plusargs("power_saif=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      since_reset <= 0;
    end else begin
      since_reset <= since_reset + 1;
    end

    // open
    if (opened < 0 && rst_n && (idle_run ? since_reset == IDLE_START : mcdp_tb.load_window)) begin
      opened <= 1;
      $display("POWER WINDOW OPEN %0t", $time);
      if (stop == "open") begin
        $finish;
      end
    end

    // close
    if (opened > 0) begin
      length <= length + 1;
      if (idle_run ? length + 1 == CYCLES : !mcdp_tb.load_window) begin
        opened <= 0;
        $display("POWER WINDOW CLOSE %0t after %0d cycles", $time, length + (idle_run ? 1 : 0));
        if (stop == "close") begin
          $finish;
        end
      end
    end
  end

endmodule

bind mcdp_top power_window u_power_window (.*);

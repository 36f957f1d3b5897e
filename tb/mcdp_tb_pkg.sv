// Bench state shared by the testbench modules
package mcdp_tb_pkg;

  import mcdp_ref_pkg::error_event_t;

  int failures = 0;
  longint cycle = 0;

  // events the model expects in the error log, in no particular order across channels
  error_event_t expected_events [$];

  // Reports are a class so that the bench calls one copy of them.
  class bench_report;

    // A mismatch is printed at once and counted. After a handful the run
    // stops, since later mismatches usually follow from the first.
    static function void fail(input string reason);
      failures++;
      if (failures <= 8) begin
        $display("BENCH FAIL: cycle %0d: %s", cycle, reason);
      end
      if (failures == 8) begin
        $display("BENCH FAIL: stopped after %0d mismatches", failures);
        $finish;
      end
    endfunction

    static function void note(input string text);
      $display("[%0d] %s", cycle, text);
    endfunction

  endclass

  function automatic void fail(input string reason);
    bench_report::fail(reason);
  endfunction

  function automatic void note(input string text);
    bench_report::note(text);
  endfunction

endpackage

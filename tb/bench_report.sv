// ============================================================================
// bench_report.sv : error count and messages of the testbench
// ============================================================================

package bench_report;

  timeunit 1ns;
  timeprecision 1ps;

  int error_count = 0;
  int check_count = 0;

  localparam int MESSAGE_LIMIT = 40;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MESSAGE_LIMIT)
      $display("BENCH ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void check(bit condition, string message);
    check_count++;
    if (!condition)
      fail(message);
  endfunction

endpackage

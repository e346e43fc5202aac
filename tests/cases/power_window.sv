// ============================================================================
// power_window.sv : ends the workload run at the power window
// ============================================================================

`timescale 1ns/1ps

module power_window;

  real end_ns;

  // The testbench runs on past the window, so the activity would count its
  // last ring reads unless the run stops here
  initial begin
    if (!$value$plusargs("power_to_ns=%f", end_ns)) begin
      $display("POWER-WINDOW FAIL: no +power_to_ns");
      $fatal(1);
    end
    #(end_ns);
    $display("POWER-WINDOW END %0.1f ns", $realtime);
    $finish;
  end

endmodule

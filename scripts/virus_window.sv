// Virus window trace

`timescale 1ns/1ps

module virus_window;

  string path;

  // Trace from the start of the bench's SRAM window and stop the run at its end, so that the
  // SAIF counts the window alone. The bench judges the window only after it, so this run ends
  // without BENCH PASS, and the untraced run of the same binary gives the verdict.
  initial begin
    if ($value$plusargs("virus_saif=%s", path)) begin
      wait (acl_tb_pkg::sram_window);
      $display("virus: trace from %0.3f ns", $realtime);
      $dumpfile(path);
      $dumpvars(0);
      wait (!acl_tb_pkg::sram_window);
      $display("virus: trace to %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule

bind acl_engine_tb virus_window u_virus_window ();

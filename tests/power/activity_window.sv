`timescale 1ns/1ps

// Dumps the netlist's activity between two times of a bench run and ends the
// run there. A final change of marker writes the end time into the dump, since
// the reader takes the window from the first and the last time in it.
module activity_window;

  string path;
  real start_ns;
  real end_ns;
  logic marker = 1'b0;

  initial begin
    if ($value$plusargs("activity_vcd=%s", path)) begin
      if (!$value$plusargs("activity_start_ns=%f", start_ns) || !$value$plusargs("activity_end_ns=%f", end_ns)) begin
        $display("ACTIVITY window not given");
        $error("activity window not given");
        $finish;
      end
      #(start_ns);
      $dumpfile(path);
      $dumpvars(0, tcx_tb.dut, marker);
      #(end_ns - start_ns);
      marker = 1'b1;
      #0;
      $display("ACTIVITY window %0.1f to %0.1f ns", start_ns, $realtime);
      $finish;
    end
  end

endmodule

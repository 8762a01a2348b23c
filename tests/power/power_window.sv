module power_window;

  huron_bge_tb bench ();

  // WINDOW DUMP
  // A run dumps one window only, since $dumpoff has no effect in this
  // simulator. The full-load run stops when its window closes, and the idle
  // run ends with the bench.
  initial begin
    string window;
    string file;
    real   opened;

    if (!$value$plusargs("window=%s", window) || !$value$plusargs("vcd=%s", file))
      $fatal(1, "+window= and +vcd= are required");

    case (window)
      "full": wait (bge_tb_pkg::window_open);
      "idle": wait (bge_tb_pkg::idle_window);
      default: $fatal(1, "unknown window %s", window);
    endcase
    opened = $realtime;
    $dumpfile(file);
    $dumpvars(0, bench.dut);
    $display("POWER WINDOW %s opens at %0.3f ns", window, opened);

    case (window)
      "full": wait (!bge_tb_pkg::window_open);
      "idle": wait (!bge_tb_pkg::idle_window);
    endcase
    $display("POWER WINDOW %s closes at %0.3f ns, %0.3f ns long", window, $realtime, $realtime - opened);
    if (window == "full")
      $finish;
  end

endmodule

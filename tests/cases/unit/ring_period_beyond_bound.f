// ring_clk at 12.0 ns against clk at 0.909 ns, above 11 clk periods: the ring
// sees core ready low up to two ring_clk cycles after it falls at TA - 22, that
// is up to 4 ns after TA, and starts accesses there with status OK
+clk_ns=0.909
+ring_ns=12.0

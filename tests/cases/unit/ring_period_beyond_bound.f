// ring_clk at 6.4 ns against clk at 0.909 ns, beyond the 1.1 GHz grade's
// bound: a request that the ring side abandons in a core reset of the minimum
// length is still up at the core side when core ready rises, and is taken
+clk_ns=0.909
+ring_ns=6.4

First clock tree (C1)
=====================

C1 is an exploratory tree built with the flow's stock settings on a copy of
the P3 placement, to try the project's own clock, Gray-bus, port timing,
scan and four-state checks before the clock work starts. Its parasitics are
placement estimates, so its figures show direction, not sign-off.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Check
     - Result
     - Target
   * - clk_core insertion at the port registers, ss
     - 3.45 to 3.62 ns
     - 3.0 to 3.4 ns
   * - clk_core skew over 5,075 registers
     - 0.80 ns
     - 0.6 ns
   * - lane clock insertion, skew
     - 1.40 to 2.10 ns, at most 0.10 ns
     - under 3.0 ns, 0.5 ns
   * - Gray buses, worst delay and spread
     - 1.47 ns at ss, 0.66 ns at ff; spread 0.63 ns
     - under 10 ns and 2.0 ns
   * - shift hold
     - -4.36 ns at ss, -1.64 ns at ff, 1,110 endpoints
     - 0
   * - scan shift simulation
     - 8 chains, every bit back
     - pass
   * - four-state check
     - ``scan_out[0]`` to ``[2]`` unknown after reset
     - no control output unknown

The stock tree misses the insertion window by up to 0.22 ns and the skew by
0.2 ns. In shift mode the lane registers' clock arrives about 8 ns late: the
tree builder balanced the test-mode branch of clk_core into the lane clock
muxes against the functional tree and strung 18 delay buffers on it, so
every capture input, reset and ``scan_in`` path to those registers misses
hold. Chains 0 to 2 end on registers without a reset (capture buffer words
and an SRAM read register), so their scan outputs stay unknown after reset.
Each of these is open in ``signoff/pending``, and the clock-tree work takes
them up: the tree's root delay from the measured tree, the test-mode branch
kept out of balancing, and chains that end on reset flops.

The project's own checks on C1 and their bad inputs
====================================================

The checks that ``signoff`` does not make were run on a copy of the C1 clock
tree database and its chain listing, with parasitics estimated from
placement, and then each on its deliberate bad input from ``tests/cases``
(``make check-faults``).

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Check
     - On C1
     - On its bad input
   * - scan shift simulation
     - 9 passed: 8 chains of 760 to 761 flops and 4 lockup latches, at
       least 128 bits back from each
     - ``scan_chain_skip``: chain 3 one cycle short, 60 of 128 bits wrong
   * - four-state check
     - 9 passed, 3 failed: ``scan_out[0]`` to ``[2]`` unknown after reset
     - ``xcheck_sram_on_vec_valid``: ``vec_valid`` unknown in all 406 cycles
   * - Gray-bus report
     - 16 passed: worst delay 1.47 ns at ss and 0.66 ns at ff, worst
       spread 0.63 ns
     - ``gray_bit_detour``: lane 2's write-pointer spread 7.05 ns at ss
   * - clock report
     - 13 passed, 5 failed: clk_core insertion and skew, shift hold
     - ``clock_late_capture_register``: rclk1 insertion 5.38 ns, skew
       3.98 ns
   * - port timing summary
     - 9 passed, 1 failed: ``scan_in`` to a capture Gray pointer's scan
       input, -0.51 ns at ss
     - ``port_slow_vector_bit``: vector outputs miss setup by 7.49 ns
   * - floorplan check (in CI)
     - 57 passed on the CI1 placement
     - ``floorplan_turned_macro`` fails the data-pin side of lane 1's SRAM;
       ``floorplan_scan_enable_cut`` fails the scan-enable proof

``make check-faults`` gave 5 passed, 0 failed. On the placed database
before any tree the clock report's bad input cannot show its fault, because
that check fails there as it must. The failures on C1 itself are open in
``signoff/pending``.

Clock trees, scan ends and first route (P4, C2 to C10, R1)
==========================================================

These runs take the P3 design from placement through global routing.
Detailed routing was started and stopped, so every figure here comes from
the project's own checks with parasitics estimated from placement, not from
extraction.

Scan ends (P4)
--------------

The four-state check found ``scan_out[0]`` to ``[2]`` unknown after reset,
because chains 0 and 1 ended on capture buffer words and chain 2 on an SRAM
read register, none of them with a reset. ``scan_stitch.tcl`` now starts each
chain on the core register nearest its ``scan_in`` pin and ends it on the core
register with a reset nearest its ``scan_out`` pin, borrowing one from the
nearest chain where a chain has none. The near start also removes the
functional setup miss of -0.51 ns from ``scan_in[1]`` to a capture Gray
pointer, which came from a chain start 1.5 mm from its pin. Placement was
run again from global placement (12.7 minutes). The listing keeps its format
and now holds 8 lockup latches, two more, since chains 0 and 1 return from a
lane to the core for their last register.

Lane muxes and the test-mode branch (C2 to C4)
----------------------------------------------

In C1 the tree builder followed clk_core through each lane clock mux and
balanced the lane tree as a branch of the core tree. Its latency balancer
measures each branch by the timer, and the functional SDC disables the mux
input from clk_core, so it saw no clk_core path to any lane register
(``CTS-0179 No paths found`` 1,001 times) and took their arrival as zero:

::

    delaybuf_30_clk_core ... delaybuf_37_clk_core   2.46 ... 4.10 ns
    g_lane[0].u_capture.u_clock_mux.u_cell/A1        6.35 ns (late)

A clock on the mux output (C2) stops the builder at the mux but blocks the
timer too, and the delay string stayed (lane registers at 7.6 ns in shift).
Enabling the mux input during the tree build (C3) gave the balancer real
arrivals, and shift hold then passed, but the mux hung on a leaf of the SRAM
tree, so its branch was the slowest one (4.4 ns) and every other branch was
delayed to match. The whole core tree came out at 4.1 ns late.

C4 onward, ``cts_pre.tcl`` releases the mux input from clk_core while the
trees are built, so each lane tree is built from its own ``rclkN`` pin, and
puts a ``clkbuf_16`` at the clk_core pin. ``post_cts.tcl`` then feeds the
mux inputs from that root through a branch of its own, in hops of up to
600 um, and adds delay cells at each mux as long as the lane registers stay
ahead of the mean core register.

Root and window (C5 to C10)
---------------------------

With the root buffer the port registers sat at 3.16 to 3.42 ns, so no root
delay was needed. Two attempts to take a level out of the tree were
rejected: ``-no_insertion_delay`` (C5) gave 0.4 ns less insertion but a
skew of 1.5 ns, and clusters of 50 (C6) a skew of 0.93 ns. The one port
register over the window, ``u_ingress.cpl_fail[1]`` at 3.43 ns, is moved to
the nearest leaf that drives early enough:

::

    [INFO FLW-0823] u_ingress.cpl_fail\[1\]$_DFF_PN0_ moved from 3.422 ns to the leaf
        clknet_leaf_123_clk_core_root_net_regs at 3.199 ns
    [INFO FLW-0822] Lane 0 in test mode: 3.210 to 3.250 ns through 2 hops and 1 delay cells
    [INFO FLW-0822] Lane 3 in test mode: 3.403 to 3.439 ns through 2 hops and 0 delay cells

.. list-table:: Clock report, ss, placement estimates
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - C1 (stock tree)
     - C10, after global routing
   * - clk_core at the port registers
     - 3.45 to 3.62 ns
     - 3.17 to 3.36 ns
   * - clk_core skew, 5,075 registers
     - 0.80 ns
     - 0.55 ns
   * - lane trees, insertion and skew
     - 1.40 to 2.10 ns, 0.10 ns
     - 1.40 to 1.52 ns, 0.04 ns
   * - shift hold, ss and ff
     - -4.36 and -1.64 ns, 1,110 endpoints
     - +0.138 and +0.005 ns
   * - four-state check
     - ``scan_out[0]`` to ``[2]`` unknown
     - every control output known
   * - scan shift simulation
     - pass
     - pass, 8 chains

Global routing (R1)
-------------------

``route_pre.tcl`` sets layer adjustments of 0.45, 0.35 and 0.1 on met1, met2
and met3 to met4 before global routing only, and ``route_post.tcl`` repairs
antennas once with a 30% ratio margin. Global routing needed 17 extra
iterations for a few hot spots at the mouths of the timing-set SRAM and
ended with no overflow (19.8% of the derated resources used). Antenna repair
left 2 nets for the detailed router's own repair. Setup after the repair was
+0.99 ns at ss and hold +0.05 ns at ff.

Detailed routing was started on R1 and stopped after two passes, since it
could not finish in the time left. The first pass took 17.5 minutes and left
32,606 violations, the second 15.6 minutes and 19,020, of which 12,075 are
met1 shorts, nearly as many as after the first pass (13,902):

::

    Viol/Layer        mcon   met1    via   met2   via2   met3   met4
    Metal Spacing        0   3220      0    771      0    568      4
    Short                0  12075      3   1489      0    711    108

The standard-cell density is at most 62% in any 50 um square, so the met1
shorts do not come from packing alone. Antenna repair placed 4,052 diodes,
up to 301 in one 100 um square in the band, and these are the first suspect.
The next run should stop the router after five passes to get its marker file
and read where the met1 shorts lie before any setting changes.

The picture ``global_route.png`` beside this record shows the R1 database,
drawn like the placed one (``scripts/layout_boxes.tcl`` and
``scripts/layout_picture.py``). The scheduler's cells form the dense purple
block at the centre of the band. Where the met1 shorts lie has not been
read yet.

First full pass to GDS
======================

Both levels on the RTL of commit 1b90330, taken from synthesis to GDS with the chains
stitched, and each given a full ``signoff run`` from a checkout of commit 5c1bca5 (the
same RTL, cases and configuration as the layout). Bit recovery was known to miss
``clk_bit`` by about 5 ns, so the pod repaired hold alone; the top repaired setup alone,
because its hold repair ran out of buffers (``runs/engine_clock_tree.rst``). The pass
exists to measure every check; its misses are the next work.

Pod
---

``make decode_pod-do-STEP`` from synthesis's database, at 8 threads, with
``REPAIR_SETUP=0 SKIP_INCREMENTAL_REPAIR=1`` (``runs/pod_route_first.rst`` has the first
attempts).

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - floorplan, placement
     - 15 min
     - ``scan_en`` buffered by placement
   * - clock tree, stitching, hold repair
     - 2.5 min
     - 4 chains (3246, 3247, 2426, 2427 flops), 1,708 hold buffers
   * - global route
     - 13 min
     - no overflow (Metal2 65%, Metal3 50%, Metal4 41%, Metal5 9%)
   * - detailed route, antenna repair
     - 104 min
     - 0 violations after 8 passes, 33 antenna nets repaired and routed again
   * - final report, GDS
     - 8 min
     - 0.52% drop on VDD, 0.31% on VSS in the flow's own analysis

Cells after routing, from the final report::

   Macro                                     4  729473.83
   Clock buffer                           3875  174893.64
   Timing Repair Buffer                  24097  217356.05
   Sequential cell                       11360  721405.44
   Multi-Input combinational cell        50624  470140.07

Cells and macros cover 66% of the core (1633.44 x 2184.84 um).

Pod sign-off
~~~~~~~~~~~~

``signoff run signoff/decode_pod.toml -j 8 --record``. Checks that passed but for their
pending row (nothing failed under it): antenna, equiv, placement, grid, parasitics,
corners, exceptions, sdc, constrained, macros, routing. design, bench and coverage
passed. The misses:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - size
     - 68,498 cells (51,000 at most)
     - bit recovery and the frame decoder, as planned twice too small
   * - slack
     - setup -7.05 ns func slow (3,753 endpoints), -2.26 ns typical; recovery -2.65 ns;
       hold -0.22 ns fast (71 endpoints), -0.15 ns shift
     - lane step of bit recovery (``entered_q`` to the start-time clock gate); reset
       distribution through ``buf_1`` fanout buffers that no setup repair touched;
       hold repaired at the clock tree only
   * - electrical
     - slew 3.83 ns at a clock gate's enable (2.51 allowed), 92 fF on SRAM outputs
       (64 allowed), fanout 9 on six pins
     - no repair after global routing in this pass
   * - clocks
     - clock pin slew 366 ps at typical on two pins (150 allowed)
     - two leaves of the frame decoder's tree
   * - crossings
     - 12,516 crossings not listed
     - ``clk_bit`` and ``clk_core`` were not declared related, and ``test_mode`` was
       not listed; both are in the configuration since
   * - structure
     - 16 unread inputs (``cfg_wdata[24]`` to ``cfg_wdata[28]`` and 11 more)
     - the pod's registers are narrower than the configuration bus
   * - mutants
     - 20 of 30 (the pod's own draw)
     - survivors in the lanes' carry trees, the packet writer's clear and the chunk
       builder's START test
   * - gatesim
     - every run fails from random starts at the first edge
     - the bench held ``rst_n`` low from time zero, so no asynchronous reset saw an
       edge; the bench now lowers it just after time zero
   * - power, ir
     - not measured
     - the workload failed on the final netlist: ``scan_out`` toggles in functional
       mode once the chains are stitched; the chain ends now pass an AND with
       ``scan_en``

The scan shift simulation passed on the routed netlist (``make scan-shift``, all four
chains, 3,311 shift cycles).

First full pass to GDS
======================

Both levels on the RTL of commit 1b90330, taken from synthesis to GDS with the chains
stitched, and each given a full ``signoff run`` from a checkout of commit 5c1bca5 (the
same RTL, cases and configuration as the layout). Both runs ended in DRC without a
verdict when the machine ran out of memory; every other check of the pod, and the top's
up to coverage, reported first. Bit recovery was known to miss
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

``signoff run signoff/decode_pod.toml -j 8 --record``, from 05:00. Every check reported
except drc: its decks ran for 100 minutes, and when the top's run started its own DRC
beside them the machine ran out of memory (the top's deck reached 42 GB resident). The
kernel ended processes of both runs, and neither run wrote a verdict, a report or its
record. lvs and the RTL-netlist comparison passed. Checks that passed but for their
pending row (nothing failed under it): antenna, equiv, rtl, lvs, placement, grid,
parasitics, corners, exceptions, sdc, constrained, macros, routing. design, bench and
coverage passed. The misses:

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

Top
---

The top's RTL has not changed since commit 1b90330. It was synthesized on the views of
the pod's global route (commit 4e285d8), then placed and routed after three fixes found
on the way (``runs/engine_clock_tree.rst``): the tree without the views' insertion
delay, setup repair alone after hold repair ran out of buffers, and, after two global
routes overflowed in the middle of the strip (14,000 and 5,300 congested tiles, routes
crossing the result SRAMs), the SRAMs moved 2 mm apart, a placement density of 0.35 and
lighter layer adjustments (Metal2 0.3, Metal3 0.25, above 0.1).

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - floorplan, placement
     - 6 min
     - 754 diodes at the pod edges before global routing
   * - clock tree, stitching, setup repair
     - 2.5 min
     - chains 16 to 19 (578, 579, 892 and 893 flops), setup -4.13 ns left (``scan_out[13]``)
   * - global route
     - 3.5 min
     - no overflow
   * - detailed route, antenna repair
     - 45 min
     - 0 violations
   * - final report, GDS with the four pods merged
     - 5 min
     - 0.17% drop on VDD and 0.26% on VSS in the flow's own analysis

Top sign-off
~~~~~~~~~~~~

``signoff run signoff/decode_engine.toml -j 6 --record``, started at 06:13 beside the
pod's. It reported every check up to coverage; its DRC decks, which read the block with
the four routed pods merged, were ended by the out-of-memory killer, and the run ended
without lvs, mutants, levels or a verdict. Checks that passed but for their pending row:
antenna, equiv, rtl, routing, placement, grid, parasitics, corners, constrained,
exceptions, sdc. size, design, bench and coverage passed. The
misses are in ``signoff/pending`` under ``decode_engine:``; the largest are hold
-2.18 ns at the pods' record inputs, setup -3.06 ns on the AXI4-Lite read data, 251
slew misses and a port-register skew of 0.69 ns in ``clk_core``.

Through the hierarchy
---------------------

The project's own scripts on both routed netlists and SPEFs:

.. list-table:: Flat timing (``make flat-timing``)
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - func, slow
     - -6.439
     - -29,781
     - -1.984
     - -1,132
   * - func, fast
     - +0.115
     - 0
     - -1.139
     - -719
   * - shift, slow
     - -1.093
     - -13.9
     - -2.150
     - -441
   * - shift, fast
     - +1.956
     - 0
     - -1.139
     - -423

.. list-table:: Clock report, slow corner (``make clock-report``)
   :header-rows: 1

   * - sinks
     - insertion (ns)
     - skew (ns)
   * - each pod, ``clk_bit``
     - 3.69 to 4.42
     - 0.47
   * - each pod, ``clk_core``
     - 5.81 to 6.82
     - 0.57
   * - each pod, both domains
     - 3.69 to 6.82
     - 2.45 to 3.13
   * - top, ``clk_core``
     - 3.82 to 5.27
     - 1.45
   * - top, ``clk_cfg``
     - 3.73 to 4.55
     - 0.82

``clk_core`` reaches the pods' clock pins 2.19 to 2.90 ns after ``clk_bit`` at the slow
corner and 0.96 to 1.42 ns at the fast one, against the 0.15 ns allowed. That mismatch
is what breaks the pods' inner crossings in the flat view (setup -5.92 ns from
``clk_core`` to ``clk_bit``, hold -1.98 ns the other way), although each pod passes
them alone. The pods' own trees take 2.4 to 2.7 ns from the pin, against 2.2 ns planned.

With the outside registers clocked at 5.1 ns (``make port-timing``), the record inputs
miss hold by 1.60 ns at the slow corner, ``cfg_phase`` misses output hold by 3.12 ns
(4.22 ns fast) and ``scan_in[13]`` misses setup into pod 3 by 0.21 ns (1.06 ns fast).
Each script also reports 181 drivers of the top (``scan_clk`` and leaf clock nets of
the matcher among them) whose nets have parasitics on part of their pins only, so those
figures stand on partly estimated wires; the cause is not found yet.

The scan shift simulation (``make scan-shift``) passed on both routed netlists: all 20
chains, the sixteen through the pods and the top's four (578, 579, 892 and 893 flops),
in 3,311 shift cycles.

What this pass decides
----------------------

- The top's clock structure must be built as planned: root muxes and dividers beside the
  ``clk_bit`` port, matched ``clk_bit`` and ``clk_core`` trunks to the pod pins, and
  the top's own sinks delayed to the pods' latency. Stock trees miss every clock limit.
- Bit recovery's lane needs the two-cycle step (merged at commit c4b66cf: -1.19 ns at
  global placement) and the intake's time step split before the pod can close.
- Hold and setup repair must both run at every stage once the trees are right.
- DRC must run alone: the top's deck on the merged block needs more than 42 GB, and with
  the pod's decks beside it the machine ran out of memory. Both sign-off runs ended
  without a verdict.

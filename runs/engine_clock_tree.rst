Top, first clock trees
======================

The top's RTL of commit 1b90330 with the flow of commit e215d09, placed on the views of
the placed pod and taken through the clock tree step in a trial folder, then examined in
sessions of our own with placement parasitics at the slow corner. The last figures come
from the flow of commit b5c93a9.

Stock tree against the pods' views
----------------------------------

The tree builder balanced the top's registers against the insertion delay that the
pod's views declare. It put a chain of 109 ``buf_16`` delay buffers ahead of the
``clk_bit`` root mux, and more behind each divider, so that the latencies cascaded::

   clk_bit   network latency to the divider flops     5.36 to 13.22 ns
   clk_core  network latency (top sinks and pods)    13.71 to 41.40 ns
   clk_cfg   network latency                         12.50 to 31.14 ns

Hold repair then met ``-18.9 ns`` on paths from ``clk_cfg`` to ``clk_core`` and could
not move. The trial was stopped.

Without the insertion delay
---------------------------

With ``-no_insertion_delay`` the tree is balanced on the top's own sinks. Arrival at
the clock pins (slow corner, placement parasitics, from the ``clk_bit`` port):

.. list-table::
   :header-rows: 1

   * - sinks
     - buffers 100 um apart
     - buffers 250 um apart
   * - divider flops (``clk_bit``)
     - 3.08 to 3.21 ns
     - 2.23 to 2.24 ns
   * - matcher (``clk_core``)
     - 7.33 to 9.93 ns
     - 5.55 to 7.63 ns
   * - result FIFO (``clk_core``)
     - 7.36 to 9.02 ns
     - 5.62 to 7.24 ns
   * - AXI4-Lite registers (``clk_cfg``)
     - 6.63 to 8.06 ns
     - 4.87 to 6.03 ns
   * - pod ``clk_bit`` pins
     - 7.40 to 8.06 ns
     - 5.93 to 7.71 ns
   * - pod ``clk_core`` pins
     - 7.84 to 10.25 ns
     - 6.06 to 8.47 ns

``-balance_levels`` changed nothing. The flow now builds the top's tree with buffers
250 um apart and without the views' insertion delay.

What limits it
--------------

- The ``clk_bit`` port's net first runs five levels of ``buf_16`` to the root mux and
  reaches the divider flops after 2.2 ns, against 2.4 ns planned to the pod pins.
- The divided clocks then start a tree of their own that spans the 6.7 mm strip and the
  four pods, through clock gates that the tree builder balances coarsely.
- The tree builder estimates clock wires with the platform's clock RC (about 2.5 ohm/um)
  and does not use Metal5, so each 250 um costs a buffer stage.

Every pod clock pin is later than 5.1 ns before the pod's own tree (about 2.5 ns more,
from the views' clock-to-output of 3.0 to 3.4 ns) is counted, so the insertion limit is
missed by about 3 ns. The planned structure (root mux and dividers beside the clock
port, matched ``clk_bit`` and ``clk_core`` trunks on Metal5 to the pod pins, and the
top's own sinks delayed to the pods' latency) is not built yet. With the tree as it
stands, the trial's clock tree step ended at ``-4.55 ns`` setup (the reset bound to
``u_pod3/rst_n``, whose input delay counts from the mean ``clk_core`` arrival) and
``-3.52 ns`` hold at ``u_pod3/cfg_addr[5]``, where the pod's flops are clocked about
2.5 ns after the top's.

First full run
--------------

The top of commit 4e285d8 (on the pod's views from its global route) went from synthesis
through placement in 17 minutes. Its clock tree step repaired setup to ``-4.09 ns``
(``u_pod3/scan_in[0]``, across the die into the pod's late clock) and then stopped in
hold repair::

   final |       0 |    4507 |            0 |    +0.5% |  -1.440 | -240.106 | s_axil_arready
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 4507 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The hold misses come from the skew of the tree above (1.2 ns within ``clk_cfg``, 2 ns
within ``clk_core``), which no number of buffers on the data side answers. The run went
on from the clock tree with setup repair alone (``REPAIR_HOLD=0
SKIP_INCREMENTAL_REPAIR=1``), so that the top reaches its routed layout and the sign-off
run measures the hold misses; they stay open until the tree is rebuilt.

Pod CI target on the second outline
===================================

``make decode_pod-ci`` at 4 threads on the RTL of 21:25 (with ``can_stuff_scan``) and
the outline sized from the previous run's synthesis (1652.64 x 2199.96 um). The target
passed.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - area (um2)
   * - ABC buffers (removed at the floorplan)
     - 82,318
     - 856,300
   * - flops (``sg13g2_dfrbpq_1``)
     - 11,327
     - 555,000
   * - logic gates other than those below
     - 49,831
     - 448,045
   * - inverters
     - 8,538
     - 51,697
   * - ``xor2`` and ``xnor2``
     - 4,261
     - 61,900
   * - muxes
     - 127
     - 2,310
   * - clock gates
     - 158
     - 4,870
   * - delay and tie cells
     - 89
     - 1,277
   * - SRAMs
     - 4
     - 729,500
   * - all without ABC buffers
     - 74,335
     - 1,854,599

Floorplan and placement
-----------------------

From ``floorplan.json``:

.. list-table::
   :header-rows: 1

   * - stage
     - utilization
   * - floorplan as it starts
     - 52.1%
   * - with scan flops and the grid
     - 56.7%
   * - global placement (with its repair buffers)
     - 63.5%

Check output::

   check_level decode_pod.func: 0 failures
   check_level decode_pod.shift: 0 failures
   check_floorplan decode_pod: 0 misses

Timing at global placement
--------------------------

::

   setup decode_pod.func slow     clk_bit      -1.932
   setup decode_pod.func slow     clk_core      1.287
   setup decode_pod.func fast     clk_bit       2.001
   setup decode_pod.func fast     clk_core      3.183
   setup decode_pod.shift slow     scan_clk     26.960
   setup decode_pod.shift fast     scan_clk     28.383

``clk_bit`` misses by 39% of its period at the slow corner. All ten worst endpoints are in
one lane, from ``u_bit_recovery.g_lane[1].u_lane.entered_q`` (depth in cells other than
registers and buffers):

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - depth
     - end
   * - -1.932
     - 36
     - ``u_bit_recovery.g_lane[1].u_lane.item_position[7]``
   * - -1.927
     - 34
     - ``u_bit_recovery.g_lane[1].u_lane.item_markers[0]``
   * - -1.925
     - 36
     - ``u_bit_recovery.g_lane[1].u_lane.item_position[6]``
   * - -1.922
     - 36
     - ``u_bit_recovery.g_lane[1].u_lane.item_position[4]``

The budget for a 5 ns ``clk_bit`` path is about 20 to 25 gate levels, so these paths
need about 12 more levels of pipelining or restructuring. The worst ``clk_core``
endpoint is still the crossing ``u_bit_recovery.u_intake.rec_ready`` to
``u_ingest.s_rec_tready`` (18 cells), now with 1.287 ns to spare.

Run time
--------

1,226 s at 4 threads: synthesis 3 min 54 s, floorplan 29 s, global placement without
pins 1 min 7 s, global placement 13 min 24 s, checks about 1 min 30 s. Global placement
spends most of its time in routability rounds, and the target misses its aim of 12
minutes. Not reached: detailed placement, the clock tree and routing, so there is no
overflow figure.

Run on the RTL of 21:46
-----------------------

The same target, run again after the bit recovery files changed (``make decode_pod-ci``,
1,085 s at 4 threads, global placement 11 min 40 s). It passed. Synthesis gave 137,645
cells with ABC's buffers, 65,897 without them (11,312 flops). The utilization as the floorplan
starts fell to 49.9% (54.5%
with scan flops, 60.0% after global placement).

::

   setup decode_pod.func slow     clk_bit      -2.974
   setup decode_pod.func slow     clk_core      1.290
   setup decode_pod.func fast     clk_bit       1.540
   setup decode_pod.func fast     clk_core      3.095
   setup decode_pod.shift slow     scan_clk     26.730

``clk_bit`` got worse. Its worst path is
``u_bit_recovery.g_lane[7].u_lane.entered_q`` to
``u_bit_recovery.g_lane[7].u_lane.item_valid`` with a depth of 56 cells, and
``g_lane[4].u_lane.entered_q`` to ``g_lane[4].u_lane.held_q`` (55 cells) follows at
-2.961 ns.

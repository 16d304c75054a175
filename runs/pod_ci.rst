Pod CI target, RTL of 21:00
===========================

``make decode_pod-ci`` from a clean synthesis, at 4 threads, on the RTL as it stood at
21:00, after the changes that followed the first run.
The outline was still the first one (1591.20 x 2116.80 um).

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - area (um2)
   * - ABC buffers (removed at the floorplan)
     - 82,392
     - 855,500
   * - flops (``sg13g2_dfrbpq_1``)
     - 11,311
     - 554,000
   * - logic gates other than those below
     - 50,043
     - 449,560
   * - inverters
     - 8,432
     - 51,470
   * - ``xor2`` and ``xnor2``
     - 4,268
     - 62,000
   * - muxes
     - 119
     - 2,160
   * - clock gates
     - 158
     - 4,870
   * - delay and tie cells
     - 88
     - 1,263
   * - SRAMs
     - 4
     - 729,500
   * - all without ABC buffers
     - 74,423
     - 1,854,822

Result
------

The target failed, and rightly: the RTL had grown by 7% of cell area since the outline
was sized, and the floorplan check reported::

   MISS decode_pod: utilization as the floorplan starts is 0.563, target 0.52 +- 0.03

Everything else passed: no unconstrained endpoint or unmatched constraint in either
mode, legal macros, connected supplies, pins, halos, keep-outs, scan flops and layers.
We sized the outline again from this synthesis (1652.64 x 2199.96 um).

Timing at global placement, from ``timing_decode_pod.*.txt``::

   setup decode_pod.func slow     clk_bit      -1.784
   setup decode_pod.func slow     clk_core      0.218
   setup decode_pod.func fast     clk_bit       2.066
   setup decode_pod.func fast     clk_core      2.769
   setup decode_pod.shift slow     scan_clk     26.524

.. list-table::
   :header-rows: 1

   * - clock
     - first run (ns)
     - this run (ns)
   * - ``clk_bit``, slow
     - -6.318
     - -1.784
   * - ``clk_core``, slow
     - -4.515
     - 0.218

``clk_bit`` still misses by 36% of its period. Its worst paths stay inside one lane
(depth in cells other than registers and buffers):

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - depth
     - start
     - end
   * - -1.784
     - 36
     - ``u_bit_recovery.g_lane[2].u_lane.entered_q``
     - ``u_bit_recovery.g_lane[2].u_lane.item_valid``
   * - -1.779
     - 44
     - ``u_bit_recovery.g_lane[1].u_lane.entered_q``
     - ``u_bit_recovery.g_lane[1].u_lane.item_valid``
   * - -1.756
     - 43
     - ``u_bit_recovery.g_lane[1].u_lane.entered_q``
     - ``u_bit_recovery.g_lane[1].u_lane.open_q``
   * - -1.744
     - 42
     - ``u_bit_recovery.g_lane[1].u_lane.entered_q``
     - ``u_bit_recovery.g_lane[1].u_lane.item_position[2]``

The worst ``clk_core`` endpoint is a crossing from ``clk_bit``:
``u_bit_recovery.u_intake.rec_ready`` to ``u_ingest.s_rec_tready`` (17 cells), with
5 ns and the 0.39 ns of inter-clock uncertainty.

Run time
--------

1,231 s in all: synthesis 3 min 43 s, floorplan 37 s, global placement without pins
1 min 11 s, global placement 13 min 28 s, checks about 1 min 30 s. Global placement again
spent most of its time in routability rounds that did not bring the estimated congestion
under 1.1. The aim of 12 minutes at 8 threads is not met. A trial without the
routability rounds was stopped unfinished when the RTL changed under it.

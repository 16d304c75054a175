Pod, first run of the RTL to global placement
=============================================

First run of ``decode_pod`` from the RTL (``rtl/decode_pod.sv`` and the modules it
instantiates) to global placement, at 4 threads, on the outline sized from this
synthesis (1591.20 x 2116.80 um).

Synthesis
---------

``ABC_AREA = 1``, slow corner. The pod came out at twice the planned 34,000 cells. The
very first synthesis gave 141,162 cells (9,921 flops); the RTL changed before the run,
which then synthesized to:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - area (um2)
   * - ABC buffers (removed at the floorplan)
     - 74,683
     - 684,900
   * - flops (``sg13g2_dfrbpq_1``)
     - 10,139
     - 497,000
   * - logic gates other than those below
     - 46,217
     - 408,870
   * - inverters
     - 7,356
     - 42,586
   * - ``xor2`` and ``xnor2``
     - 2,930
     - 42,600
   * - muxes
     - 161
     - 2,920
   * - clock gates (``sg13g2_slgcp_1``, from the RTL)
     - 148
     - 4,565
   * - delay and tie cells
     - 25
     - 349
   * - SRAMs
     - 4
     - 729,500
   * - all without ABC buffers
     - 66,980
     - 1,728,389

Flops by unit, from the netlist's register names:

.. list-table::
   :header-rows: 1

   * - unit
     - flops
   * - ``u_bit_recovery.g_lane[0..7]`` (558 a lane, 240 of them ``open_time`` and ``queue_time`` in ``u_builder``)
     - 4,464
   * - ``u_frame_decoder`` (``state_bytes`` 512, ``state_time`` 320, ``entry_low`` and ``entry_high`` 256 each)
     - 2,591
   * - ``u_bit_recovery.u_timing``
     - 801
   * - ``u_bit_recovery`` (own), ``u_intake``, ``u_server``
     - 994
   * - ``u_registers``
     - 858
   * - ``u_packet_writer``, ``u_ingest``, ``u_reset``
     - 431

Floorplan and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - utilization
     - time
   * - synthesis
     -
     - 4 min 9 s
   * - floorplan as it starts (ABC buffers removed, 993 tie cells added)
     - 52.5%
     - 25 s
   * - after scan flops (``sg13g2_sdfrbpq_1`` for all 10,139) and the grid
     - 57.0%
     - 14 s
   * - global placement without pins, pins, global placement
     - 64.6%
     - 1 min 2 s, 3 s, 10 min 43 s

Global placement spent half its time in ten routability rounds that never brought the
estimated congestion under 1.11 (``New Target Density: 0.7136`` each round). Its timing
repair kept 26,986 buffers and 26,742 resized cells, which is where the 7.6 points of
utilization after scan come from.

The level check (``decode_pod-check``) passed in both modes, with no unconstrained
endpoint and no miss in the floorplan report.

Timing at global placement
--------------------------

Ideal clocks, placement parasitics, from ``timing_decode_pod.*.txt``::

   setup decode_pod.func slow     clk_bit      -6.318
   setup decode_pod.func slow     clk_core     -4.515
   setup decode_pod.func fast     clk_bit       0.158
   setup decode_pod.func fast     clk_core      3.223
   setup decode_pod.shift slow     scan_clk     25.185
   setup decode_pod.shift fast     scan_clk     28.631

Both functional clocks miss by far more than 5% of their period at the slow corner:
``clk_bit`` by 126% of 5 ns, ``clk_core`` by 45% of 10 ns. The misses are in the RTL's
logic depth (86 and 78 logic cells on the worst paths, against about 22 and 45), not in
placement. Worst paths at the slow corner (depth counts cells other than registers and
buffers):

.. list-table::
   :header-rows: 1

   * - clock
     - slack (ns)
     - depth
     - start
     - end
   * - ``clk_bit``
     - -6.318
     - 86
     - ``u_bit_recovery.g_lane[5].u_lane.entered_q``
     - ``u_bit_recovery.g_lane[6].u_lane.finished_q``
   * - ``clk_bit``
     - -6.197
     - 86
     - ``u_bit_recovery.g_lane[5].u_lane.entered_q``
     - ``u_bit_recovery.g_lane[1].u_lane.entered_q``
   * - ``clk_core``
     - -4.515
     - 78
     - ``u_frame_decoder.held_kind[0]``
     - ``u_frame_decoder.entry_time[136]``
   * - ``clk_core``
     - -4.509
     - 80
     - ``u_frame_decoder.held_kind[0]``
     - ``u_frame_decoder.entry_count[0]``
   * - ``clk_core``
     - -4.499
     - 80
     - ``u_frame_decoder.held_kind[0]``
     - ``u_frame_decoder.entry_low[136]``

The ``clk_bit`` paths run from one lane's state into the state of every other lane, so
some condition is formed across all eight lanes and fed back in the same cycle. The
``clk_core`` paths run from the framer's held chunk into the entry registers.

Not reached: detailed placement, the clock tree and routing, so there is no overflow
figure yet.

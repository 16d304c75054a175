Pod RTL timing after the first layout
=====================================

We reran the pod to global placement (``make decode_pod-place-gp``, 2 or 4 threads) and
read setup at the slow corner with placement parasitics and ideal clocks
(``scripts/place_timing.tcl``). The clock-gate enables are read against a required time
about 1.5 ns earlier, because the gate cells are clocked that much ahead of their launch
flops once the tree is built.

Cause and fix
-------------

- The chunk builder's time gates were enabled through the open-chunk split logic. Each
  gate now takes a registered write flag, and the time is written a cycle after its item
  is taken. The lane holds ``start_time`` for two cycles after a START item is taken and
  the chunk server reads a closed chunk two cycles after it closes, so nothing sees the
  late write.
- The lane's own time gate was enabled through the tracker and the UART length. The load
  is now registered, and the time comes from a copy of the slot time one cycle late
  (``slot_time_late`` in ``bit_timing``).
- The frame decoder's byte path ran from ``decode_index`` through the CAN header picks
  into the byte ends. The byte ends now read the header registered before the chunk, and
  the chunk that completes the header places its single possible data byte on its own.

A 40-bit parallel-prefix subtraction for the intake's step was tried and made the path
worse (-2.45 ns), because synthesis rebuilt it as a chain. It was not committed.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - frozen RTL (c4b66cf)
     - commit 62914a2 + 9190534
   * - clk_bit WNS
     - -1.76 (lane done D)
     - -1.42 (``u_intake.step_delta``)
   * - builder time-gate enables
     - -0.42
     - +4.17
   * - lane time-gate enable
     - -0.31
     - +3.34
   * - clk_core WNS
     - -0.47 (``decode_bytes``)
     - -0.34 (``decode_kept``); byte endpoints better than -0.25
   * - TNS
     - -324.8
     - -292.6

Function at 9190534: ``make model-test unit`` passes, ``tests/bench/run.sh`` 9 of 9
BENCH PASS, latency 26 cycles, and ``signoff run --only lock,design,bench,coverage``
passes with 99.6% lines and 99.0% branches.

Not closed
----------

- ``u_intake.step_delta`` (-1.42) still needs a register split of the subtraction. A
  two-stage step (stage register with the low, middle and high parts) was written and
  checked against the old function on random values, but not simulated or placed. It
  adds one ``clk_bit`` cycle of latency.
- Lane ``done`` and ``above_q`` (about -0.5 to -1.8 between runs).
- Enables still below the 1.5 ns allowance: builder queue and open gates, lane item,
  advance, unit and distance gates, and the slot, low and lane gates in ``bit_timing``.
  The first group follows the builder's close logic and the slot gates follow
  ``lanes_done``. The unit, distance, state and elapsed gates are a few gates deep and
  lose their time in unrepaired fanout.
- Nothing was taken to the clock tree.

RTL timing, third pass
======================

The timing branch was merged, then three RTL changes went in, each against a miss in
the second pass's sign-off or in the placement runs of ``runs/pod_rtl_timing.rst``. The
pod was taken to global placement after the intake change and again after the lane
change (``make decode_pod-place-gp FLOW_CORES=4``), and setup was read at the slow
corner with placement parasitics and ideal clocks (``scripts/place_timing.tcl``). The
top was not laid out.

Cause and fix
-------------

Intake step
  ``u_intake.step_delta`` ran from ``last_time_q`` through a 25-bit subtraction and its
  range checks in one ``clk_bit`` cycle. The step is now formed over two cycles: a stage
  register holds the low 13-bit difference, the middle difference with and without a
  borrow, and the comparisons of the high 15 bits, and the step register picks the
  middle part a cycle later. The staged version on the timing branch had its parts
  vector one bit narrower than the fields packed into it, which dropped ``high_equal``;
  every step then read as negative, and the bit recovery unit test failed on every
  UART and CAN case. The vector is now 43 bits wide. The new step function matched the
  old one on two million random and boundary pairs, and the unit test's step stream
  differs from the old one only in the timebase's own steps, which move with the extra
  cycle.

Lane ``done`` and ``above_q``
  Both started at ``distance_sum_q``, ``distance_carry_q`` and ``advance_q``, went
  through two carry-save steps, and then through the carry of each comparison, about 28
  gates in all. The lane now keeps the distance plus the advance in its own carry-save
  register, loaded whenever the distance or the advance would have been, and
  ``advance_q`` is gone. The comparisons start from a register. This costs 27 flops a
  lane. The carry that remains is built by synthesis as a chain of about 17 gates rather
  than the balanced tree in the RTL.

AXI4-Lite read data
  The top's read path ran from ``addr_q`` through the predicate and field multiplexer to
  ``rdata_q`` (-3.21 ns at ``clk_cfg``, 28 endpoints), with each ``addr_q`` bit fanned
  out over every predicate word. A local read now decodes its address into registered
  one-hot word selects in ``LOCAL`` and takes its data in a new ``READ`` state, one
  ``clk_cfg`` cycle later. Writes and the pod windows are unchanged. The interface note
  states no read latency, and the bench and the top unit tests wait for ``rvalid``.
  This change was reverted after the top's global route did not converge with it
  (``runs/third_pass.rst``).

At the intake stage (a7eefd3) the worst intake endpoint was no longer the step, and
the lane's ``done`` led the lane endpoints::

  u_bit_recovery.u_intake.limit_q[25]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    4.48    4.73   -0.25 (VIOLATED)
  u_bit_recovery.g_lane[1].u_lane.done$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    4.48    5.38   -0.89 (VIOLATED)

With the lane register (2d90ddd)::

  u_bit_recovery.g_lane[3].u_lane.done$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    4.47    5.01   -0.54 (VIOLATED)
  u_bit_recovery.g_lane[3].u_lane.above_q[7]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    4.49    5.04   -0.55 (VIOLATED)

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - timing branch (9190534)
     - intake stage (a7eefd3)
     - lane register (2d90ddd)
   * - clk_bit WNS
     - -1.42 (``u_intake.step_delta``)
     - -0.95 (builder ``open_bits``)
     - -0.86 (builder ``open_bits``)
   * - worst intake endpoint
     - -1.42 (``step_delta``)
     - -0.25 (``limit_q``)
     - -0.22 (``limit_q``)
   * - lane ``done``
     - -0.5 to -1.8 between runs
     - -0.89
     - -0.54
   * - lane ``above_q``
     - -0.5 to -1.8 between runs
     - -0.74
     - -0.55
   * - clk_core WNS
     - -0.34 (``decode_kept``)
     - -0.14 (``decode_shift``)
     - -0.52 (``state_count``)
   * - TNS, both clocks
     - -292.6
     - -243.2
     - -297.6 (clk_bit -278.4 over 1,019 endpoints, clk_core -19.2 over 130)
   * - bench latency, cycles
     - 26
     - 25
     - 25

The frame decoder did not change after the merge, so its ``clk_core`` figures show how
far one placement run differs from the next, about 0.4 ns. The lane change is larger
than that at ``done``, but the total TNS is not a reliable measure between these runs.

The intake stage adds a ``clk_bit`` cycle to a record's path. In the bench's latency
run, frames completed by a record took 0 to 2 cycles longer (the worst 23 to 24), while
the timebase-completed frames moved by a cycle either way, and the worst of those, the
unacknowledged CAN frame, went from 26 to 25. The specification's latency table now
reads 19 to 20 and 27 to 28 cycles against the limit of 28.

Function at 2d90ddd, each run with its own ``--out``:

- ``signoff run signoff/decode_pod.toml --only lock,design,bench,coverage``: bench 10 of
  10, latency 25, record rate 100%, lines 99.6%, branches 98.9%.
- ``signoff run signoff/decode_engine.toml --only lock,design,bench,coverage``: bench 10
  of 10, lines 99.7%, branches 99.0%.
- ``signoff run signoff/decode_pod.toml --only mutants``: 25 of 30, 18 of 20 in control
  logic, as before.
- ``signoff run signoff/decode_engine.toml --only mutants``: 27 of 30, but 12 of 20 in
  control logic, against 15 of 20 on the frozen RTL. This fails the check.
- ``tests/unit/bit_recovery/run.sh`` and ``tests/unit/top/run.sh`` pass. The unit test's
  check that both cycles of a lane step read the same sum now reads the new register.

Not closed
----------

- The worst ``clk_bit`` endpoints are now the chunk builder's ``open_bits`` and
  ``queue_bits`` (-0.86), from ``open_count`` through the split point, then the lane's
  ``remaining_q`` (-0.84) and the intake's ``limit_q`` (-0.22).
- Lane ``done`` and ``above_q`` still miss by about 0.55 ns, in the comparison carry.
- The read path change at the top has no timing figure yet. Most of the -3.21 ns path
  was slew on ``sg13g2_buf_1`` fanout buffers, which the shorter fanout should also
  relieve, but this needs a top layout run to confirm.
- The top's control-logic mutants fell from 15 to 12 of 20. The draw is the frozen
  RTL's with its line numbers moved, with three differences. The intake's
  ``step_valid`` in ``load``, which was caught, is no longer in the RTL, and the draw
  took ``open_used[candidate]`` inverted in the chunk server's ``flush_chosen`` in its
  place, which survives. Two chunk builder mutants that were caught now survive:
  ``2'(m) < append_markers`` stuck at 1 in ``append_start`` (pod 1, lane 5) and the
  slot condition of ``joined_position`` stuck at 0 (pod 2, lane 3). Both sit in logic
  that the merged branch and the extra intake cycle did not change, so the bench seems
  to have caught them through the old timing of the chunks. Whether the merge alone
  already loses them has not been checked (a mutant run on 41037ef), and no case was
  added to catch them.
- ``make model-test`` was not run, because the model did not change.
- The per-clock TNS at the intake step was not read before the next run replaced the
  database.

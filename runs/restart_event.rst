Settings-write restart as an event in the chunk stream
======================================================

A write to ``CH_CONTROL``, ``CH_UNIT`` or ``CH_IDLE`` lost frames that were complete
before it. In the pod unit test below, 300 UART characters 0x00 run back to back on
channel 0 (U = 16, ``CH_IDLE`` = 320, one record a core cycle), and ``CH_CONTROL[0]`` is
written with its own value halfway. The RTL of main delivers 298 characters and a
``TRUNCATED`` frame without bytes.

Cause
-----

The restart pulse from ``pod_registers`` reached every stage of the channel at about the
same time. The lane was cleared in ``bit_recovery`` together with its staged item, the
chunk builder dropped its queued and open chunks, and the frame decoder cleared the
channel's state and discarded its held chunks. Those items and chunks carried bits of
records that the lane had already taken, so the frames that they completed were lost.
Chunks that the lane built between the decoder's clear and its own restart then reached
a decoder that had already started over.

A second, smaller case sat inside bit recovery. A restart in the cycle of a slot load,
or in the cycle after it, suppressed the timing unit's settle of that slot, while the
lane still took the slot's record after the restart. The deadline stayed at zero, the
next record got no advance, and the character that started at that record was lost as
well. With the rest of the fix in place, the bit recovery unit test lost two characters
at one of six restart points.

Fix
---

The restart now acts at one record of the channel, and every later stage learns of it
from the channel's own stream:

- ``bit_recovery`` holds the copied pulse until the next slot load and gives it to the
  lane and to ``bit_timing`` in the cycle after that load (``restart_slot_q``). The lane
  has finished its previous slot then and has not started the new one.
- ``bit_timing`` settles that slot as the first one after reset: the deadline is loaded
  when the record is related to the channel and is zero otherwise, and the interval is
  saturated.
- The lane keeps its staged item and item register across the restart and marks the
  first item of a later step (``item_restart``).
- The chunk builder starts a new chunk at that item and closes any chunk of earlier items
  ahead of it. The flag goes with the chunk through the queue and the chunk server
  (``queue_restart``, ``chunk_restart``) across to ``clk_core``.
- The frame decoder no longer reads ``ch_restart``. A chunk with the flag starts closed
  and takes no forwarded state, which drops the frame that was open. The other state
  fields are left as they are, because a frame only opens at a START marker, whose
  segment starts from zeros.

Nothing is discarded any more except by ``rst_bit_n``. The chunk server's check that
the chosen queue still waits at the launch is gone, since no restart clears a queue now.

Frame latency is unchanged (27 cycles in the bench's ``latency`` run). The restart itself
now waits for the next record of the pod and takes effect one ``clk_bit`` cycle after
its slot load. The first item after it can wait for a full queue of its channel.

Results
-------

Unit tests and the bench, on commit 5be163d:

.. list-table::
   :header-rows: 1

   * - run
     - main RTL
     - restart RTL
   * - pod unit test, settings write in traffic
     - 298 of 300 on channel 0 and one ``TRUNCATED`` frame, 150 of 150 on channel 1
     - 299 of 300 on channel 0, 150 of 150 on channel 1, ``CH_STATUS[0]`` counts 299
   * - ``make unit``
     - not run here
     - passes
   * - ``make bench``
     - ``protocols`` and ``workload`` pass, the rest not run here
     - 11 of 11, latency 27, 26.0 s

The bit recovery test restarts channel 0 at twelve points of a back-to-back UART stream
and at eight points of a CAN stream on all eight lanes with a stalling output, where
eight restarts met a chunk of earlier items. The frame decoder test sends restart
chunks after the start of an open UART and CAN frame and between frames, with other
channels interleaved. Removing the lane's kept items, the builder's split, the lane's
flag or the timing unit's new settle each makes the bit recovery test fail. Giving the
lane and the timing unit the raw two-cycle pulse instead of ``restart_slot_q`` does not.
That state is not read by a restarted lane before its own next edge re-arms it.

Synthesis and floorplan (``make decode_pod-floorplan FLOW_CORES=4``), the RTL of main
(commit 4db71d2) against the restart RTL, both in this worktree:

.. list-table::
   :header-rows: 1

   * - figure
     - main RTL
     - restart RTL
   * - cells, ``synth_stat.txt``
     - 148,748
     - 145,611
   * - cells without buffers and ties
     - 70,934
     - 69,891
   * - flip-flops (``sg13g2_dfrbpq_1``)
     - 12,296
     - 12,346
   * - instances after the floorplan's buffer removal
     - 71,907
     - 70,866
   * - utilization at floorplan
     - 69.3%
     - 68.6%

Timing was read in an ``openroad`` session at the slow corner on ``2_floorplan.odb``,
with ideal clocks and no wires, once as it stands and once after ``repair_design``. The
floorplan has no buffers, so the unrepaired figures are set by fanout (up to 7,559 loads
on a reset net). The worst ``D`` endpoint of each group after ``repair_design``:

.. list-table::
   :header-rows: 1

   * - group
     - main RTL (ns)
     - restart RTL (ns)
   * - lanes
     - -2.077
     - +0.120
   * - bit timing
     - -0.247
     - -0.308
   * - chunk builders
     - -0.918
     - -0.975
   * - chunk server
     - -2.397 (``ready_q``)
     - -1.036 (``ready_q``)
   * - frame decoder
     - -0.162 (``decode_bytes``)
     - -1.066 (``decode_bytes``)
   * - pod registers
     - +3.862
     - +2.883

The decoder's worst path is 34 cells deep in both, from ``control`` through the segment
decoders into ``decode_bytes``. The difference lies in the loads on its unbuffered
protocol decode nets (40 to 51 per net), not in added logic. The chunk server's output
register reads ``chosen_q`` at 60 loads instead of 45, and its ``chunk_count`` and
``chunk_restart`` inputs end at -0.132 and -0.151 ns against -0.034 ns, behind the same
one-hot decode. The event's own registers are shallow:

.. code-block:: text

   u_bit_recovery.restart_slot_q[0]/D                          slack  2.572 (MET)
   u_bit_recovery.restart_wait_q[0]/D                          slack  2.527 (MET)
   from restart_slot_q, u_timing.g_channel[0].remaining_q[22]  slack  2.369 (MET)
   from item_restart, g_lane[4].u_builder.open_kind[4]         slack  0.800 (MET)
   to g_lane[2].u_lane.restarted_q                             slack  0.655 (MET)
   from chunk_restart, u_frame_decoder.held_restart            slack  3.640 (MET)
   from held_restart, u_frame_decoder.decode_shift[11]         slack  7.131 (MET)

``signoff run signoff/decode_pod.toml --only lock,design -j 3`` ended SIGNOFF PARTIAL
with ``design`` passing 14 of 14 items and ``lock`` not applicable.

Not checked
-----------

- Placement timing and the sign-off's ``crossings`` check, which reads the final
  netlist. The ``chunk_restart`` bit leaves the chunk server's output register with the
  other chunk fields and is taken by the decoder's input register.
- ``mutants``, ``coverage`` and ``gatesim`` were not run on the new RTL.
- CAN with a restart was tested in the bit recovery and frame decoder unit tests, not in
  the pod unit test.

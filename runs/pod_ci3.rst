Pod CI target after the bit recovery rework
===========================================

``make decode_pod-ci`` at 8 threads on the RTL of commit a76553d (bit recovery with
narrower time arithmetic and START times stored once), on the second outline
(1652.64 x 2199.96 um). The target passed: no check failure in either mode and no
floorplan miss. Global placement took 12 min 48 s.

Synthesis gave 142,231 cells, of which the floorplan removed 74,091 ABC buffers, which
leaves about 68,100 cells (11,360 flops) against 74,300 on the RTL of 21:25. Bit
recovery's own synthesis fell from 43,500 to 37,600 cells, but ORFS's area script maps
the rest of the pod as before, so the pod is still about twice the 34,000 cells planned.

.. list-table::
   :header-rows: 1

   * - stage
     - utilization
   * - floorplan as it starts
     - 50.5%
   * - with scan flops and the grid
     - 55.2%
   * - global placement
     - 60.3%

Timing at global placement, slow corner, from a session of our own with placement
parasitics (the level check's own figures, read without wire parasitics, are in
brackets)::

   clk_bit   -4.12 ns  (-1.32)   u_bit_recovery.g_lane[4].u_lane.entered_q -> item_position[5]
   clk_core  -0.52 ns  (+1.20)   u_frame_decoder state_bytes[*]

The worst ``clk_bit`` path runs through about 40 logic cells and a string of five
``buf_1`` placement buffers on the ``entered_q`` net, which fans out to every slot of
the lane's item logic. That is twice the depth a 5 ns path allows at this corner, so
repair alone will not close it: the lane's count, tracker and item steps need a
pipeline stage of their own, which the throughput rule (one record per two ``clk_bit``
cycles, up to 16 samples per lane) leaves room for. ``clk_core`` misses by 5% of its
period in the frame decoder's byte state.

``signoff run --early`` on this database: SIGNOFF PARTIAL, with lock, sdc, constrained
and exceptions passing.

Not run: the clock tree and routing. Fast corner and shift mode pass at placement.

Resizing and detailed placement
-------------------------------

``make decode_pod-place`` on the RTL of commit 1b90330 (the same bit recovery; the
ingest's timebase rule changed), which reran synthesis and global placement, then
resized and legalized: 90,610 instances after repair. Placement parasitics, slow
corner::

   clk_bit   -4.92 ns   u_bit_recovery.g_lane[7].u_lane.entered_q, u_intake.step_valid
   clk_core  -0.41 ns   u_frame_decoder.finish_first[*]
   TNS       -5,865 ns

Repair did not help ``clk_bit``: the worst endpoints are now the loop from every lane's
state back to the intake's step (the all-lanes condition) and the lane's own entry
flag. Both need the pipeline stage named above; the pod is not taken further until it
has one.

RTL timing, fifth pass
======================

The pod's routed sign-off of the unchain pass missed ``clk_bit`` setup by 1.003 ns, and
three physical passes had not closed it. The fourth RTL pass (branch ``timing4``, record
``runs/rtl_fourth_pass.rst`` on that branch) had fixed the builder's bits, the intake
limit, the lane's ``above_q`` and the ingest's ``s_rec_tready`` at global placement, but
was never merged. We took its seven RTL commits onto this branch and then worked through
the groups it left open. The top was not laid out.

Every run took the pod to global placement (``make decode_pod-place-gp FLOW_CORES=2``).
Setup was read at the slow corner with placement parasitics and ideal clocks, in an
``openroad`` session that loads ``3_3_place_gp.odb`` as ``scripts/place_timing.tcl`` does
and reports the worst endpoint of each register group. Main's figures come from main's
placed database (RTL of commit 6968103). Run 1 is the fourth pass's head as picked here
(commit 037f95e); its database has the same checksum as the fourth pass's run 3, so
placement repeats exactly for equal RTL. Between runs of different RTL, groups whose
logic did not change still moved by up to 0.7 ns (the frame decoder from -0.13 to
-0.85 ns), so we judged each fix by its path as well as by its figure.

Synthesis and the long adders
-----------------------------

The pod is synthesized flat with ``ABC_AREA = 1`` and a 5 ns delay target. The frame
decoder's ``clk_core`` paths are about 9.5 ns deep, so ABC meets the target on no path
and recovers area everywhere. Any long add is then rebuilt as one ripple chain, whatever
the RTL says:

- A prefix tree written in the RTL (run 2) came out as a 31-cell chain, and the unit
  multiples went from -0.73 to -1.09 ns.
- Carry selects whose block sums were only kept as nets (runs 3 and 4) were either
  rebuilt around the kept nets (-1.58 ns in run 4) or kept their prefix trees at a cost
  of 4,100 cells (run 3).
- ABC does not look through a kit cell. Carry selects whose upper block is picked by
  ``sg13g2_mux2_2`` instances hold their structure (run 5), and the blocks, written as
  ripple chains, stay small.

The kit mux is already in the RTL (``clock_mux.sv``) and has a model in every bench and
unit test.

Cause and fix
-------------

Lane excess and partial registers
  The excess sum missed by 0.52 ns from ``slot_change`` through the edge term
  (``finishing & unit_load``), which selects the distance's reset value, the unit
  interval of the excess sum and the unit register's gate, 150 loads a lane. The edge's
  last step comes two cycles after the slot load at the earliest, so the lane now keeps
  its own copy of its change bit, loaded every cycle, and the edge term starts at three
  lane registers (``edge_load``). The partial register's addend is picked by
  ``trimming``, which synthesis had copied into every mux, so it is kept as one net.

Unit multiples and estimate
  ``unit3_q``, ``unit5_q`` and ``unit7_q`` are formed from ``estimate_q`` in the cycle of
  the edge, and an edge can follow an estimate update by one cycle, so the add cannot
  move out of that cycle. Each multiple is now a carry select of an 11-bit and a 12-bit
  block with kit muxes on the upper half. The high half of the estimate update
  (``fifteen_high``) is a carry select of 6 and 7 bits in the same way, and the update's
  bounds are compared through a prefix tree.

Chunk server ``chunk_marker_time``
  ``chosen_q`` selected 120 time bits of eight queues through nine buffers in a row. Each
  marker slot now has an 8-bit one-hot choice (``start_select_q``), registered with
  ``chosen_q`` at the ``clk_core`` edge and set only where the queue holds a START marker
  in that slot, so the times pass one and-or level. A waiting queue's kinds change only
  after it is taken or cleared, and a cleared queue is not taken at the launch.

Chunk builder ``write_q`` and ``wait_q``
  Both waited for the split point. An item holds one START marker at most, and the server
  clears every time that is not in a START slot. The item's time is now written to every
  free slot of the open buffer and, while no chunk waits, to every slot of the other, so
  the START's slot is written whatever the split. An item that closes a chunk always
  leaves a remainder, so the wait counter clears only on a flush that leaves the chunk
  empty, which does not need the split.

Builder ``open_used``
  The server's flush choice and the builder's flush started with a seven-input test of
  ``open_count`` and ``open_markers`` (-0.39 ns at ``flush_grant``, -0.46 ns at
  ``open_position`` in run 2). ``open_used_q`` is now loaded with the open chunk.

Bit timing and intake
  The edge interval's high half and the deadline comparison go through prefix trees,
  which helped ``elapsed_q`` (-0.53 to -0.25 ns). In the intake, synthesis had shared the
  head and limit subtractors behind ``fill_q != 0``, so the source choice now has its own
  register (``head_source_q``), with 14 fewer cells in a synthesis of the intake alone.

From run 1 and run 5::

  u_bit_recovery.g_lane[1].u_lane.excess_sum_q[16]$_DFF_PN1_/D (sg13g2_sdfrbpq_1)    4.47    4.99   -0.52 (VIOLATED)
  u_bit_recovery.g_lane[6].u_lane.unit5_q[21]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    4.51    5.24   -0.73 (VIOLATED)
  u_bit_recovery.u_server.chunk_marker_time[117]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    4.42    5.19   -0.77 (VIOLATED)

  u_bit_recovery.g_lane[6].u_lane.excess_sum_q[21]$_DFF_PN1_/D (sg13g2_sdfrbpq_1)    4.48    4.54   -0.06 (VIOLATED)
  u_bit_recovery.g_lane[5].u_lane.unit5_q[21]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    4.48    4.32    0.16 (MET)
  u_bit_recovery.u_server.chunk_marker_time[74]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    4.48    4.54   -0.05 (VIOLATED)

Checks against the old modules
------------------------------

Every change was compared with the fourth pass's module by a random testbench kept in a
scratch folder outside the repository (Verilator, old and new side by side, compared
every cycle, latch-based clock gate model):

- lane: 8M cycles of the final lane on two channels (115k estimate updates, 157k edges
  two cycles apart), outputs, distance, comparisons, estimate and multiples equal; the
  slot is registered at its load as bit timing does, and the advance and the time left
  change every cycle. The intermediate lane of the first lane commit ran 3M cycles.
- bit recovery: old and new side by side on random records, time marks, settings writes
  with restarts and random ``chunk_ready``, with ``rec_ready`` and every chunk output
  equal in every cycle: 400k records after run 2, 300k after each of runs 3, 4 and 5
  (77k START times in the last), and 100k with the builder's first change alone. The
  builder's ``open_used_q`` was checked against the open chunk in every cycle.
- Each testbench was seen to fail: a lane with one wrong bit in ``unit7_q``, a builder
  that writes the other buffer while a chunk waits (112 mismatches in 50k records), a
  wait counter cleared on every flush (220 in 30k) and a server without the kind test.

Results
-------

.. list-table:: Worst endpoint of each group, ns (slow corner, placement parasitics, ideal clocks)
   :header-rows: 1

   * - group
     - main (6968103)
     - run 1 (037f95e)
     - run 2
     - run 3
     - run 5 (5bbfd0d)
   * - lane ``done``
     - -0.54
     - -0.10
     - +0.16
     - -0.01
     - +0.20
   * - lane ``above_q``
     - -0.55
     - +0.07
     - +0.18
     - +0.02
     - -0.05
   * - lane excess register
     - (none)
     - -0.52
     - -0.24
     - -0.17
     - -0.06
   * - lane partial register
     - -0.42
     - -0.31
     - -0.12
     - +0.09
     - -0.11
   * - lane unit multiples
     - -0.72
     - -0.73
     - -1.09
     - -0.10
     - +0.16
   * - lane ``estimate_q``
     - -0.48
     - -0.58
     - -0.21
     - -0.18
     - -0.24
   * - lane tracker (``staged_q``, ``remaining_q``, ``open_q``)
     - -0.84
     - -0.41
     - -0.28
     - -0.60
     - -0.53
   * - builder ``open_bits``
     - -0.86
     - +0.62
     - +0.39
     - +0.77
     - +0.73
   * - builder ``write_q``
     - -0.31
     - -0.30
     - +1.48
     - +1.15
     - +1.37
   * - builder ``wait_q``
     - -0.47
     - -0.16
     - +0.60
     - +0.57
     - +0.61
   * - builder ``open_position``
     - -0.27
     - -0.12
     - -0.46
     - -0.07
     - -0.11
   * - server ``chunk_marker_time``
     - -0.54
     - -0.77
     - +0.03
     - +0.38
     - -0.05
   * - server ``flush_grant``
     - -0.06
     - -0.19
     - -0.39
     - +0.87
     - +0.96
   * - server ``start_select_q``
     - (none)
     - (none)
     - -0.22
     - -0.21
     - -0.11
   * - intake ``limit_q``
     - -0.22
     - +0.05
     - +0.27
     - -0.04
     - -0.07
   * - intake ``stage_parts``
     - +0.09
     - -0.26
     - +0.24
     - +0.11
     - +0.09
   * - bit timing
     - -0.61
     - -0.53
     - -0.14
     - -0.34
     - -0.40
   * - ingest ``s_rec_tready`` (``clk_core``)
     - -0.09
     - +1.42
     - +0.35
     - +0.73
     - +0.80
   * - frame decoder (``clk_core``)
     - -0.52
     - -0.28
     - -0.26
     - -0.13
     - -0.85
   * - gate enables (read against 1.5)
     - +0.58
     - +0.22
     - +0.32
     - +0.48
     - +0.74
   * - ``clk_bit`` WNS
     - -0.86
     - -0.77
     - -1.09
     - -0.60
     - -0.53
   * - TNS, both clocks
     - -297.6
     - -111.6
     - -65.7
     - -31.9
     - -28.0
   * - failing endpoints, ``clk_bit`` / ``clk_core``
     - 1,019 / 130
     - 660 / 10
     - 374 / 7
     - 194 / 4
     - 247 / 45
   * - cells in the synthesized netlist
     - 143,947
     - 147,522
     - 147,301
     - 151,425
     - 148,748

Run 2 had the first lane commit, the server, the builder's first change, bit timing, the
intake, and prefix trees written in the RTL for the unit multiples. Run 3 added
``open_used_q`` and carry selects held by kept nets, and run 4 (not in the table) the
same carry selects written as ripple blocks, which ABC rebuilt into one chain (unit
multiples -1.58 ns, TNS -133.6 ns, 147,880 cells). Run 5 is the head of the RTL. Run 5's
``clk_core`` misses are all in the frame decoder, whose RTL did not change.

Run 5 has 1,226 cells more than run 1 (0.8%), of which 336 are the kit muxes and most of
the rest the second upper block of each carry select. Against main the pod has 4,801 more
(3.3%), most of them from the fourth pass.

Function at 5bbfd0d, each run with its own ``--out`` (the runs were made before one
comment in ``bit_timing.sv`` was shortened, which is the only difference):

- ``make model-test unit``: all pass.
- ``make bench``: 11 of 11 pass in 49.4 s, record rate 100%, latency 27 cycles.
- ``signoff run signoff/decode_pod.toml --only design,coverage``: design 14 of 14,
  lines 99.67%, branches 98.91%.
- ``signoff run signoff/decode_engine.toml --only design,bench,coverage -j 2``: design
  14 of 14, bench 15 of 15 (record rate 100%, latency 27 cycles, 40 s of runs), lines
  99.72%, branches 99.02%.

Not closed
----------

- The lane tracker misses by 0.2 to 0.6 ns from run to run, with logic that did not
  change. Its path starts at the lane's protocol flags, picks the limit (UART length or
  ``remaining_q``) and compares it with the sample count through the thermometer code.
  Registering the limit would lag a settings write by a cycle.
- Bit timing's ``slot_trim`` and ``slot_deadline`` (-0.40 ns in run 5, -0.10 in run 2)
  come from the intake's ``step_delta`` across the block through the deadline
  comparison.
- ``estimate_q`` (-0.24), ``above_q`` (-0.05), the excess and partial registers and the
  server's new ``start_select_q`` (-0.11) are within the spread between runs.
- The frame decoder's ``clk_core`` paths (the stuff scan from ``held_length``) moved
  between -0.13 and -0.85 ns with unchanged RTL.
- ABC's area recovery against a delay target that no path meets undoes RTL structure
  anywhere in the pod. A synthesis setting that gives ``clk_bit`` logic a target it can
  meet would be a flow change and was not tried.
- The pod is still 0.8% larger than the fourth pass's head.
- No layout past global placement, no tree, no route, no gate-level run, no mutant run
  and no reset X-check on this RTL.

Third pass
==========

The third pass takes the RTL changes of ``runs/rtl_third_pass.rst`` (registered gate
enables, the two-cycle intake step and the lane's partial sum) through the pod's flow
with the clock and repair changes below, and tries the top's flow to global route on
the views of the pod's tree step. No sign-off run was made on it; the sign-off records
are still those of ``runs/second_pass.rst``.

Flow changes
------------

- The pod's ``clk_core`` is delayed at its pin (``flow/pod/cts.tcl``) until the mean
  register arrival of both domains agrees within 0.05 ns. After the tree the two means
  were 3.288 ns (``clk_bit``) and 2.867 ns (``clk_core``); a buffer at the pin and two
  delay cells brought ``clk_core`` to 3.292 ns.
- Scan chain ports get a buffer beside their pins, and the top buffers ``scan_clk``
  (six ports met logic unbuffered in the second pass).
- Hold is repaired after the tree with a 0.1 ns margin (0.05 left -0.076 ns at the
  context SRAM). Repair aims under the slew and load limits by 20%.
- The pod has no repair at global route. On the first try of this pass it ran 52
  minutes, left setup at -1.58 ns, and the route after it stopped on congestion
  (GRT-0116), so that run ended there.
- The top: ``test_mode`` is left free in the flow so that repair buffers its net (4.53
  ns of slew at the pods' diodes before), clock nets over a fanout of 8 are split
  after the tree, and the phase port flops move from the early ``clk_bit`` root to a
  leaf delayed into the pods' window. The leaf delay step now finds the leaf cells by
  the ``_cell`` names that the trunk script has given them since commit d154221; a clean
  top run stopped there before.

Pod
---

``make decode_pod-grt`` and ``make decode_pod-route`` at 4 and 8 threads, RTL of commit
2d90ddd with the flow of commit 2adf6ef (branch ``pass3b``). Setup at the slow corner
after the tree and repair, and at global route with placement parasitics and propagated
clocks (an ``openroad`` session on ``5_1_grt.odb``)::

  u_bit_recovery.g_lane[3].u_lane.done$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    7.242    8.087   -0.846 (VIOLATED)
  u_bit_recovery.g_lane[0].u_builder.open_bits[4]$_DFFE_PN0N_/D (sg13g2_sdfrbpq_1)    7.540    8.385   -0.845 (VIOLATED)
  u_bit_recovery.u_intake.limit_q[23]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    7.107    7.922   -0.815 (VIOLATED)
  u_ingest.s_rec_tready$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   12.264   13.016   -0.752 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - second pass (frozen RTL)
     - third pass
   * - setup after the tree, repaired
     - -1.54 ns
     - -0.834 ns (TNS -208)
   * - setup at global route
     - -1.91 ns, after 37 minutes of repair
     - -0.846 ns (TNS -309), no repair
   * - hold at global route
     - not read
     - +0.104 ns
   * - worst path after the tree
     - start-time gate enables
     - lane ``done``, builder ``open_bits``, intake ``limit_q``
   * - mean register arrival, ``clk_bit`` and ``clk_core``
     - 3.21 and 2.64 ns (routed)
     - 3.288 and 3.292 ns (after the tree, placement estimate)
   * - global route
     - 51 minutes, no overflow
     - 21 minutes, no overflow
   * - detailed route
     - 93 minutes, no violation
     - 75 minutes to no violation, then antenna rounds (36, then 1, then 1 violation,
       about 20 minutes each); the flow's 2 h limit stopped it before the database was
       written

Top
---

The top was run to global route on the pod views written from the tree step of this
pass's first pod try (RTL of commit a7eefd3, whose ports are those of 2d90ddd; ``make
decode_pod-views VIEW_SOURCE=4_cts``). Two ideas were judged there:

- With the registered one-hot AXI4-Lite read (commit 389aa04) the first global route
  did not converge: after 45 extra iterations it still had about 13,900 congested tiles
  at x = 3.5 to 5.0 mm, around the register block and the matcher (``pred_mask``,
  ``pred_value``, ``word_select_q``), spilling into the pods' blocked outline. Slew
  margins of 40 and of 20 both did so. The run was stopped and the change reverted.
- Without it (branch ``pass3c``), global route needed four extra iterations, and the
  read path met timing: +0.67 ns at ``clk_cfg`` to ``s_axil_rdata`` (slow corner,
  placement parasitics), against -3.21 ns at sign-off in the second pass, whose read
  path ran through weak buffers.

The top's misses at global route without the read change::

  cfg_phase (output)                      3.386    5.300   -1.914 (VIOLATED)
  scan_out[13] (output)                  13.769   16.701   -2.932 (VIOLATED)
  u_pod3/scan_in[1] (decode_pod)          8.244    9.362   -1.118 (VIOLATED)

The phase outputs now leave from the delayed leaf, and their budget counts from the
top's mean ``clk_bit`` register arrival, which the five divider and synchronizer flops
on the early root still pull down to about 1.6 ns. The chain ends of pod 3 cross the
strip to the top's scan ports. Hold was -0.143 ns at ``s_axil_wready`` after repair.

What was not done
-----------------

- The pod's routed database was not written: ``make decode_pod-route`` ran into the
  flow's time limit (``FLOW_TIME_LIMIT``, then 2 h for one ORFS call) in its third
  antenna round, on one violation that each round left. Each round inserts a diode, then
  redoes pin access (about 10 minutes) and an incremental route (about 10 minutes), up
  to the flow's default of five rounds, so the step can take 3 h. The limit is now 4 h,
  and the repeated single violation needs a look before the next route.

- No sign-off run, flat timing, clock report or port timing on the third pass.
- The top was not taken past global route; the phase output budget and the chain ends
  of pod 3 need a decision before it is.
- The pod's cell count was not measured on this pass.

Routed-database ECO in rounds
=============================

The ECO stage (``flow/eco_route.tcl``) now routes its changes on both levels. Each round
reads the extracted wires of its input from a SPEF that ``flow/eco_extract.tcl`` writes
in a session of its own, and the router runs in a session that never extracted. Both
levels started from the fourth pass's routed databases (``5_2_route_routed.odb``), the top
with the fourth pass's pod views. Figures below are from the flow's extraction (OpenRCX,
slow and fast corners), not from ``signoff``: fill, the final report, the GDS, the pod's
views and the sign-off runs on these databases were not run in this pass.

First routed attempt on the pod
-------------------------------

With the extraction moved out, the stage as it stood (delay-gate split, the resizer's
``repair_design`` with a fanout limit of 8, clock fixes, hold gates, antenna buffers)
routed on the first attempt at 10 threads: 611 nets in 16 minutes, then 31 nets over the
antenna ratio, one left after their buffers. Its extracted result was much worse::

  before   setup -1.015 ns   TNS -361.4 ns   hold -0.163 ns
  after    setup -2.561 ns   TNS -680.5 ns   hold -0.631 ns

- The resizer had met the fanout limit with chains of ``sg13g2_buf_1`` on critical nets.
  On the worst path, ``u_intake.step_delta[18]`` to ``u_timing.g_channel[1].remaining_q[23]``,
  ``fanout48517`` drove 224 fF at a slew of 1.41 ns and three such buffers cost 2.9 ns.
  The resizer judges on global routes, which did not show these wires.
- Hold failed at both ingest SRAMs' ``B_ADDR[8]`` (-0.631 and -0.537 ns). The resizer
  mended the pin's 1.5 ns slew, and that slew had stood in for a hold delay: the SRAM's
  hold time is 0.65 to 0.77 ns at the slow corner, and the hold gates had been chosen
  on the wires before the repair.

The fanout and slew steps were rewritten to work on the extracted wires, and the resizer
is no longer used:

- A signal net over the fanout limit keeps its seven loads with the least setup slack on
  the driver and hands the rest, in groups along their wider spread, to ``sg13g2_buf_4``
  cells at the groups' centres.
- A net with a pin over its slew or capacitance limit gets an ``sg13g2_buf_8`` at its
  driver for all its loads.
- A second round repeats the hold and antenna steps on the first round's extracted
  result.
- The clock slew threshold went from 0.2 to 0.16 ns at the slow corner. The five pins
  that the sign-off had over 150 ps at typical read 0.89 times their slow-corner slew
  (``bytes_patch`` 0.269 ns against 0.302 ns), so 0.2 ns left the five pins at 151 to
  154 ps on ``clknet_4_10_0`` of the intake's limit clock.
- The resizer's parasitics estimate also refused to run once a pod pin's net had a new
  buffer (EST-0005), and after an incremental global route it stopped on a net it found
  routed to one of five pins (RSZ-0074). Without the resizer neither arises.

Top
---

Round 1 at 4 threads: 3 loads moved off delay gates, 9 fanout buffers, 33 slew buffers
(most of them at the pods' ``pkt_tdata`` and ``cfg_rdata`` outputs, whose wires run up to
1.4 mm to the arbiter), 1 clock buffer cloned and 6 clock nets buffered, 216 hold gates
(9 endpoints left for their setup and 3 at the AXI4-Lite ready outputs), 465 nets routed
again at the first attempt, and three antenna rounds (13, 3 and 0 nets). Round 2 put 11
more hold gates and stopped in the router's post-processing (DRT-0206, a connectivity
error) after three iterations with 10 violations; the cause was not found.

.. list-table:: Top, flow extraction
   :header-rows: 1

   * -
     - fourth pass
     - after round 1
   * - setup, worst
     - -1.878 ns (phase outputs)
     - -1.879 ns (phase outputs)
   * - AXI4-Lite read data (``s_axil_rdata``), setup
     - +0.17 ns
     - +0.32 ns
   * - matcher ``difference_q`` (``clk_core``), setup
     - -0.45 ns
     - -0.63 ns
   * - TNS
     - -7.1 ns
     - -7.6 ns
   * - hold, worst
     - -0.452 ns
     - -0.232 ns (``s_axil_wready`` port), -0.20 ns at ``u_pod0/cfg_wdata[20]``
   * - slew over the limit
     - 3.56 ns at ``_20601_/B1``
     - 2.65 ns at ``_20559_/B1`` (one pin)
   * - fanout and capacitance over the limit
     - a clock buffer at 9, ``copy_q[110]`` at 0.31 pF
     - none

The sign-off had the read data at -0.444 ns where the flow's extraction has it at
+0.17 ns, so the read path is not known to pass. The matcher's ``difference_q`` paths
fail only on the flow's extraction; they lost 0.18 ns in this round and the cause was not
traced.

Pod
---

Round 1 at 10 threads, from the fourth pass's routed pod: 32 loads moved off delay gates
in four rounds and 8 gates removed, 55 fanout buffers (lane ``estimate_q`` and ``unit_q``
bits, the channel settings), 1 slew buffer, the intake's ``behind_clock`` root cloned, 6
clock nets buffered (``bytes_patch`` and the intake's limit clock among them), 230 hold
gates with none left, 611 nets routed again at the first attempt, and antenna rounds of
30, 3 and 0 nets.

.. list-table:: Pod, flow extraction
   :header-rows: 1

   * -
     - fourth pass
     - after round 1
   * - setup, worst
     - -1.015 ns
     - -0.912 ns (lane 3 ``done``, then builder ``queue_bits`` and ``open_bits``)
   * - TNS
     - -361.4 ns
     - -156.9 ns
   * - hold, worst
     - -0.163 ns
     - -0.223 ns at both ingest SRAMs' ``B_ADDR[8]``, -0.10 ns at ``scan_out[0]``
   * - slew, capacitance over the limit
     - SRAM ``B_ADDR[8]`` (1.5 ns in the sign-off)
     - none
   * - fanout over the limit
     - ``behind_clock`` root (16), lane ``estimate_q`` (9)
     - ``scan_en`` port only (19)
   * - nets over the antenna ratio
     - one in the sign-off
     - none after the buffers

The ``B_ADDR[8]`` hold miss is the one that the first try showed, smaller: the slew
buffer at ``read_pointer_q[8]`` took out the slow slew that had delayed the pin. The
second round put 14 more hold gates and was stopped in its first optimization
iteration (785 violations after the first pass over 26 nets) so that the session could
end between runs; its result is not measured. The round 1 database stands as
``build/decode_pod/results/5_2_route_eco1.odb``.

What was not done
-----------------

- Neither ECO result went through fill, the final report, the GDS, the views or a
  sign-off run. The signed-off figures in the README are still the fourth pass's.
- The top's round 2 did not route (DRT-0206), and the pod's was stopped before it ended.
- The top's round 1 was judged against the fourth pass's pod views, not the views of the
  pod after its ECO.
- A dry run (``make -n``) of ``<level>-eco-from-route`` ran the copy of ``5_2_route.odb``
  because its recipe line also called make; it overwrote the pod's saved routed
  database with a failed ECO result, which was restored from a copy. The copy now
  stands on a line of its own.

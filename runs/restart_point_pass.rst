Restart-point pass: settings at one restart point, and the repaired layout's timing
=================================================================================

A settings write reached the frame decoder ahead of its restart, and the repair pass's
layout had lost setup, hold, electrical and clock figures that the fifth pass met. This
pass mends both in the RTL and the flow, and lays both levels out once for it and for
what the repair pass left open. Figures are the command's unless a line says otherwise.

What changed
------------

.. list-table::
   :header-rows: 1

   * - fault
     - change
     - commits
   * - the frame decoder read ``CH_CONTROL`` as it stood when a chunk arrived, so chunks
       framed before the restart were decoded with the new setting (0x0e came out with
       ``FRAMING``, 0xeb as 0x6b)
     - bit recovery loads each channel's copies in the slot load that takes its restart
       (``settings_take``), bit timing forms the restart record's ``related`` from the
       setting being loaded, and the frame decoder keeps a copy of each channel's
       setting (``kept_control``), loaded from bit recovery's copy with the flagged
       chunk; a second restart waits while the flag of the first is on its way
     - cb6cb7a, c7d8c89, 4e2eac8, 4f3857f (merged at 05a01fa)
   * - no test caught it
     - ``config_live_c``, the third phase of ``config_live``: 20 live writes from 8N1 to
       7N1 and back, 3 records before to 8 after the record that completes a target
       character, judged against one restart point; and a bench check that each lane's
       settings inputs change only at its restart point
     - 866ced0, bd25ba0, 7d17772, 0bcbada (merged at 323b623)
   * - ``start_select_q`` in the chunk server drove 40 marker-time gates across the pod
       (-0.859 ns, 310.6 fF)
     - each chunk builder registers the server's choice beside its times and drives
       only its served START slots; the server ORs the queues' times
     - 56f18af
   * - the deadline difference in bit timing was two 13-bit ripple blocks (-0.66 ns from
       ``step_delta``)
     - carry selects of 7-bit blocks joined by kit muxes (``carry_select``)
     - b3ef8ff
   * - ABC rebuilt the lane's 17 comparison trees as chains of about twenty gates
       (``done`` -1.05 ns and ``above_q`` -0.97 ns after the tree, trial layout)
     - the top three levels of each carry tree are kit cells (``threshold``,
       ``carry_tree``), and the tracker reads its limit from a copy taken every cycle
     - 4a4d86d, cc2cb01
   * - the top's ECO on the pod's final views chained clock buffers and put antenna
       buffers on a clock net (0.42 ns of clock slew, -0.44 ns of hold at a matcher
       scan path), and left the AXI4-Lite front registers 0.66 ns before the
       ``clk_cfg`` mean
     - the antenna step puts a diode beside each gate of a clock net, the clock step
       gives spread clock pins a buffer each, and the clock-delay round delays the ten
       early ``clk_cfg`` leaves of those registers by a delay gate each
     - 9efbe13
   * - the pod's global route could not clear its last overflow: it dropped the
       double-spaced rule from one gated clock net at a time for 35 minutes, and then
       kept one Metal3 edge over
     - gated clock nets inside units lose the rule before the route, the stage's routes
       take ``-allow_congestion``, and the margin antenna repair routes again where it
       dropped the routes; the detailed router cleared the edge
     - a078807, d0c21ba

Trial runs
----------

The top's ECO chain was first run on the repair pass's routed top with the pod's final
views of that pass, in a copy of the top's build folder (4 threads): ``signoff run --only
slack,clocks,electrical`` then read setup +0.148 ns, hold -0.439 ns at the slow corner
(``u_matcher.g_copy[1].copy_q[133]`` into ``copy_q[134]``, behind two antenna buffers and
a second clock slew buffer), ``clk_cfg`` port skew 0.660 ns and 420.7 ps of clock pin
slew at four matcher pins, electrical clean. One more round with the ECO changes of
commit 9efbe13 (clock delays, electrical, clock, hold, antenna) took the clocks and
electrical checks to pass, setup to +0.131 ns and hold to -0.015 ns at the fast corner on
two matcher scan endpoints, which a later round's hold step repairs. With the chunk
server and bit timing changes alone (commit b3ef8ff), a trial of the pod to the tree
(4 threads) ended the tree stage's repair at -0.878 ns on lane 2's ``done``, through a
comparison chain of about twenty gates. With the lane changes and the settings repair as
well, the layout's tree stage ended at -0.267 ns on four endpoints, at a scan input of
the intake.

Function
--------

The settings repair's bench phase ``config_live_c`` fails on the RTL of commit 8d959a8 on
7 of the 10 channels written from 8N1 to 7N1 (14 errors, for example channel 0: "8 beats
fit no single restart between records 109 and 132"), and passes on the repaired RTL. The
lane settings check (``LANE_SETTINGS_TAKE``) failed with 20 errors on a scratch copy of
the repaired bit recovery whose copies load every cycle. The unit tests of bit recovery
gained a check of every flagged chunk against the setting in force when its item was
formed, which failed with 19 errors without the second-write hold.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make bench``, commit 323b623 (settings repair and its phase)
     - 11 of 11, 37.2 s
   * - ``make bench``, commit 77c0079 (with the ``corners`` phases)
     - 11 of 11, 45.1 s beside the pod's ECO round (12 threads)
   * - pod ``--only lock,design,bench,mutants,coverage``, CI of commit 9efbe13
     - pass: record rate 100%, latency 27, lines 99.2%, branches 98.5%, mutants 28 of
       30 and 15 of 20
   * - top, same run
     - mutants 24 of 30 (26 needed): survivors in the new carry selects, the SCL invert
       and the matcher
   * - top, bench of commit ce7e5b3 (``corners`` phases for survivors 5, 14, 107, 108)
     - pass: 26 of 30 and 16 of 20; the bench check noted 43 s for the runs

The surviving mutants of the top's draw and their analysis are in
``mutant_survivors.rst``.

Pod
---

Synthesis gave 81,109 cells without buffers and ties (81,423 in the repair pass) and
2,694,360 um2 of cell area with the SRAMs (2,689,346). The lanes' kit-cell carry trees
cost about 22,000 um2 of it; with kit cells on every level of the trees they had cost
54,500 um2, and the top three levels alone keep the trees' depth.

Laid out with 8 threads to the tree and 12 from the global route: synthesis 2 min, global
placement 6 min, tree 15 min, after which setup read -0.267 ns on four endpoints (a
scan input of the intake) and hold +0.027 ns. The global route first ran 35 minutes
without converging, dropping the tree builder's double-spaced rule from one gated clock
net at a time, and was stopped; with the rule dropped from the 526 gated clock nets inside
units it ended with one Metal3 edge over after 30 iterations (6 min), beside the chunk
server, where the builders' time registers sit at 86% cell density. Padding those
registers by a site made it 31 edges, so that was not kept. The margin antenna repair
then dropped the routes, so the level is routed again after it (6 min more). Detailed
routing cleared the edge and its antenna rounds in 46 minutes (136, 7 and 1 antenna
violations), without violations.

.. list-table:: Pod ECO rounds (the flow's extraction, slow setup and mixed-corner hold)
   :header-rows: 1

   * - after
     - setup (ns)
     - TNS (ns)
     - hold (ns)
     - what the round did
   * - routing
     - -5.003
     - -502.4
     - -0.270
     - 1,182 func and 1,137 shift endpoints under 0.05 ns at the fast corner alone; the
       worst path runs through a ``sg13g2_nand4_1`` of the marker-time OR that drives
       314 fF to the chunk server
   * - round 1
     - -1.903
     - -229.8
     - -0.169
     - 84 setup delay gates split, electrical and clock steps, 1,219 hold gates
       (10 endpoints left), 35 and 3 antenna nets; 27 minutes of routing
   * - round 2
     - -4.267
     - -68.1
     - -0.291
     - 55 buffers of four resizer chains taken out, sizing (-1.010 ns on the first
       round's wires), 297 hold gates, 17 and 4 antenna nets; its routes left a
       ``sg13g2_nand4_1`` of the OR driving 290 fF (-4.36 ns at ``chunk_marker_time[86]``)
   * - round 3
     - -1.259
     - -23.2
     - -0.221
     - delay gates split, sizing, 2 slew buffers for the 4 pins over the limits, hold
       gates, 9 antenna nets; 34 minutes

The third round ended the pod's ECO. Fill, final report and GDS took 9 minutes, the
views 3 (one session a corner).

.. list-table:: Pod sign-off reads, ``signoff run --only slack,clocks,electrical,antenna,size`` on the final database (4 threads, 10 minutes)
   :header-rows: 1

   * - check
     - result
   * - size
     - 81,054 cells (51,000 at most), listed
   * - slack
     - setup -1.2587 ns slow (130 of 27,083 endpoints, ``g_lane[7].u_builder.queue_kind[2]``
       to ``u_server.chunk_marker_time[47]``); hold -0.256 ns fast, -0.221 ns typical and
       -0.117 ns slow (``g_lane[3].u_lane.candidate_time_q[32]`` to ``staged_time_q[32]``,
       3 endpoints)
   * - electrical
     - passes; the pending row it had is removed
   * - antenna
     - passes
   * - clocks
     - passes (13 of 13): ``clk_core`` port skew 0.439 ns, clock pin slew 116.6 ps,
       register arrival 2.30 ns at the slow corner

The marker-time OR of the chunk server is now the pod's long timed wire, where the
select register was in the repair pass: the queues' gated times meet in one OR near the
builders, and its last gate drives the wire to the output register.

Top
---

The top was not laid out again: its routed database of the repair pass (routed on the
pod's tree-stage views of that pass; the pod's outline, pins and obstructions are the
same) was taken through its three ECO rounds from the router's database on the pod's
final views of this pass, with this pass's ECO changes (10 threads, 37 minutes), then
fill, final report, GDS and renamed cells (4 minutes).

.. list-table:: Top ECO rounds (the flow's extraction, slow setup and mixed-corner hold)
   :header-rows: 1

   * - after
     - setup (ns)
     - hold (ns)
   * - routing
     - -1.815
     - -0.327
   * - round 1
     - -0.103
     - -0.091
   * - round 3
     - -0.061
     - +0.043

``signoff run --only slack,clocks,electrical,antenna`` on the final top (6 threads,
3 minutes) passes every measured item: setup +0.137 ns (``u_result_fifo``), hold
+0.018 ns (+0.044 ns at the fast corner, a matcher scan path), ``clk_cfg`` port skew
0.493 ns (the early AXI4-Lite leaves now behind their delay gates; 0.6 allowed),
``clk_core`` 0.104 ns, clock pin slew 115.4 ps, electrical and antenna clean. Its three
pending rows (slack, electrical, clocks) failed only because each said that a check
misses, and are removed.

The pod's full run (``signoff run signoff/decode_pod.toml -j 4``) started before its
electrical row was removed, so its electrical check fails on that row alone ("nothing
fails under the pending row decode_pod:electrical"); it was still running when this
record was written, with lock, design, placement, structure, crossings, antenna, equiv,
grid, parasitics, corners, exceptions, constrained, clocks, sdc, LVS (12 of 12), bench
(15 of 15; the runs took 53 s on the loaded machine), rtl, routing, macros, DRC (3 of 3,
main decks), power, gate-level runs (22 of 22), static IR drop (0.06% on VDD), coverage
and mutants (2 of 2) passed, size and slack open. It ended SIGNOFF FAIL on electrical and
on record, whose figures moved from those of the fifth pass's ``--record`` run (setup
-1.2587 against -0.14846 ns, hold -0.2559 against +0.0175 ns, 168,690 against 148,740
synthesized cells, power 76.9 against 92.9 mW); the record is not renewed while size and
slack miss, and ``decode_pod:record`` lists it. The top's full run, the
hand-off (``make views``) and the project's own checks were not run on this pass.

Open
----

- The pod's size and utilization stay listed (81,109 cells, 56.4% at floorplan). Nothing
  on this pass brings them back to the fifth pass's 70,934 cells: the lane's 16 sample
  points a step and the start times carried with their items are what the record-rate
  repairs need, and the cheaper structures tried here (the chunk server's selection in
  the builders) saved about 300 cells.
- The pod's setup (-1.259 ns) is not back to the fifth pass's -0.148 ns, nor to the
  repair pass's -0.859 ns; the marker-time OR of the chunk server is now the long, timed
  wire across the pod that the select register was before. Registering the served times
  in the builders, or the OR in two stages, would take it off the single cycle.
- The pod's hold misses by 0.256 ns on three lane endpoints after the third round.
- The bench's 11 runs take over 40 s on a loaded machine since the ``corners`` phases
  (45.1 s); not timed on an idle machine.
- The top's draw's survivors 12, 15, 18, 25, 94, 96, 100 and 110 stand
  (``mutant_survivors.rst``); 18 cannot be reached from the block's ports.

Travel pass: each restart's setting travels with its flag
=========================================================

A second settings write to a busy channel was held in bit recovery until the first
restart's flag had reached the frame decoder, so it could act after its own response.
This pass takes the hold out, lays the pod out again from synthesis for it, takes the
top's routed database through its ECO rounds on the pod's new final views, and runs the
sign-off at both levels with the hand-off and the project's own checks. Figures are the
command's unless a line says otherwise.

Cause and change
----------------

The frame decoder kept one copy of each channel's ``CH_CONTROL`` and loaded it from bit
recovery's copy as it took the chunk with the restart flag. Bit recovery could therefore
not load a newer copy while that flag was on its way, and held a second restart
(``settings_due = restart_wait_q & ~restart_q & ~restart_held``) for as long as the flag
stood in the lane's step, the staged item, the item, the builder's open chunk or queue,
or the chunk output. The first record after a reset counted as such a restart too.

The decoder needs only the protocol (``CH_CONTROL[2:0]``) and the UART format
(``[16:12]``) of a setting. Those 8 bits now travel with the flag: bit recovery copies
them in the restart's own cycle (``frame_setting_q``, a cycle after ``control_q``, so
that a step that ends in that cycle still passes the earlier flag on with the earlier
setting), the lane's staged item and item carry them, the builder's open chunk and queue
carry them beside ``open_restart_q`` and ``queue_restart``, the server's output register
carries them as ``chunk_setting``, and the decoder's ``kept_setting`` loads them from
the flagged chunk. ``restart_held`` and its terms in the lane and the builder are gone,
and *Settings writes* states one rule again (the clause "unless it follows an earlier
write to the same channel too closely" and the section's last paragraph are removed).

In the same RTL the chunk builders register their served START selects with each slot's
kind and buffer at the core edge (``select_q``), so the kind decode leaves the
marker-time path.

.. list-table::
   :header-rows: 1

   * - change
     - commit
   * - settings travel with the restart flag, served START selects registered,
       specification, unit tests
     - 4e4e341
   * - bench phase ``config_live_d`` and its model support
     - fad68ec, b3c870c (merged at 6d2869b)
   * - ``corners`` traffic for the pod's survivor 2
     - ec2e86d
   * - the pod's ports at the top's shapes: ECO step ``pins``, a fourth pod round, the
       IO placement's hook and the shapes table with its generator
     - dec76ee

Function
--------

``config_live_d``, the fourth phase of ``config_live``, sends two writes to each of 16
UART and CAN channels, the second chained on the first's response, and accepts a
channel's frames only from a pair of restart points inside the two writes' windows. On
the RTL of commit 3587a54 it fails on channels 0, 9 and 24, for example::

  channel 0: 4 beats fit no pair of restarts, the first before records 197 to 223 and
  the second before records 207 to 233 (writes issued at records 213 and 223, answered
  at 223 and 233)
  channel 0: they are the frames of a first restart before record 197 and a second
  before records 234 to 237

On the RTL of commit 4e4e341 every channel fits (channel 0: restarts before records 197
and 227). The phase's seed (68) was chosen because it shows the fault; seeds 67 and 69
gave one and no failing channel on the old RTL. The unit test of bit recovery checks
every flagged chunk's ``chunk_setting`` against the setting of the restart that the lane
passed on; with the copy loaded together with ``control_q`` it failed with 69 errors.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make bench``, RTL of 4e4e341 with the bench of 3587a54
     - 11 of 11, 38.85 s beside the pod's synthesis
   * - ``make bench``, commit 6d2869b (with ``config_live_d``)
     - 11 of 11, 37.76 s beside the pod's detailed route (10 threads)
   * - unit tests of bit recovery, the frame decoder and the pod
     - pass (236 flagged chunks checked)

Pod
---

Synthesis gave 82,463 cells without buffers and ties (81,109 in the restart-point pass)
and 171,422 in all. The pod was laid out with 8 threads to the tree and 10 to 12 from the
global route: synthesis 2 min, floorplan and placement 8, tree 3 (setup -0.205 ns on
three scan inputs of the intake, hold +0.036 ns), global route 18 (four edges over, the
margin antenna repair dropping the routes and the level routed again), detailed route 33
without violations. The three ECO rounds took 110 minutes, fill, final report and GDS 4,
the views 1.5 (one session a corner).

.. list-table:: Pod ECO rounds (the flow's extraction, slow setup and mixed-corner hold)
   :header-rows: 1

   * - after
     - setup (ns)
     - TNS (ns)
     - hold (ns)
     - what the round did
   * - routing
     - -12.250
     - -836.4
     - -0.423
     - the marker-time OR's ``sg13g2_a221oi_1`` and ``sg13g2_nand4_1`` gates drove
       226 fF and 475 fF of detoured wire to the chunk server (``nand4`` at
       726, 858 um, its load at 660, 1085 um), 8.4 ns of slew at the last buffer
   * - round 1
     - -2.704
     - -402.2
     - -0.177
     - 110 setup delay gates split, fanout and 154 slew buffers (385 pins over), clock
       clones, 1,221 hold gates (14 endpoints left), two antenna routes
   * - round 2
     - -3.396
     - -203.1
     - -0.089
     - 3 chain buffers out, 932 cells sized (-1.577 ns on the first round's wires),
       314 hold gates; its routes left ``select_q[3]`` of lane 0's builder driving
       510 fF itself
   * - round 3
     - -2.113
     - -119.0
     - -0.075
     - delay gates split, sizing, 6 slew buffers (22 pins over), 52 hold gates, 649 nets
       routed again

.. list-table:: Pod sign-off reads, ``signoff run --only slack,clocks,electrical,antenna,size`` on the final database (4 threads, 9 minutes)
   :header-rows: 1

   * - check
     - result
   * - size
     - 82,440 cells (51,000 at most), listed
   * - slack
     - setup -2.1125 ns slow on 274 of 27,828 endpoints (``u_intake.head[52]`` into
       the ECO clone of the limit clock gate), -0.1117 ns typical on one; hold passes at
       every corner (+0.024 ns fast, +0.123 ns slow)
   * - electrical, antenna
     - pass
   * - clocks
     - 11 of 13: ``clk_core`` port skew 0.709 ns slow and 0.578 ns typical (0.5
       allowed) at 4 of 669 port registers (``u_ingest.rec_valid`` at 2.970 ns, mean
       2.261 ns); clock pin slew 130.6 ps

The misses after the rounds, by register group (slow corner, the command's SPEF, read in
``sta`` on the final database):

.. list-table::
   :header-rows: 1

   * - endpoints
     - worst (ns)
     - group
   * - 58
     - -1.39
     - ``u_server.chunk_marker_time``
   * - 52
     - -0.29
     - the lanes' ``estimate_q``
   * - 40
     - -1.73
     - ``u_intake.limit_q``
   * - 16, 12, 9
     - -0.36, -0.27, -0.24
     - the builders' ``queue_position``, ``open_position``, ``select_q``
   * - 7, 6, 5
     - -1.09, -0.86, -0.93
     - the lanes' partial-sum clock gates, the settings take gates, ``restarted_q``

The cause is the same as in the restart-point pass, and larger: the builders' time
registers, their selects and the 8-lane OR meet beside the chunk server, where the global
route could not clear its last edges and the router detoured the OR's nets. The ECO's
routes of its own changes detour again, so the rounds trade one long net for another
(round 2 came out worse than round 1). The select registers that this pass added took the
kind decode off the path, but their fanout of 40 gates a slot now spans the same crowded
area. The settings carried with the flag added about 330 registers and 1,350 cells to
bit recovery.

Top
---

The top was not placed or routed again: its routed database of the repair pass (the
pod's outline, pins and obstructions are unchanged) was taken through its three ECO
rounds from the router's database on the pod's final views of this pass, with 8 threads
(20 minutes), then fill, final report, GDS and renamed cells (3 minutes).

.. list-table:: Top ECO rounds (the flow's extraction, slow setup and mixed-corner hold)
   :header-rows: 1

   * - after
     - setup (ns)
     - TNS (ns)
     - hold (ns)
   * - routing
     - -1.815
     - -76.4
     - -0.327
   * - round 1
     - -0.052
     - -0.1
     - -0.101
   * - round 2
     - -0.072
     - -0.2
     - -0.072
   * - round 3
     - -0.072
     - -0.2
     - -0.079

``signoff run --only slack,clocks,electrical,antenna`` on the final top (4 threads,
3 minutes) passes every item, against the flow's mixed-corner reading: setup +0.148 ns,
hold +0.020 ns (a shift path at the fast corner; +0.043 ns in func), ``clk_cfg`` port
skew 0.494 ns (0.6 allowed), ``clk_core`` 0.105 ns, clock pin slew 116.3 ps, electrical
and antenna clean.

Ports
-----

The top's full run failed ``macros`` ("lef/decode_pod: 143 differences from the LEF that
the layout was made with") and ``lvs`` ("142 faults at the macro's edge: the LEF pin
cfg_ack has no Metal4 under it ..."). The pod's IO placer places each port group (the
record stream, the packet stream, the resets, the configuration bus and scan) anywhere in
its range on the edge (``pins.tcl``), so the groups slide with the placement: 143 of the
pod's 190 signal ports stood away from where the top's routes, made on the repair pass's
pod, end (``cfg_ack`` at x = 972.86 um against 1043.90 um). The restart-point pass's final pod had 137 ports off the same way; its
record's note that the pins were unchanged was not checked against the top, and its
top's full run was not made.

``flow/pin_shapes.tcl`` writes the ports' shapes from the master that the top's database
holds (``flow/pod/pin_shapes.tsv``). A fourth ECO round with the new step ``pins`` (and
antenna) moved the 143 ports of the routed pod to those shapes and routed their nets again
(21 minutes with its extraction and hold lists; two antenna buffers, on
``s_rec_tdata[54]`` and ``[27]``), then fill, final report and GDS (4 minutes) and the views
(1.5); the views' LEF then matches the table on all 190 ports. The top's fill, final
report and GDS were made again on the new pod GDS. The flow's IO placement now ends with
every port at its shape (``flow/pod/port_shapes.tcl``, 0 of 190 shapes differ on the pod's
floorplan), so a pod laid out again keeps them.

``signoff run --only slack,clocks,electrical,antenna,macros`` on the top with the new pod
views (6 threads, 2 minutes) passes every item, ``macros`` 11 of 11, with the same
figures as before the move: setup +0.148 ns, hold +0.020 ns at ``m_res_tdata[26]`` in
shift at the fast corner.

The top's full run on the final pair (``signoff run -j 4``, 47 minutes, beside the pod's run for its
first 7 minutes; a first run, beside the pod's run and CI, lost a DRC deck to the
out-of-memory killer and was ended, and the one before it, on the pod before the port
move, had failed macros and LVS as above):

.. code-block:: text

   SIGNOFF FAIL decode_engine (not signed off): 28 passed; failed: record; open: gatesim,
   levels; not applicable: frozen, rebuilt, faults
   fail power_mw: 340.51, recorded as 386.78 (within 7.74)
   fail setup_slack_ns: 0.14801, recorded as 0.3349 (within 0.1)
   fail wire_length_um: 3.3836e+06, recorded as 3.2933e+06 (within 6.59e+04)

DRC (3 of 3), LVS (11 of 11), static IR drop (0.10%, 1.2 mV), macros (11 of 11), slack,
clocks, electrical, bench, coverage and mutants (26 of 30, 16 of 20) pass. Gatesim fails
0 of 22 items, every run from two or three of the three random starts on a frame out of
pod 3 straight after the power-on reset ("unexpected header on channel 28, none
expected" at core cycle 18), the ``tool:`` row's cause; levels waits for the pod's PASS;
the record check's moved figures are listed as ``decode_engine:record``.

Hand-off and the project's own checks
-------------------------------------

On the final databases, with the pod's ports at the top's shapes (``make views``, then
``make -k own-checks``, 2 threads, 32 minutes):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - hand-off (``make views``)
     - every written SDC loads alone and times as written (12 of 12); the target fails on
       the clock report's partial annotation, 377 drivers with parasitics on part of
       their net (162 in the fifth pass), cause not found
   * - four-state reset
     - passes on both synthesized netlists
   * - scan shift
     - passes on both routed netlists (the pod's 4 chains, the top's 20)
   * - flat timing
     - fails: func slow setup -1.720 ns (``u_pod0``'s intake limit clock gate), TNS
       -314.9 ns; hold -0.208 ns slow (``m_res_tdata[26]``), -0.370 ns fast
       (``core_phase``); shift hold -0.218 and -0.333 ns
   * - clock report
     - fails: insertion 5.295 ns (5.1 allowed), skew 1.322 ns within a pod's ``clk_bit``
       sinks and 0.984 ns within its ``clk_core`` sinks (0.8 allowed); trunk mismatch
       0.065 ns at most (0.15 allowed)
   * - port timing, outside at 5.1 ns
     - fails: input setup -1.475 ns slow (``s_rec0_tvalid``), -0.683 ns fast
       (``scan_in[9]``); output hold -1.302 ns slow and -3.474 ns fast
       (``m_res_tdata[26]``)
   * - open paths
     - pass on both final databases (108,012 and 25,328 routed nets)

The flat-timing, clock-report and port-timing rows of the pending list carry these
figures.

Function runs
-------------

CI of commit dec76ee (1,379 s, passed) ran the function checks at both levels: the bench
15 of 15 items at each, coverage 99.2% of lines and 98.5% of branches at the pod, and the
mutant draws, new with the RTL, 27 of 30 and 15 of 20 at the pod and 26 of 30 and 16 of 20
(one proved equivalent) at the top. The pod's survivors are 2 (the served START select
``select_q[4]`` of lane 2's builder stuck at 1 in the AND with buffer 1's times), 26 and
103 (the lane's ``edge_load``), 30 (``frame_segment``'s ``ident_merged``), 91, 92 and 104
(kit-cell carry logic of the lanes' thresholds and bit timing's carry selects). For
survivor 2 the ``corners`` case gained CAN frames cut after their start bit on every
lane, each START the second marker of a fresh chunk, after lane 2 has written start
times with the low twelve bits set (commit ec2e86d); with that select forced to 1 for the
whole word in one pod this traffic alone fails in every pod, but the forced select
already failed the earlier ``corners`` phases, and the draw's mutant, which acts in part
of the AND's logic, still survives with it. The other new survivors were not analyzed on
this pass.

Open
----

- The pod's setup (-2.110 ns) is further from the fifth pass's -0.148 ns than the
  restart-point pass's -1.259 ns. The builders' time registers, their selects and the
  8-lane marker-time OR crowd the area beside the chunk server; the router detours their
  nets, and each ECO round's routes detour again. Spreading that logic (the OR in two
  registered stages across the lanes, or fewer time bits on the wires to the server) is
  an RTL change that this pass did not make.
- The pod's size (82,440 cells) and its utilization at floorplan (57.2%) stay listed.
- The pod's ``clk_core`` port skew misses at four ingest registers (0.713 ns); which
  branch of the ECO's clock splits puts them late was not traced.
- The pod's capacitance misses at one scan output gate (314.6 fF, 300 allowed) that the
  port move left; a round with the electrical step would take it.
- The flat timing, clock report and port timing fail as listed, and the hand-off target
  fails on the clock report's partial annotation.
- Survivor 2 of the pod's draw stands although the bench gained traffic for it; the
  draw's other new survivors were not analyzed.

Sign-off runs
-------------

The pod's full run on its final database, after the fourth round (``signoff run -j 6``,
29 minutes, alone on the machine; an earlier start beside the top's run and CI was ended
by the kernel's out-of-memory killer):

.. code-block:: text

   SIGNOFF OPEN decode_pod (not signed off): 24 passed; open: size, slack, clocks,
   electrical, record; not applicable: frozen, rebuilt, levels, goals, faults
   fail setup/func/slow_1p08V_125C: -2.1098 ns (at least 0), u_bit_recovery.u_intake.head[52]$_DFF_PN0_/Q
     to clone_1_u_bit_recovery.u_intake.u_limit_gate.u_cell/GATE; 275 of 27828 endpoints miss
   fail port_skew/func/slow_1p08V_125C/clk_core: 0.71313 ns (at most 0.5), u_ingest.rec_valid$_DFF_PN0_/CLK
     at 2.988, mean 2.274; 4 of 669 port registers over
   fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst scan_out_gate_2/X 314.6 fF (at most 300)

DRC (3 of 3), LVS (12 of 12), static IR drop (0.08%, 1.0 mV), gate-level runs (22 of 22),
power (80.6 mW), bench (15 of 15), coverage and mutants (27 of 30, 15 of 20) pass. The
record check fails on the figures that moved from the fifth pass's ``--record`` run
(setup, synthesized cells 171,418 against 148,740, cell area, power, timed endpoints,
wire length), which ``decode_pod:record`` lists.

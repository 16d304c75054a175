Fourth pass
===========

The fourth pass takes the RTL of the third pass (commit 2d90ddd, with the AXI4-Lite
read change reverted) to GDS at both levels from a clean build, and signs both off. It
is the first layout of that RTL past global route. Flow of commit 6968103, bench of
commit 876301e.

Flow changes
------------

- Antennas are repaired with a ratio margin of 30 once the design is routed globally
  (``flow/post_grt.tcl``, both levels), and the pod's antenna rounds after detailed
  routing are bounded at three (``MAX_REPAIR_ANTENNAS_ITER_DRT``).
- Each pod's scan ports sit on the top's north edge straight above the pod's own scan
  pins (``flow/engine/pins.tcl``). On the west edge, pod 3's chain ends crossed the
  whole strip and missed their 1 ns budgets by up to 2.9 ns at global route. After the
  tree they no longer appear among the top's misses.

The margin changed nothing: global route's own repair already left no violation, and
the check with the margin found none either, yet the detailed route found 36 antenna
violations in the pod, as in the third pass, and 32 in the top. Global route's estimate
does not see them.

Runs
----

``make decode_pod-cts``, ``-route`` and ``-final`` at 8 threads; the top from the
pod's placed views through placement, then ``make decode_engine-do-cts``, ``-do-grt``,
``-do-route``, ``-do-finish`` and ``-do-gds`` at 4 and 5 threads on the views written
from the pod's tree step (``make decode_pod-views VIEW_SOURCE=4_cts``). The final pod
views were written one corner a session from ``6_final.odb`` before the top's GDS was
merged and signed off.

.. list-table::
   :header-rows: 1

   * - step
     - pod
     - top
   * - synthesis to placement
     - 17 min
     - 4 min
   * - tree, stitching, repair
     - 52 min (repair 47 min); setup -0.834 ns, TNS -208 ns; hold +0.055 ns with 363
       hold buffers
     - 11 min; setup -1.80 ns at ``core_phase``, hold -0.054 ns fast at
       ``s_axil_wready`` with 2,022 hold buffers
   * - global route
     - 11 min, no overflow (Metal2 65%, Metal3 49%, Metal4 41%, Metal5 7%)
     - 14 min with repair, no overflow (Metal2 15%, Metal3 29%, Metal4 2%, Metal5 17%);
       setup -1.96 ns at ``core_phase``, hold -0.136 ns
   * - detailed route
     - 69 min to no violation, then three antenna rounds of about 23 minutes (36, 1,
       1 violations); 138 min in all
     - 35 min to no violation, then two antenna rounds (32, 3, 0); 58 min in all
   * - final report and GDS
     - 9 min
     - 5 min

The pod's repeated violation is one net (``net38151``), whose Metal4 run into two
``sg13g2_a21oi_1`` inputs has a cumulative area ratio of 214.6 against 200. Each round
inserted one diode beside it and the ratio stayed over the limit.

Sign-off
--------

Both levels were run with ``signoff run ... --record`` at the same time, the pod in
full at 8 threads, and the top at 5 threads with every check but ``drc``, ``lvs`` and
``levels``. Those three need the pod's run to have passed ``drc`` and ``lvs`` on the
same GDS, and the top's DRC decks need the machine to themselves (one was killed at
15 GB beside another in the second pass), so they ran after it.

.. list-table::
   :header-rows: 1

   * - level
     - command
     - verdict
     - time
   * - pod
     - ``signoff run signoff/decode_pod.toml -j 8 --record``
     - FAIL: 22 passed, DRC and LVS clean on the main decks, gate-level runs 22 of 22;
       failed: antenna (not yet on the pending list then); open: mutants (25 of 30),
       size, slack, clocks, electrical
     - 44 min
   * - top
     - ``signoff run signoff/decode_engine.toml -j 5 --record --only`` all but ``drc``,
       ``lvs`` and ``levels``
     - PARTIAL: 23 passed, mutants 27 of 30 and 14 of 20; open: gatesim, slack, clocks,
       electrical
     - 36 min
   * - top
     - ``signoff run signoff/decode_engine.toml --only drc,lvs,levels -j 2``
     - FAIL only on a pending row that nothing failed under any more: DRC clean on the
       main decks (front end, back end, wells), LVS clean with the pods as black boxes
       from their clean run; open: levels, since the pod's run ended FAIL
     - 50 min

The pod misses, slow corner unless stated::

  setup  -1.159 ns  u_bit_recovery.g_lane[1].u_lane.item_valid to u_builder.open_bits[12]  1,848 of 24,045 endpoints, -630 ns
  hold   -0.090 ns  u_frame_decoder.decode_bytes[4] to the context SRAM's A_DIN[4]           4 endpoints
  hold   -0.107 ns  s_rec_tdata[0] to the lower ingest SRAM's A_DIN[0] (shift, fast)         43 endpoints
  slew    1.524 ns  the ingest SRAMs' B_ADDR[8] (0.595 allowed)                               9 pins
  fanout 16         clkbuf_0_u_bit_recovery.u_intake.behind_clock (8 allowed)                14 pins
  clock slew 269 ps u_frame_decoder.bytes_patch (typical, 150 allowed)                        10 pins
  antenna 214.6     net38151 on Metal4 (200 allowed)                                          1 net

The top misses::

  setup        -0.444 ns  u_registers.addr_q[4] to s_axil_rdata[14]                 11 endpoints
  output setup -1.889 ns  u_clock_reset.core_phase to core_phase                     2 endpoints
  hold         -0.378 ns  u_registers.cfg_wdata[26] to g_predicate[2].channels_q[26] 28 endpoints (64 fast)
  port skew     2.215 ns  clk_cfg, cfg_wdata registers at 3.10 ns, mean 5.31 ns       32 of 84 (0.6 allowed)
  port skew     2.668 ns  clk_bit, core_phase at 4.54 ns, mean 1.87 ns                2 of 2 (0.5 allowed)
  slew          3.846 ns  pod-edge diodes and the gates beside them (2.507 allowed)   100 pins
  capacitance   346 fF    u_matcher.g_copy[0].copy_q[110] (300 allowed)              5 pins

The phase outputs leave from flops on a leaf delayed into the pods' window (4.54 ns),
where the outside's ``clk_bit`` sinks, balanced to 5.1 ns, sample them. The block's mean
``clk_bit`` register arrival, from which their budget counts, is taken over the top's own
seven ``clk_bit`` registers, five of which (the divider's three flops and its reset
synchronizer) are clocked within about 1 ns of the port because they make and release
``clk_core``, and leaves out the pods,
which hold every other ``clk_bit`` register of the block. Moving the phase flops back to
the early root passes this budget and misses the outside's hold by 4.1 ns, as in the
second pass. We keep them on the delayed leaf.

The ``cfg_wdata`` registers sit behind the write-data clock gate, whose subtree the leaf
delay step left about 2.2 ns ahead of the predicate registers. The flow repaired hold
with both corners in one session and did not see these misses.

The top's gate-level runs were tried again with signoff 1.6d. Every run fails on both
netlists: the reset runs from one of the three random starts (an unexpected header on
channel 29), the others from all three, on the pods' status counters (in ``protocols``
a read of ``a84`` returns ``e01fa622`` for ``00000696``). The cause is unchanged, so the
``tool:`` row stands.

Project's own checks
--------------------

``make reset-xcheck`` passes on both synthesized netlists and ``make scan-shift`` through
all 20 chains of both routed netlists. ``make flat-timing``, ``clock-report`` and
``port-timing`` fail, on both levels' final netlists and SPEF (``build/h_sta/final``)::

  mode   corner  setup WNS  setup TNS  hold WNS  hold TNS
  func   slow    -1.248     -1396.070  -0.458    -15.964
  func   fast    2.301      0.000      -0.267    -14.577
  shift  slow    1.713      0.000      -0.458    -10.244
  shift  fast    2.933      0.000      -0.250    -8.101

  instance  domain            sinks  min    mean   max    skew
  u_pod0    clk_bit           7059   4.664  4.941  5.125  0.461
  u_pod0    clk_core          4735   5.247  5.541  5.954  0.707
  top       clk_bit           7      0.465  1.829  4.489  4.024
  top       clk_cfg           1163   2.974  5.183  5.396  2.422
  top       clk_core          1795   4.528  4.638  4.825  0.296

  slow    output  hold   -0.424  u_clock_reset.cfg_phase$_DFF_PN0_/Q  cfg_phase
  fast    output  hold   -3.126  u_clock_reset.cfg_phase$_DFF_PN0_/Q  cfg_phase
  slow    input   setup  -0.299  s_rec0_tvalid                        u_pod0/u_ingest.write_pointer_q[9]$_DFFE_PN0P_/D

The pod's ``clk_core`` delay at its pin was sized after the tree from placement
estimates, which put both means within 0.05 ns. Routed and extracted, ``clk_core``
arrives 0.6 ns after ``clk_bit`` in every pod (5.54 against 4.94 ns from the block's
port), and it reaches 5.98 ns, over the 5.1 ns cap. The ``clk_core`` to ``clk_bit``
crossings inside the pods lose the same 0.6 ns and lead the flat setup misses (-1.25 ns
at the intake's ``guard_q``). The delay should be sized again at global route or by an
ECO after routing, and the top's trunks matched again on the routed pod's views.

Antenna ECO
-----------

``flow/pod/eco_antenna.tcl`` (``make decode_pod-eco-antenna``) reads the routed pod,
finds each gate that ``check_antennas`` still reports, puts an ``sg13g2_buf_8`` beside it
with only the other cells locked, and routes the two split nets again incrementally. On
a copy of this pass's ``5_2_route.odb`` it buffered ``_137572_/A1`` off ``net38151``; the
router ended with no violation and ``check_antennas`` found none, in 22 minutes at 8
threads (pin access 10 minutes, detailed route 15 minutes). The signed-off database
above does not carry it: fill, the final report, the GDS, the views and both sign-off
runs would have to follow.

What was not done
-----------------

- No ECO was applied to the signed-off databases. The antenna ECO above ran on a copy;
  the pod's few hold misses, its fanout and slew misses and the top's ``cfg_wdata``
  hold misses are the next work, as further scripted stages on the routed database.
- The pod's views for the top's flow came from its tree step. The final views replaced
  them before sign-off, but the top's repair saw the earlier ones.
- RTL restructuring of the pod's worst paths (lane ``done``, builder ``open_bits``,
  intake ``limit_q``, ingest ``s_rec_tready``) was tried on a branch and measured at
  global placement: -0.77 ns against -0.86 ns on this RTL, with a new miss of -0.52 ns
  at the lane's new register and up to 0.6 ns of difference between runs on unchanged
  paths. It was not merged.

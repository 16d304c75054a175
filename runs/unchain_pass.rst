Unchain pass: the resizer's buffer chains, the clk_cfg delay cell, and the pod's next tree
==========================================================================================

The RTL of the third pass again, on the databases of the sizing pass
(``sizing_pass.rst``). The pod's third ECO round ran again from its second round's
result with a new first step; the top's second and third rounds ran again with a
smaller clock delay cell. Both levels went through fill, GDS, the pod's views (one
corner a session) and ``signoff``. A probe of the pod's clock tree, and the first stages
of its next layout, follow. Figures are the command's unless a line says otherwise; the
flow's own come from its extraction with the sign-off's capacitance factors
(``flow/eco_extract.tcl``).

What changed
------------

- ``flow/eco_unchain.tcl`` (commits 7691b62, c068ea7), the ECO's step ``unchain``: the
  resizer's setup repair names its buffers ``rebuffer<n>``, and on the sizing pass's
  routed pod it had strung 33 chains of 3 to 33 of them, each buffer driving the next
  alone, on paths that then missed setup (the chunk builders' ``open_count`` into
  ``queue_bits`` through 33 buffers, about 3.7 ns at the slow corner). A chain of
  ``ECO_UNCHAIN_LENGTH`` (3) or more whose end misses setup comes out, its end's loads
  going to its input net, unless the hold slack through it less its delay at the fast
  corner falls under the hold margin, in which case the chain keeps as many of its last
  buffers as the margin needs. The first version called ``remove_buffers``, which
  stopped the pod's ECO with GRT-0703 (the incremental global router found no route
  segment at a pin); the step now edits the database as the delay-gate step does.
- ``Makefile``: the pod's third round is ``unchain split size electrical clock hold
  antenna``.
- ``flow/engine/config.mk`` (7691b62): the top's clock delay ahead of the ``clk_cfg``
  divider flop is ``sg13g2_buf_4`` in place of ``sg13g2_dlygate4sd1_1``.
- ``flow/eco_route.tcl`` (2ae600d): the top's third round found no hold endpoint and
  changed nothing, and the round had still removed the wires of its 24 trunk nets (the
  rule nets, routed again in every ECO route) without routing them: the session stopped
  on "the design has unrouted nets". A round now routes whenever it has removed a wire.

Pod
---

A scratch session on the sizing pass's final pod, both corners loaded, took 274 buffers
out of 30 chains (none kept for hold; the chains' hold slack was 0.5 to 1.8 ns for 0.1
to 1.3 ns of delay at the fast corner): total negative slack -120.4 to -108.6 ns, worst
slack unchanged at -1.000 ns (lane 3's ``done``, which has no chain).

``make decode_pod-eco-third`` from the second round's database, 8 threads: the same 274
buffers out, then 1,184 cells sized in 5,390 tries (472 endpoints under 0 ns at the end
of the sizing, against 497 in the sizing pass), one hold gate, 2,768 nets routed again,
antenna rounds of 4, 2 and 0 nets. The session's figures after the sizing read
-100.4 ns in all. The extraction of the routed result, and the sign-off's timing run on
it, read setup -1.003 ns with 634 endpoints under 0 ns and -119.3 ns in all, against
-1.000 ns, 603 and -120.4 ns for the sizing pass's round: the chunk builders' worst
path, from ``open_count`` through the 33-buffer chain into ``queue_bits`` at -0.941 ns
before, is now ``open_bits[8]`` at -0.609 ns through 38 gates of logic and no chain,
but more endpoints sit a little under 0 ns. The session had no extracted wires for the
new pins of the nets that the step had merged, which were routed only at the end of the
round, so its figure after the step could not show their routed length; which
endpoints took the difference was not established, since the sizing pass's timing
reports were not kept. The step stays in the flow, where it is neutral on the routed
pod and takes the chains out at the tree (below); the pod's setup stays where the lane's
depth puts it.

Top
---

``make decode_engine-eco-second`` from the first round's database of the sizing pass,
flow of commit 7691b62, 5 threads: round 2 sized 9 cells (seven ``fanout`` buffers, an
``sg13g2_a21oi_1`` from -0.467 to +0.294 ns through it and an ``sg13g2_nor2_1``, as in
the sizing pass's round), put an ``sg13g2_buf_4`` ahead of
``u_clock_reset.cfg_divider_q``'s clock pin, and 11 hold gates at pod inputs and the
result FIFO's scan inputs; round 3 found no endpoint under the hold margin and stopped
on the unrouted trunk nets (above). With commit 2ae600d, ``make
decode_engine-eco-third`` ran round 3 again (the trunk nets routed at the first attempt,
no antenna), then fill, the final report, GDS and the cell renaming. The pod's GDS of
this pass was merged in afterwards (``make decode_engine-do-gds``). The top's ECO read
the pod's views of the sizing pass; the pod's abstract of this pass is the same from its
``MACRO`` line on, and the sign-off runs read its new timing views.

Sign-off
--------

Both levels with ``--record`` side by side, the pod at 8 threads and the top at 5
threads with every check but ``drc``, ``lvs`` and ``levels``, beside the pod's next
layout at 4 to 6 threads (excerpts in ``unchain_signoff.txt``):

.. list-table::
   :header-rows: 1

   * - level
     - command
     - verdict
     - time
   * - pod
     - ``signoff run signoff/decode_pod.toml -j 8 --record``
     - **SIGNOFF OPEN**: 26 passed; open: size, slack
     - 50 min
   * - top
     - ``signoff run signoff/decode_engine.toml -j 5 --record --only`` every check but
       ``drc``, ``lvs`` and ``levels``
     - PARTIAL: 26 passed; open: gatesim (the ``tool:`` row)
     - 45 min
   * - top
     - ``signoff run signoff/decode_engine.toml --only drc,lvs,levels -j 2``
     - PARTIAL: DRC (3 of 3) and LVS (11 of 11) pass on the main decks, the pods as black
       boxes from their clean run; levels open, since the pod's run says OPEN
     - 43 min

The pod, slow corner unless stated:

- Setup -1.003 ns func slow, 634 of 24,045 endpoints, -119.3 ns in all: lane 3's
  ``partial_carry[5]`` to its ``done`` register, then ``above_q[7]`` in the same lane
  (-0.646 ns), the ingest's ``s_rec_tready`` (-0.661 ns) and the chunk builders'
  ``open_bits`` (-0.609 ns).
- Hold passes in both modes at every corner: +0.201 ns slow, +0.036 ns func fast,
  +0.030 ns shift fast.
- Electrical passes (worst capacitance 56.8 fF at the lower ingest SRAM's
  ``B_DOUT[1]`` against 64); clocks pass: skew 0.741 ns, clock pin slew 126 ps, port skew
  0.187 ns at ``clk_bit`` and 0.428 ns at ``clk_core``.
- Antenna, DRC, LVS, gate-level simulation (22 of 22), crossings, equivalence pass;
  mutants 26 of 30 and 18 of 20; utilization 66.0%; IR drop 0.066%; bench 11 of 11 in
  46.9 s; power 95.1 mW on the workload run at typical.
- Size 68,858 cells (51,000 at most), unchanged: buffers are not counted, and 274 of
  them came out.

The top:

- Setup passes at every corner and mode: +0.045 ns, the recovery at the ``clk_core``
  divider flop, and +0.091 ns from the divider's run flop into the ``clk_core`` divider
  flop, both as in the sizing pass; the ``clk_cfg`` divider flop's path behind the
  smaller delay cell is off the worst list.
- Hold passes: +0.216 ns slow, +0.037 ns fast in both modes.
- Clocks pass: the ``clk_cfg`` registers' mean arrival is 4.983 ns at slow, from 5.05 ns
  with the delay gate; port skew 0.553 ns at ``clk_cfg`` (0.6 allowed), 0.100 ns at
  ``clk_core``, 0.032 ns at ``clk_bit``; clock pin slew 134 ps at typical.
- Electrical passes; bench 11 of 11 in 47.8 s; coverage 99.7% and 99.0%; mutants 27 of
  30 and 15 of 20; equivalence, crossings, antenna, routing and IR drop (0.13%) pass;
  gate-level simulation 0 of 22, the ``tool:`` row. Its run just before this pass, on
  the sizing pass's result (``--only lock,design,gatesim``), failed in the same way.
- Power 15.2 mW on the workload run at typical, the pods left out.

Own checks
----------

``make -k own-checks`` on both final databases, after the rule-deck run and beside the
pod's next route and ECO:

- Reset X-check and scan shift (20 chains) pass; no wire path of one point at either
  level (91,041 and 25,208 routed nets).
- Flat timing (nominal wires): func slow setup -0.782 ns at lane 3's ``done`` in pod 3, TNS
  -247.5 ns (from -0.832 and -256); hold -0.202 ns slow and -0.224 ns fast at ``m_res_tdata[1]``, -0.148 ns slow and
  -0.341 ns fast at ``cfg_phase``; shift hold -0.071 ns slow, -0.190 ns fast; the pods'
  crossings -0.04 to -0.35 ns. The 232 drivers with parasitics on part of their net, as
  before, keep the check failing on its own.
- Clock report: the top's ``clk_cfg`` sinks at 5.054 ns, back under the 5.1 ns (5.12 ns
  with the delay gate); the pods' ``clk_core`` sinks at up to 5.593 ns and ``clk_bit``
  sinks at up to 5.142 ns, each pod's ``clk_bit`` to ``clk_core`` skew 0.95 to 1.13 ns,
  trunk mismatch +0.163 ns, as in the sizing pass: the pods' trees are unchanged.
- Port timing with the outside clocks at 5.1 ns: output hold -0.729 ns slow and
  -3.252 ns fast at ``cfg_phase``; input setup -0.040 ns slow at ``m_res_tready`` and
  -0.203 ns fast at ``scan_in[9]``.

Pictures: ``pod_routed.png`` and ``engine_routed.png`` (``make pictures``, Metal2 to
TopMetal1, from the final DEFs of this pass).

CI
--

``make test`` now places the pod without the placer's timing- and routability-driven
modes (commit 7691b62; the level checks and the early run that follow judge its
constraints, area, outline and pins). ``.ci/run`` in a clean clone of commit c068ea7,
with an empty HOME, beside the pod's next route and the top's rule-deck run: passed in
1,396 s. The pod's placement took 85 s (502 s before); the top's function run, whose
mutant runs took 1,237 s, set the length, after the pod's function run (153 s), which
the ``Makefile`` now runs beside it (commit 0d08dc4). ``.ci/run`` of commit 0d08dc4,
beside the pod's next ECO at 8 threads: passed in 1,260 s.

The pod's clock tree
--------------------

The clock report of the sizing pass put the pods' ``clk_core`` sinks at 5.59 ns and
their ``clk_bit`` sinks at 5.16 ns from the block's ``clk_bit`` port, against 5.1 ns, with
about 2.2 ns of that in the top's trunks and 2.9 to 3.3 ns inside the pod, where the
plan gave 2.2 ns. Read from the routed paths of the sizing pass:

- The path from the pod's ``clk_bit`` pin to lane 3's ``done`` register runs through 22
  ``sg13g2_buf_16``: eleven tree buffers, four of them with a fanout of one (the tree
  builder's wire buffers, with ``CTS_BUF_DISTANCE = 100``), and eleven balancing buffers
  (``delaybuf``) that bring the register tree to the gated branches' latency.
- The ``clk_bit`` pin drove 238 fF of wire to the tree's root and its balancing branch,
  where the ``clk_core`` pin had a strong buffer beside it. In the pod alone, whose
  constraints drive both pins with ``sg13g2_buf_4``, ``flow/pod/cts.tcl`` balanced the
  two domains' mean register arrivals to 0.05 ns apart (2.944 and 2.994 ns in the
  sign-off). In the block, where the top's trunks drive the pins with ``sg13g2_buf_16``,
  the ``clk_core`` registers' mean came 0.29 ns after the ``clk_bit`` registers',
  counted from the first load at each pin, and 0.45 ns after with the trunks' mismatch
  of 0.16 ns at the pins: with the skews within each domain, the 1.13 ns of skew between
  the domains.

``make decode_pod-cts-probe`` (``scripts/cts_probe.tcl``, commit 69a5f1e) runs the tree
builder alone on the sizing pass's placed pod at other distances between buffers, with
placement parasitics at the slow corner and without the balance or the repair
(ESTIMATES):

.. list-table::
   :header-rows: 1

   * - distance
     - ``clk_bit`` min / mean / max (ns)
     - ``clk_core`` min / mean / max (ns)
     - clock buffers
   * - 100 um (as built)
     - 2.589 / 3.088 / 3.607
     - 2.365 / 2.716 / 3.093
     - 3,885
   * - 200 um
     - 2.105 / 2.564 / 3.072
     - 2.084 / 2.411 / 2.837
     - 3,286
   * - 300 um
     - 1.970 / 2.422 / 2.942
     - 1.948 / 2.332 / 2.747
     - 3,031
   * - 500 um
     - 1.922 / 2.399 / 2.867
     - 1.786 / 2.221 / 2.667
     - 2,890

(200 and 500 um from the same script run in a scratch session before the make target
existed; 100 and 300 um again from the target.) ``-balance_levels`` changed nothing at
300 um. Commit 780fb5a sets 300 um, puts a strong buffer at both clock pins before the
balance, so that the pins' own load is one short wire in the pod and in the block, and
takes the resizer's buffer chains out after the tree's repair (``flow/pod/cts.tcl``).

The pod's next layout from the sizing pass's placed database, in a folder of its own
(``build/pod_tree``, 4 threads), with those settings:

- Tree step (``4_1_cts``), 43 minutes: the register means after the pin buffers were
  2.483 ns (``clk_bit``) and 2.429 ns (``clk_core``), within 0.054 ns, so no delay cell
  went in (the first one tried overshot the 0.05 ns tolerance); the repair left setup at
  -0.792 ns, -153.2 ns in all, 566 endpoints (-0.834 ns, -207.9 ns and 812 with the tree
  as built); 58 hold buffers (363); 407 buffers out of 33 chains, none kept for hold.
- The tree step's database read in a session with the slow corner alone and placement
  parasitics, beside the same read of the sizing pass's tree step:

  .. list-table::
     :header-rows: 1

     * - tree
       - ``clk_bit`` min / mean / max (ns)
       - ``clk_core`` min / mean / max (ns)
       - setup (ns), in all (ns)
       - hold (ns)
     * - as built (100 um)
       - 2.593 / 3.131 / 3.634
       - 2.730 / 3.141 / 3.549
       - -0.846, -306.6
       - +0.104
     * - next (300 um, pin buffers, chains out)
       - 1.896 / 2.360 / 2.917
       - 1.911 / 2.309 / 2.727
       - -0.820, -121.8
       - +0.112

- Global route: no overflow left (Metal2 64.7%, Metal3 49.4%) after six extra
  iterations, 6,615,338 um of wire (6,704,784 um as built); the antenna repair went
  from 248 violations to none in three rounds.
- Detailed route (``make decode_pod-route``, 6 threads, beside the sign-off runs): 2 h
  32 min, no violation, no antenna violation, 4,868,620 um of wire and 661,956 vias (the
  sizing pass's final pod: 4,956,965 um and 674,322 vias).
- The routed-database ECO (``make decode_pod-eco-from-route`` in ``build/pod_tree``, 8
  threads) started at the end of this pass. Its extraction of the router's database, in
  the ECO's session with both corners loaded, read setup -1.033 ns, -265.2 ns in all,
  and hold -0.245 ns, against -1.015, -361.4 and -0.163 ns for the fourth pass's routed
  pod (``eco_pass.rst``); the hold lists of the fast corner alone held 358 func and 324
  shift endpoints under 0.05 ns. Its first round had routed its 893 changed nets (361
  hold gates among its new cells) and was in its antenna rounds when this pass was
  recorded; its result, the pod's views and the top's layout on them are the next
  pass's.

Next work
---------

- The pod's next layout: its ECO rounds in ``build/pod_tree`` (started), fill, GDS and
  views; then the top's tree against the new views' latency (the block's trunks carry
  about 2.2 ns, the pod's tree now about 0.7 ns less than the 2.9 to 3.3 ns it had), the
  top's ECO, both sign-off runs and the clock report.
- The pod's setup: the lane's ``partial_carry`` into ``done`` and ``above_q`` (21 gates
  on a 5 ns cycle), the ingest's ready, the chunk builders' ``open_bits``: RTL.
- The pod's size: bit recovery and the frame decoder are twice their planned size.

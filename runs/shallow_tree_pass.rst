Shallow-tree pass: the pod's next layout to sign-off, and the top on its views
===========================================================================

The RTL of the third pass again. The pod's next layout (300 um between tree buffers, a
strong buffer at each clock pin, the resizer's chains out at the tree; its placement and
routing are in ``unchain_pass.rst``) went through the ECO's three rounds, fill, GDS, its
views (one corner a session) and a full ``signoff`` run. The top was laid out again from
its placement on the pod's new views. Figures are the command's unless a line says
otherwise.

What changed
------------

- ``flow/engine/config.mk`` (commit 32d6b0b): the top's leaf trees aim at the pods'
  ``clk_core`` pins plus 1.5 ns, from 2.2 ns. With the new tree the pod's registers sit
  0.79 ns (``clk_bit``) and 0.70 ns (``clk_core``) sooner behind its pins: 2.084 and
  2.239 ns on average at the slow corner in the pod's sign-off, against 2.945 and
  2.994 ns in the unchain pass.
- ``Makefile`` (32d6b0b): the top's third ECO round is ``electrical hold antenna``. The
  pod's views from its routed database give each output pin its internal wire as pin
  capacitance (0.2035 pF at ``pkt_tdata[8]``), which the views written from an unrouted
  database leave out. The top's global-route repair had buffered these long wires in the
  unchain pass, when it read routed views; here it read views written from the pod's
  first ECO round's database with placement parasitics, and the first top sign-off run found 76 pins
  over the slew limit, up to 3.586 ns at ``pkt_tdata[40]`` (2.507 allowed).
- ``flow/eco_route.tcl`` and ``flow/engine/config.mk`` (commit cecd133): the electrical
  step judges slew against ``ECO_SLEW_LIMIT`` (2.25 ns at the top) as well as the
  library's limits, since the round's extraction reads long wires' slews up to 7% under
  the sign-off's (below).

Pod
---

Round 1 (in the session before, 361 hold gates, antenna rounds of 28 and 0 nets) had
left its database; ``make decode_pod-eco-second`` ran rounds 2 and 3 from it, 8 threads,
1 h 45 min with the rounds' extractions: round 2 put in 49 hold gates, round 3 took 44
buffers out of six chains, sized 798 cells in 3,971 tries, put in one slew buffer and 6
hold gates; antenna rounds of 1, 7 and 0 nets. The flow's extraction of the result read setup
-0.911 ns, -111.2 ns in all (-1.048 and -254.4 after round 1). Fill, GDS and the three
views followed (``make decode_pod-after-eco decode_pod-views``, 12 minutes).

``signoff run signoff/decode_pod.toml -j 8 --record``, 42 minutes: **SIGNOFF FAIL**, 25
passed; failed: clocks; open: size, slack. The clocks row was not yet on the pending list
when the run started; it is now (``decode_pod:clocks``).

.. list-table:: Pod, unchain pass against this pass (slow corner unless stated)
   :header-rows: 1

   * - figure
     - unchain pass
     - shallow-tree pass
   * - setup, func slow
     - -1.003 ns, 634 endpoints, -119.3 ns
     - -0.911 ns, 498 endpoints, -111.2 ns
   * - hold (slow, fast, shift fast)
     - +0.201, +0.036, +0.030 ns
     - +0.108, +0.031, +0.031 ns
   * - register clock arrival, mean (``clk_bit``, ``clk_core``)
     - 2.945, 2.994 ns
     - 2.084, 2.239 ns
   * - clock skew (the command's figure)
     - 0.741 ns
     - 1.090 ns
   * - port skew at ``clk_core`` (0.5 allowed)
     - 0.428 ns
     - 0.5645 ns, 57 of 666 port registers over
   * - clock pin slew, typical
     - 126 ps
     - 113 ps
   * - clock power, total power (typical, workload run)
     - 40.8, 95.1 mW
     - 35.5, 89.5 mW
   * - utilization
     - 66.0%
     - 64.8%
   * - bench (11 runs)
     - 46.9 s
     - 37.1 s

Setup still starts at lane 3's ``partial_carry`` and ends at its ``done`` register::

  setup/func/slow: -0.91109 ns, u_bit_recovery.g_lane[3].u_lane.partial_carry[1]$_DFF_PN0_/Q
    to u_bit_recovery.g_lane[3].u_lane.done$_DFFE_PN0P_/D; 498 of 24045 endpoints miss, by 111.2 ns in all
  port_skew/func/slow/clk_core: 0.5645 ns (at most 0.5), u_ingest.out_q[37]$_DFF_PN0_/CLK at 2.804, mean 2.239

The port skew comes from the tree builder's balance of the gated branches. The ingest's
output clock gate hangs on a leaf buffer at the end of a string of five delay buffers
(``delaybuf_59`` to ``delaybuf_55``) with other leaves along it, so the 666 output
registers behind it are clocked 0.3 to 0.57 ns after the domain's mean, while the frame
decoder's ``held_time`` registers sit at 1.79 ns. Typical and fast pass (0.400 and
0.287 ns). Moving that gate's clock pin two buffers up the string, an ECO on the routed
database, would take about 0.3 ns off; it was not tried in this pass.

Electrical, hold, antenna, DRC (3 of 3), LVS (11 of 11), gate-level simulation (22 of
22), crossings, equivalence and the power grid pass; mutants 26 of 30 and 18 of 20; IR
drop 0.062%.

Top
---

The top's placement of the unchain pass was copied to a folder of its own and laid out
from its tree step with the pod's views from the first round's database (placement
parasitics, ``ABSTRACT_SOURCE=5_2_route_eco1``), 6 threads: tree step 12 minutes
(1,069 hold buffers against 1,503; the pods' flops aimed at 3.498 ns against 4.188 ns),
global route 3 minutes with no overflow, detailed route 42 minutes. Read with the slow
and the fast corner each alone at global route, setup was +0.045 ns and hold -0.504 ns
at the pods' ``s_rec_tdata`` pins, which the ECO's first round took. Its first two ECO
rounds read those views; the pod's final views came in before the third.

``make decode_engine-eco-from-route`` (rounds 1 and 2 on the early views, round 3 on the
final ones), then fill, GDS and the cell renaming, 6 threads: round 1 sized 54 cells, put
23 buffers on 45 pins over the slew or capacitance limit and 191 hold gates, round 2
sized 3 cells and put in 2 slew buffers and 7 hold gates, round 3 put in 140 hold gates
at the pods' inputs. The first sign-off run on this result (``--only``
every check but the decks) failed electrical on the 76 pins named above. With the
electrical step in the third round (``make decode_engine-eco-third``, 37 buffers at the
pods' outputs) and fill, GDS and renaming again, 8 threads, 13 minutes:

- ``signoff run signoff/decode_engine.toml -j 6 --record --only`` every check but
  ``drc``, ``lvs`` and ``levels``, 28 minutes: FAIL, 25 passed; failed: electrical (2
  pins, ``_20569_/B1`` and its diode at 2.656 ns on ``pkt_tdata[43]``); open: gatesim
  (the ``tool:`` row, 0 of 22).
- ``signoff run signoff/decode_engine.toml --only drc,lvs,levels -j 2 --out
  build/signoff/engine_decks``, 43 minutes: PARTIAL; DRC (3 of 3) and LVS (11 of 11)
  pass on the main decks; levels open, since the pod's run ended FAIL.

The ECO's extraction had read ``pkt_tdata[43]`` at 2.47 ns, under the limit, so the
electrical step, which buffers only the pins that its own report names, left it. Commit
cecd133 judges the step's slew against a design-wide limit of 2.25 ns as well
(``ECO_SLEW_LIMIT``). The third round again from the second's database, in a copy of
the folder, 12 threads, 11 minutes with fill, GDS and renaming: 162 pins named, 57
buffers, 140 hold gates. That result replaced the one above:

- ``signoff run signoff/decode_engine.toml -j 9 --record --only`` every check but the
  decks, 21 minutes: FAIL, 25 passed; electrical failed only on its pending row, under
  which nothing failed any more; open: gatesim (0 of 22). With the row removed,
  ``--only electrical`` passes (worst slew 2.471 ns at ``_26307_/A2``).
- ``signoff run signoff/decode_engine.toml --only drc,lvs,levels -j 2 --out
  build/signoff/engine_decks``, 43 minutes: PARTIAL; DRC (3 of 3) and LVS (11 of 11) pass
  again; levels open.

.. list-table:: Top, unchain pass against this pass (slow corner unless stated)
   :header-rows: 1

   * - figure
     - unchain pass
     - shallow-tree pass
   * - setup, func slow
     - +0.045 ns (recovery), +0.091 ns setup
     - +0.219 ns (``m_res_tready`` into the result FIFO), recovery +0.456 ns
   * - hold (slow, fast, shift fast)
     - +0.216, +0.037, +0.037 ns
     - +0.214, +0.031, +0.038 ns
   * - register clock arrival, mean (``clk_bit``, ``clk_core``, ``clk_cfg``)
     - see ``unchain_pass.rst``
     - 3.432, 3.538, 4.248 ns
   * - port skew at ``clk_cfg`` (0.6 allowed)
     - 0.553 ns
     - 0.585 ns
   * - clock pin slew, typical
     - 134 ps
     - 124 ps
   * - slew, slow
     - pass
     - pass (2.471 ns at worst, 2.507 allowed)
   * - bench (11 runs), coverage
     - 47.8 s, 99.7% and 99.0%
     - 34.8 s, 99.7% and 99.0%
   * - mutants
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20
   * - IR drop
     - 0.13%
     - 0.12%

The command's power figure is 372.8 mW on the workload run at typical, 358.7 mW of it in
macros, against 15.2 mW in the unchain pass; where the macro power comes from was not
examined.

Own checks
----------

``make -k own-checks`` on both final databases (the top's after its last third round),
beside the top's sign-off and rule-deck runs:

- Reset X-check and scan shift (20 chains) pass; no wire path of one point at either
  level (89,848 and 24,953 routed nets).
- Clock report: every sink is now within 5.1 ns of the ``clk_bit`` port (4.878 ns at
  most, the pods' ``clk_core`` sinks, slow; 5.593 ns in the unchain pass), and the
  trunks at the pod pins match within 0.112 ns (0.163 ns before). Skew fails: 1.044 ns
  within each pod's ``clk_core`` domain and between its two domains (0.95 to 1.13 ns
  before), 1.557 ns over the block's ``clk_core`` sinks, and the divider's flops near the
  port as before.
- Flat timing (nominal wires): func slow setup -0.694 ns at lane 3's ``done`` in pod 0,
  TNS -272.9 ns (-0.782 and -247.5 ns); hold -0.205 ns slow and -0.317 ns fast at
  ``core_phase``; shift hold -0.037 and -0.158 ns at ``m_res_tdata[23]``; the pods'
  crossing into ``s_rec_tready`` -0.46 to -0.62 ns. 209 drivers with
  parasitics on part of their net keep the check failing on its own.
- Port timing with the outside clocks at 5.1 ns is worse: input setup -1.234 ns slow at
  ``s_rec0_tvalid`` (-0.040 ns before), output hold -1.372 ns slow and -3.530 ns fast at
  ``core_phase``. The pods' port registers are now clocked about 1 ns before the 5.1 ns
  at which the front end and the host blocks are balanced. Delay at the top's trunk roots
  could move them about 0.3 ns later within the 5.1 ns cap; the pod's own ``clk_core``
  skew takes the rest.

.. list-table:: Clock report, slow corner (ns)
   :header-rows: 1

   * - figure
     - unchain pass
     - shallow-tree pass
   * - latest sink (pods' ``clk_core``)
     - 5.593
     - 4.878
   * - pods' ``clk_bit`` sinks, min / mean / max (pod 0)
     - 4.395 / 4.670 / 4.962
     - 3.843 / 4.083 / 4.395
   * - pods' ``clk_core`` sinks, min / mean / max (pod 0)
     - 4.845 / 5.124 / 5.524
     - 3.729 / 4.174 / 4.773
   * - skew within a pod, both domains
     - 0.949 to 1.129
     - 1.044
   * - trunk mismatch at the pod pins
     - +0.163
     - -0.112 to +0.028

Pictures: ``pod_routed.png`` and ``engine_routed.png`` (``make pictures``, from the final
DEFs of this pass).

CI
--

``.ci/run`` in a clean clone of commit 32d6b0b, with an empty HOME, beside the top's third
ECO round, its fill and two sign-off runs: passed in 1,434 s. The landing CI run of
commit 4e5ed56 passed in 1,170 s, and ours of commit f200951, with the machine otherwise
idle, in 1,155 s.

RTL, fifth attempt
------------------

Beside these runs, the pod's RTL changes of an earlier attempt (branch ``timing4``) were
taken onto branch ``timing5`` and carried further: the lane's edge terms from its own
registers, carry selects held by kit multiplexers for the unit multiples and the
estimate (ABC rebuilds a plain long add in the flat pod as one ripple chain while it
recovers area, since the frame decoder's ``clk_core`` paths keep it from meeting its
5 ns target on any path), one-hot marker times in the chunk server, and the builder's
writes and wait counter without the split point. At global placement (slow corner,
placement parasitics, ideal clocks) the pod's ``clk_bit`` setup went from -0.86 ns on
main to -0.53 ns, its TNS from -297.6 to -28.0 ns and its failing ``clk_bit`` endpoints
from 1,019 to 247, for 3.3% more cells in the synthesized netlist (148,748). The unit
tests, the bench and the function sign-off runs pass on it; it was not laid out past
global placement and is not merged. Its record is ``runs/rtl_fifth_pass.rst`` on that
branch.

Not run or not closed
---------------------

- The pod's clock port skew (above) is open; its fix was not run.
- The top's gate-level simulation stays the ``tool:`` row (0 of 22 again).
- The pod's sign-off ran before its new clocks row was listed, so it ended FAIL and the
  top's levels check cannot pass on it.

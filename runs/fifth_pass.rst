Fifth pass: the fifth-pass RTL laid out at both levels
======================================================

The RTL of the fifth pass (``rtl_fifth_pass.rst``, commit 5bbfd0d) was laid out with the
flow of the balance pass (``balance_pass.rst``) and merged into main at commit 7cbdbda,
because its pod's setup after the routed-database ECO was -0.149 ns in the flow's
extraction against -0.912 ns for the RTL of the third pass. The top was laid out again
from synthesis on the new pod's views, since the pod's placement moved 34 of its
``s_rec_tdata`` pins and ``s_rec_tready`` within their edge region. Figures are the
command's unless a line says otherwise.

What changed
------------

- RTL and bench: the fifth-pass RTL (lane edge terms and carry selects, one-hot marker
  times in the chunk server, builder writes without the split point, prefix trees in
  bit timing, the intake's source choice). The bench changes that answer its mutant
  survivors are below.
- ``flow/eco_route.tcl``, hold step (commit b75ba4c): the step measures each delay gate
  on instances that the design already has, and the pod had only
  ``sg13g2_dlygate4sd3_1`` (0.8 ns of setup cost), so endpoints with less setup slack
  than that kept their hold miss. A smaller gate that has no instance to measure is now
  put in on trial and kept if the endpoint's setup stays at or over zero and its hold
  gets better in the round's session. ``Makefile`` gives the pod a fourth ECO round,
  ``hold antenna``, and ``flow/flow.mk`` the target ``LEVEL-eco-fourth``.
- ``flow/eco_route.tcl``, electrical and clock steps: a slew buffer whose loads lie
  further apart than ``ECO_SLEW_CHAIN_STEP`` (1,000 um on the top) drives them through
  a chain of buffers, one at each group of loads; a clk_bit root mux whose sinks see too
  much clock slew drives all of them through one buffer, so that every clock behind it
  moves alike (a buffer ahead of some of them would shift the divided clocks against the
  trunks). The top's third ECO round is ``electrical clock hold antenna``.

Pod
---

Laid out in a folder of its own, 8 threads, beside other runs: synthesis and placement
17 min, tree 4.5 min (setup -0.353 ns, -123.5 ns in all after the tree's repair), global
route 11.5 min without overflow, detailed route 1 h 59 min without violations, then the
ECO's three rounds in 2 h 47 min (458 hold gates in the first; 6 leaf buffers and 11
clock gates moved by ``clock_balance`` in the second; 25 chain buffers out, 363 cells
sized and 82 hold gates in the third). Fill, GDS and views took 12 minutes.

The first full run, ``signoff run signoff/decode_pod.toml -j 6 --record`` (42 min),
said **SIGNOFF FAIL**: mutants 24 of 30 (26 needed), size and slack open, with setup
-0.148 ns (75 endpoints) and hold -0.0027 ns at the fast corner on two endpoints, from
the chunk server's marker position into the frame decoder's ``held_length``. The third
round's hold lists had named them at -0.021 ns with 0.48 ns of setup slack, which the
only measured gate (0.8 ns of setup) did not fit.

The fourth round (``make decode_pod-eco-fourth``, 8 threads, 25 min) took 14 endpoints
under 0.05 ns from the func and shift lists and put ``sg13g2_dlygate4sd1_1`` ahead of 10 of them on
trial and one ``sg13g2_dlygate4sd3_1`` where setup took it; 3 were left (two scan inputs
where the trial read worse hold on the re-estimated wire, and ``held_length[10]`` with
1 ps of setup). No antenna. ``signoff run --only slack``: hold +0.0175 ns at the fast
corner, setup -0.148 ns (77 endpoints, -4.41 ns in all).

The setup misses left are lane 6's ``estimate_q`` (-0.148 ns), lane 0's ``above_q``, bit
timing's ``elapsed_q`` on channel 2, a chunk server marker time and four frame decoder
registers. On lane 6's path the launch clock arrives at 2.317 ns (late, with the 5%
derate) and the capture clock at 1.993 ns (early), 0.14 ns of which comes back as
reconvergence pessimism: the 2.2 ns tree's derates cost about 0.2 ns. Useful skew would
not serve, since the paths out of the same branch (``delaybuf_50_clk_bit``, 66
registers) have 5 ps to give.

Top
---

``make decode_engine-route`` and the ECO from the router's database, 8 threads: synthesis
to placement 5 min, tree 7.5 min, global route 2.5 min without overflow, detailed route
28 min, three ECO rounds 32 min. The routed extraction read setup -1.231 ns, where hold
buffers from the tree's repair sat on the matcher's paths; the first round moved 30
loads off 81 of them, sized 78 cells and put in 11 fanout, 42 slew and 118 hold buffers.
The flow's extraction then read -0.152 ns.

Its first layout checks (``--only`` all but the function checks and the decks) passed
setup (+0.069 ns) and hold (+0.043 ns) but failed two items: slew at the pods'
``rst_bit_n``, 6.04 ns at pod 3's antenna diode, since the third round's slew buffer sat
at the driver 5.4 mm from the farthest pod, and the clock pin slew of the ``clk_core``
divider flop, 151.74 ps at the typical corner (150 allowed). The third round ran again
twice (12 minutes each with fill, GDS and renaming):

- With the slew chain, and the clk_bit root mux moved 104.5 um to the middle of its five
  loads (its longest reach 202 to 106 um): ``rst_bit_n`` passed with 3 buffers in a chain
  at pods 1 to 3, but the divider flop's clock pin went to 159.71 ps, because the slew
  was the mux's own output slew (159.6 ps at its pin) and the move had added wire. The
  move was dropped.
- With the slew chain and one ``sg13g2_buf_8`` after the mux for all five loads, so that
  every clock behind it moves alike: all layout checks pass.

Bench
-----

The fifth-pass RTL moved the mutant draws, and the pod's first run caught 24 of 30 (26
needed) and 18 of 20. Two changes to the stimulus, no new run (merged at commit f8d12f2):

- ``reset_single`` and ``reset_length``: after every reset but ``rst_n`` the second
  traffic runs on the channel settings that the pod kept, as the specification has it,
  where the bench used to write every setting again, which restarted the lanes; CAN moves
  to lane 2. This catches pod mutant 22 (lane 2's ``edge_load`` stuck at 1, which loads
  the unit interval from the settings copy while it is still 0 after the reset) and
  control mutant 99.
- ``corners``: a last phase in which lane 7 tracks UART at 0xA800 units on a wire 7%
  slow, with pulses on lane 5 placed so that each interval's sum carries from bit 11 into
  bit 15. This catches mutant 23 (a carry term of bit timing's prefix tree on channel 7)
  and control mutants 93 and 104 to 107.

Four survivors of the pod's draw are judged unobservable at the ports by reading the
RTL, without a proof: 25 (segment 3 starts every frame, so the bit it changes is always
written again before a header completes), 27 (no START marker can reach slot 2 of the
other buffer), 13 (``control_q`` differs only in the first cycle after reset, when nothing
reads it) and 29 (``crc_continue`` is read only with ``crc_valid``, which the same reset
clears). The bench's 11 runs took 36.6 s in the pod's run and 36.8 s in the top's.

The top's draw of this RTL was run for the first time on the bench of commit f8d12f2 and
caught 25 of 30 (26 needed) and 13 of 20 (14 needed; one more proved equivalent).
``corners`` got a second tracking phase, appended after the first so that the earlier
stimulus is unchanged, with one lane at a time on every pod (commit 5bd3719): lane 0 at
12,000 units on a wire 10% fast, where the update's lower bound needs a carry through
bit 14 (mutant 1, pod 1), lane 5 at 0x2A00 units on a wire 7% slow (control mutant 90,
pod 2), and lane 3 at 0x2800 units with five short pulses before a 0x00 character
(control mutant 92, pod 3). The existing frame comparison sees each of them. ``corners``
takes about 0.23 s longer.

Of the top's other survivors, these are judged unobservable at the ports by reading the
RTL and the specification, without a proof: 12 (the intake's timebase limit one unit
ahead moves a completion by at most one ``clk_bit`` cycle, which the specification
allows), 15 (every header that reaches the matcher carries a protocol code of 1 to 4),
16 (as pod survivor 13), 22 (it changes only which frames in flight a single-domain
reset loses, which the specification leaves free), 95 (the mutated ``seen_q`` loses an
update only for two edges an odd number of ``clk_bit`` cycles apart, and records
arrive on ``clk_core`` edges), 98 (the extra bit lands after the IDLE marker and the
framer drops it), 106 (the intake's head is reloaded every idle cycle from data that
holds still before the push), 108 (the lane goes active on a rising edge with nothing
open and goes dormant at its first sample) and 109 (only latency under contention
changes, which the specification does not bound). Stimulus for 95, 98 and 108 was tried
(three variants for 95) and caught none of them, so none was kept.

Sign-off runs
-------------

Pod, ``signoff run signoff/decode_pod.toml -j 6 --record`` on the fourth round's result
with the bench of commit f8d12f2 (41 min, beside the top's layout and function runs):
**SIGNOFF OPEN**, 26 passed; open: size, slack. Top, on the final database: the layout
checks (``--only`` every check but the function checks, the decks and ``levels``, 4
threads, 9 min) pass, 22 of 22, and again with ``--record`` (6 threads), 22 of 22. Its power figure, 386.8 mW, counts each
pod at the 92.9 mW of the pod's own run (the command's note says so); the first run,
made while the pod's run was still going, had no pod figure to add and gave 15.2 mW.
That explains the 372.8 mW of the shallow-tree pass's top (4 times its pod's 89.5 mW
and the top's own), left unexplained in ``balance_pass.rst``.
``--only drc,lvs`` (44 min): DRC (3 of 3) and LVS (11 of 11) pass on the main decks.
``--only gatesim,levels`` gave the ``tool:`` row (0 of 22) and the open levels check.
The top's function checks on the bench of commit f8d12f2 failed on mutants alone (25 of
30 and 13 of 20); on the bench of commit 5bd3719 they pass in the CI run of that commit
(26 of 30, 15 of 20, bench 37.6 s, coverage 99.72% and 99.02%), and so does the pod's
``--only bench,coverage,mutants`` run (26 of 30, 20 of 20, bench 36.2 s). ``make bench``
on that bench took 39.05 s on a quiet machine, so the 40 s aimed at holds with little
room.

Last, ``signoff run signoff/decode_engine.toml -j 6 --record`` on the final database with
the bench of commit 5bd3719, in one run (50 min, beside a CI run): **SIGNOFF OPEN**, 28
passed; open: gatesim (the ``tool:`` row, 0 of 22) and levels (the pod's run says OPEN).
Mutants 26 of 30 and 15 of 20, bench 37.2 s, DRC 3 of 3, LVS 11 of 11, setup +0.335 ns,
hold +0.043 ns. ``runs/fifth_signoff.txt`` holds the verdict lines.

.. list-table:: Pod, balance pass against this pass (slow corner unless stated)
   :header-rows: 1

   * - figure
     - balance pass
     - fifth pass
   * - setup, func slow
     - -0.912 ns, 552 endpoints, -114.2 ns
     - -0.148 ns, 77 endpoints, -4.41 ns
   * - hold (slow, fast, shift fast)
     - +0.107, +0.021, +0.021 ns
     - +0.106, +0.018, +0.028 ns
   * - port skew at ``clk_core`` (0.5 allowed), clock skew
     - 0.362, 0.773 ns
     - 0.294, 0.558 ns
   * - register clock arrival, mean (``clk_bit``, ``clk_core``)
     - 2.083, 2.251 ns
     - 2.146, 2.276 ns
   * - clock pin slew, typical
     - 109 ps
     - 119 ps
   * - cells, buffers and ties aside (51,000 allowed)
     - 68,858
     - 70,908
   * - utilization (the command's figure)
     - 64.8%
     - 66.1%
   * - total power (typical, workload run), IR drop
     - 89.5 mW, 0.062%
     - 92.9 mW, 0.098%
   * - mutants (all, control)
     - 26 of 30, 18 of 20
     - 26 of 30, 20 of 20
   * - bench (11 runs), coverage
     - 40.9 s, 99.65% and 98.89%
     - 36.6 s, 99.67% and 98.91%

DRC (3 of 3), LVS (12 of 12), gate-level simulation (22 of 22), electrical, antenna,
crossings, equivalence, placement, the grid and IR drop pass at the pod.

.. list-table:: Top, balance pass against this pass (slow corner unless stated)
   :header-rows: 1

   * - figure
     - balance pass
     - fifth pass
   * - setup, func slow
     - +0.219 ns
     - +0.335 ns
   * - hold (slow, fast, shift fast)
     - +0.214, +0.018, +0.038 ns
     - +0.195, +0.043, +0.043 ns
   * - port skew (0.6 allowed at ``clk_cfg``)
     - 0.585 ns
     - 0.526 ns
   * - clock pin slew, typical
     - 124 ps
     - 108 ps
   * - total power (typical, workload run), IR drop
     - 14.9 mW (the top alone), 0.12%
     - 15.2 mW (the top alone), 386.8 mW with the pods, 0.10%
   * - bench (11 runs), coverage
     - 34.7 s, 99.7% and 99.0%
     - 36.8 s, 99.72% and 99.02%

Own checks
----------

``make -k own-checks`` on both final databases, beside the top's decks and function runs:

- Reset X-check and scan shift (20 chains) pass; no wire path of one point at either
  level (91,042 and 24,950 routed nets).
- Flat timing (nominal wires): func slow setup -0.249 ns from ``m_res_tready`` into the
  result FIFO (lane 6's ``estimate_q`` at +0.018 ns on these wires), TNS -2.6 ns; hold
  -0.224 ns slow at ``m_res_tdata`` and -0.306 ns fast at ``cfg_phase``; shift hold
  -0.127 and -0.192 ns. The crossings between the pods' two domains all pass now (the
  ``s_rec_tready`` crossing missed by 0.31 to 0.49 ns in the balance pass). 162 drivers
  with parasitics on part of their net keep the check failing on its own.
- Clock report: insertion 5.023 ns at most (5.1 allowed) and trunk mismatch 0.061 ns
  pass. Each pod's ``clk_core`` sinks spread over 0.954 ns (0.793 ns in the balance
  pass, 0.8 allowed): the ingest SRAMs' read clock pins sit 0.47 ns after the latest
  ``clk_core`` flop (4.97 against 4.50 ns, slow). They hang behind seven
  ``sg13g2_buf_16`` delay buffers that the tree builder put after their leaf buffer
  (``delaybuf_35`` to ``delaybuf_41``), and ``clock_balance`` moves leaf buffers and
  clock gates, not macro clock pins. Without those two pins the spread would be about
  0.48 ns.
- Port timing with the outside clocks at 5.1 ns: input setup -0.998 ns slow at
  ``m_res_tready`` (-1.368 ns at ``s_rec0_tvalid`` before) and -0.561 ns fast at
  ``scan_in[9]``; output hold -1.381 ns slow and -3.531 ns fast at ``cfg_phase``.

.. list-table:: Own checks, slow corner (ns)
   :header-rows: 1

   * - figure
     - balance pass
     - fifth pass
   * - flat setup, func
     - -0.694 (lane 3 ``done``)
     - -0.249 (``m_res_tready``)
   * - flat hold, func fast
     - -0.317
     - -0.306
   * - skew within a pod's ``clk_core``
     - 0.793
     - 0.954
   * - latest sink
     - 4.843
     - 5.023
   * - port input setup
     - -1.368
     - -0.998

Pictures: ``pod_routed.png`` and ``engine_routed.png`` (``make pictures``, from the final
DEFs of this pass).

Not closed
----------

- Pod setup -0.148 ns and size 70,908 cells (51,000 at most): ``signoff/pending``.
- The top's gate-level simulation stays the ``tool:`` row; the levels check waits for the
  pod.
- The ingest SRAMs' read clocks, which set each pod's ``clk_core`` spread, were not
  moved; taking delay buffers out of their chain in an ECO step, with hold repaired on
  the paths into the SRAMs after it, is the next change for the clock report.
- Flat timing and port timing still fail at the top's own port registers.

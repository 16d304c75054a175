ECO pass: the routed-database ECO through GDS and sign-off
==========================================================

Both levels' routed databases of the fourth pass (RTL of the third pass) went through
the ECO stage's two rounds (``make <level>-eco``), fill, the final report, the GDS, the
pod's views and full ``signoff`` runs. The pod's ECO ran with ``flow/eco_route.tcl`` of
commit c2af65a, the top's with that of commit 8579193, on the fourth pass's pod views;
the sign-off runs read the pod's new views and the bench of commit 58a3df8 (the corners
case). Figures are the command's unless a line says otherwise.

What changed in the stage
-------------------------

- **Placement status.** Each ECO placement locked the cells that stay and then set every
  one of them PLACED, so the top's FIRM clock-trunk cells and both levels' LOCKED macros
  left the first round PLACED. Each cell now gets its own status back (commit c2af65a).
- **Open trunk nets.** With that fixed, the top's second round still ended in the router's
  connectivity error (DRT-0206) on seven clock-trunk nets. Their wires in the first
  round's database have paths of one point: the router had read the double-width trunk
  wires back from the database and written them out with segments missing (for example
  ``trunk_bit_head`` lost its Metal4 run from y = 2419.2 to 2601.9 um), and its own
  check had passed them. ``flow/eco_open_paths.tcl`` finds such paths. Run standalone
  (``make decode_engine-open-paths``) it named eight trunk nets on the top's first-round
  database and none on the router's database or on the pod's first-round database. The
  top's nets under the ``clock_trunk`` rule now lose their wires in every ECO route and
  are routed again from their guides (``ECO_REROUTE_RULES``), and every ECO route is
  followed by the open-path check (commit 8579193). It passed on both final databases
  (``make own-checks``: none of 91,278 pod nets, none of 25,789 top nets).
- **Extraction corners.** The sign-off's corners check notes that the extraction rules
  are nominal and that its slow and fast wires are their capacitance times 1.12 and
  0.88. The ECO had judged on the nominal wires. Re-extracted with those factors
  (commit a9c52c6) after this pass's ECO, the stage's own figures agree with the
  sign-off: pod setup -1.165 ns and TNS -358.0 ns (sign-off -1.1645 and -357.9), top
  -1.892 ns (sign-off -1.892). The ECO decisions of this pass were made on nominal wires,
  which is why its results below are worse at sign-off than the flow's figures
  suggested.

ECO rounds
----------

.. list-table:: Flow extraction on nominal wires, before and after the two rounds
   :header-rows: 1

   * -
     - pod before
     - pod after
     - top before
     - top after
   * - setup, worst
     - -1.015 ns
     - -0.913 ns
     - -1.878 ns
     - -1.880 ns
   * - TNS
     - -361.4 ns
     - -156.5 ns
     - -7.1 ns
     - -7.6 ns
   * - hold, worst
     - -0.163 ns
     - -0.096 ns (``scan_out[0]``, a port)
     - -0.452 ns
     - -0.232 ns (``s_axil_wready``, a port)

Pod: round 1 as in ``eco_rounds.rst`` (55 fanout buffers, 230 hold gates, 6 clock nets
buffered, antenna rounds of 30, 3 and 0 nets); round 2 put 14 hold gates and one antenna
buffer (1 and 0 nets). Top: round 1 put 9 fanout buffers, 33 slew buffers, 216 hold
gates, a cloned clock buffer and 6 buffered clock nets, with antenna rounds of 11, 3 and 0
nets and the 24 trunk nets routed again each time; round 2 put 31 hold gates and found no
antenna. The ECO leaves hold misses at ports alone.

Sign-off
--------

Pod (``signoff run signoff/decode_pod.toml -j 8 --record``; its last check, mutants, ended at 2,916 s)::

  SIGNOFF FAIL decode_pod (not signed off): 22 passed; failed: mutants, antenna, clocks;
  open: size, slack, electrical

``mutants``, ``antenna`` and ``clocks`` failed only because their pending rows had nothing
left to cover: the three checks pass, and the rows were removed.

- mutants: 26 of 30 caught (86.7%, 85 needed), 18 of 20 in control logic; the corners
  case catches survivor 3. Survivors: 13, 22, 25, 28 (``signoff/pending`` of the fourth
  pass gives the reasons).
- antenna: clean. clocks: latency 2.99 ns, skew 0.750 ns, port skew 0.461 ns, clock pin
  slew 126 ps at typical, all within the limits (the ten ``bytes_patch`` pins were buffered).
- slack: setup -1.164 ns func slow, 1,470 of 24,045 endpoints, TNS -357.9 ns (fourth
  pass -1.159 ns, 1,848, -630 ns)::

    u_bit_recovery.g_lane[3].u_lane.partial_carry[5]$_DFF_PN0_/Q
      to u_bit_recovery.g_lane[3].u_lane.done$_DFFE_PN0P_/D          -1.1645 ns

  hold +0.137 ns slow, -0.018 ns fast (3 endpoints, ``s_rec_tdata[1]`` to the lower
  ingest SRAM's ``A_DIN[1]``), -0.037 ns shift fast (6).
- electrical: 7 pins over slew at slow, 2.724 ns at channel 7's ``bytes`` clock-gate
  enable and its antenna diode (2.507 allowed), and on channels 0 and 2; 65.0 fF at the
  lower ingest SRAM's ``B_DOUT[12]`` (64 allowed). The B_ADDR slew and fanout misses
  are gone.
- size: 68,858 cells, unchanged.
- DRC and LVS clean (main decks), IR drop 0.07%, utilisation 65.8%, gate-level runs 22
  of 22, equivalence and RTL checks pass.

Top (``--only`` all but ``drc,lvs,levels``, 35 minutes)::

  SIGNOFF PARTIAL decode_engine (not signed off): 23 passed; open: gatesim, slack,
  clocks, electrical

- slack: hold passes at every corner (+0.006 ns fast; fourth pass -0.378 ns). Setup
  -0.754 ns on the AXI4-Lite read data (13 endpoints; fourth pass -0.444 ns), output
  setup -1.892 ns at the phase outputs (unchanged), and a new recovery miss of -0.180 ns
  from ``rst_n`` to ``u_clock_reset.u_core_reset.stage1_q``::

    rst_n (in)                     1.284
    input529/X (buf_4)             1.566
    wire5432/X (buf_8)             1.831
    wire5431/X (buf_8)             2.558
    eco1_fanout_87652/X (buf_4)    4.408   532 fF, 1.850 ns
    eco1_antenna_2_17920/X         4.859
    eco1_antenna_1_107918/X        4.979   required 4.800 (max delay 5.0)

  The ECO's fanout step gave a group of the reset net's loads 1.4 mm apart to one
  ``sg13g2_buf_4``; it sizes no buffer for its load.
- electrical: 31 pins over slew (2.951 ns at a pod-edge diode), 4 over capacitance
  (333 fF at the matcher's ``select_valid_q``).
- clocks: port skew and the divider's clock pin slew as in the fourth pass (2.216 ns at
  ``clk_cfg``, 2.667 ns at ``clk_bit``, 276 ps at typical on 4 pins).
- antenna clean; mutants 27 of 30, 15 of 20 in control logic; coverage 99.7% of lines
  and 99.0% of branches; IR drop 0.14%.
- gatesim: the ``tool:`` row, tried again: every run fails as in the fourth pass.

Top rule decks (``--only drc,lvs,levels -j 2``, 59 minutes, after the pod's run)::

  PASS  lvs          11 of 11 items passed, 3238 s
  PASS  drc          3 of 3 items passed, 3547 s
  OPEN  levels       0 of 1 items passed, 1 s
  SIGNOFF PARTIAL decode_engine (not signed off): 2 passed; open: levels

``levels`` needs the pod's full run to say PASS; it said FAIL.

Own checks (``make own-checks``, 46 minutes)
---------------------------------------------

- Reset X-check and scan shift through all 20 chains pass on both levels.
- Flat timing (the levels' nominal extraction): func slow setup -0.926 ns, TNS -617 ns,
  hold -0.366 ns at ``m_res_tdata[23]``; the pods' ``clk_core`` to ``clk_bit`` crossings
  -0.47 to -0.54 ns (fourth pass -1.21 to -1.25 ns).
- Clock report: insertion 6.01 ns (pods' ``clk_core``), skew 1.24 to 1.31 ns between a
  pod's two domains, trunk mismatch +0.27 to +0.34 ns.
- Port timing at 5.1 ns: output hold -3.129 ns fast at ``cfg_phase``, input setup
  -0.536 ns fast at ``scan_in[12]`` into pod 3's intake, -0.320 ns slow at
  ``s_rec0_tvalid``.
- Open paths: none on either final database.

Pictures: ``pod_routed.png`` and ``engine_routed.png`` (Metal2 to TopMetal1, from the
final DEFs of this pass).

Next work
---------

- Run the ECO again on the factored wires (commit a9c52c6): the pod's 7 slew pins and its
  fast hold endpoints, and the top's slew pins, were under the limits on nominal wires.
- The ECO's fanout step now gives a group of loads spread over more than 400 um
  (half-perimeter) an ``sg13g2_buf_16`` (``ECO_FANOUT_LONG_SPAN``, commit 1772a4e). On the
  top's routed database its fanout step alone, not routed, picked it for the reset net's
  group (3,121 um) and kept ``sg13g2_buf_4`` for the other eight nets. Hold gates at
  output ports are not built yet.
- The pod's setup is structural (lane ``done``, builder ``open_bits``): RTL work, which
  one branch has tried (``fourth_pass.rst``).

ECO again on factored wires (flow of commit ab29da2, not signed off)
--------------------------------------------------------------------

Both levels' ECO was started again from the router's databases with the factored
extraction and the fanout buffer choice. On factored wires the router's databases read
as the fourth pass's sign-off did: pod setup -1.159 ns, TNS -630.2 ns; top -1.889 ns.

- Top, both rounds (6 threads, 72 minutes): the reset net's far group got an
  ``sg13g2_buf_16``; 124 delay gates on setup-failing paths were examined (1 load moved),
  52 slew buffers, 324 hold gates with 94 endpoints left for their setup in round 1 and
  46 more with 79 left in round 2; antenna rounds of 17, 1, 0 and 5, 2, 1 nets. Flow
  extraction after: setup -1.892 ns (phase outputs), TNS -44.7 ns (-41.3 before), hold
  -0.324 ns at the ``s_axil_wready`` port, one pin over slew (3.56 ns at a pod-edge
  diode), none over capacitance, no open path. No sign-off run has judged it; the
  database stands as ``build/decode_engine/results/5_2_route.odb``, ahead of the final
  database of the ECO pass.
- Pod, round 1 (8 threads): 55 fanout buffers, 4 slew buffers, 236 hold gates with none
  left, 635 nets routed at the first attempt, then 43 nets over the antenna ratio. It
  was stopped in its first antenna round so that the session ends between runs; the
  pod's databases are the ECO pass's.

Routed-database ECO
===================

The fourth pass left both routed databases with misses that no RTL change is needed for:
setup paths through delay gates, a few dozen hold misses at SRAM inputs, fanout, slew
and clock-slew misses, and one antenna net in the pod; hold behind the write-data clock
gate, slew on long wires and the AXI4-Lite read path in the top. This pass writes the
ECO stage (``flow/eco_route.tcl``), measures what its timing steps do on both routed
databases of the fourth pass, and tries to route the result. The route did not
complete in four attempts at the top and five at the pod, so the stage is not part of
the flow and neither database changed: the fourth pass's layouts and sign-off runs
stand.

Why the pod misses setup through delay gates
--------------------------------------------

The worst pod path of the fourth pass (-1.159 ns, lane 1's ``item_valid`` to the chunk
builder's ``open_bits[12]``) passes through ``hold46047``, an ``sg13g2_dlygate4sd3_1`` of
0.76 ns that hold repair put on ``item_valid``'s output. Its three loads are the scan
data input of ``item_markers[1]`` (hold slack 0.237 ns at the fast corner with the gate,
so it needs it) and two logic gates whose hold slack is 0.57 ns with the gate and whose
setup slack is -1.16 and -1.03 ns. The gate serves the scan input and costs the logic
0.76 ns.

Read from the sign-off's own extracted parasitics (build/signoff/decode_pod/parasitics),
914 of the 1,848 failing endpoints had their worst path through one of 28 delay gates,
each 0.55 to 0.98 ns at the slow corner; at the fast corner the gates' loads that miss
setup had 0.3 to 0.8 ns of hold slack with the gate, against 0.24 to 0.35 ns of gate
delay. The top's worst read path (-0.444 ns) passes four such gates (3.5 ns in all).

The stage
---------

``flow/eco_route.tcl`` was written to run as the detailed route's last step
(``POST_DETAIL_ROUTE_TCL``) or on a saved routed database (``make <level>-eco``);
``flow/README.rst`` lists its steps and settings. It replaces the fourth pass's
antenna-only script (``flow/pod/eco_antenna.tcl`` of commit f71e5c9), whose step it
carries. In short: loads that miss setup leave a
delay gate for its input where their hold slack less the gate's delay keeps a margin;
slew, capacitance and fanout repair; clock buffers over the fanout limit are cloned;
register clock pins over a slew limit get a buffer; endpoints under the hold margin get a
delay gate; the changed nets are routed again, then gates still over the antenna ratio
get a buffer.

Global routes were tried first as the timing source for every step. On the pod they put
setup at -1.50 ns and hold at -0.21 ns where the extracted wires (OpenRCX, the flow's
slow and fast corners) give -1.015 and -0.163 ns, and the resizer's hold repair on them
set out to fix 751 endpoints. On the top they put the read path 4 ns faster than its
wires (+3.65 ns against a miss in sign-off). The gates, the clock pins and the hold
endpoints are therefore judged on the extracted wires, and only the resizer's steps use
global routes, which it needs. Its setup repair is off at both levels for that reason.

What the steps did, on the fourth pass's routed databases, before routing::

  pod   extracted      setup -1.015 ns, TNS -361.4 ns, hold -0.163 ns
        delay gates    4 rounds, 30, 15, 14 and 11 gates on failing paths; 32 loads moved, 8 gates removed
        after gates    setup -0.905 ns, TNS -151.5 ns
        electrical     76 buffers in 58 nets (51 fanout, 6 capacitance and 1 slew violations on global routes)
        clock          intake behind_clock root (16 sinks) cloned; 3 nets with clock pins over 0.2 ns buffered
        hold           229 endpoints under 0.05 ns, 229 delay gates, none left
  top   extracted      setup -1.878 ns (the phase outputs), TNS -7.1 ns, hold -0.452 ns
        delay gates    2 rounds, 18 and 13 gates; 3 loads moved, 1 gate removed; TNS -6.4 ns
        clock          1 clone, 4 nets buffered; 4 nets at the root mux and the skew delay cells left
        hold           191 endpoints under 0.05 ns, 216 delay gates, 9 endpoints left for their
                       setup and 3 at ports (s_axil_wready, awready, arready)

The read path's four gates stayed: each of their loads needs the hold delay.

Routing the ECO from the saved database
---------------------------------------

The stage was first run on the saved routed databases (``make <level>-eco``). The
router could not route the changed nets there. Every attempt stopped with DRT-1010
("unsupported non-orthogonal wire") on wires that it read back around the nets it was
routing again, all at macro pins (SRAM and pod pins, the SRAMs' tied BIST inputs) or at
the block's ports, though a decode of those wires in the database finds no diagonal
step, and the fourth pass's antenna ECO, whose two nets lay away from the macros, routed
from the same database without it:

.. list-table::
   :header-rows: 1

   * - attempt
     - pod
     - top
   * - the changed nets only
     - stopped on 10 nets at the packet buffer's and an ingest SRAM's edges
     - stopped on 12 nets at pod and SRAM pins
   * - and every net at a macro pin within 20 um of a changed net's pins
     - 1,106 more nets; stopped on 2 at the packet buffer
     - 1,299 more nets; stopped on 1 at pod 0's south edge
   * - and every net at a macro pin or a port
     - 1,483 more nets; 616,000 violations within the first iteration, stopped
     - 1,816 more nets; 399,000 violations after the first iteration and 392,000
       after the third, stopped
   * - the changed nets, then each net that the router names, again
     -
     - 11, 10, 9, 8, 8, 8 and 8 new nets in seven attempts of about 4 minutes, stopped

The router's reruns inside the detailed route step (its antenna rounds) do not show
this, so the stage was then run there, as the pod's ``POST_DETAIL_ROUTE_TCL``, from the
global route (``make decode_pod-do-5_2_route`` at 14 threads, with one antenna round
where the fourth pass had three, since the stage buffers what the rounds leave):

- The first run reached the hook after about 50 minutes of routing and stopped at once: the
  flow's hooks source their script inside a procedure, and the stage's variables were
  not global. The script now sources itself at global level and first writes the
  database as routed (``5_2_route_routed.odb``).
- The second run routed to no violation (24,519 to 0 in eight iterations, 57 diodes
  and one round), ran the timing steps with the same results as from the saved database
  (32 loads moved, 229 hold gates, 309 cells new or moved, 631 nets to route), and the
  router then crashed with signal 11 in pin access (``FlexPA::genPatternsGC``,
  ``FlexGCWorker::initDesign``) at its start, about an hour into the step.

Both hooks were then taken out of the configurations and the antenna rounds set back
to three, so that the flow is the fourth pass's again. The configurations keep the
stage's settings for the next attempt.

The extraction is the cause
---------------------------

Two last runs on the pod's saved routed database took the delay-gate step alone, with
the later steps cut out:

- With the stage as it is, 38 nets in logic areas, away from the SRAMs, were to be
  routed again; the router stopped on ten of the same SRAM pin nets (``net183``,
  ``net701``, ``net30767`` ...) as with all the stage's changes. Where the changes lie
  does not matter.
- With global routes in place of the extraction (``estimate_parasitics -global_routing``
  in ``eco_extract``), the step moved fewer loads (12 nets to route again), and the
  router routed them from the saved database without stopping, 1,124 violations to 0 in
  three iterations, in about 10 minutes at 14 threads. Its antenna step then stopped on
  the resizer (EST-0104, "inconsistent parasitics state") at a parasitics estimate that
  the fourth pass's antenna script did not make; that call is taken out.

Every failed route, from the saved database and inside the route step, came after
OpenRCX had extracted the routed design in the same session; the fourth pass's antenna
script, which routed, did not extract. The extraction changes what the router reads back
of the routed wires. The next attempt should take the extracted parasitics from a SPEF
written by a separate session (``read_spef`` only) and route the changes in the session
that never extracted, then carry the database through fill, the final report, the GDS,
the views and both sign-off runs. Until then the fourth pass's routed databases stand.

Other findings
--------------

- The fourth pass's record puts the pods' ``clk_core`` 0.6 ns after their ``clk_bit``
  and blames the pod's balancing delay, sized on placement estimates. On the pod's own
  extracted wires (flow extraction, slow corner) the mean register arrivals are 3.017 ns
  for ``clk_bit`` and 3.105 ns for ``clk_core``: 0.09 ns of the gap is inside the pod,
  and the rest arises between the top's trunks and the pods' clock pins, which the flat
  clock report measures and the pod's own run does not. The pod's balancing delay is
  left as it is.
- The pod's sign-off names ``u_frame_decoder.bytes_patch`` for its clock pin slew (269 ps
  at typical). This record first said that no register clock pin there was over 0.2 ns
  on the flow's extraction; that was wrong. The two ``bytes_patch`` registers hang on a
  trunk net (``clknet_3_3_1_clk_core_regs``, 287 fF of wire) at 0.302 ns slow, and the
  stage buffers them (``runs/eco_rounds.rst``).

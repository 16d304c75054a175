Top level on the placed pod's abstract
======================================

The top was taken from synthesis to global placement on views written from the pod's
placed database (``make decode_pod-placed-views``: LEF and one Liberty view for each of
the slow, typical and fast corners, one session each), with ``PREDICATES`` = 10 and the
strip sized to bring the die to 2.5:1 (6706.56 x 2683.80 um, 112 rows of strip).

Synthesis gave 17,977 cells with the two SRAMs and four pods, of which 1,604 are ABC's
``buf_1`` cells that the floorplan removes, so the top holds about 16,370 cells of its own
against 16,000 planned. 2,961 of them are flops, all scan flops after the floorplan.

Worst setup slack at the slow corner, placement parasitics (``estimate_parasitics
-placement``), both corners loaded:

.. list-table::
   :header-rows: 1

   * - clock
     - slack (ns)
     - worst endpoint
   * - ``clk_core``
     - +0.45
     - ``u_pod1/s_rec_tvalid``, the record port's wire to the pod
   * - ``clk_bit``
     - +1.80
     - ``core_phase`` output
   * - ``clk_cfg``
     - +2.00
     - ``s_axil_awready`` output

With the earlier 16 predicates and the stand-in abstract, ``clk_core`` missed by 0.20 ns
on a predicate setting wired 3 mm across the strip; ten predicates and the real pod pins
removed that path from the top of the list.

The level check (``make decode_engine-check``) fails in both modes on 16 unconstrained
endpoints, ``scan_out[15:0]``. These are the pods' chain outputs, which the pod's RTL ties
low until the chains are stitched, so its abstract has no arc to them; they become timed
once the pod's chains exist. The floorplan check reports one miss: the top has no soft
blockage over a channel. ``signoff run --early`` on this database gives SIGNOFF PARTIAL
(lock, sdc, constrained and exceptions pass).

Not run: detailed placement, the clock trunks, routing.

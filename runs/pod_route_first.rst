Pod, first pass to global routing
=================================

The pod of commit 1b90330 (RTL unchanged since), taken past detailed placement for the
first time at 8 threads, with the chains stitched in the clock tree step. Bit recovery
still misses ``clk_bit`` by about 5 ns, so this run repaired hold alone
(``REPAIR_SETUP=0 SKIP_INCREMENTAL_REPAIR=1``) to reach the routed layout quickly.

Scan stitching
--------------

The stitch script put the scan flops into four chains, two a domain, and kept the 14
flops of the reset control out::

   scan_stitch: chain 0, clk_bit, 3246 flops
   scan_stitch: chain 1, clk_bit, 3247 flops
   scan_stitch: chain 2, clk_core, 2426 flops
   scan_stitch: chain 3, clk_core, 2427 flops
   scan_stitch: 14 flops kept out of the chains

The clock tree step took 3 minutes, and hold repair added 261 buffers.

Global routing failed
---------------------

::

   Metal2          238012        161678           67.93%             0 /  2 / 46
   Metal3          449165        248332           55.29%             1 /  0 / 119
   Metal4          497659        248995           50.03%             0 /  2 / 250
   Metal5          606569        102262           16.86%             2 /  0 / 307
   Total          1791405        761267           42.50%             3 /  4 / 722
   [ERROR GRT-0116] Global routing finished with congestion.

Usage was low overall. 577 of the 692 congestion boxes lay between x = 400 and 800 um and
y = 0 and 400 um, at the south-east corner of the lower ingest SRAM. The pin plan had put
the 66 record pins on the south edge under that SRAM, which stands on the core's edge,
so every record wire ran east along the 7.56 um strip below it before it could rise to
the ingest channel. The log also showed ``scan_en`` unbuffered with 11,567 loads: the
functional SDC holds it at 0 by case analysis, so placement's repair skipped it, and the
stitch step freed it only after repair.

Fixes for the next run
----------------------

- The record pins go to the south edge just east of the SRAM (a 200 um region from 20 um
  past its edge).
- The flow reads ``flow/pod/flow.sdc`` from synthesis on, which leaves ``scan_en`` free,
  so that placement buffers its tree and repair sees the shift paths.
- Metal4 and Metal5 take a global-route adjustment of 0.15 instead of 0.3.

Global routing took 19 minutes, 7 of them in pin access.

Second attempt
--------------

With those fixes the run went from synthesis's database through placement (14 minutes)
and the clock tree again. The enable tree that placement built was then undone by the
stitch script, which joined every chained flop's scan enable to the port net again
(11,347 loads). The script now leaves the scan enable pins as placement buffered them,
and the run restarted from the clock tree.

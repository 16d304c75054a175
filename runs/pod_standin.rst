Pod flow bring-up on a stand-in pod
===================================

Before the pod's RTL elaborated, we brought the flow up on a stand-in of our own with the
pod's ports and its four SRAM wrappers (two ``sram_2p_1024x32``, one ``sram_1p_64x64``,
one ``sram_2p_512x32``), eight simple channel lanes, CRC registers and a register bank
behind clock gates. The stand-in is not part of the repository. It was run on the
first outline (1249.92 x 1670.76 um), which the real pod has since outgrown.

Synthesis
---------

``ABC_AREA = 1``, slow corner Liberty. From ``synth_stat.txt``:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - area (um2)
   * - all, with ABC buffers
     - 27,137
     - 1,075,900
   * - buffers (``sg13g2_buf_*``)
     - 2,233
     - 27,300
   * - flops (``sg13g2_dfrbpq_1``)
     - 2,525
     - 123,697
   * - clock gates (``sg13g2_slgcp_1``)
     - 24
     - 740
   * - SRAMs
     - 4
     - 729,482

Floorplan and placement
-----------------------

Utilization was 52% after buffer removal and 54% once ``scan_replace`` had swapped every
flop for ``sg13g2_sdfrbpq_1``. Stage times at 4 threads: synthesis 31 s, floorplan with
macros, rows, scan and grid 11 s, global placement without pins 36 s, with pins 3 min 18 s.

First problems and fixes
------------------------

- The floorplan stage's timing repair ran for minutes on a reset net of 2,400 sinks
  under wire-load models (slack -22 ns at ``RESET_B``). ``REMOVE_ABC_BUFFERS = 1`` skips
  that repair, which cannot buffer a high fanout anyway.
- Sourcing the pin constraints again before pin placement gave PPL-0104 (pins in two
  groups): the groups are kept in the database from the floorplan stage, so the hook
  runs once.
- ``place_pin -placed_status`` let ``place_pins`` move the clock pins to the east and
  west edges. The clock pins are now placed fixed.
- ``scan_replace`` leaves ``SCE`` and ``SCD`` open, which gave 5,050 unconstrained
  endpoints in both modes. Each scan flop now takes ``scan_en`` on ``SCE`` and its own
  output on ``SCD`` until the chains are stitched.
- ``check_setup`` reported the resets, ``test_mode`` and ``scan_in`` without input
  delay. They now have one, with the bounds of the asynchronous inputs kept.
- Cells added by placement had no supply net and ``check_power_grid`` failed on cells
  still off their rows. The check now applies the level's connection rules first and
  checks only the grid before detailed placement.

Timing at global placement (stand-in logic, not the pod's)::

   setup decode_pod.func slow     clk_bit      -1.642
   setup decode_pod.func slow     clk_core      0.817
   setup decode_pod.func fast     clk_bit       2.025
   setup decode_pod.func fast     clk_core      3.036
   setup decode_pod.shift slow     scan_clk     26.725

The stand-in was not routed.

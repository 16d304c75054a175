Interface
=========

This note gives what is seen at the ports and registers of ``decode_engine`` and
``decode_pod``. The behaviour behind them (sampling, framing, matching) is in the
specification, sections *Decoding* and *Matching*. A testbench written from these two
documents needs nothing else.

All buses are little-endian and all handshakes follow AXI4-Stream and AXI4-Lite: a
transfer happens on a rising clock edge when valid and ready are both high. A source
never waits for ready before raising valid, and never changes its payload while valid
is high and ready is low.

Block ports
-----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_bit``
     - in
     - 1
     -
     - bit clock, 200 MHz (timebase divided by 8)
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 25 MHz, toggles only with ``test_mode`` = 1
   * - ``rst_n``
     - in
     - 1
     - async
     - block reset, all domains and the divider
   * - ``rst_bit_n``
     - in
     - 1
     - async
     - reset of bit recovery in all pods
   * - ``rst_core_n``
     - in
     - 1
     - async
     - reset of the ``clk_core`` logic (ingest, framer, buffers, matcher, result FIFO)
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - reset of the AXI4-Lite slave, ``CONTROL`` and the ``PRED_*`` registers
   * - ``s_rec<i>_tdata``
     - in
     - 64
     - ``clk_core``
     - edge record for pod ``i`` (0 to 3), format below
   * - ``s_rec<i>_tvalid``
     - in
     - 1
     - ``clk_core``
     -
   * - ``s_rec<i>_tready``
     - out
     - 1
     - ``clk_core``
     - low while the pod's bit recovery or ``clk_core`` logic is in reset
   * - ``m_res_tdata``
     - out
     - 64
     - ``clk_core``
     - result beat, format below
   * - ``m_res_tuser``
     - out
     - 8
     - ``clk_core``
     - frame summary, same on every beat of a frame
   * - ``m_res_tlast``
     - out
     - 1
     - ``clk_core``
     - last beat of a frame
   * - ``m_res_tvalid``
     - out
     - 1
     - ``clk_core``
     -
   * - ``m_res_tready``
     - in
     - 1
     - ``clk_core``
     -
   * - ``trigger[3:0]``
     - out
     - 4
     - ``clk_core``
     - one-cycle pulse per frame that hits a predicate routed to the line
   * - ``s_axil_*``
     - both
     -
     - ``clk_cfg``
     - AXI4-Lite slave, 12-bit address, 32-bit data, no ``awprot``/``arprot``
   * - ``core_phase``
     - out
     - 1
     - ``clk_bit``
     - high in the ``clk_bit`` cycle that ends with a rising edge of ``clk_core``
   * - ``cfg_phase``
     - out
     - 1
     - ``clk_bit``
     - high in the ``clk_bit`` cycle that ends with a rising edge of ``clk_cfg``
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` for every clock and bypasses the divider and reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - scan shift enable
   * - ``scan_in[19:0]``
     - in
     - 20
     - ``scan_clk``
     - chains 0 to 15 are the pods' (pod ``i`` has ``4i`` to ``4i+3``), 16 to 19 the top's
   * - ``scan_out[19:0]``
     - out
     - 20
     - ``scan_clk``
     - chain outputs; low while ``scan_en`` is low

The AXI4-Lite ports are ``s_axil_awaddr[11:0]``, ``s_axil_awvalid``, ``s_axil_awready``,
``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``, ``s_axil_wready``,
``s_axil_bresp[1:0]``, ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_araddr[11:0]``,
``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``,
``s_axil_rvalid`` and ``s_axil_rready``.

The ``clk_core`` and ``clk_cfg`` ports are timed against those clocks, whose phase the
neighbours take from ``core_phase`` and ``cfg_phase``. Port budgets are in the
specification, section *Clocks*.

Edge record
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 39:0
     - ``timestamp``
     - time of the record in 625 ps units
   * - 47:40
     - ``level[7:0]``
     - level of pod channels 0 to 7 from this time on
   * - 55:48
     - ``change[7:0]``
     - channel changed level at this time
   * - 63:56
     - reserved
     - sent as zero, ignored

Timestamps never decrease from one record to the next, and a channel changes at most
once in a record. A record with ``change`` = 0 is a *time mark*, whose ``level`` field is not read. The front end sends a
time mark whenever its record queue becomes empty, with the time at which it became
empty. A time mark tells the pod that no record with an earlier timestamp is still to
come and that later records follow with the front end's fixed latency. The pod then lets
its local timebase finish frames that no later edge reaches (specification, *Local
timebase*). A front end that sends no time marks is served too, but then a frame's end
waits for the channel's next record.

Result stream
-------------

A frame is one header beat followed by zero, one or two payload beats. ``m_res_tlast`` is
high on the last beat.

Header beat:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 39:0
     - start timestamp (specification, *Frame timestamp*)
   * - 44:40
     - channel, 0 to 31 (pod number times 8 plus the pod's channel)
   * - 47:45
     - protocol: 1 UART, 2 SPI, 3 I2C, 4 CAN
   * - 52:48
     - byte count, 0 to 16
   * - 55:53
     - error code (table below)
   * - 59:56
     - trigger hits: bit ``k`` is set when a predicate routed to ``trigger[k]`` hit
   * - 63:60
     - zero

Payload beats carry the frame's bytes in order, byte ``n`` of the beat in bits
``8n+7:8n``: bytes 0 to 7 in the first payload beat, 8 to 15 in the second. A frame of
``c`` bytes has ``ceil(c/8)`` payload beats. Bytes at or past the count are zero.

``m_res_tuser`` is the same on every beat of a frame: bits 3:0 are the trigger hits,
bits 6:4 the protocol, and bit 7 is set when the error code is not zero.

.. list-table:: Error codes
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - ``OK``
     -
   * - 1
     - ``FRAMING``
     - UART stop bit low, CAN form error (CRC delimiter dominant, or ACK delimiter or an
       end-of-frame bit of an acknowledged frame dominant)
   * - 2
     - ``CHECK``
     - UART parity or CAN CRC mismatch
   * - 3
     - ``STUFF``
     - CAN stuff error
   * - 4
     - ``TRUNCATED``
     - frame ended inside a byte or a field, by idle, select release, STOP or a new start
   * - 5
     - ``OVERLONG``
     - more than 16 bytes; the rest were dropped
   * - 6
     - ``NACK``
     - I2C address byte not acknowledged, or CAN ACK slot recessive (the frame ends there)
   * - 7
     - reserved
     -

Frames of one channel leave in the order in which they ended. Frames of different
channels may leave in any order.

Triggers
--------

``trigger[k]`` is high for exactly one ``clk_core`` cycle for every frame whose header
has hit bit ``k`` set. The pulse comes a fixed number of cycles after the frame's last
packet word enters the matcher (specification, *Latency*), whether or not ``m_res`` is
stalled; a frame that the matcher cannot yet take because the result FIFO is full gives
its pulse when it is taken. Pulses of two frames never merge, because the matcher takes
at most one frame per two cycles.

Register map
------------

AXI4-Lite addresses are byte addresses; every register is one 32-bit word at a multiple
of 4. Address bits 1:0 are ignored. ``wstrb`` is ignored: every write writes the whole
word. An access to an address
that holds no register returns ``OKAY`` with read data zero and writes nothing. ``RW``
registers read back what was written, in the bits that the table names; other bits read
as zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x44504531
     - identification ("DPE1")
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``match_enable``: predicates are evaluated only while set
   * - 0x008
     - ``STATUS``
     - RO
     -
     - bits 9:0 beats held in the result FIFO's memory, not counting up to four beats
       in its output stage; bit 16 set while 508 or more beats are held, when no new
       frame is taken
   * - 0x00C
     - ``FRAME_COUNT``
     - RO
     - 0
     - frames written into the result FIFO, wraps at 2^32
   * - 0x010
     - ``HIT_COUNT``
     - RO
     - 0
     - frames with any trigger hit, wraps at 2^32
   * - 0x014
     - ``PARAMETERS``
     - RO
     -
     - bits 7:0 number of predicates
   * - 0x100 + 32p
     - ``PRED_VALUE[p]``
     - RW
     - 0
     - compare value, byte ``n`` in bits ``8n+7:8n``
   * - 0x104 + 32p
     - ``PRED_MASK[p]``
     - RW
     - 0
     - compare mask, same layout
   * - 0x108 + 32p
     - ``PRED_CONTROL[p]``
     - RW
     - 0
     - bit 0 enable; bits 5:2 byte offset (0 to 15); bits 9:8 trigger line; bits 19:16
       protocol mask (bit 0 UART, 1 SPI, 2 I2C, 3 CAN)
   * - 0x10C + 32p
     - ``PRED_CHANNELS[p]``
     - RW
     - 0
     - channel mask, bit ``n`` for channel ``n``
   * - 0x800 + 0x200i + 4w
     - pod ``i`` register ``w``
     - see below
     -
     - window onto pod ``i``'s registers (``w`` from 0 to 127)

``p`` runs from 0 to ``PREDICATES`` - 1; the predicate block ends at 0x2FF. A write to
a pod window completes on the AXI4-Lite side only when the pod has taken it, and a read
returns the pod's data. Accesses are carried out one at a time in the order in which
their address phases were accepted; when a write and a read are offered in the same
cycle, the write goes first.

Pod registers
~~~~~~~~~~~~~

Pod register ``w`` lives at word ``w`` of the pod's window. Channel ``c`` (0 to 7) has
words ``4c`` to ``4c+3``.

.. list-table::
   :header-rows: 1

   * - word
     - name
     - access
     - reset
     - bits
   * - 4c
     - ``CH_CONTROL[c]``
     - RW
     - 0
     - bits 2:0 protocol (0 off, 1 UART, 2 SPI, 3 I2C, 4 CAN, others off); bit 3 invert
       the channel's level; bits 6:4 clock channel (SPI clock, I2C SCL); bits 9:7 select
       channel (SPI); bit 10 SPI CPHA; bit 11 SPI CPOL; bits 13:12 UART data bits minus
       5; bits 15:14 UART parity (0 none, 1 even, 2 odd, 3 none); bit 16 UART two stop
       bits; bit 17 unit-interval tracking
   * - 4c+1
     - ``CH_UNIT[c]``
     - RW
     - 0
     - bits 19:0 unit interval in 625 ps units (UART, CAN), at least 16
   * - 4c+2
     - ``CH_IDLE[c]``
     - RW
     - 0
     - bits 23:0 idle time in 625 ps units
   * - 4c+3
     - ``CH_STATUS[c]``
     - RO
     - 0
     - bits 15:0 frames ended on the channel, bits 31:16 frames with an error; both wrap
   * - 32
     - ``POD_CONTROL``
     - RW
     - 0
     - bits 15:0 timebase guard in 625 ps units, at least 64 (the reset value is not safe)
   * - 33
     - ``POD_STATUS``
     - RO
     - 0
     - bits 31:0 records accepted, wraps

A write to ``CH_CONTROL``, ``CH_UNIT`` or ``CH_IDLE`` of channel ``c`` restarts that
channel: its open frame is dropped without a result, and its decoder starts as after
reset with the new setting. The specification's section *Settings writes* says which
records see the new setting. Other channels are not disturbed, and an I2C channel takes
the invert bit of its SCL channel only when it is restarted itself.

The pod settings (``CH_CONTROL``, ``CH_UNIT``, ``CH_IDLE``, ``POD_CONTROL``) are
cleared by ``rst_n`` alone. ``CONTROL`` and the ``PRED_*`` registers are cleared by
``rst_n`` and ``rst_cfg_n``. The status counters (``CH_STATUS``, ``POD_STATUS``,
``FRAME_COUNT``, ``HIT_COUNT``) are cleared by ``rst_n`` and ``rst_core_n``.

Pod ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_bit``, ``clk_core``
     - in
     - 1
     -
     - both in phase at the pod boundary; ``clk_core`` is ``clk_bit`` divided by 2
   * - ``rst_n``, ``rst_bit_n``, ``rst_core_n``
     - in
     - 1
     - async
     - the block's reset ports, passed through unchanged
   * - ``s_rec_tdata[63:0]``, ``s_rec_tvalid``, ``s_rec_tready``
     - in, in, out
     -
     - ``clk_core``
     - record stream
   * - ``pkt_tdata[31:0]``, ``pkt_tlast``, ``pkt_tvalid``, ``pkt_tready``
     - out, out, out, in
     -
     - ``clk_core``
     - packet stream, format below
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr[6:0]``, ``cfg_wdata[31:0]``
     - in
     -
     - ``clk_core``
     - configuration request
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     -
     - ``clk_core``
     - configuration response
   * - ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, in, out
     -
     - ``scan_clk``
     - test

The configuration bus is a four-phase handshake. The top raises ``cfg_req`` with
``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` steady; the pod carries out the access and
raises ``cfg_ack`` with ``cfg_rdata`` valid (zero for a write); the top drops
``cfg_req``; the pod drops ``cfg_ack``. The request is held until the acknowledgement
and the acknowledgement until the request falls, so the side on ``clk_cfg`` sees every
level for at least one of its cycles.

Packet stream
~~~~~~~~~~~~~

A frame is two header words and ``ceil((c-1)/4)`` payload words for ``c`` bytes (none for
``c`` of 0 or 1), six words at most. ``pkt_tlast`` marks the last word.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 31:27
     - channel; the pod sends 0 to 7, the top's arbiter adds eight times the pod number
   * - 0
     - 26:24
     - protocol
   * - 0
     - 23:19
     - byte count
   * - 0
     - 18:16
     - error code
   * - 0
     - 15:8
     - byte 0 (zero if the count is 0)
   * - 0
     - 7:0
     - timestamp bits 39:32
   * - 1
     - 31:0
     - timestamp bits 31:0
   * - 2 to 5
     - 31:0
     - bytes 1 to 16, four a word, byte ``1+4(w-2)+n`` in bits ``8n+7:8n``; zero past the count

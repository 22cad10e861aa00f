======================
Padang-FRLRX interface
======================

``frlrx`` takes eight PHY lanes on its west edge, gives two video outputs
on its east edge, has its AXI4-Lite register port on the north edge and its
core clock, frequency words, status and scan ports on the south edge. Each
lane partition ``frl_lane`` takes its PHY lane on its west edge and talks to
the top on its east edge. The link format and the behaviour behind the
ports are given in the specification. Port names are fixed, because the
constraints and the locked limits use them.

Top ports
=========

Every input and output is a single wire unless a width is given. Widths of
1 are left blank.

West edge
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``rx_clk0`` to ``rx_clk7``
     - in
     -
     -
     - recovered clock of lane N, 333 MHz at 12 Gbps
   * - ``rx_rst_n0`` to ``rx_rst_n7``
     - in
     -
     - none
     - reset of lane N's rx side, active low, asynchronous assertion
   * - ``rx_data0`` to ``rx_data7``
     - in
     - 36
     - ``rx_clkN``
     - 36 serial bits, ``rx_dataN[0]`` the earliest, at any bit offset

East edge
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``pix_clk0``, ``pix_clk1``
     - in
     -
     -
     - pixel clock of port N, up to 297 MHz
   * - ``pix_rst_n0``, ``pix_rst_n1``
     - in
     -
     - none
     - reset of port N's pixel side, active low, asynchronous assertion
   * - ``vid0_data``, ``vid1_data``
     - out
     - 120
     - ``pix_clkN``
     - four pixels, pixel 0 in ``[29:0]``, zero while DE is low
   * - ``vid0_de``, ``vid1_de``
     - out
     -
     - ``pix_clkN``
     - active video, high
   * - ``vid0_hsync``, ``vid1_hsync``
     - out
     -
     - ``pix_clkN``
     - horizontal sync, level from ``SYNC_POLARITY[0]``
   * - ``vid0_vsync``, ``vid1_vsync``
     - out
     -
     - ``pix_clkN``
     - vertical sync, level from ``SYNC_POLARITY[1]``

North edge
----------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``cfg_clk``
     - write address, bytes
   * - ``s_axi_awvalid``
     - in
     -
     - ``cfg_clk``
     -
   * - ``s_axi_awready``
     - out
     -
     - ``cfg_clk``
     -
   * - ``s_axi_wdata``
     - in
     - 32
     - ``cfg_clk``
     -
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``cfg_clk``
     - byte strobes, honoured on the top's RW registers
   * - ``s_axi_wvalid``
     - in
     -
     - ``cfg_clk``
     -
   * - ``s_axi_wready``
     - out
     -
     - ``cfg_clk``
     -
   * - ``s_axi_bresp``
     - out
     - 2
     - ``cfg_clk``
     - always 2'b00 (OKAY)
   * - ``s_axi_bvalid``
     - out
     -
     - ``cfg_clk``
     -
   * - ``s_axi_bready``
     - in
     -
     - ``cfg_clk``
     -
   * - ``s_axi_araddr``
     - in
     - 12
     - ``cfg_clk``
     - read address, bytes
   * - ``s_axi_arvalid``
     - in
     -
     - ``cfg_clk``
     -
   * - ``s_axi_arready``
     - out
     -
     - ``cfg_clk``
     -
   * - ``s_axi_rdata``
     - out
     - 32
     - ``cfg_clk``
     -
   * - ``s_axi_rresp``
     - out
     - 2
     - ``cfg_clk``
     - always 2'b00 (OKAY)
   * - ``s_axi_rvalid``
     - out
     -
     - ``cfg_clk``
     -
   * - ``s_axi_rready``
     - in
     -
     - ``cfg_clk``
     -
   * - ``cfg_clk_out``
     - out
     -
     -
     - ``cfg_clk`` forwarded, the clock for the fabric's side of the
       AXI4-Lite port
   * - ``cfg_phase``
     - out
     -
     - ``cfg_clk``
     - toggles on every ``cfg_clk`` rising edge, to be sampled with
       ``cfg_clk_out`` only

South edge
----------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     -
     -
     - 1.0 GHz from the chip PLL
   * - ``core_rst_n``
     - in
     -
     - none
     - reset of the core and cfg domains and of the partitions' core side,
       active low, asynchronous assertion
   * - ``fsyn0_word``, ``fsyn1_word``
     - out
     - 32
     - ``core_clk``
     - frequency word for port N's pixel clock synthesizer
   * - ``fsyn0_load``, ``fsyn1_load``
     - out
     -
     - ``core_clk``
     - high for one cycle when ``fsynN_word`` takes a value
   * - ``status_link_up``
     - out
     - 2
     - ``core_clk``
     - bit p: port p running
   * - ``status_lane_up``
     - out
     - 8
     - ``core_clk``
     - bit n: lane n locked with its pair order fixed, and running
   * - ``scan_clk``
     - in
     -
     -
     - 100 MHz, shift only
   * - ``scan_en``
     - in
     -
     - ``scan_clk``
     - 1 in ``shift``, 0 in ``func``
   * - ``test_mode``
     - in
     -
     - static
     - 1 in ``shift``, selects ``scan_clk`` at every root
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - chain outputs

Partition ports
===============

Every core-clock port of ``frl_lane`` is registered inside the partition:
inputs go to a first flop and outputs come straight from a flop. No path
crosses the partition without a register. The top registers the same
signals on its side of the boundary.

.. list-table:: West edge
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``rx_clk``
     - in
     -
     -
     - the lane's recovered clock
   * - ``rx_rst_n``
     - in
     -
     - none
     - rx reset, active low
   * - ``rx_data``
     - in
     - 36
     - ``rx_clk``
     - as ``rx_dataN`` at the top

.. list-table:: East edge
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     -
     -
     - core clock, muxed at the top's root
   * - ``core_rst``
     - in
     -
     - ``core_clk``
     - core reset, active high, synchronous, registered at the top, 4 core
       cycles after ``core_rst_n`` at the top's pin
   * - ``lane_data``
     - out
     - 32
     - ``core_clk``
     - ``{B.pay, A.pay}``, corrected and descrambled for block data
   * - ``lane_valid``
     - out
     -
     - ``core_clk``
     - one cycle per output word
   * - ``lane_ctrl``
     - out
     - 2
     - ``core_clk``
     - on the marker slot word, bit 0: A had header 2'b10, bit 1: B had
       header 2'b10. 2'b00 on block words
   * - ``lane_marker``
     - out
     -
     - ``core_clk``
     - this word is the marker slot (word 0) of a super-block
   * - ``lane_uncorrectable``
     - out
     -
     - ``core_clk``
     - the word belongs to a block with an uncorrectable code word
   * - ``lane_credit``
     - out
     -
     - ``core_clk``
     - one pulse per word that becomes readable
   * - ``lane_read``
     - in
     -
     - ``core_clk``
     - read the head word of the elastic buffer
   * - ``lane_restart``
     - in
     -
     - ``core_clk``
     - one-cycle pulse: flush and discard to the next SSB
   * - ``lane_ssb``
     - in
     -
     - ``core_clk``
     - one-cycle pulse: the port took a marker slot as SSB
   * - ``lane_status``
     - out
     - 4
     - ``core_clk``
     - see below
   * - ``reg_req``
     - in
     -
     - ``core_clk``
     - register request, one cycle
   * - ``reg_write``
     - in
     -
     - ``core_clk``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - ``core_clk``
     - byte address, bits ``[1:0]`` ignored
   * - ``reg_wdata``
     - in
     - 32
     - ``core_clk``
     - write data
   * - ``reg_ack``
     - out
     -
     - ``core_clk``
     - answer, one cycle
   * - ``reg_rdata``
     - out
     - 32
     - ``core_clk``
     - read data, valid with ``reg_ack``
   * - ``scan_clk``
     - in
     -
     -
     - for the partition's ``rx_clk`` mux
   * - ``test_mode``
     - in
     -
     - static
     - selects ``scan_clk`` on the ``rx_clk`` root
   * - ``scan_en``
     - in
     -
     - ``scan_clk``
     - shift enable, also on the clock gates' test pin
   * - ``scan_in``
     - in
     - 4
     - ``scan_clk``
     - bit 0: ``rx`` chain, bits 3 to 1: ``core`` chains
   * - ``scan_out``
     - out
     - 4
     - ``scan_clk``
     - as ``scan_in``, tied low in RTL

.. list-table:: ``lane_status``
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Meaning
   * - 0
     - header-locked with the pair order fixed (rx side, synchronized)
   * - 1
     - running: the lane is in RUN, from the time its start SSB word is at
       the head of its elastic buffer until its next restart or until it
       goes down, also while its port is disabled
   * - 2
     - elastic buffer overflow since the last restart, sticky, cleared by
       ``lane_restart``
   * - 3
     - lane down: either side in reset, or bit 0 low

Lane stream
-----------

Outputs other than ``lane_valid`` are meaningful only in a cycle with
``lane_valid``. For each super-block the lane gives the marker slot word
(``lane_marker`` high, payloads and ``lane_ctrl`` as received), then the 251
data words of each of its four blocks, with ``lane_ctrl`` = 2'b00. Parity
words do not leave. Within a block, words leave on consecutive cycles.
``lane_uncorrectable`` is high on every word of a block in which any code
word is uncorrectable. Only that code word's symbols leave unaltered, and
the other code words of the block are corrected.

A lane in RUN sends one ``lane_credit`` pulse for each readable word, the
head SSB word included, at most one per cycle. The top raises ``lane_read``
only while it holds a credit for each lane of the port, and not on two
consecutive cycles. A ``lane_read`` without a credit is a protocol error of
the top, and the lane's behaviour is then undefined. The lane takes
``lane_read`` into its input register and issues the elastic buffer read in
the next cycle, so the word requested in cycle t is read in cycle t + 2.

The top raises ``lane_ssb`` within eight cycles after the marker slot word
leaves the lanes. The lane sets its descrambler to the seed before the next
block's first data character.

On ``lane_restart`` the lane drops the words in its pipeline, so
``lane_valid`` stays low until it starts again, clears ``lane_status[2]``,
empties its elastic buffer up to the synchronized write pointer and discards
words until SSB SSB is at its head. It sends no ``lane_credit`` for 31
cycles after ``lane_restart`` reaches its input register. While either side
of the lane is in reset, ``lane_status[3]`` is high, no ``lane_credit`` or
``lane_valid`` is sent and ``lane_read`` is ignored.

Register bus
------------

The bus runs on ``core_clk`` between ``lane_reg_bridge`` and each lane.

* A request is ``reg_req`` high for one cycle, with ``reg_write``,
  ``reg_addr`` and ``reg_wdata`` valid in that cycle.
* The lane answers with ``reg_ack`` high for one cycle, 2 to 4 cycles after
  the request is at its input pins. ``reg_rdata`` holds the read value in
  that cycle for a read and zero for a write.
* Only one request is outstanding. The bridge issues the next request after
  the ``reg_ack`` of the previous one.
* While the lane's core side is in reset it gives no ``reg_ack``. An rx
  reset alone does not stop the bus.

AXI4-Lite behaviour
===================

The slave handles one transaction at a time, and does not accept a new one
until the response of the previous one has been taken.

* Write: the slave waits until ``s_axi_awvalid`` and ``s_axi_wvalid`` are
  both high, and then raises ``s_axi_awready`` and ``s_axi_wready``
  together for one cycle. ``s_axi_bvalid`` follows with ``s_axi_bresp`` =
  OKAY and stays high until ``s_axi_bready``.
* Read: the slave raises ``s_axi_arready`` for one cycle on
  ``s_axi_arvalid``. ``s_axi_rvalid`` follows with ``s_axi_rdata`` and
  ``s_axi_rresp`` = OKAY and stays high until ``s_axi_rready``.
* Address bits ``[1:0]`` are ignored. Unmapped addresses read 0 and ignore
  writes, with OKAY.
* ``s_axi_wstrb`` is honoured per byte on the top's RW registers. A lane
  register write is a whole-word write, whatever the strobes. A write to an
  RC register clears it, whatever the data and the strobes.
* The configuration registers (``ID`` to ``RB_START``) are held in the cfg
  domain. ``PORT_STATUS``, the counters, ``RB_FILL``, ``FSYN_WORD`` and the
  lane registers are held in the core domain and reached through the
  register bridge, and the AXI response comes after their answer. No
  response latency is guaranteed.
* No ready is raised and no response is valid while the core domain is in
  reset.

Top registers
=============

Registers are 32 bits at 12-bit byte addresses. Bits that are not listed
read 0 and ignore writes. RC counters are 32 bits, saturate at 2^32 - 1,
return their value on a read without clearing, and are cleared by any
write.

.. list-table::
   :header-rows: 1
   :widths: 10 16 7 14 53

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x46524C31
     - block identity
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - ``[0]`` port 0 enable, ``[1]`` port 1 enable
   * - 0x008
     - ``SCRATCH``
     - RW
     - 0
     - ``[31:0]`` free for software

Port p has its registers at 0x100 + 0x100 p (0x100 for port 0 and 0x200
for port 1):

.. list-table::
   :header-rows: 1
   :widths: 10 20 7 14 49

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - +0x00
     - ``PORT_STATUS``
     - RO
     - 0
     - ``[0]`` running, ``[4:1]`` lanes up (bit 1 + L for lane 4p + L),
       ``[5]`` video locked
   * - +0x04
     - ``H_ACTIVE``
     - RW
     - 960
     - ``[15:0]`` active pixel clocks per line
   * - +0x08
     - ``H_TOTAL``
     - RW
     - 1100
     - ``[15:0]`` pixel clocks per line
   * - +0x0C
     - ``H_SYNC``
     - RW
     - 0x001603F2
     - ``[15:0]`` start (1010), ``[31:16]`` width (22), in pixel clocks
   * - +0x10
     - ``V_ACTIVE``
     - RW
     - 2160
     - ``[15:0]`` active lines per frame
   * - +0x14
     - ``V_TOTAL``
     - RW
     - 2250
     - ``[15:0]`` lines per frame
   * - +0x18
     - ``V_SYNC``
     - RW
     - 0x000A0878
     - ``[15:0]`` start (2168), ``[31:16]`` width (10), in lines
   * - +0x1C
     - ``SYNC_POLARITY``
     - RW
     - 3
     - ``[0]`` HSYNC active high, ``[1]`` VSYNC active high
   * - +0x20
     - ``FSYN_NOMINAL``
     - RW
     - 0x40000000
     - ``[31:0]`` nominal frequency word
   * - +0x24
     - ``FSYN_GAIN``
     - RW
     - 0x00000410
     - ``[7:0]`` Kp, ``[15:8]`` Ki, ``[20:16]`` shift
   * - +0x28
     - ``FSYN_TARGET``
     - RW
     - 256
     - ``[15:0]`` target fill, entries
   * - +0x2C
     - ``RB_START``
     - RW
     - 256
     - ``[15:0]`` fill at which the rate buffer starts, entries
   * - +0x30
     - ``RESTARTS``
     - RC
     - 0
     - restarts from WAIT or RUN, other than by a disable
   * - +0x34
     - ``MARKER_MISSES``
     - RC
     - 0
     - marker slots in which at least one lane missed
   * - +0x38
     - ``UNDERFLOWS``
     - RC
     - 0
     - timing generator underflows
   * - +0x3C
     - ``PACKET_ERRORS``
     - RC
     - 0
     - port words with an unknown packet type, and entries dropped by a
       full rate buffer
   * - +0x40
     - ``UNCORRECTABLE_WORDS``
     - RC
     - 0
     - port words with the uncorrectable flag
   * - +0x44
     - ``RB_FILL``
     - RO
     - 0
     - ``[9:0]`` rate-buffer fill, 0 to 512 entries
   * - +0x48
     - ``FSYN_WORD``
     - RO
     - 0x40000000
     - ``[31:0]`` the value on ``fsynN_word``

The timing registers (``H_ACTIVE`` to ``SYNC_POLARITY``) are static. They
may be changed only while the port is disabled or its pixel reset is
asserted. A change at another time leaves the video output undefined until
the next pixel reset. A frame that is being shown when they are changed is
finished with the values it started with, and the new values apply from
the first frame that starts after they have reached the pixel side.
``H_ACTIVE`` and ``V_ACTIVE`` must be 1 or more and at most ``H_TOTAL`` and
``V_TOTAL``, and each sync window must end within its total. Other values
leave the video output undefined. ``UNDERFLOWS`` is counted in the pixel
domain and crosses to ``core_clk`` by a toggle synchronizer, so a count
appears a few cycles after the underflow. Only a
core reset clears that synchronizer, so a pixel reset leaves the count as
it is.

Lane registers
==============

Lane n's registers are at 0x800 + 0x100 n, and the lane sees ``reg_addr``
= address ``[7:0]``. Offsets that are not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 22 7 10 51

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``LANE_STATUS``
     - RO
     - 0x8
     - ``[3:0]`` as ``lane_status``, ``[13:8]`` alignment bit offset
       (0 to 35). The offset is taken only while bit 0 is high, so it
       reads 0 until the first lock and holds still while the lane is
       down. The value held after a loss of lock need not be the offset
       of that lock.
   * - 0x04
     - ``LTP_COUNT``
     - RC
     - 0
     - LTP characters received
   * - 0x08
     - ``LTP_ERRORS``
     - RC
     - 0
     - LTP pattern errors
   * - 0x0C
     - ``CODE_VIOLATIONS``
     - RC
     - 0
     - characters with header 2'b00 or 2'b11, or a control header inside a
       block
   * - 0x10
     - ``CORRECTED_SYMBOLS``
     - RC
     - 0
     - data symbols changed by correction
   * - 0x14
     - ``UNCORRECTABLE``
     - RC
     - 0
     - code words found uncorrectable
   * - 0x18
     - ``LOCK_LOSSES``
     - RC
     - 0
     - losses of header lock, an 18-bit slip found at a marker included
   * - 0x1C
     - ``SCRATCH``
     - RW
     - 0
     - ``[31:0]`` free for software
   * - 0x20
     - ``LATENCY_MAX``
     - RC
     - 0
     - largest correction latency seen, in core cycles from the cycle the
       block's last word is at the elastic buffer's output. The correction
       latency is this value plus one.

The LTP counts are made in the rx domain and kept in the core domain, so an
rx reset alone leaves them as they were. Symbols in parity positions are
not counted in ``CORRECTED_SYMBOLS``, because parity words do not leave the
lane.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - AXI write (AW and W valid) and read (AR valid) both waiting
     - When the slave takes its next transaction, it takes the write first,
       and the read returns the written value.
   * - Clearing write to a counter that increments in the same cycle
     - The counter ends at that cycle's increment (1 for most top counters,
       2 for ``PACKET_ERRORS``, up to 4 for a lane counter). The cycle is the
       ``core_clk`` cycle in which the clear reaches the counter.
   * - Lane register access while that lane is down
     - Answered normally, since the lane's core side is out of reset.
       ``LANE_STATUS[3]`` reads 1, and the counters hold their values.
   * - Lane register access during a ``lane_restart``
     - Answered normally. A restart does not touch the registers.
   * - Rate-buffer read and write on one bank in the same cycle
     - The write goes first and the read waits one cycle.
   * - Rate-buffer write while full and read in the same cycle
     - The write is dropped and counted in ``PACKET_ERRORS``. If a frame
       start is waiting at the pixel FIFO's head outside a shown frame, the
       port realigns at the next frame start.
   * - ``lane_read`` and ``lane_restart`` in the same cycle
     - The restart wins and the read is ignored. The top does not raise both.
   * - ``lane_ssb`` and ``lane_restart`` in the same cycle
     - The restart wins. The descrambler is set to the seed anyway when the
       lane starts again.
   * - A ``lane_credit`` arriving in the cycle of a restart
     - Dropped. The deskew clears all four counts and ignores credits for
       eight cycles, and the lane sends none for 31 cycles.
   * - A ``lane_credit`` and a ``lane_read`` in the same cycle
     - The count gains one and loses one.
   * - An SSB slot that also meets a restart cause
     - The restart wins and no ``lane_ssb`` is sent.
   * - ``fsyn_steer`` update in the cycle the port stops running or its
       pixel reset is asserted
     - The hold wins. The update is dropped, ``fsynN_word`` takes
       ``FSYN_NOMINAL`` with one ``fsynN_load`` pulse if it changes, and the
       integral is cleared.
   * - ``FSYN_NOMINAL`` written while the word is held
     - ``fsynN_word`` follows with one ``fsynN_load`` pulse.
   * - Port restart and pixel reset together
     - Both empty the rate buffer and the pixel FIFO, and the order is free.
   * - Underflow while the next frame's frame-start entry is already at the
       pixel FIFO's head
     - The frame is finished in blanking, and the next frame starts at line
       0, clock 0 in the pixel clock after its last clock.
   * - Port stop and restart between two active clocks of a frame, in
       horizontal or vertical blanking
     - The video underflows at the next active clock (line 0, clock 0 of the
       next frame after vertical blanking), is counted in ``UNDERFLOWS`` and
       finished in blanking. The new data's first frame start is kept and
       shown after that frame if the fill is then within 16 entries of
       ``RB_START``. Otherwise the port realigns, that frame is lost, and
       the video starts at the next frame start.
   * - Two consecutive rejected slots and two consecutive misses of one
       lane on the same slot
     - One restart, counted once in ``RESTARTS``.

Resets at the ports
===================

A reset asserted at a pin reaches its logic after its ``reset_sync``, two
cycles of its own clock, and is released the same way. ``core_rst`` at the
partitions follows ``core_rst_n`` by 4 core cycles. The clock at the
pin must run during the reset, and the reset must be held for at least four
cycles of that clock. ``core_rst_n`` must be held for at least four cycles
of the slowest clock that it resets, ``pix_clk0``, ``pix_clk1`` and every
``rx_clk`` included. A transfer offered in the first cycle after release
is handled normally, and the slave or lane takes it as soon as its ready,
credit or valid condition holds.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - What the ports show while it is asserted and after release
   * - ``core_rst_n``
     - ``cfg_clk_out`` keeps running. ``cfg_phase`` and the AXI outputs
       (the readies, ``s_axi_bvalid``, ``s_axi_rvalid`` and ``s_axi_rdata``)
       are low within 12 core cycles after ``core_rst_n`` falls.
       ``fsynN_word`` = 0x40000000 and ``fsynN_load`` low. ``status_*``
       low. The video outputs behave as in a pixel reset. Every register
       returns to its reset value. After release ``cfg_clk_out`` restarts
       low (one low phase can last a core cycle longer), the AXI slave takes
       requests a few ``cfg_clk`` cycles later, the lanes relock, and the
       ports stay in HOLD until enabled.
   * - ``rx_rst_nN``
     - ``status_lane_up[N]`` and the port's ``status_link_up`` go low, and
       ``LANE_STATUS`` of lane N reads down. The other lanes of the port
       stop, the port's video underflows, and ``fsynN_word`` returns to
       ``FSYN_NOMINAL``. The other port is unaffected, and the registers
       keep their values apart from the counters that record the event
       (``RESTARTS``, ``UNDERFLOWS``). After release the lane relocks and
       the port starts again on the next SSB or the one after, and
       ``RESTARTS`` may count one restart more than the reset itself. No
       entry written before the reset is shown after it.
   * - ``pix_rst_nN``
     - ``vidN_de`` low, ``vidN_data`` zero, the syncs low, and at their
       inactive level from the fifth pixel clock after release.
       ``fsynN_word`` = ``FSYN_NOMINAL``.
       ``status_*`` and the link counters are unaffected. After release the
       video starts at the next frame start once ``RB_START`` entries are
       buffered.

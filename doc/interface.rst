Road finder interface
=====================

The road finder has four interfaces: eight hit ports from the hit receiver on
the west edge, the road output to the fitter on the east edge, an AXI4-Lite
slave on the north edge, and clock, reset and test ports on the south edge.
The top module is ``road_finder`` with the parameter ``LANES`` (2, 4, 8 or
16, default 16). The function behind the ports is given in the Road finder
specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 100 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asynchronous assertion
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, 50 MHz, asynchronous to ``clk``
   * - ``axi_rst_n``
     - in
     - 1
     -
     - AXI reset, active low, asynchronous assertion
   * - ``scan_en``
     - in
     - 1
     -
     - 0 in ``func``, 1 in ``shift``
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 16
     -
     - Chains 0 to 14 in ``clk``, chain 15 in ``axi_clk``. Unread in RTL.
   * - ``scan_out``
     - out
     - 16
     -
     - Chain outputs, tied 0 in RTL and stitched in the layout flow
   * - ``hit_data``
     - in
     - 128
     - ``clk``
     - Hit words, plane p on ``hit_data[16p+15:16p]``
   * - ``hit_valid``
     - in
     - 8
     - ``clk``
     - One per plane
   * - ``hit_ready``
     - out
     - 8
     - ``clk``
     - One per plane, driven from a flop
   * - ``road_data``
     - out
     - 32
     - ``clk``
     - Road or end-of-event word, from a flop
   * - ``road_valid``
     - out
     - 1
     - ``clk``
     - From a flop
   * - ``road_ready``
     - in
     - 1
     - ``clk``
     - Fitter can take a word
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``axi_clk``
     - Write address
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - ``axi_clk``
     - Write address handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - Write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - Byte strobes
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - ``axi_clk``
     - Write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - OKAY (0) or SLVERR (2)
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - ``axi_clk``
     - Write response handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - ``axi_clk``
     - Read address
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - ``axi_clk``
     - Read address handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - Read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - OKAY (0) or SLVERR (2)
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - ``axi_clk``
     - Read data handshake

There is no ``awprot`` or ``arprot``. Every data port is registered at the
boundary: inputs go into input registers or skid buffers, and outputs come
straight from flops.

Handshakes
~~~~~~~~~~

A transfer happens on a rising edge of its clock where valid and ready are
both 1.

The block can hold ``hit_ready`` low for a plane at any time: in reset, while
the planes align after reset, while the event's map flops are not yet free,
for an end-of-event word while the plane's previous event is still being
written to its SRAM half, for a hit while all 16 merge cache entries wait
to be written, and for a word with a tag error while a lower-numbered plane's
tag error is handled, because the block takes one tag error a cycle, lowest
plane first. It makes no assumption about a word offered while
``hit_ready`` is 0. A hit word is 16
bits: x in 5:0, y in 11:6, the event tag in 14:12 and the end-of-event flag
in bit 15.

Once ``road_valid`` is 1 it stays 1, with ``road_data`` unchanged, until the
word is taken. ``road_ready`` may change in any cycle. The road and
end-of-event word formats and their order are given in the Road finder
specification (Formats, Output order).

Port timing
~~~~~~~~~~~

External delays are measured from the edge of the port's own clock. Every
port is driven by a sky130_fd_sc_hd__buf_2 and loaded with 20 fF. Setup
uncertainty is 0.3 ns and hold uncertainty 50 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock period
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``hit_*``
     - ``func``
     - 10 ns
     - 0, 4.0 ns
     - 0, 4.0 ns
   * - ``road_*``
     - ``func``
     - 10 ns
     - 0, 4.5 ns
     - 0, 4.5 ns
   * - ``s_axi_*``
     - ``func``
     - 20 ns
     - 0, 10 ns
     - 0, 10 ns
   * - every port
     - ``shift``
     - 40 ns
     - 0, 10 ns
     - 0, 10 ns

In ``func``, ``scan_en`` and ``test_mode`` are held at 0, and ``scan_in`` is
not used.

Resets at the ports
~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Seen at the ports
   * - ``rst_n``
     - ``hit_ready`` and ``road_valid`` are 0 from assertion until the core
       synchronizer releases. A ``rst_n`` pulse of any width resets the
       core and is seen by the AXI side at once: ``s_axi_awready``,
       ``s_axi_wready`` and ``s_axi_arready`` are 0 from the fall of
       ``rst_n`` until the core is up again, whether ``axi_clk`` runs or is
       stopped. An access held in its slot and one in flight end with
       SLVERR (``s_axi_rdata`` 0 on a read) and have no effect, and the core
       serves no request raised before its reset. After release every register
       holds its reset value, and the first event offered is dropped by
       alignment.
   * - ``axi_rst_n``
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
       ``s_axi_bvalid`` and ``s_axi_rvalid`` are 0 while in reset. Registers,
       counters, ``hit_ready`` and the road output carry on. A request that
       the core had already seen completes in the core (a write takes effect)
       and its response is lost.

An access in the first ``axi_clk`` cycle after a reset has ended waits for
the ready signals, and then completes normally.

Test mode is ``test_mode`` at 1, with ``scan_en`` at 0 or 1. In test mode
each reset is taken straight from its port, so with either value of
``scan_en`` a domain leaves reset as soon as its port is released, and a
``rst_n`` pulse between two ``clk`` edges resets the core just as a longer
one does. After ``rst_n`` is released in test mode, ``hit_ready`` is 1 from
the first ``clk`` edge for a plane with no word waiting. After ``axi_rst_n``
is released in test mode, ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` are 1 again from the third ``axi_clk`` edge (two
synchronizer stages for the core state and the registered ready). These
port values hold with ``scan_en`` at 0. With ``scan_en`` at 1 every flop of
the layout takes its scan input at each edge after the release, so the
ports show the chains' data instead. In ``func`` the reset synchronizer of
each domain adds two more edges.

Registers
---------

Registers are 32 bits wide at word-aligned 12-bit byte addresses, and
``addr[1:0]`` is ignored. All registers sit in the ``clk`` domain and are
reset by ``rst_n`` only.

.. list-table::
   :header-rows: 1
   :widths: 9 18 12 14 47

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``VERSION``
     - RO
     - 0x5246_0100
     - [31:16] 0x5246, [15:8] 0x01, [7:4] revision (0 base, 1 revision B),
       [3:0] 0
   * - 0x004
     - ``CONFIG``
     - RO
     - ``LANES`` (0x0000_0010)
     - [4:0] ``LANES``, other bits 0
   * - 0x010
     - ``THRESHOLDS``
     - RW
     - 0x0606_0606
     - [3:0] seed, [11:8] level 1, [19:16] level 2, [27:24] level 3, other
       bits read 0
   * - 0x014
     - ``BIN_ENABLE``
     - RW
     - 0x0000_FFFF
     - [15:0] one enable per slope bin, other bits read 0
   * - 0x020
     - ``STATUS``
     - RW1C
     - 0
     - [0] ``tag_error``, [1] ``level2_priority`` (revision B, reads 0 in
       the base), other bits read 0
   * - 0x030
     - ``EVENTS``
     - RO, write clears
     - 0
     - End-of-event words written into the output FIFO, 32 bits, wraps
   * - 0x034
     - ``ROADS``
     - RO, write clears
     - 0
     - Level-3 roads written into the output FIFO, 32 bits, wraps
   * - 0x038
     - ``HITS``
     - RO, write clears
     - 0
     - Hit words binned, 32 bits, wraps
   * - 0x03C
     - ``SEEDS``
     - RO, write clears
     - 0
     - Seed survivors pushed into the level-1 queue, 32 bits, wraps
   * - 0x040
     - ``FETCHES``
     - RO, write clears
     - 0
     - Map fetches granted to level 2 or level 3, 32 bits, wraps
   * - 0x044
     - ``TAG_ERRORS``
     - RO, write clears
     - 0
     - [15:0] discarded words plus forced closes, saturating at 0xFFFF
   * - 0x048
     - ``L2_QUEUE_ROADS``
     - RO
     - 0
     - [9:0] roads in the level-2 queue now, 0 to 512

Every other address reads 0 with OKAY, and a write to it is ignored with
OKAY. Writes to RO registers are ignored with OKAY. ``s_axi_wstrb`` is honoured
per byte on ``THRESHOLDS``, ``BIN_ENABLE`` and ``STATUS``. A write to a
counter with any strobe set clears it, and one with no strobe set leaves it.
Every response is OKAY except an access ended by a core reset, which gets
SLVERR.

Register details
~~~~~~~~~~~~~~~~

``THRESHOLDS`` holds the plane majorities. A seed passes when at least the
seed threshold of its planes are occupied, and a child at level k passes when
at least the level-k threshold of its parent's mask planes are occupied. A
value of 0 passes everything, empty children included, and a value above 8
passes nothing. ``BIN_ENABLE`` bit b lets the seed lanes test slope bin b, and
a disabled bin produces no seeds. Both registers are used as they stand when
each test is made. Change them only while no event is being searched (no
event between its first hit and its end-of-event word), because an event
searched across a change can mix the old and new values.

``STATUS.tag_error`` is set by every tag error and stays set until written
with 1 or a core reset. ``STATUS.level2_priority`` (revision B) is set in each
cycle in which level 2 was granted the map read ports over a level-3 request
because ``L2_QUEUE_ROADS`` was above 384. It is cleared by writing 1 to bit 1
with ``s_axi_wstrb[0]`` set, or by a core reset, and a new override in the
cycle of the clearing write wins. An AXI reset alone leaves both bits of
``STATUS`` as they are, because the register sits in the ``clk`` domain.

The counters count as events happen inside the block, so ``EVENTS`` and
``ROADS`` count words written into the output FIFO and can run ahead of the
transfers on ``road_data`` while ``road_ready`` is low. ``HITS`` counts hit
words binned, repeats included, and leaves out end-of-event words and
discarded words. ``FETCHES`` counts one per road popped by the level-2 or
level-3 engine and granted the read ports, whose eight map reads count as one
fetch. End tokens fetch nothing. ``TAG_ERRORS`` counts each word discarded
because its tag was behind and each forced close after a lost end marker.
Words discarded while the planes align after reset are not counted.
``L2_QUEUE_ROADS`` counts roads only, not end tokens.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

One access at a time goes through the crossing to the core. AW and W can
arrive in either order or together. AW, W and AR each have a slot of their
own, and a channel's ready signal stays 0 from its handshake until the
response of that access has been taken. The slave issues an access when
none is in flight, the last response has been taken and the crossing's
acknowledge of the last access has fallen: a write once it holds both AW and
W, a read once it holds AR, and a held write before a held read. A register
access is a four-phase request and acknowledge between the domains, so it
takes a few cycles of each clock, and the AXI master must not assume a fixed
latency.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Two hits of one plane to one map word
     - The word holds the OR of both. While the word is in the merge cache
       both hits merge there and are written together, back-to-back hits
       included. After the word has left the cache its next write is a
       read-modify-write. No hit is lost, and two hits at the same fine tile
       count twice in ``HITS``.
   * - Level 2 and level 3 on the map read ports in one cycle
     - Base: level 3 is granted and level 2 keeps its request for the next
       cycle. Revision B: level 2 is granted when ``L2_QUEUE_ROADS`` is above
       384, and ``STATUS.level2_priority`` is set.
   * - Port-0 write and port-1 read of one SRAM word
     - Never happens. Binning writes a half only while no engine may read
       it, and level 2 starts on an event only when every plane has written
       its half.
   * - Binning into a buffer and its release
     - A plane bins event n+2 only after level 1 has popped event n's end
       token and the buffer's flops are clear, so no hit is merged with older
       bits. Its words reach the SRAM half only after level 3 has popped
       that token.
   * - AXI write and read of one register pending in one cycle
     - The write is served first, and the read returns the written value. A
       read issued before the write returns the old value.
   * - Counter read while it counts
     - The value at the cycle the core samples the request. An increment in
       that cycle is not lost and shows in the next read.
   * - ``STATUS`` write-1-to-clear while the bit is being set
     - Set wins, and the bit stays 1.
   * - Counter clear while it counts
     - Clear wins. The increment of that cycle is lost, and the counter
       reads 0 after the write.
   * - ``TAG_ERRORS`` at 0xFFFF and another tag error
     - It stays at 0xFFFF.
   * - Write to ``THRESHOLDS`` or ``BIN_ENABLE`` during a search
     - Order free. Each test uses the value of its own cycle.
   * - Core reset during an AXI access
     - The readies fall with ``rst_n``. SLVERR on the response,
       ``s_axi_rdata`` 0 on a read, for the access in flight and every one
       held in its slot. None of them reaches the core, and every register
       leaves reset with its reset value.
   * - AXI reset during an access the core has seen
     - The access completes in the core, and its response is lost.

Ring interface design
=====================

The ring interface connects the byte-wide register ring on ``ring_clk`` to
the registers of the core on ``core_clk``. It consists of three modules.
``sfg_ring`` holds the ring framing, both halves of the clock crossing and
the register decode. ``sfg_tee_table`` holds the interface state of the 16
TEEs, and ``sfg_error_log`` holds the error log. The table and the log run on
``core_clk`` and are reset by the core reset. The frame format, the register
map and the statuses seen from outside are given in the interface document,
section Register ring.

Ring framing
------------

The ring side registers ``ring_out_data`` and ``ring_out_frame``, so every
output byte leaves one ``ring_clk`` cycle after the input byte that caused
it. A frame starts in a cycle in which ``ring_in_frame`` is high after a
cycle in which it was low. The first byte decides what happens to the rest of
the frame.

.. list-table::
   :header-rows: 1

   * - First byte
     - Ring side state
     - Action
   * - Not 0x01
     - any
     - Every byte is copied to ``ring_out`` in the next cycle, until the frame bit falls
   * - 0x01
     - idle
     - Bytes 1 to 6 are taken. The seventh byte completes the frame, and later bytes are ignored
   * - 0x01
     - access or response in progress
     - The frame is dropped

A frame to this node that ends before its seventh byte leaves no trace. One
3-bit byte counter serves both the incoming frame and the outgoing response,
because the two never overlap. The command byte is reduced to a write bit and
a flag for an undefined command (bits 7:1 not zero). The four data bytes are
shifted into a 32-bit register from the top, so that bits 7:0 arrive in place.
The same register later holds the read data and is shifted out from the
bottom for the response.

When the frame completes, the ring side chooses the status in this order:

1. The core is in reset, as seen through the ``ring_clk`` synchronizer of
   the core reset: status 0x03, read data zero, no crossing.
2. The command is undefined: status 0x02, read data zero, no crossing.
3. Otherwise the access crosses to the core, which returns status 0x00 or
   0x01 and the read data.

Counted as for forwarding, where a byte leaves one cycle after it arrived,
the first response byte leaves two ``ring_clk`` cycles after the seventh
request byte in the first two cases, and six cycles after it when the access
crosses to the core. A forwarded frame takes
priority over a response on ``ring_out``. The ring master never sends one
while a response is due, so this order is never seen in operation.

Clock crossing
--------------

Register accesses cross by a four-phase request/acknowledge handshake. Every
control bit passes a two-flop ``sfg_sync`` in the receiving domain. The
fields under the request, and the results under the acknowledge, are held
stable by the sending side and are loaded on the other side only at an edge
that the synchronized control bit selects.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Synchronizer reset value
     - Held stable under it
   * - ``request``
     - ``ring_clk`` to ``core_clk``
     - 1
     - Write bit, address (8 bits), write data (32 bits)
   * - ``acknowledge``
     - ``core_clk`` to ``ring_clk``
     - 1
     - Undefined-register flag, read data (32 bits)
   * - ``core_rst_n`` (synchronized)
     - ``core_clk`` to ``ring_clk``
     - 0
     - None

The sequence of one access is:

1. The ring side raises ``request`` once the synchronized acknowledge is low.
2. The core side sees a rising edge of the synchronized request. In that
   cycle it decodes the address, loads the read data, the undefined flag and
   the action bits, and raises ``acknowledge``.
3. The core issues the action pulse (``tee_write``, ``log_pop`` or
   ``retry_clear``) one cycle later, from the registered action bits.
4. The ring side sees the synchronized acknowledge, loads the status and the
   read data into its own registers, drops ``request`` and sends the
   response.
5. The core side drops ``acknowledge`` when the synchronized request falls.

The edge-detect flop of the core side resets to 1, as does its request
synchronizer. A request that is already high when the core leaves reset is
therefore not taken as new. The ring side resets its acknowledge synchronizer
to 1 and so waits until it has seen the core idle before a first request. It
takes the core as being in reset until the synchronizer has shown otherwise.
While the ring side waits for the acknowledge, a core reset seen through its
synchronizer ends the access with status 0x03 and drops ``request``.

The core raises the acknowledge within three ``core_clk`` cycles of the
request, well inside one ``ring_clk`` cycle, and the ring side acts on it at
its third edge after that. Every held field is stable for at least two
cycles of the receiving clock before it is loaded, so each crossing path
needs only a maximum delay in the constraints, not a timed relation between
the clocks.

Register decode
---------------

The core side decodes the register at the rising edge of the synchronized
request, from the address and write bit held by the ring side. Read data for
a write is zero, as is read data for status 0x01.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Read
     - Write
   * - 0x00
     - ``ID``
     - 0x5346_4701
     - status 0x01
   * - 0x01
     - ``STATUS``
     - ``init_done``, ``walk_active``, ``walk_tee``, ``pending_mask``
     - status 0x01
   * - 0x02
     - ``RETRY_COUNT``
     - ``retry_count``
     - ``retry_clear`` pulse
   * - 0x10 to 0x1F
     - ``TEE_STATE[t]``
     - ``tee_state[2t+1:2t]``
     - ``tee_write`` pulse with index ``t`` and data bits 1:0
   * - 0x20
     - ``LOG_STATUS``
     - ``log_count``, ``log_lost``
     - status 0x01
   * - 0x21, 0x22
     - ``LOG_RECORD_LOW``, ``LOG_RECORD_HIGH``
     - Oldest record
     - status 0x01
   * - 0x23
     - ``LOG_POP``
     - status 0x01
     - ``log_pop`` pulse
   * - any other
     -
     - status 0x01
     - status 0x01

TEE state table
---------------

The table holds 2 bits for each TEE and is written by ``tee_write``. The
``flush_start`` bit of TEE ``t`` is decoded from the write inputs and the old
state, so it is high in the cycle of the write itself, one cycle before
``state`` shows the new value. It is high when the write moves the TEE into
LOCKED from another state, or out of RUN. RUN to LOCKED gives a single pulse.
The 32 state flops sit behind one clock gate, enabled by a write or by reset.

Error log
---------

Each of the five sources (banks 0 to 3 and the completion path, source 4)
has a one-record holding register. A round-robin arbiter moves one held
record per cycle into an 8-entry circular buffer while the log is not full,
starting after the source that entered last. A record is 54 bits: code (4),
TEE (4) and address (46).

A record arriving on ``record_valid`` is lost and counted when, in that
cycle, the log holds 8 records, or the holding register of its source is full
and is not moving into the log in the same cycle. The lost counter adds every
record lost in a cycle and saturates at 255. ``pop`` removes the oldest
record and has no effect on an empty log. ``head_code``, ``head_tee`` and
``head_addr`` show the oldest record and are zero while ``count`` is zero.

The holding registers and the buffer entries have no reset and no data
multiplexer. Each sits behind its own clock gate, enabled when it loads or
during reset. Nothing reads them while they are empty, so a core reset clears
only the valid bits, the pointers and the counters.

Resets
------

Each domain has one ``sfg_reset_sync``. The raw pin passes two flops without
reset for both assertion and release, so every functional flop sees its
domain reset change only at a clock edge, and takes it synchronously. With
``test_mode`` high the output follows the pin directly, so scan controls the
reset. The two synchronizer flops have no reset and stay out of the scan
chains.

.. list-table::
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
   * - ``ring_rst_n``
     - Forwarding and receiving flags, byte counter, access state, ``request``, ``ring_out``, the ring synchronizers
     - The frame history flop, which samples ``ring_in_frame`` during reset too. Everything on ``core_clk``. A write whose request has risen is carried out by the core, and its response is lost
   * - ``core_rst_n``
     - TEE state table (all UNLOCKED), error log valid bits, pointers, count and lost counter, ``acknowledge``, the core request synchronizer and edge-detect flop, action pulses
     - Ring framing. An access in progress is answered with status 0x03

A frame starts where ``ring_in_frame`` is high after a low sample in the
frame history flop. That flop has no reset and keeps sampling the pin while
the ring is in reset, so a frame that is already running when the ring leaves
reset shows no start and is neither taken nor forwarded. A frame that starts
after the release is handled as usual if the ring flops are out of reset at
the edge of its first byte. The synchronizer releases them after the second
rising edge of ``ring_clk`` after ``ring_rst_n`` rises, or after the third if
the pin's rise falls inside the setup window of its first flop. A frame whose
first byte is sampled at the fourth edge or later is therefore always taken
or forwarded, while one at the third edge may be lost. A frame whose
seventh byte arrives less than about 33 ns after ``core_rst_n`` rises (two or
three ``core_clk`` cycles of the core synchronizer and up to three
``ring_clk`` cycles of the ring synchronizer) is still answered with status
0x03.

Minimum reset length
--------------------

Each reset pin must be sampled low by the first flop of its own synchronizer
at one clean edge. After that the pulse travels through the synchronizer and
reaches every flop of the domain for at least one edge, even if the pin has
already been released, because the second flop follows the first. The pin
must therefore stay low for one clock period plus the flop's setup and hold
window (about 10 ns for ``ring_clk`` and about 1 ns for ``core_clk``).

The ring side must also see a core reset, or an access that has raised
``request`` before the reset could wait for an acknowledge that never comes.
The synchronized core reset is low for at least the pin's low time less two
``core_clk`` cycles, because either of its ends can pass the synchronizer one
cycle later than the other. It is therefore seen at a ``ring_clk`` edge when
the pin stays low for

.. math::

   T_{ring} + 2\,T_{core} + t_{window} = 10 + 1.9 + 0.1 \approx 12\ \text{ns}

The core does not need to see a ring reset. A ring reset keeps ``request``
low for at least the seven cycles of the next frame, so the core drops its
acknowledge long before the next access.

The specification's minimum of 40 ns (four ``ring_clk`` cycles) for each
reset is therefore enough for this design, with more than three times the
12 ns that the core reset needs. With a 40 ns core reset the ring side sees
it at three or more ``ring_clk`` edges.

Scan and clock gates
--------------------

The TEE state table has one clock gate, and the error log has five for the
holding registers and eight for the buffer entries. Their test enables take
``scan_en``, as every other clock gate of the block does, so these flops
shift with the rest of their chain whatever the level of ``core_rst_n``.

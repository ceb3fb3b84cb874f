Perthite-WUE interface
======================

This document gives what is seen at the ports and registers of ``wue``, the
write-update push engine of one hub slice. It is the reference for the
testbench and for integration. Bit 0 is the least significant bit of every
field, and a field not named in a table is zero when driven and ignored when
read.

Ports
-----

Every output is driven from a flip-flop. Every input is registered at the block
edge, except ``cpl_ready``, which loads the completion output register in the
cycle it is presented.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Function
   * - ``clk``
     - 1
     - in
     -
     - North
     - Core clock, 0.941 ns
   * - ``rst_n``
     - 1
     - in
     - async
     - North
     - Core reset, active low
   * - ``ring_clk``
     - 1
     - in
     -
     - North
     - Register ring clock, 4.0 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - North
     - Ring reset, active low
   * - ``in_valid``
     - 1
     - in
     - ``clk``
     - West
     - Inbound update offered
   * - ``in_ready``
     - 1
     - out
     - ``clk``
     - West
     - Inbound update accepted when high together with ``in_valid``
   * - ``in_data``
     - 512
     - in
     - ``clk``
     - West
     - Line data, eight 64-bit words, word ``w`` in bits ``64w+63:64w``
   * - ``in_check``
     - 64
     - in
     - ``clk``
     - West
     - SEC-DED check bits, word ``w`` in bits ``8w+7:8w``
   * - ``in_byte_en``
     - 64
     - in
     - ``clk``
     - West
     - Byte enables, bit ``b`` for ``in_data[8b+7:8b]``
   * - ``in_header``
     - 48
     - in
     - ``clk``
     - West
     - Inbound header
   * - ``own_req_valid``
     - 1
     - in
     - ``clk``
     - West
     - Ownership request offered
   * - ``own_req_ready``
     - 1
     - out
     - ``clk``
     - West
     - Ownership request accepted when high together with ``own_req_valid``
   * - ``own_req``
     - 64
     - in
     - ``clk``
     - West
     - Ownership request
   * - ``own_rsp_valid``
     - 1
     - out
     - ``clk``
     - West
     - Ownership response, one cycle, never back-pressured
   * - ``own_rsp``
     - 16
     - out
     - ``clk``
     - West
     - Ownership response
   * - ``cpl_valid``
     - 1
     - out
     - ``clk``
     - West
     - Completion offered
   * - ``cpl_ready``
     - 1
     - in
     - ``clk``
     - West
     - Completion taken when high together with ``cpl_valid``
   * - ``cpl_data``
     - 32
     - out
     - ``clk``
     - West
     - Completion word
   * - ``out_valid``
     - 1
     - out
     - ``clk``
     - East
     - Outbound flit, one cycle, never back-pressured (credits)
   * - ``out_dest_mask``
     - 8
     - out
     - ``clk``
     - East
     - Destination sockets of the flit, bit ``s`` for socket ``s``
   * - ``out_data``
     - 512
     - out
     - ``clk``
     - East
     - Line data, as corrected at ingress
   * - ``out_check``
     - 64
     - out
     - ``clk``
     - East
     - SEC-DED check bits of ``out_data``, as at ingress
   * - ``out_byte_en``
     - 64
     - out
     - ``clk``
     - East
     - Byte enables, as received
   * - ``out_header``
     - 48
     - out
     - ``clk``
     - East
     - Outbound header
   * - ``out_credit``
     - 8
     - in
     - ``clk``
     - East
     - One credit returned for socket ``s`` when bit ``s`` is high
   * - ``ack_data``
     - 32
     - in
     - ``clk``
     - East
     - Two acknowledgment slots
   * - ``ring_in``
     - 8
     - in
     - ``ring_clk``
     - North
     - Register ring, from the previous node
   * - ``ring_out``
     - 8
     - out
     - ``ring_clk``
     - North
     - Register ring, to the next node
   * - ``scan_en``
     - 1
     - in
     - ``clk``
     - North
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - 48
     - in
     - both
     - North
     - Scan chain inputs
   * - ``scan_out``
     - 48
     - out
     - both
     - North
     - Scan chain outputs, driven low in the RTL until the chains are stitched

Handshakes
----------

A transfer on a valid/ready port takes place at a rising edge of ``clk`` at
which both are high. The source holds valid and the payload until the transfer.
``in_ready`` and ``own_req_ready`` are registered, so an update can be offered
while ready is low and is taken at the first edge at which ready is high. The
two-entry skid buffers behind both ports absorb the transfers made in the cycle
in which ready falls.

``own_rsp_valid`` and ``out_valid`` are high for exactly one cycle per response
or flit and have no ready. ``cpl_valid`` stays high, with ``cpl_data`` stable,
until ``cpl_ready`` is high.

SEC-DED code
------------

Every 64-bit inbound word and every cache way is protected by the same extended
Hamming code. Data bit ``j`` sits at code position ``p(j)``, the ``(j+1)``-th
integer of 3, 5, 6, 7, 9, 10 and so on, that is the positive integers that are
not powers of two. Check bit ``i`` for ``i`` in 0 to 6 is the XOR of every data
bit whose position has bit ``i`` set. Check bit 7 is the XOR of all data bits and
of check bits 0 to 6. An all-zero word has all-zero check bits.

On reception the syndrome ``s[6:0]`` is the XOR of the received check bits 0 to
6 with those computed from the received data, and ``q`` is the XOR of all 72
received bits.

.. list-table::
   :header-rows: 1

   * - ``q``
     - ``s``
     - Meaning
     - Action
   * - 0
     - 0
     - No error
     - None
   * - 1
     - any
     - Single error at position ``s`` (``s`` = 0 is check bit 7)
     - Corrected, counted in ``CORRECTED``
   * - 0
     - not 0
     - Double error
     - Uncorrectable, counted in ``UNCORRECTABLE``

Every write counts the errors of its eight inbound words, and every request
that the lookup reads counts the errors of all four ways of its row, whatever
the outcome. A single error whose position is larger than 71 (or, in a cache way, not in
the shortened code) is treated as uncorrectable.

Inbound header
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 36:0
     - ``line``
     - Line address, physical address bits 42:6
   * - 39:37
     - ``writer``
     - Writing socket
   * - 47:40
     - ``tag``
     - Home agent tag, returned in the completion

Within the slice, ``line[3:2]`` selects the bank and ``line[11:4]`` the set.
``line[36:12]`` and ``line[1:0]`` form the tag stored in the cache, and
``line[1:0]`` may take any value in requests to one engine. ``line[1:0]`` and
``line[36:12]`` together with the bank and set name one line exactly, and every
comparison of lines in this document compares all 37 bits.

Ownership request and response
------------------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``op``
     - 0 ``OWN``, 1 ``SHARE``, 2 ``EVICT``, 3 reserved
   * - 4:2
     - ``socket``
     - Requesting socket
   * - 41:5
     - ``line``
     - Line address
   * - 49:42
     - ``tag``
     - Request tag, returned in the response
   * - 50
     - ``sole``
     - Set in a ``SHARE`` when the home agent knows no other sharer of the
       line, ignored by the other operations

Bits 63:51 are reserved and ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``tag``
     - Request tag
   * - 9:8
     - ``status``
     - 0 ``CLEAR``, 1 ``CONFLICT``, 2 ``REJECT``

Every accepted request gets exactly one response, in acceptance order.

Completion word
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``tag``
     - Home agent tag of the write
   * - 9:8
     - ``status``
     - 0 ``DONE``, 1 ``MISS``, 2 ``DATA_ERROR``
   * - 12:10
     - ``writer``
     - Writing socket

Bits 31:13 are reserved and driven low.

Every accepted write gets exactly one completion, unless a core reset abandons
it.

Outbound header
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 36:0
     - ``line``
     - Line address
   * - 39:37
     - ``writer``
     - Writing socket
   * - 45:40
     - ``tracker``
     - Tracker index, below ``N_TRACKERS``
   * - 46
     - ``gen``
     - Generation bit of the tracker, inverted at each allocation

Bit 47 is reserved and driven low.

Acknowledgment word
-------------------

``ack_data`` holds two slots with the same layout, slot 0 in bits 15:0 and
slot 1 in bits 31:16. Both may be valid in one cycle, also for one tracker.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``valid``
     - Slot holds an acknowledgment
   * - 6:1
     - ``tracker``
     - Tracker index from the outbound header
   * - 7
     - ``gen``
     - Generation bit from the outbound header
   * - 10:8
     - ``source``
     - Acknowledging socket

Bits 15:11 of each slot are reserved and ignored.

Operation
---------

Writes
~~~~~~

An accepted write takes a tracker, whose index is also its staging slot, and
looks up its line in the sharer-vector cache. Every inbound word is checked and
corrected. The outcome is decided by the lookup and the words' errors:

.. list-table::
   :header-rows: 1

   * - Case
     - Destinations
     - Completion
   * - A word is uncorrectable
     - none
     - ``DATA_ERROR``
   * - The line hits a valid, correctable entry
     - the entry's vector and the writer (the writer alone when the vector is
       empty)
     - ``DONE``
   * - The line misses, or its entry is uncorrectable
     - the writer alone
     - ``MISS``

The writer is a destination in every case but ``DATA_ERROR``, because the
writer updated its own copy when it wrote and an older update to the line can
still reach it afterwards. Pushing the new data to the writer again, in order
behind every older update, leaves the writer with the newest data. After
``MISS`` the home agent invalidates the other sockets' copies. After
``DATA_ERROR`` it must invalidate every copy of the line, the writer's too.

Each destination receives flits in the order in which their trackers were
decided, so two updates to one line reach every socket in decision order. The
order of flits between different destinations is free. A flit carries one
tracker's line to every destination in ``out_dest_mask``; a tracker whose
destinations do not all have credits is sent in several flits. Each flit takes
one credit from each of its destinations.

A tracker completes when every destination has acknowledged it and every older
tracker of the same line has completed. Completions of different lines may
leave in any order. For a write that pushes, the completion word is presented
at most six cycles after the later of two edges, the one at which the
acknowledgment port register takes the tracker's last acknowledgment and the
one that takes the completion of the older tracker of its line. Each other
completion word presented in between adds one cycle, and so does each cycle in
which a low ``cpl_ready`` holds a word at the port. The tracker and its slot
stay held until the completion word is taken, so a low ``cpl_ready`` uses up
trackers and lowers ``in_ready``.
``in_ready`` is high while the skid buffer has room and the engine is out of
reset; an accepted write waits in the buffer for a free tracker.

Inbound writes never change the cache.

Ownership operations
~~~~~~~~~~~~~~~~~~~~

The lookup decides writes and ownership operations in one order. When both
ports have a request, the arbiter alternates between them.

An ownership operation is answered ``CONFLICT``, and changes nothing, when its
line matches a write that was accepted at the same edge as the operation or
earlier and whose completion was not taken two or more edges before the
operation is decided (the edge that drives its response). This includes writes
still waiting in the inbound port register or its skid buffer. A write to the
line accepted after the operation may also make it ``CONFLICT``; if it does
not, the write is decided after the operation and sees its effect. Otherwise
the answer is ``CLEAR`` (``REJECT`` for ``op`` 3, which changes nothing) and the
cache changes as follows.

.. list-table::
   :header-rows: 1

   * - Operation
     - Entry found (correctable)
     - No entry, or entry uncorrectable
   * - ``OWN``
     - Entry invalidated
     - No change
   * - ``SHARE``, ``sole`` = 0
     - Socket's bit set
     - No change: the line stays absent and later writes to it miss
   * - ``SHARE``, ``sole`` = 1
     - Vector set to the socket's bit alone
     - Entry allocated with the socket's bit alone, in an invalid way, else in
       the set's round-robin victim
   * - ``EVICT``
     - Socket's bit cleared; the entry stays valid, also with an empty vector
     - No change

Each set has four ways and a two-bit round-robin pointer, which the sweep sets
to 0. An allocation takes the lowest-numbered way that is invalid or
uncorrectable. Only when every way is valid and correctable does it take the
way that the pointer names, and the pointer then advances by one, modulo four.
The pointer is stored in way 0's word, and is taken as 0 while that word is
uncorrectable.

A ``SHARE`` without ``sole`` never allocates, because an entry made on a miss
would hold only the new sharer while older copies of the line may still exist.
An uncorrectable entry is treated as absent by every operation, and a row
rewrite keeps the other ways' code words exactly as they were read, so an
uncorrectable way stays uncorrectable until it is replaced. An ``OWN``,
``SHARE`` or ``EVICT`` that finds its entry rewrites the row also when the
entry does not change, so a ``SHARE`` of a bit that is already set takes
``INJECT``. A correctable way is written back corrected when its row is
rewritten.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two writes to one line
     - Both are pushed, the older first to every destination; the younger
       completes after the older
   * - Two writes from two sharers to one line
     - As above; each writer also receives both lines in decision order and
       ends with the younger one
   * - Write and any ownership operation to one line, write accepted at the
       same edge or earlier
     - The operation is answered ``CONFLICT`` when it is decided no later than
       the edge after the one that takes the write's completion
   * - Ownership operation accepted before a write to its line
     - Either the operation is answered ``CONFLICT``, or it is decided first
       and the write sees its effect; which one depends on timing
   * - Two ownership operations to one line or one set
     - Decided in acceptance order, the second sees the first's effect
   * - Two acknowledgments for one tracker in one cycle, two sources
     - Both counted
   * - Two acknowledgments for one tracker in one cycle, one source
     - One counted, one dropped as a duplicate
   * - Acknowledgment for a free tracker, a wrong generation, or a source not
       pending
     - Dropped, counted in ``DROPPED_ACKS``
   * - Credit for a destination whose counter is at ``CREDIT_LIMIT``
     - Dropped, counted in ``DROPPED_CREDITS``
   * - Several trackers ready to complete in one cycle
     - One enters the completion queue each cycle; the others wait
   * - Completion word presented while ``cpl_ready`` is low
     - Held, the queue behind it keeps its order

Home agent and sockets
~~~~~~~~~~~~~~~~~~~~~~

The engine relies on the home agent and the sockets for the following.

- ``sole`` is set only when no other socket holds the line or has a ``SHARE``
  of it outstanding.
- The home agent sends a ``SHARE`` only for a socket without a copy of the
  line, and an ``EVICT`` only for a socket with one, each while that socket has
  no other request of the line outstanding. With these rules ``sole`` stays
  true until its ``SHARE`` is decided.
- The home agent sends an ``OWN`` only when no other ownership request of the
  line is outstanding. While the ``OWN`` is outstanding it sends no other
  request of the line and accepts no write to it. After ``CLEAR`` it
  invalidates every other copy before it grants ownership.
- After ``CONFLICT`` the home agent repeats the request later. An ``EVICT``
  answered ``CONFLICT`` need not be repeated.
- The copy granted after a ``SHARE`` answered ``CLEAR`` reaches the socket
  before any later flit of the line.
- A socket that holds the line writes the enabled bytes of every flit into its
  copy in arrival order. A socket that does not hold it drops the flit. Every
  socket acknowledges every flit exactly once.

Credits
~~~~~~~

Each destination has a credit counter that a core reset sets to the reset value
of ``CREDIT_LIMIT`` (16). A flit is sent to a destination only while its
counter is above zero. Credits are counted on the free-running clock, so they
are never lost while the engine idles. ``CREDIT_LIMIT`` may be written only
while no update is outstanding; the write sets every counter to the new value.

Resets
------

Both resets are active low and asynchronous at the pins. Each is synchronized
in its own domain by two flip-flops, so the synchronized reset is low from the
second rising edge at which the pin is low. In the core each unit registers it
once more, so the core's registers take their reset values at the fourth rising
edge at which ``rst_n`` is low. The ring node resets straight from its
synchronizer, at the third rising edge at which ``ring_rst_n`` is low. At
power-up both resets must be asserted, with both clocks running, since neither
domain's state is known until its own reset has taken effect.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Takes effect
     - Effect
   * - ``rst_n``
     - 24 ``clk`` cycles
     - at the fourth rising edge of ``clk`` at which it is low
     - Abandons every outstanding write and ownership request, clears trackers,
       credits, pipelines and registers, drives every output valid and ready
       low, then sweeps the cache
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - at the third rising edge of ``ring_clk`` at which it is low
     - Resets the ring node alone; the core and its registers keep their
       values

A write or ownership request accepted at any edge up to and including the one
at which the core reset takes effect is abandoned: it gets no completion and no response. A completion taken
by ``cpl_ready`` at an edge up to and including that one counts as delivered. Flits and
responses already driven stand.

After ``rst_n`` rises the engine spends two cycles leaving reset and then
sweeps the cache, writing an invalid entry into every row of every bank, one
set per cycle, for 256 cycles. ``in_ready`` and ``own_req_ready`` rise after the
sweep, 260 to 264 cycles after ``rst_n`` rises. Every line is then absent, so
the first write misses. The fabric must return the acknowledgments and credits
of abandoned updates by the last edge at which ``in_ready`` is low after the
reset. They find every tracker free or every counter full and are dropped.
Those that arrive from the third rising edge at which ``rst_n`` is high are
also counted.

A ring reset alone abandons the ring access in flight without an answer. The
core may or may not have performed the access. A ring reset that takes effect
while the node sends its answer cuts the frame short, with idle bytes in place
of the rest, so the ring master discards every frame that is not whole when it
asserts ``ring_rst_n``. The node takes or passes a frame whose first byte it samples at the third rising
edge of ``ring_clk`` at which ``ring_rst_n`` is high, or later, and the ring
master starts no frame before then.

A core reset makes the node answer with ``error`` every ring access that the
core has not performed when the reset takes effect. This always holds when
``rst_n`` is low by the ``ring_clk`` edge at which the node takes the frame's
last byte. An access that the core performed earlier is answered as usual, and
the reset then sets its register to the reset value. The node answers every
access with ``error`` while the core is in reset or sweeping.

Register ring
-------------

The ring carries bytes on ``ring_clk``. A byte with bit 7 low is idle and
passes through. A frame is four consecutive bytes whose first byte has bit 7
high. A node passes every byte with exactly one ``ring_clk`` cycle of delay,
except the frames that it takes. The ring master sends one frame at a time and
sends the next only after the previous one has come back.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Field
     - Meaning
   * - 0
     - 7
     - ``start``
     - 1
   * - 0
     - 6
     - ``write``
     - 1 write, 0 read
   * - 0
     - 5
     - ``done``
     - Set by the node that answered
   * - 0
     - 4
     - ``error``
     - Set with ``done`` when the access failed
   * - 0
     - 3:0
     - ``hops``
     - Nodes to pass before the addressed one
   * - 1
     - 7:0
     - ``address``
     - Register address
   * - 2
     - 7:0
     - ``data_high``
     - Register data, bits 15:8
   * - 3
     - 7:0
     - ``data_low``
     - Register data, bits 7:0

A frame with ``done`` = 0 and ``hops`` not zero is passed with ``hops``
decremented. A frame with ``done`` = 1 is passed unchanged. A frame with
``done`` = 0 and ``hops`` = 0 is addressed to this node: the node replaces its
four bytes by idle bytes, performs the access in the core through the
handshake crossing, and then sends the answer frame, with ``done`` set and, for
a read, the register's value in bytes 2 and 3. A frame that is addressed to the
node while it waits to answer an earlier one is passed at once with ``done``
and ``error`` set and its data unchanged. A frame that arrives while the node's
own answer is on ``ring_out`` is lost. The ring master's rule of one frame at a
time excludes both cases. An unmapped address answers with ``error`` set; a
read of it returns 0.

``ring_clk`` may stop while no ring access is in flight and ``ring_rst_n`` is
high. The core runs on, and the next access after the clock restarts is
answered as usual.

Registers
---------

All registers are 16 bits wide, lie in the core domain and are reset by the
core reset alone. The counters (access RC) saturate at 0xFFFF. A read leaves a
counter unchanged, and a write of any value clears it.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - R
     - 0x5745
     - Block identifier
   * - 0x01
     - ``STATUS``
     - R
     - 0x0000
     - Bit 0 sweep done, bits 7:1 trackers in use, bit 8 every tracker in use,
       bit 9 engine idle (no request, tracker, flit or sweep in any unit)
   * - 0x02
     - ``CREDIT_LIMIT``
     - RW
     - 0x0010
     - Bits 4:0, credits per destination, 1 to 31
   * - 0x03
     - ``SCRATCH``
     - RW
     - 0x0000
     - Bits 15:0, no function
   * - 0x04
     - ``DROPPED_ACKS``
     - RC
     - 0x0000
     - Acknowledgments dropped
   * - 0x05
     - ``DROPPED_CREDITS``
     - RC
     - 0x0000
     - Credits dropped
   * - 0x06
     - ``CORRECTED``
     - RC
     - 0x0000
     - Single errors corrected, inbound words and cache ways
   * - 0x07
     - ``UNCORRECTABLE``
     - RC
     - 0x0000
     - Double errors detected, inbound words and cache ways
   * - 0x08
     - ``INJECT``
     - RW
     - 0x0000
     - Bit 0 flips data bit 0, bit 1 flips data bit 1, of the way that the next
       ``SHARE`` writes; cleared when used
   * - 0x09
     - ``COMPLETED``
     - RC
     - 0x0000
     - Completions taken
   * - 0x0A
     - ``REVISION``
     - R
     - The release's number (table below)
     - Bits 15:8 release major, bits 7:0 release minor

A write to ``ID`` or ``STATUS`` is ignored and answers without ``error``. A
write to ``REVISION`` is ignored and answers with ``error``, since the
register holds a mask-set value that no write can change. Every address above
0x0A answers with ``error``, and a read of it returns 0.

``REVISION`` tells the hub's firmware which release is fitted, so that it can
set ``clk`` to the grade's rate. It exists in the fast grade from release 2.1
on and in the compact outline from release 3.0 on. The standard grade (releases
1.3 and 1.4) and release 2.0 of the fast grade leave 0x0A unmapped: a read
answers with ``error`` and returns 0, and a write answers with ``error``. A part
that answers a read of 0x0A with ``error`` is therefore release 1.3, 1.4 or
2.0, and ``ID`` cannot tell them apart.

.. list-table::
   :header-rows: 1

   * - Read of 0x0A
     - Release
     - ``clk``
   * - 0x0201, 0x0202
     - 2.1, 2.2, fast grade
     - 0.833 ns (1.2 GHz)
   * - 0x0300, 0x0301
     - 3.0, 3.1, standard grade, compact outline
     - 0.941 ns (1.0625 GHz)
   * - ``error``
     - 1.3, 1.4 (standard grade) or 2.0 (fast grade)
     - 0.941 ns unless the part is known to be 2.0

``INJECT`` exists to test the entry code: the next ``SHARE`` that writes a way
stores that way's code word with the selected data bits inverted, so bit 0
alone makes the entry correctable and bits 0 and 1 make it uncorrectable. A
``SHARE`` that writes a way and is decided after the answer to the ``INJECT``
write has left the node takes the injection, unless an earlier ``SHARE`` has
taken it. A ``SHARE`` decided while that write is in flight may take it or
not. A ``CREDIT_LIMIT`` write of 0 is stored as 1.

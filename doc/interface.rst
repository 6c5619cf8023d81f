bandoneon-disp interface
========================

This document gives what the dispatch permuter shows at its ports and registers, in enough detail to
verify it from outside. The core runs on ``clk`` (888 ps) and the register port on ``reg_clk`` (4 ns),
which is asynchronous to ``clk``. Every signal on the token lanes and the read port is sampled and
driven on the rising edge of ``clk``, and every signal of the register port on the rising edge of
``reg_clk``. Resets are active low. How the design does it, and why, is in the specification.

Top ports
---------

Budgets are the external delays that the constraints assume, counted from the mean clock arrival at
the port registers. The minimum delay (for hold) is 0 on every port.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 55

   * - port
     - dir
     - width
     - clock
     - budget and notes
   * - ``clk``
     - in
     - 1
     -
     - core clock, 888 ps in func, 10 ns in shift
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, 30% of the period
   * - ``reg_clk``
     - in
     - 1
     -
     - register-port clock, 4 ns in func, 10 ns in shift
   * - ``reg_rst_n``
     - in
     - 1
     - ``reg_clk``
     - register-port reset, 30% of the period
   * - ``laneL_valid``
     - in
     - 1
     - ``clk``
     - 360 ps (L = 0, 1 for every lane port)
   * - ``laneL_ready``
     - out
     - 1
     - ``clk``
     - 360 ps, driven by a flop
   * - ``laneL_route``
     - in
     - 1
     - ``clk``
     - 360 ps, 1 for a routing beat
   * - ``laneL_token``
     - in
     - 7
     - ``clk``
     - 360 ps
   * - ``laneL_expert0``, ``laneL_expert1``
     - in
     - 5 each
     - ``clk``
     - 360 ps
   * - ``laneL_gate0``, ``laneL_gate1``
     - in
     - 16 each
     - ``clk``
     - 360 ps, BF16, stored as given
   * - ``laneL_data``
     - in
     - 256
     - ``clk``
     - 360 ps, 16 BF16 values of one strip
   * - ``rd_req_valid``
     - in
     - 1
     - ``clk``
     - 400 ps
   * - ``rd_req_ready``
     - out
     - 1
     - ``clk``
     - 400 ps, driven by a flop
   * - ``rd_req_op``
     - in
     - 2
     - ``clk``
     - 400 ps, 0 row, 1 table, 2 release, 3 reserved
   * - ``rd_req_row``
     - in
     - 6
     - ``clk``
     - 400 ps, used by a row read only
   * - ``rd_valid``
     - out
     - 1
     - ``clk``
     - 400 ps, driven by a flop
   * - ``rd_op``
     - out
     - 2
     - ``clk``
     - 400 ps, the request's op
   * - ``rd_first``
     - out
     - 1
     - ``clk``
     - 400 ps
   * - ``rd_data``
     - out
     - 2048
     - ``clk``
     - 400 ps
   * - ``rd_map``
     - out
     - 200
     - ``clk``
     - 400 ps, eight 25-bit map entries
   * - ``rd_error``
     - out
     - 1
     - ``clk``
     - 400 ps
   * - ``reg_req``, ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 2 ns
   * - ``reg_addr``
     - in
     - 6
     - ``reg_clk``
     - 2 ns, word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - 2 ns
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - 2 ns, driven by a flop
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - 2 ns, driven by a flop
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - ``clk``
     - 30% of the period, both 0 in func and 1 in shift
   * - ``scan_in``
     - in
     - 31
     - ``clk``, ``reg_clk``
     - 30% of the period, chain numbering below
   * - ``scan_out``
     - out
     - 31
     - ``clk``, ``reg_clk``
     - 30% of the period, see Scan for its value while ``scan_en`` is 0

All outputs are known (0 or 1) once both resets have acted, including ``rd_data`` and ``rd_map``
while ``rd_valid`` is 0. The top's own scan outputs are the exception (see Scan).

Token lanes
-----------

A beat moves on lane L in a cycle where ``laneL_valid`` and ``laneL_ready`` are both high. The sender
may raise or drop valid at any time, and ``laneL_ready`` does not depend on ``laneL_valid`` in the
same cycle. The design can hold ready low for any number of cycles, at strip starts and between blocks
in particular.

``laneL_ready`` comes from a register. During a strip it stays high while the lane has room, which
is four strip beats taken at the port and not yet ranked. Ready can therefore stay high for a few
cycles after the design has stopped ranking, for a strip that waits for a free half for example, and
falls once the room is used up. The sender sees no change in the protocol: every beat taken with
valid and ready high is kept, in order, and a lane that is never stalled takes one beat a cycle.

Blocks and phases
~~~~~~~~~~~~~~~~~

A block is 128 tokens. Lane 0 carries 64 of them and lane 1 the other 64, as beats 0 to 63 of each
lane. The sender sends the block's routing once, then any number of strips (at least one), and must
keep each token on the same lane and at the same beat position in the routing phase and in every
strip. The phase of a lane is defined by its beat count, 64 beats a phase.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - beat
     - fields that are used
   * - routing
     - ``laneL_expert0``, ``laneL_expert1``, ``laneL_gate0``, ``laneL_gate1``. Data and token id are
       ignored.
   * - strip
     - ``laneL_data`` and ``laneL_token``. Experts and gates are taken from the routing phase.

The token id in the map entry is the one that came with the strip beat. It plays no part in the slot
address and is not checked against the routing phase.

The phases follow each other in this order:

1. After a core reset the lanes expect a routing phase.
2. A routing phase is always followed by a strip.
3. After each strip, lane 0's first beat selects the next phase for both lanes: a routing beat starts
   a new block, and a strip beat starts another strip of the same block. Lane 1's beats of the new
   phase wait until lane 0's first beat has made that choice.

A block's first strip beat is taken at the port only after the block's segment scan has loaded its
table, and until then the lanes hold ready low. The scan takes a few cycles after both lanes have sent
their 64th routing beat. It waits while the segment-table buffer of the block's parity (even or odd
block number since reset) still serves an earlier block, which is while a half holds a strip of that
block and in the three cycles after one that accepts a table read of it. A block's routing does not
wait for the buffer, so the lanes wait at the block's first strip beat. A strip is also ranked only
when a half is FREE: while no half is FREE, the rank unit waits at the strip's first token, and each
lane takes up to four beats of the strip before its ready falls. In both cases nothing is lost.

Protocol errors
~~~~~~~~~~~~~~~

A sender error can corrupt data but never hangs the lanes. A beat is handled as the phase given by the
beat counts says, whatever its route flag, and each of these beats adds 1 to ``PROTOCOL_ERROR``:

* a beat whose route flag differs from its phase, other than lane 0's first beat after a strip, which
  selects the phase (this covers lane 1 starting a phase with the other flag, and lane 0's first beat
  after a reset or after a routing phase with the wrong flag),
* a routing beat whose two expert ids are equal. Only its ``expert0`` assignment is kept.

A beat that breaks both rules counts once. The count is updated when the beat is taken into the
histograms (routing) or the rank unit (strip), so a register read sees every error of a block once
the block's last strip has landed.

Slots
~~~~~

For each block the design counts ``count(e)``, the assignments to each expert e (0 to 31) in the
routing phase, and computes:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - figure
     - rule
   * - capacity
     - ``cap(e)`` = the expert's 8-bit ``CAPACITY`` field, values above 128 taken as 128, and 0 when
       its ``EXPERT_ENABLE`` bit is 0
   * - clipped count
     - ``c(e) = min(count(e), cap(e))``
   * - dropped
     - ``count(e) - c(e)``
   * - rows
     - ``ceil(c(e) / 8)``, 0 to 16
   * - start row
     - ``R(e)`` = the sum of the rows of the experts below e, at most 60

Assignments are ranked in this order: lane 0 beat 0, lane 1 beat 0, lane 0 beat 1, lane 1 beat 1, and
so on, and within one token ``expert0`` before ``expert1``. The rank r of an assignment is the number
of earlier assignments to the same expert in that order, dropped ones included. An assignment with
rank r below ``c(e)`` is written to bank ``r mod 8`` at row ``R(e) + floor(r / 8)`` of the half that
holds the strip, and an assignment with a higher rank is dropped. Slot addresses are therefore fixed by
the routing and the capacities alone, and are the same in every strip whatever the stalls.

Read port
---------

The reader drains halves one at a time, in strip order. ``rd_req_ready`` is high only while the half
next in strip order holds its complete strip (state READ), and is 0 during reset. Both halves can be
in READ at once, the second waiting for the first one's release. A request is accepted in a cycle
where ``rd_req_valid`` and ``rd_req_ready`` are both high. The reader can send one request a cycle.
Until a request is accepted, the reader may withdraw it or change its op and row.

A half lands once every write of its strip has reached memory, and ``rd_req_ready`` can rise for it in
the cycle after. The specification's landing rule gives that cycle exactly. If the rank unit takes the
strip's last token at edge t, and M is the largest occupancy that it counts for a bank's write queue in
the next cycle, ``rd_req_ready`` can rise in cycle t + 5 + M. That is never earlier than 7 cycles after
the cycle in which lane 1 hands over the strip's last beat.

Responses
~~~~~~~~~

A request accepted in cycle t is answered in cycle t + 7, for every op and every bank. ``rd_valid`` is
1 in that cycle and 0 in cycles that answer no request.

.. list-table::
   :header-rows: 1
   :widths: 12 8 26 16 12 26

   * - op
     - ``rd_op``
     - ``rd_data``
     - ``rd_map``
     - ``rd_error``
     - effect
   * - 0 row
     - 0
     - row ``rd_req_row`` of all eight banks
     - eight map entries
     - see below
     - none
   * - 1 table
     - 1
     - segment table in [1023:0], zeros above
     - zeros
     - 0
     - none
   * - 2 release
     - 2
     - zeros
     - zeros
     - 0
     - ends the drain of the half
   * - 3 reserved
     - 3
     - zeros
     - zeros
     - 0
     - none

``rd_first`` is 1 in every response to a request on a half that holds the first strip of its block.

Row reads
~~~~~~~~~

A row read of row n returns slot ``8n + b`` of the half in ``rd_data[256b +: 256]`` and its map entry
in ``rd_map[25b +: 25]``, for banks b = 0 to 7. The data are the strip beat's ``laneL_data`` bits in
their own order. Any row from 0 to 63 can be read. A slot that holds no assignment of this strip
(padding, a dropped assignment, a row beyond the block's segments) reads as zeros in data and map,
without an error.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - map entry bits
     - field
   * - [6:0]
     - token id of the strip beat
   * - [7]
     - k-rank, 0 for the token's ``expert0`` assignment and 1 for ``expert1``
   * - [23:8]
     - the assignment's gate (``gate0`` or ``gate1`` of the routing beat)
   * - [24]
     - valid, 1 for a written slot

Every stored slot is protected by five SEC-DED codes, each decoded on its own: four (72,64) codes over
the four 64-bit words of the data, and a (64,57) code over the map word. A code word with one bit in
error is corrected, and one with two is passed on as read. ``rd_error`` is 1 when any code word of any
bank in the row had two bits in error. ``ECC_COUNT`` counts each row read once: as uncorrectable when
some code word had two bits in error, otherwise as corrected when some code word had one.

Segment table
~~~~~~~~~~~~~

A table read returns the table of the block that the draining half belongs to. Expert e takes
``rd_data[32e +: 32]``:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - bits
     - field
   * - [7:0]
     - clipped count ``c(e)``, 0 to 128
   * - [15:8]
     - dropped assignments of this block, 0 to 128
   * - [21:16]
     - start row ``R(e)``
   * - [26:22]
     - rows, 0 to 16
   * - [31:27]
     - zero

Release
~~~~~~~

A release accepted in cycle t returns the half to FREE, so that a later strip can fill it, and its
slots read as zeros from then on. Requests accepted in cycle t and before refer to the released half.
In cycle t + 1, ``rd_req_ready`` shows the next half in strip order: it is 1 only if that half has
already landed, and requests from t + 1 on refer to it. A half lands once every write of its strip has
reached memory.

Register port
-------------

Handshake
~~~~~~~~~

The register port uses a four-phase request and acknowledge on ``reg_clk``:

1. The outside raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``, and holds all
   four stable until ``reg_ack`` rises.
2. The design performs the access exactly once and raises ``reg_ack``. The access is made in one
   ``clk`` cycle between the ``reg_clk`` edge that first samples ``reg_req`` high and the ``reg_clk``
   edge at which ``reg_ack`` rises. After a read, ``reg_rdata`` holds the value while ``reg_ack`` is
   high. After a write, ``reg_rdata`` is not specified.
3. The outside drops ``reg_req``.
4. The design drops ``reg_ack``. The outside waits for ``reg_ack`` to be 0 before the next request.

Outside resets, ``reg_ack`` rises within 8 ``reg_clk`` cycles after ``reg_req`` rises and falls within 8
``reg_clk`` cycles after ``reg_req`` falls. While the core is in reset an access waits, and ``reg_ack``
rises only after the core has left reset.

Register map
~~~~~~~~~~~~

Addresses are word addresses on ``reg_addr``. All registers live in the ``clk`` domain and take their
reset values from the core reset. An address that is not listed reads as 0, ignores writes and is
acknowledged normally. A write to a read-only register is ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 14 44

   * - address
     - name
     - access
     - reset value
     - fields
   * - 0x00
     - CONTROL
     - write, reads 0
     - 0x00000000
     - [0] writing 1 clears every DROP_COUNT, ECC_COUNT and PROTOCOL_ERROR
   * - 0x01
     - STATUS
     - read
     - 0x00000010
     - [1:0] half A state, [3:2] half B state (FREE 0, FILL 1, LAND 2, READ 3), [4] lanes in a
       routing phase, [5] a queue overflow was seen
   * - 0x02
     - EXPERT_ENABLE
     - read, write
     - 0xFFFFFFFF
     - bit e enables expert e
   * - 0x03
     - ECC_INJECT
     - read, write
     - 0x00000000
     - [0] arm, [3:1] bank, [4] map word (1) or data (0), [5] two bits, [14:6] bit0, [23:15] bit1
   * - 0x04 to 0x0B
     - CAPACITY0 to CAPACITY7
     - read, write
     - 0x80808080
     - CAPACITYi[8j+7:8j] is the capacity of expert 4i + j
   * - 0x0C
     - ECC_COUNT
     - read, a write clears
     - 0x00000000
     - [15:0] corrected rows, [31:16] uncorrectable rows
   * - 0x0D
     - PROTOCOL_ERROR
     - read, a write clears
     - 0x00000000
     - [15:0] protocol errors
   * - 0x20 to 0x3F
     - DROP_COUNT0 to DROP_COUNT31
     - read, a write clears
     - 0x00000000
     - [15:0] dropped assignments of expert e at address 0x20 + e

Unused bits read as 0. Every count saturates at 0xFFFF. A write to a count clears the whole register,
whatever its data.

The reset values let the design run without configuration: every expert is enabled with capacity 128,
so nothing is dropped. Capacities and enables are copied into the segment scan at the edge that starts
a block's scan, and only that copy is clipped against. Each block adds its dropped assignments to the
drop counts three edges after its scan starts, still inside the scan.

STATUS bit 4 is 1 from the start of a routing phase (after reset, or when lane 0's first beat after a
strip is a routing beat) until both lanes have sent their 64th routing beat. Bit 5 is sticky and only
a reset clears it. It must never be set.

ECC_INJECT makes the chosen bank flip bits of its next memory write, after both codes have been
computed, so that the reader sees the error. Writing the register with bit 0 set arms the bank. Bit 0
always reads as 0, and the other fields read back as written. An arming keeps the fields written with
it. A later write with bit 0 clear changes only what the register reads back. A data injection flips
bit0 (and bit1 when bit 5 is set) of the 288-bit data code word, in which bits 0 to 255 are the data
and bit 256 + 8k + j is check bit j of word k. An index above 287 flips nothing. A map injection flips
bits of the 64-bit map word, with the index taken modulo 64. Equal indices, and map indices that are
equal after the modulo, flip one bit. Whether the row then reads as corrected or uncorrectable follows
from the code word rule above: for example bits 3 and 70 of the data are in different words and give
a corrected row, while bits 3 and 40 give an uncorrectable one.

Resets
------

Each reset is taken through a two-flop synchronizer in its own clock domain, so it acts some cycles
after the pin changes. A port never accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - reset
     - minimum length
     - while it acts
   * - ``rst_n`` alone
     - 6 ``clk`` cycles (5.3 ns)
     - Strips in flight are dropped, both halves go FREE and their slots read as zeros, the lanes
       expect a routing phase, and every register takes its reset value. ``laneL_ready``,
       ``rd_req_ready`` and ``rd_valid`` are 0. A register handshake that is already open finishes,
       and a read returns the value read before the reset. A register request that arrives during the
       reset waits until the reset ends.
   * - ``reg_rst_n`` alone
     - 5 ``reg_clk`` cycles (20 ns)
     - ``reg_ack`` is 0 and the register port is idle. The configuration, the counts and the traffic
       on the lanes and the read port are not disturbed.
   * - both together
     - both low together for 20 ns
     - As for each alone. Either may be released first once both have been low together for 20 ns.
       This is also the rule at power-up.

Resets that overlap for less than 20 ns, each at least its own minimum, act as each alone.

Inside the core, every register takes the reset at the fourth ``clk`` edge after the first edge that
samples ``rst_n`` low, and leaves it at the fourth edge after the first edge that samples it high.
``laneL_ready`` falls one edge earlier, at the third.
The ready outputs are therefore 0 from at most 6 cycles after ``rst_n`` falls until at least 4 cycles
after it rises. A transfer accepted after ``rst_n`` falls and before ready drops is lost with the
reset. With the lanes idle, ``laneL_ready`` is high again within 8 cycles after ``rst_n`` rises.

The outside must drop ``reg_req`` while ``reg_rst_n`` is low. A request that is still high when the
register-port reset ends is taken as a new request.

Scan
----

Scan shift runs with ``scan_en`` and ``test_mode`` at 1 and both clocks at 10 ns. ``test_mode`` takes
both resets straight from their pins. Each chain shifts on the rising edge of its clock, and every
chain holds at most 2,000 flops. The chain lengths are set by the scan insertion and are listed in the
integration notes. The top's own logic holds about 23,000 ``clk`` flops, so it has fourteen ``clk``
chains of at most 2,000 flops (design review, row R12).

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - ``scan_in``, ``scan_out`` bits
     - clock
     - chain
   * - [15:0]
     - ``clk``
     - bank b chain c at bit 2b + c
   * - [29:16]
     - ``clk``
     - the top's own chains
   * - [30]
     - ``reg_clk``
     - the top's ``reg_clk`` chain (register port)

While ``scan_en`` is 0, every ``scan_out`` bit is 0. The RTL gates the bank chains' outputs with
``scan_en`` and ties ``scan_out[30:16]`` to 0; the flow stitches the top's own chains and ends each
at its port in an AND gate with the last flop's scan enable, so they are 0 in func as well.

Figures
-------

The testbench measures two figures at the ports, from the workload run.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - figure
     - limit
     - definition
   * - strip_cycles
     - 80
     - For each block, the cycles from the lane handshake of its first strip's first beat to the cycle
       in which ``rd_req_ready`` rises for the half that holds its last strip, with a reader that
       drains each half with a table read, rows 0 to 63 and the release, one request in every cycle
       in which ``rd_req_ready`` is high. The figure is the sum over blocks divided by the number of
       strips, on uniform random top-2 routing with at least 4 blocks of 8 strips.
   * - read_latency
     - 7
     - Cycles from a request's acceptance to its response, 7 by design, for every bank.

Where requests meet
-------------------

This table gives the outcome wherever two requests can meet on one address or resource, or says that
the order is free.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - Up to four writes of one cycle go to one bank.
     - All are written, in ranking order. They always go to different slots, because a slot belongs to
       one rank of one expert. The lanes stall while the bank's queue has no room.
   * - Both tokens of a cycle choose the same expert.
     - They take consecutive ranks in ranking order, and the expert's next rank advances by two.
   * - One token names the same expert twice.
     - Only the ``expert0`` assignment is kept, and ``PROTOCOL_ERROR`` counts the beat.
   * - Lane 1 sends beats of a new phase before lane 0.
     - They wait until lane 0's first beat has selected the phase.
   * - The lanes differ in route flag at the start of a phase.
     - Lane 0 decides, and lane 1's beat is handled in that phase and counted as an error.
   * - A strip starts while no half is FREE, or a block's first strip starts while its table buffer
       still serves an earlier block.
     - While no half is FREE, the rank unit waits at the strip's first token, and each lane takes up
       to four beats of the strip before its ready falls. A block's first strip beat is taken at the
       port only after the block's scan has loaded its table, and until then the lanes hold ready
       low. The block's routing is taken in either case.
   * - A table read is followed by the release of its half, one or more cycles later, while the next
       block of the same parity has sent its routing.
     - The table read returns the released half's table. The next block's table is written after
       the read has taken it.
   * - A row read is followed by a release in the next cycle.
     - The row read returns the strip's data. A release takes effect after every request accepted
       before it.
   * - A read or release is presented while no half has landed.
     - It cannot be sent, because ``rd_req_ready`` is low, so the request is not accepted.
   * - A register write to a capacity or enable arrives during a block.
     - It takes effect at the next block's scan. A write acknowledged before the block's last routing
       beat is sent applies to that block, a write requested after its first strip beat is sent
       applies to the next, and in between the order is free.
   * - A write clears a count in the clock cycle in which the count is increased.
     - The clear applies first and the increase lands on the cleared value. Seen from the register
       port, a clear close to a block's scan leaves either 0 or that block's drops.
   * - A register read of a count while it changes.
     - It returns the value before or after the change. The order is free.
   * - ECC_INJECT is armed twice before the bank's next write.
     - The later arming replaces the earlier, and one write is injected with the later settings.
       Armings of different banks are independent. A write of ECC_INJECT with bit 0 clear arms nothing
       and does not cancel an arming already made.
   * - A bank is armed while traffic is writing to it.
     - The arming applies to the write in the cycle it arrives or to the next one, and the order is
       free. If the bank was still armed from before, both writes are injected, with the later
       settings.
   * - A lane beat or read request is presented during a core reset.
     - It is not accepted, because ready is low.
   * - A register request arrives during a core reset.
     - It waits, and is performed once the core has left reset.
   * - A core reset asserts while a register handshake is open.
     - The handshake finishes. A write that was performed before the reset is overwritten by the reset
       values, and one still waiting is performed after the reset, so a write may or may not take
       effect. A read returns the value before the reset or the reset value.
   * - A register request is open when ``reg_rst_n`` asserts.
     - It may or may not be carried out. If it is, it uses the address and data that were presented.

Bank partition ports
--------------------

This section is for integration. The top places ``disp_bank`` eight times, as ``u_bank0`` to
``u_bank7``, without parameter overrides (the write-queue depth defaults to 5). Every input is
registered next to its pin before any logic, and every output comes straight from a flop. The bank's
constraints assume 600 ps of external delay on every input and output, maximum, and 0 ps minimum, from
the mean clock arrival at the bank's registers.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 67

   * - port
     - dir
     - width
     - notes
   * - ``clk``
     - in
     - 1
     - the column's clock tap
   * - ``rst_n``
     - in
     - 1
     - synchronous core reset, active low, registered once more at the pin
   * - ``scan_en``
     - in
     - 1
     - scan enable and the test enable of the bank's clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - the bank's two chains. The RTL ties ``scan_out`` to 0 until scan insertion.
   * - ``bank_id``
     - in
     - 3
     - tied to the bank number at the top
   * - ``wr_bus``
     - in
     - 1160
     - four write-bus words, bus i at [290i +: 290]
   * - ``wr_half``
     - in
     - 1
     - the filling half of the writes on the buses, 0 for half A
   * - ``rq_valid``
     - in
     - 1
     - a read or release for this bank, one cycle
   * - ``rq_release``
     - in
     - 1
     - 1 for a release, which clears the valid flags of ``rq_half``
   * - ``rq_half``
     - in
     - 1
     - the half to read or release
   * - ``rq_row``
     - in
     - 6
     - the row to read
   * - ``inject_valid``
     - in
     - 1
     - one-cycle pulse that arms an error injection for the bank's next write
   * - ``inject_map``
     - in
     - 1
     - 1 to flip bits of the map word, 0 of the data code word
   * - ``inject_two``
     - in
     - 1
     - 1 to flip both bits, 0 to flip ``inject_bit0`` only
   * - ``inject_bit0``, ``inject_bit1``
     - in
     - 9 each
     - bit indices as in ECC_INJECT
   * - ``rs_data``
     - out
     - 256
     - the row read, zeros for an unwritten slot
   * - ``rs_map``
     - out
     - 25
     - the map entry as on the read port, zeros for an unwritten slot
   * - ``rs_corrected``
     - out
     - 1
     - with the row: some code word of this slot had one bit in error
   * - ``rs_uncorrected``
     - out
     - 1
     - with the row: some code word of this slot had two bits in error
   * - ``overflow``
     - out
     - 1
     - sticky: the queue held more than its depth after an edge

A write-bus word holds these fields:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - bits
     - field
   * - [0]
     - valid
   * - [3:1]
     - bank
   * - [9:4]
     - row
   * - [16:10]
     - token id
   * - [17]
     - k-rank
   * - [33:18]
     - gate
   * - [289:34]
     - data

Bus i carries the i-th write of its cycle in ranking order: the first token's ``expert0`` and
``expert1`` assignments on buses 0 and 1, and the second token's on buses 2 and 3. An unused or dropped
write has valid 0. The bank takes the valid words whose bank field equals ``bank_id``, in bus order.

Banks 0 to 3 take ``wr_bus`` and ``wr_half`` from the west write relay and banks 4 to 7 from the east
one. A write that the rank unit takes at edge t is in the crossbar register at t, in the relay at
t + 1 and in the bank input register at edge t + 2. Each bank's ``rs_*`` outputs go to a read relay of
its own, which takes them one edge after the bank output register.

A read or release captured by the top's request register (E0) at edge c reaches the bank input
register at edge c + 1. A read's row is in the bank output register at edge c + 4, and a release has
cleared the flags at edge c + 2.

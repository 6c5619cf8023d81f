Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through
it, and was then fixed. A second review of the reset and lane rules followed, and writing the
specification found four more faults. Revision 1 of the design had reviews of its own, given in the
last section. Each row gives the failing case, its severity, the fix, and the
test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A one-token cycle shifts the pairing, so lane 1 beat 63 of strip k is paired with lane 0 beat 0
       of strip k + 1. The second token continues strip k's pointer and its write leaves with strip
       k's half bit, overwriting a slot of half A before it is read.
     - high
     - A strip's last token is never paired with the next strip's first, and each queue entry keeps
       its own half bit.
     - strip_end run, pipeline protocol model
   * - R2
     - A bank input register gated by its own valid keeps valid at 1 after the last write, so the
       queue takes the same write every cycle and overflows. After reset the gated flops see no edge
       and stay unknown. The same holds for ``rd_valid``.
     - high
     - Valid and state bits stay on ungated flops with their reset, and clock gates cover payload
       only.
     - four-state reset simulation, idle run, the bench's queue-depth assertion
   * - R3
     - The ``clk`` side raises its acknowledge for a read, and ``rst_n`` falls before the ``reg_clk``
       synchronizer's second stage. The core reset clears acknowledge and data, so ``reg_ack`` rises
       for one cycle with ``reg_rdata`` at 0 and falls while ``reg_req`` is high.
     - high
     - The ``clk`` side finishes an open phase with the data read before the reset, and a request
       that arrives during the reset waits for its end.
     - resets run (a core reset in each cycle of a register read and write, and the first access
       after each reset)
   * - R4
     - Lane 0 sends strip beats 0 to 29 and then a beat with route 1. If that starts a new block,
       lane 1 waits forever to pair beat 30 and half A stays in FILL.
     - medium
     - Phases are defined by the beat count of 64 per lane. A flag that disagrees is counted in
       PROTOCOL_ERROR and the beat is handled as the count says.
     - protocol run
   * - R5
     - The strip figure ran over the whole run, so 4 blocks of 8 strips included three routing
       phases and their scans (about 82 cycles a strip where the strips took 75.7). The 75.7 also
       assumed an accept rule that the overflow rule forbade.
     - high
     - The figure counts each block from its first strip token to its last strip's landing, divided
       by the strips. A queue accepts in its writing edge, and overflow is more than D entries after
       an edge.
     - workload run (``FIGURE strip_cycles`` against 80), pipeline protocol model
   * - R6
     - With a trunk from the west edge, the taps at x = 90 um and x = 537 um differ by 175 to 190 ps
       at SS and 120 to 130 ps at FF, while port registers may be 44 ps from the mean.
     - high
     - The trunk runs to the spine's centre and a balanced tree of equal branches feeds the four
       taps.
     - sign-off clock check at the top, the flat timing script's port skew
   * - R7
     - There are six register stages from ``rd_req_*`` to ``rd_*`` (E0 to E5), so the latency is 6,
       not 5. Two spare stages would give 8, over the limit.
     - medium
     - The latency is 6, with one spare stage for a spine repeater in one direction.
     - workload run (``FIGURE read_latency`` against 7), the bench's equal-latency assertion
   * - R8
     - The read port's 2,263 pins on M4 and M6 need about 125 um of east edge at 18.2 pins per um,
       while the wiring floor was 115 um and a congestion-driven shrink could cut below it.
     - medium
     - The spine starts at 150 um and never goes below 125 um.
     - the floorplan check script (pin sides and spacing), the top's global-route congestion report
   * - I1
     - A reset synchronizer with an asynchronous clear lets its output fall between edges. The
       synchronous resets of the configuration registers sample that fall as data, so a register-port
       reset can corrupt the configuration.
     - high
     - Two-flop reset synchronizers without asynchronous clear, so both edges are synchronous. Their
       two cycles are part of each reset's minimum length.
     - resets run, four-state reset simulation
   * - I2
     - After a strip, lane 0's next beat has route 1 and lane 1's has route 0. The phase is undefined,
       and if each lane follows its own flag the lanes hang.
     - medium
     - Lane 0's first beat after each strip selects the phase for both lanes, and lane 1's differing
       flag is counted in PROTOCOL_ERROR.
     - protocol run
   * - N1
     - The top's clock-domain chains are four, at most 2,000 flops each, so 8,000 flops. The stored
       routing (5,376 bits), the collection register (2,253), the crossbar register (1,161) and the
       lane skid buffers (about 1,100) already need 9,890, and the top has about 13,000 in all.
     - medium
     - The top has nine ``clk`` chains, so ``scan_in`` and ``scan_out`` are 26 bits wide. With eight,
       the placed top stitched 15,129 ``clk`` flops into chains of 1,885 to 1,892, and after the
       two-stage register read and the read control's select copies the stitching stopped at 2,012 a
       chain. Revision 1 replaced this with fifteen top chains and 31 scan ports (R12).
     - scan shift simulation through every chain, the floorplan and scan check script
   * - N2
     - A core reset in mid-strip while the sender carries on. If lane 0's first beat after the reset
       selected the phase as after a strip, its route 0 would start a strip of a block that has no
       segment table, and the lanes would wait for a scan that never comes.
     - medium
     - After a core reset the lanes always expect a routing phase. A strip beat there is counted in
       PROTOCOL_ERROR and handled as a routing beat.
     - resets run (a core reset in mid-traffic), protocol run
   * - N3
     - A map injection flips two of the stored check bits in different bytes. The map word is
       uncorrectable, and the row code words, left uncorrected, each see a single check-bit error, so
       the bank flags the row both corrected and uncorrectable and ECC_COUNT would count it twice.
     - low
     - ECC_COUNT counts each row read once, as uncorrectable if any code word had two errors,
       otherwise as corrected if any had one.
     - ecc run
   * - N4
     - The protocol models land a half at the edge of its last memory write, t + 2 + M, but the bank
       registers the map word between its two codes, so the last map word and valid flag are written
       at t + 3 + M. With M = 1 the half enters READ at t + 3 and bank 1 writes its map at t + 4 while
       the half is READ. Reads stay correct, because the first read reaches memory at t + 5.
     - low
     - The landing edge counts the map stage, t + 3 + M, so that no memory of a half is written while
       it is READ, and the write pipeline model gains the map stage.
     - strip_end run (a read in the first ready cycle after a strip that ends with writes queued),
       write pipeline model

Revision 1
----------

The first routed top (run T21) missed timing by 467 ps at SS and its clock tree put the port
registers 128 ps from the mean. Revision 1 answers that in the design: lane port registers at the
west end with a credit loop to lane buffers at the spine's centre, one write relay a spine half, one
read relay a bank (read latency 7), stage regions in the floorplan, a taller spine, more top scan
chains and a clock tree with the gate copies at its leaves. The plan of the revision was reviewed
first (R9 to R12), and the revised specification was then reviewed by working cases through it,
without a part in the design (R13 to R21).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R9
     - With the lane buffers at the centre beside the rank unit and the skid entries at the west end,
       an accept made by the rank unit has to reach the west end's pointers and ``laneL_ready`` in
       the cycle it is made, about 295 um away. Registering it loads a beat twice and shifts every
       later rank, and waiting for the skid halves the lane rate.
     - high
     - A port register stays at the west end, four-entry lane buffers stand by the rank unit, and a
       registered credit for each word taken goes back west to a registered ``laneL_ready``. The
       credit loop is four edges, so four entries keep one token a cycle a lane.
     - the bench's lane checks in every run (credits, a beat a cycle inside a strip, each word
       placed exactly once), the same_expert run (64 beats in 64 cycles), ``FIGURE strip_cycles``
       75.22
   * - R10
     - A read relay at the middle of each spine half sends bank 2's 283 bits west to it and then
       442 um east to the collection register, longer than the return paths that failed in run T21,
       and adds 566 wires running west and back over columns 1 and 3.
     - high
     - Each bank's relay stands about halfway along its own route to the ``rd_*`` pins, never behind
       the bank, and the east-edge pins are ordered by row. Every bank has one relay, so the latency
       is 7 for all.
     - the floorplan check (stage regions), the bench's equal-latency check, the global-route timing
       of the return by column
   * - R11
     - The first floorplan sized the spine with a third of M2 counted for the long buses. With the
       buses held to M4 and M6, half of those layers give 18.2 wires a micron, and the busiest section
       carries about 3,430 wires.
     - medium
     - The spine's height is derived from the wire count of its busiest sections and never goes below
       that floor or 125 um; see R14 for the count.
     - the specification's derivation, the floorplan check's spine floor, the top's global-route
       congestion report
   * - R12
     - Four top ``clk`` chains of at most 2,000 flops cannot hold the top's flops once the relays and
       the central lane buffers are added (about 22,000 flops).
     - medium
     - The chain count follows the synthesized flop count: fourteen ``clk`` chains and one
       ``reg_clk`` chain, so ``scan_in`` and ``scan_out`` are 31 bits wide.
     - scan stitching's chain report, the scan shift simulation through every chain
   * - R13
     - A slow reader keeps block k's last strip READ in half A while the lanes finish block k + 1
       (one strip, half B) and send all of block k + 2's routing. The lanes take routing beats
       without looking at the table buffer, and only the scan waits for it. The reader reads the
       table of half A in cycle c and releases A one to three cycles later. The scan starts as the
       buffer frees and loads block k + 2's clipped counts, drops and rows two edges after the
       release, before E6 takes the table at c + 6. The RTL returned 0x00000000 for expert 0 and
       0x04200080 for expert 2 in place of 0x04000080 and 0x00200000, with the release one and three
       cycles after the table read, and the right words at four. The extra read stage widened the
       window from two cycles to three.
     - high
     - The scan also waits while a table read of that buffer is in the read control's op pipeline
       (E0 to E5), so a buffer stays busy for six edges after its release. The specification
       (Segment tables) and the interface (Blocks and phases) then say that such routing is taken
       and the lanes wait at the block's first strip beat, not at its routing. This keeps the half
       ownership model's second guard, which the design does not keep now.
     - stalls run (``held_table_reads``): the next block of the same parity routed while the half is
       READ, then a table read with the release one to four cycles later; it fails on the RTL before
       the fix at one, two and three cycles
   * - R14
     - The spine's wire count holds the regioned stages only. At x = 350 um they already put 2,873
       wires across (crossbar to east relay 1,157, east relay to the column 2 pins west of the cut
       about 575, the returns of columns 0 and 1 566 each, the request broadcast 9). The table's
       1,024-bit read word to the collection register adds 1,024 there when the table stands by the
       rank unit (3,897 wires, 214 um). Placed east of that cut, the table pulls its 448-bit rank bus
       and its scan bus or the 448 histogram bits across instead. With the scan, table and
       histograms all east of 350 um, x = 175 um still needs about 3,610 wires (198 um) once the
       expert ids, register port, ECC arming lines, broadcast and scan chain ends are counted. The
       190 um spine holds 3,458.
     - medium
     - Give the segment scan, its table buffers and the histograms regions, count every group at
       both cuts, and set the spine from the larger figure (about 215 um with the table by the rank
       unit). A copy of each table beside the collection register, filled over a 128-bit bus in
       eight cycles after each scan, would take 896 wires off the east cut for 2,048 flops.
     - the floorplan record's wire count at both cuts, the top's global-route congestion report
       (M4 and M6 use at x = 175 and 350 um)
   * - R15
     - A gated and an ungated register on one leaf buffer differ by the ``ICGx5`` copy's delay, 54
       to 69 ps at SS and 29 to 36 ps at FF for 11.5 to 23 fF at a 40 ps input slew (the kit's
       Liberty). Both kinds are port registers at both ends: the lane payload beside the ungated
       ready, valid and credit flops, and the collection register beside ``rd_valid``. With the
       gated leaves balanced to the mean, the ungated port registers sit 54 to 69 ps early at SS,
       outside the 44.4 ps window, and the 60 ps spread of every segment budget does not hold the
       offset. Trial T21-ck's 699.6 to 755.0 ps does not show it, because its leaf report counts a
       leaf buffer only when it drives registers alone. The rank loop launches from gated head and
       ring flops and captures in ungated copies, pops and bus valids, so it loses the offset too.
     - medium
     - Balance a mixed leaf on the midpoint of its gated and ungated registers, which keeps both
       within the port window at SS and FF, and charge the copy delay to the segment budgets and the
       rank loop. Where a path cannot take it, the leaf's ungated registers go behind a copy with its
       enable tied high, at a copy's clock power in idle.
     - the clock report over every register of each leaf, the flat timing script's port skew at
       both ends
   * - R16
     - A release is accepted and acted on in one cycle. ``rd_req_valid`` and ``rd_req_op`` (400 ps
       budget at the east end) set the half's state, ``read_half``, ``rd_req_ready`` and the rank
       unit's fill flag in the half control, which stands by the rank unit about 290 um from the
       pins. After 27 ps uncertainty, 65 ps setup, 30 ps spread and 45 ps OCV the path has 306 ps,
       against 145 ps of narrow wire (218 ps with the reserve of 1.5) and the acceptance and
       next-state logic. This was the read port's input miss in run T21 (-50.6 ps at SS, integration
       notes, Top budgets), and Revision 1 neither budgets nor moves it.
     - medium
     - The half control takes the release from the E0 register, so the half goes FREE and the fill
       flag changes at c + 1 (the clear at c + 2 then leads the first refill write at c + 6 by four
       edges). ``read_half`` and ``rd_req_ready`` move to a read-side copy at the east end, fed by
       the landing timers, which know each landing one edge ahead, so the interface's Release rule
       stays as it is.
     - flat timing script (``rd_req_valid`` paths), stalls run (a release in the first ready cycle
       with the next strip waiting)
   * - R17
     - The lane segment (370 um, 333 ps, reserve 1.7 in the Spine segments table) does not end at a
       plain register. A word written into an empty buffer is decoded to one-hot selects, compared
       for equal experts and taken through two muxes into the head register in the same cycle,
       about 110 ps at SS. The entry gates' enables end after the write-pointer compare at a copy
       whose clock leads its registers by about 60 ps (R15). With the estimate times 1.5 (500 ps),
       the data end needs about 610 ps and the enable end about 590 ps of the 568 ps budget.
     - medium
     - Place the lane port registers about 80 um east of the west edge, which the 501 ps input
       budget allows for the pin and route-store paths, so that the segment falls to about 290 um.
       An equal-expert flag kept in the route store also takes the compare out of the segment.
     - the top's placement and global-route timing of the lane class (port register to lane entries,
       head register and entry gate enables)
   * - R18
     - The write pipeline model still has the write path without the relay. The specification argues
       that every order keeps its margin, but the bounded-stall property does not. Each edge added to
       the landing adds a cycle to C8's stall (4 cycles without the map stage, 5 with it), so with
       the relay it becomes 6, which the property (never 6 cycles without a token) forbids.
     - low
     - Run the write pipeline model with the relay, the copy three edges ahead and the timer at
       M + 2, and state the stall bound that it proves in the property and in C8.
     - ``make model``, the write pipeline model
   * - R19
     - The request broadcast keeps a reserve of 1.4 (575 um, 288 ps against 410 ps), below the 1.5
       that every other segment meets, and it now also feeds the eight read relays' delay lines.
     - low
     - A second request register for columns 0 and 1 near x = 300 um, loaded from the pins in the
       accepting cycle. Its input path is about 290 um of narrow wire and one gate within the 461 ps
       budget, and its broadcast to column 0 falls to about 285 um (reserve 2.9).
     - flat timing script (request broadcast to column 0), workload run (``FIGURE read_latency``)
   * - R20
     - The collection register's band, 14 um wide in the 124 um of port rows, holds 2,253 scan flops
       of 0.3645 um\ :sup:`2` (821 um\ :sup:`2`), a fill of 47% before its 2,048 select gates, while
       every stage region is given 30 to 35% for gates, repeaters and the clock tree.
     - low
     - A band about 20 um wide (from x = 581.5 um, east of column 3), with column 3's read relays
       moved to about x = 565 um, still within their banks' read pin span.
     - the floorplan check (stage regions and their fill)
   * - R21
     - The documents disagree in four places. The interface gives the core reset's minimum as 6
       cycles (5.4 ns) and the specification as 6 cycles (5.3 ns), and 6 x 888 ps is 5.33 ns. Row N1
       still gives nine ``clk`` chains and 26-bit scan ports against the interface's 31. The
       specification places column 3's read relay east of its bank's read pins, but x = 577 um lies
       inside their span (539 to 580 um). The clock targets rest on trial T21-ck, which has no run
       record.
     - low
     - One figure for the reset (5.3 ns), N1 pointing to the row that replaced it, column 3's relay
       described as within its pin span, and a record of trial T21-ck in the run records.
     - none (the documents alone changed)

The rows were answered as follows. R13 is fixed in the RTL (the read control holds a table buffer
busy until the collection register has taken it) and its bench case fails on the RTL before the fix.
R14 set the spine to 214 um, from the count at x = 350 um with the table's read word; the segment
scan, table buffers and histograms have no region yet. R15 is fixed in the flow: the ungated
registers of a mixed leaf go behind a buffer of their own and are balanced as a leaf. R17 moved the
lane port registers 80 um east of the west edge. R18 is answered by the write pipeline model with
the relay, which passes with the stall bound at 6 cycles. R20 widened the collection band to 20 um.
R19 is built: a copy of the request register for columns 0 and 1 stands just north of the
crossbar, loaded from the pins with the same acceptance. R21's reset figure, N1 and the relay
position were corrected. R16 stays open: the half control's release path is a timing item of the
global route, since moving the release to the E0 register changes the lane timing at the ports by one
cycle (the refill's first token at c + 2).

Cases worked through
~~~~~~~~~~~~~~~~~~~~

These are the cases of Revision 1 that were worked step by step and held, or that led to the rows
above.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - case
     - what was checked
     - result
   * - credit loop at full rate
     - A pop at edge p sets the credit flop at p, the count rises at p + 1, ready is set at p + 1,
       the next beat is taken at p + 2, written at p + 3 and popped at p + 4. In steady state three
       words are out (port register, buffer entry, credit) and one credit is left, so four entries
       sustain a beat a cycle. The RTL took 64 strip beats a lane in 64 cycles, each popped two
       edges after its beat.
     - holds
   * - credit loop under back-pressure
     - Ready falls after four beats and rises one edge after a credit. After a stall the four stored
       entries cover the four-edge refill, so ranking resumes without a bubble. A full count means
       nothing is in the port register, buffer or credit flop. Routing beats need no credit, and lane
       0's deciding beat after a strip waits for one, which only stalls. The scan waits for full
       counts, and this cannot deadlock, because 60 of a strip's 64 beats a lane are ranked before
       the next phase can start, so the strip is in FILL and drains.
     - holds
   * - strip end with one token a cycle
     - The last flag travels with the port register into the head register, and B is never taken
       with lane 1's beat 63. At most one pop a lane a cycle, so one credit flop a lane suffices.
     - holds
   * - occupancy copy three edges ahead
     - The copy and the queue follow the same recurrence, with the queue's entries enqueued three
       edges after the rank decision (X, W, B, Q), and both relays have one stage. A copy of at most
       D keeps the queue at most D.
     - holds
   * - landing against the first row read
     - The timer is loaded at t + 1 with M + 2 ones and the half enters READ when bit 0 clears, at
       t + 4 + M. The last data write is at t + 3 + M and the map and flag at t + 4 + M, and the
       first row read reaches memory and the flags at t + 7 + M. ``rd_req_ready`` rises in
       t + 5 + M, at least 7 cycles after lane 1's last beat.
     - holds
   * - release and refill
     - The clear is at c + 2. A refill write is in the relay at c + 2, the bank input register at
       c + 3, the queue at c + 4, memory at c + 5 and the flag at c + 6. Row reads accepted up to
       c - 1 reach memory by c + 1.
     - holds, with one more edge than before
   * - reset in mid-flight
     - The lane ports, lane buffers, write relays (crossbar's register), read relays (read
       control's register) and bank pin registers all act at edge 5, and ready falls at edge 4 from
       the first stage. The credit count returns to four and the credit flop clears at the same
       edge. Relay payloads have no reset, but write relay valids are reset and the collection
       selects are forced low, and the delay lines are reset.
     - holds
   * - read latency
     - E0 at c, bank input at c + 1, bank output at c + 4, relay at c + 5 from a four-flop delay line
       of ``rq_valid``, collection at c + 6, response in t + 7 for every bank and op.
     - holds, no spare cycle
   * - read relays' local enables
     - Each gate's enable is the fourth flop of the delay line beside the relay. Rows and releases
       load it, and a release's stale row is masked by the select registers.
     - holds
   * - table reads with the extra read stage
     - The buffer choice rides the op pipeline and the table is taken at E6, six edges after E0.
     - fails (R13)
   * - scan and test mode with the new gates
     - Copies keep their gate's test enable, so every copy passes the clock in shift. Relays, delay
       lines and select copies are chain flops, reset synchronizers stay out, and scan outputs are
       gated by scan enable in func.
     - holds
   * - chain counts
     - An RTL flop count (Yosys, no optimization) gives 22,919 top ``clk`` flops, 14 chains of about
       1,640, and 3,449 a bank without the memory models' registers, two chains of about 1,725. The
       31 ports (16, 14 and 1) agree in the specification, the interface and the package.
     - holds
   * - clock gating of the relays and idle power
     - Write relays open on the crossbar's bus valid flops and read relays on their delay lines,
       both 0 when quiet. The lane port payload (612 flops) is clocked while ready is high, against
       about 870 lane entry and head flops that the lanes of run T21 clocked in idle. 592 delay
       buffers replace 1,600. T21's margin was 1.0 mW (15% of 236.29 mW less 34.41 mW).
     - holds in structure, not measured on Revision 1
   * - 300 um rule against the floorplan
     - Crossbar to relays about 227 and 182 um, relay to bank pins about 183 um, relay to collection
       at most 248 um. Bank 0 to its read relay is up to about 310 um (pin at x = 111 um to the
       relay's east end, plus 48 um up to bank 0's rows), longer than the table's 280 um but within
       the 325 um rule (reserve 1.57).
     - holds, except R17 and R19
   * - spine height derivation
     - The 3,430 wires at x = 175 um and the density of 18.2 a micron were recomputed, and the cut at
       x = 350 um and the unregioned units added.
     - fails (R14)
   * - stage regions
     - At 30 to 35% fill the west and east write relays are about 120 um long, the crossbar about
       40 um wide, each lane buffer about 42 um wide and each read relay about 20 um wide.
     - holds, except R20
   * - strip figure
     - The lane buffer and the write relay add two edges a block, about 0.25 cycles a strip in a
       block of 8 strips, and the credit loop adds no bubble at full rate.
     - holds

Top, Revision 1 (trials T21-ck to T31, T26 routed and its ECO)
==============================================================

Run T21's sign-off pointed at four causes in the design (the write buses, the read return, the
clock depth and the placement-to-route correlation), and Revision 1 changed the design for each:
lane buffers at the centre on credits, one write relay a spine half, one read relay a bank (read
latency 7), the stage registers fixed in regions, the spine at 190 and then 214 um, fifteen top scan
chains, and a clock tree with the gate copies at its leaves. The RTL, bench and models passed before
these runs (bench 16/16, coverage 99.4% of lines, mutants 30/30 and 16/20, both protocol models).
Every figure here is at SS with 5% OCV unless it says otherwise, and none is from a routed layout.

Clock tree on T21's placement (trials T21-ck and T21-ck2)
---------------------------------------------------------

The trials rebuilt the tree and its balance on run T21's placed database with the new scripts
(build folders of their own, outside make). T21 had each clock gate at the root of a tree of its own,
and the balance delayed every group to the latest gated one. In the new tree the gated registers
join their column's register tree and each gate is copied to every leaf that holds its registers:

.. list-table::
   :header-rows: 1

   * - figure
     - T21 (sign-off)
     - T21-ck
     - T21-ck2 (mixed leaves split)
   * - register arrival, SS mean
     - 955.4 ps
     - 720.7 ps
     - 712.2 ps
   * - leaves, SS
     -
     - 699.6 to 755.0 ps
     - 690.3 to 746.7 ps
   * - leaves, FF
     -
     - 404.0 to 443.0 ps
     - 400.4 to 439.0 ps
   * - delay buffers
     - about 1,600
     - 592
     - 494

``clock_balance: leaves after slow mean 712.2 ps, 3032 leaves from 690.3 to 746.7 ps`` (T21-ck2).
T21-ck's leaf report skipped the leaves that drive both a gate copy and ungated registers, where
the ungated ones stand a copy's delay early (design review R15). In T21-ck2 such registers go behind
a buffer of their own (156 leaves), and every leaf is counted. Both trials stopped after the balance
when the session read the new constraints (31 scan ports) on T21's 26-port netlist, so they give no
timing.

Trial T22: first placement of Revision 1
----------------------------------------

T22 is ``make top-place`` of commit 540829a on the Revision 1 RTL before the fix of design review R13,
with the spine at 190 um (die 601.1 x 368.0 um), then the tree and global route stages run outside
make with the scripts of later commits (the stage regions had changed by then, so make would have
placed it again).

Placement. Global placement took 53 minutes (11 in T21): with the stage registers fixed, the
timing-driven pass buffered 68,661 nets on longer wires (HPWL 2.46 against 1.66 m). The fixed lane
buffer array held the head registers, and the rank loop missed by 322 ps after detailed placement::

    g_lane[1].u_lane.head_select0[28]$_DFF_P_/D  805.84 1127.80 -321.96 (VIOLATED)

Repair after placement took it to -26.1 ps (TNS -2.6 ns). The head registers are now left free
beside the rank unit's logic (from T23). The floorplan check on T22 misses what changed after it was
placed, as it should: ``MISS spine is 190.096 um high, floor 213.0`` and the lane port registers
outside their new region 80 um east of the edge.

Tree. Registers arrive at a mean of 739.9 ps at SS and 428.8 ps at FF (T21: 955.4 and 552.3), and the
2,940 port registers stand from -17.4 to +35.4 ps of the mean at SS and -9.0 to +23.4 ps at FF,
inside R6's 44.4 ps (T21: 127.7 ps). 580 delay buffers. After the tree's repair the worst path was
the rank unit to the crossbar at -341.8 ps: the rank unit sat on column 2's tree and the crossbar on
column 1's, with only the centre buffer in common, so OCV took 100 ps (launch at 790.3 ps, capture at
687.9 ps), and the fanout repair strung the reload flag over five 24-load ``BUFx2`` stages (650 ps).
Registers within 75 um of the centre now share column 1's tree (from T23). Gain buffering of that
repair (trial T22-bg) stopped with ``EST-0104``, since ``-buffer_gain`` is deprecated here.

Global route. 6 units of overflow after ten extra iterations (T21: 4 after 20), 38% of the
resources used, 3,762 mm of wire. Before repair, setup -256.9 ps and TNS -238 ns (T21's global route:
-377.4 ps, -840 ns). No write bus to a bank pin fails any more. The failing classes:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst ps
     - cause
   * - crossbar register
     - 815
     - -256.9
     - rank unit and crossbar on two column trees (fixed in T23)
   * - lane head registers, rank pointers
     - 946
     - -253.2
     - the rank loop, head registers held in the array (fixed in T23)
   * - read control, table word
     - 292
     - -202.8
     - the table buffer chosen at the east end, the word fetched from the centre and brought back in one cycle
   * - request broadcast to column 0
     - 15
     - -196.6
     - 575 um from the east end's E0 register (design review R19)
   * - half control
     - 32
     - -194.7
     - the rank loop into the landing timers
   * - gate copies' enables
     - 519
     - -164.6
     - enables from the rank and lane logic

The setup repair's first round took the global route to -145.5 ps (TNS -104 ns).
The second and third rounds took it to -121.9 and -120.2 ps (TNS -82 ns), where the rank unit's
pointer loop leads (``u_rank.g_pointer[24].ring_state[4]``, -148.4 ps with the reconvergence
pessimism removal off as the repair runs). Hold repair then put 6,411 delay buffers ahead of the
failing pins (T20-gh on T21: 13,110) and left hold at -10.9 ps::

    hold_insert: round 3, 6411 buffers so far
    worst slack min -10.9
    grt_setup_repair: 6411 hold buffers
    worst slack max -120.2

.. list-table::
   :header-rows: 1

   * - stage
     - T21 (before Revision 1)
     - T22
   * - placed, after repair
     - -4 to -111 ps (runs T12 to T20)
     - -26.1 ps, TNS -2.6 ns
   * - after the tree and its repair
     - -354.5 ps (T20)
     - -341.8 ps
   * - global route, before repair
     - -377.4 ps, TNS -840 ns
     - -256.9 ps, TNS -238 ns
   * - global route, after setup and hold repair
     - -237.5 ps, hold -45.7 ps (T20-gh)
     - -120.2 ps, TNS -82 ns, hold -10.9 ps
   * - overflow
     - 4
     - 6

T22 was not detail-routed: the setup at the global route is far from the -30 ps that a route should
start from, and its RTL predates the fix of design review R13.

Placement against the global route
----------------------------------

The layers that the global route gave each class of signal net were read from T22's route guides
(length along each layer, clock nets left out), with the platform's layer resistance and capacitance
in its own units:

.. list-table::
   :header-rows: 1

   * - nets
     - length
     - M2 / M3 / M4 / M5 / M6 / M7
     - resistance a micron
     - capacitance a micron
   * - longer than 100 um
     - 2,180 mm
     - 10 / 19 / 28 / 19 / 18 / 4%
     - 0.0240
     - 0.174
   * - 20 to 100 um
     - 1,289 mm
     - 24 / 32 / 29 / 9 / 5 / 1%
     - 0.0310
     - 0.174
   * - shorter than 20 um
     - 296 mm
     - 39 / 45 / 14 / 2 / 1 / 0%
     - 0.0374
     - 0.171

Placement and the tree stage estimate every signal net at 0.0323 and 0.173, so the long nets'
resistance is already estimated high, and T21's guides gave the same split (0.0240 for the long
nets). The loss between placement (-26.1 ps) and the tree (-341.8 ps) in T22 is not in the wires'
resistance. It is in what placement does not see: placement is timed with ideal clocks, and the tree
brought 100 ps of OCV on paths between two column trees and a fanout repair that strung a flag over
five buffers. The first is fixed in the tree (one tree for the centre), and the second is left to the
global route's setup repair, which took the stage from -256.9 to -120.2 ps.

Rank loop (trial R1, not adopted)
---------------------------------

The rank unit's one-cycle loop leads the setup misses after Revision 1's other fixes (T22's global
route after repair: ``u_rank.g_pointer[24].ring_state[4]``). A restructured rank unit was tried
outside the flow: each pointer's and each occupancy copy's next state formed from flops for the three
outcomes (nothing taken, A alone, A and B), with the late decision only selecting, and the lane
buffer's two head candidates kept apart so that the pop is the last select. The loop was measured on
a wrapper of both lane buffers, the rank unit, the half control and stand-ins for the crossbar
register, synthesized as the top is (slang, no ABC mapping pass of its own, 888 ps) and timed in
OpenSTA at SS with ideal clocks, no wire load and 5% late derate:

.. list-table::
   :header-rows: 1

   * - loop endpoint
     - current RTL
     - candidate, form A
     - candidate, form B
   * - worst (data path)
     - 776.6 ps, 19 levels
     - 695.0 ps, 16 levels
     - 739.4 ps, 18 levels
   * - pointer ring states
     - 769.1 ps
     - 695.0 ps
     - 730.7 ps
   * - cells in the wrapper
     - 13,947
     - 16,731
     - 17,097

The two forms differ only in how the occupancy copy's next value is written, and synthesis maps
them 44 ps apart. The gain, 37 to 82 ps for 20 to 23% more cells, did not clearly pass the 80 ps that
was asked of it, so the RTL was left as it is (the bench, coverage and mutants passed on the
candidate). Its front, the lookup over 32 experts (about 140 ps) and the room check over eight banks
(230 to 290 ps), is unchanged in kind. Registering the lookup for each outcome would save an
estimated 150 to 180 ps for about 7,000 cells, but the next head can be the word written at that
edge, whose expert comes from the west end's port register, so the lookup would sit on a path across
the spine. This is the first of the attempts on the rank class.

Trial T23: the fixes of T22 and the review
------------------------------------------

T23 is ``make top-grt`` of commit 2084b3d in a folder of its own, whose tree stage read the clock
scripts of commit 73403fa (R13's fix in the RTL, the spine at
214 um, die 601.1 x 392.0 um, the lane port registers 80 um east of the west edge, the collection
band 20 um, the lane buffers' head registers free, the centre registers on column 1's tree by
their place, the mixed leaves split). Its first floorplan stopped on column 3's read relays, whose
box ran into the widened collection band (``stages: group read_relay6 ran out of free slots``), and
the relays are now kept west of the band.

After the tree, registers arrive at a mean of 754.9 ps at SS and the port registers stand from -23.1
to +19.3 ps of the mean (FF: -16.1 to +11.3 ps). At the global route the tree spread wider on the
route's parasitics (2% to 98% of the registers from 785.5 to 888.7 ps) and the rebalance took it to
808.8 to 867.7 ps. Global routing left 10 units of overflow (4 at most in a gcell) on 31% of the
resources, with 4,208 mm of wire.

.. list-table::
   :header-rows: 1

   * - stage
     - T22
     - T23
   * - after the tree and its repair
     - -341.8 ps
     - -375.1 ps
   * - global route, before repair
     - -256.9 ps, TNS -238 ns
     - -346.6 ps, TNS -247 ns
   * - global route, after setup and hold repair
     - -120.2 ps, TNS -82 ns, hold -10.9 ps (6,411 buffers)
     - -166.8 ps, TNS -148 ns, hold -16.4 ps (5,330 buffers)

T23 is worse than T22, and its worst paths are the same two as T22's after the tree: the rank
unit's reload flags still launched from column 2's tree (they stood outside the 75 um reach), and the
fanout repair after the tree strung them over 24-load ``BUFx2`` stages to the crossbar::

    u_crossbar.g_bus[3].bus_row[5]$_DFF_P_/D  1559.83 1934.98 -375.15 (VIOLATED)

Run again on T23's balanced tree without the fanout limit (trial T23-fo, the read control's select
copies having made it unnecessary), the stage after the tree went from -375.1 to -279.8 ps (TNS -213
to -156 ns), with the rank pointers leading. The limit is now off, and every register of the lane
buffers, rank unit, half control and crossbar hangs on column 1's tree by its name. Both reach T24,
which also carries the table word register and the west request register (T22's third and fourth
classes).

Trial T24: the RTL and flow of this state
-----------------------------------------

T24 is ``make top-grt`` in the checkout's own build folder, from synthesis, on commit 71baa46 (the
table word register, the west request register and the read relays' own delay lines in the RTL),
with the fanout limit off and the rank loop's units on column 1's tree by name, both of which its tree
stage read from later commits (7adeaf9 and c1018e6). The floorplan check passed on its placement
(``PASS: floorplan targets held``), and repair after placement left -22.8 ps (TNS -1.0 ns).

After the tree the 23,639 registers arrive at a mean of 772.3 ps at SS, from 705.4 to 810.7 ps, and
the 2,948 port registers stand from -36.9 to +22.1 ps of the mean (FF: -18.7 to +14.0 ps), inside
R6's 44.4 ps. The stage after the tree ended at -199.8 ps (TNS -107 ns), against -341.8 ps in T22 and
-375.1 ps in T23. Its worst paths are now the clock-gate copies' enables, whose logic starts at the
lanes' phase flags (``u_lane_phase.lane_done[0]``, launched at 823.6 ps) and ends at a copy clocked
at 672.2 ps, its own delay ahead of the registers it gates::

    clk_leaf_copy_52/ENA (ICGx5_ASAP7_75t_R) 1490.48 1690.29 -199.81 (VIOLATED)

At the global route, 9 units of overflow remained (4 at most in a gcell) on 31% of the resources,
with 4,231 mm of wire, and the tree spread on the route's parasitics from 782.1 to 897.9 ps (2% to
98%) until the rebalance took it to 807.6 to 882.1 ps. Before repair the worst class was the gate
copies' enables (506 endpoints, -364.9 ps); the table word and the request broadcast, T22's third and
fourth classes, were gone (read control -26.2 ps, ``rq_valid`` -78.4 ps):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst ps
   * - gate copies' enables
     - 506
     - -364.9
   * - crossbar register
     - 939
     - -195.0
   * - lane head registers
     - 489
     - -185.6
   * - rank pointers
     - 443
     - -164.8
   * - half control
     - 32
     - -139.8
   * - registers, segment scan and table
     - 1,345
     - -126.6

Setup repair took it to -262.4, -139.2 and -139.2 ps over its three rounds (TNS -265 to -77 ns, the
least of the trials), ending on the lane heads (``g_lane[1].u_lane.head_select1[5]``). Hold repair
put in 8,215 buffers and stopped at -85.6 ps, with 252 hold endpoints that have no setup slack to
give::

    hold_insert: round 3, 5 pins to delay (0 scan inputs, 0 limited by setup), 252 without setup slack, 0 ports
    grt_setup_repair: 8215 hold buffers
    worst slack max -139.2

.. list-table::
   :header-rows: 1

   * - stage
     - T22
     - T23
     - T24
   * - placed, after repair
     - -26.1 ps
     -
     - -22.8 ps
   * - after the tree and its repair
     - -341.8 ps
     - -375.1 ps
     - -199.8 ps
   * - global route, before repair
     - -256.9 ps
     - -346.6 ps
     - -364.9 ps
   * - global route, after repair
     - -120.2 ps, TNS -82 ns
     - -166.8 ps, TNS -148 ns
     - -139.2 ps, TNS -77 ns
   * - hold after repair
     - -10.9 ps
     - -16.4 ps
     - -85.6 ps

T24 was not detail-routed. Next, in the order of their effect: the gate copies' enables that come
from logic (register the scan's start and the lanes' phase enables a cycle ahead, as the route store's
was in run T10), the rank loop (trial R1 above), the hold endpoints without setup slack, which share
their registers with the rank loop, and the half control's release path (R16).

Trials T25 and T26: enables from flops, the lane inputs' region and a clock held in repair
------------------------------------------------------------------------------------------

Both start from T24's global-route report. T25 is the RTL of commit 8e9d94a with the flow of commit
70fd1e0, and T26 adds the RTL of commit b10f09d. Each change names its class in T24's report:

.. list-table::
   :header-rows: 1

   * - change
     - class in T24 (worst ps)
     - trial
   * - register writes from a registered address match, one edge after the access
     - gate copies' enables from ``u_reg_bridge.address`` (-364.9 before repair)
     - T25
   * - the scan's start registered once (``scan_sample``) before the sample gates and the
       histograms' clear
     - gate copies' enables from ``u_lane_phase.lane_done`` through the scan's start
     - T25
   * - a relay register for each bank's overflow flag
     - ``u_registers.overflow_seen`` from ``u_bank1`` (-108.3)
     - T25
   * - the lane phases and the histograms' and route stores' beat registers fixed beside the lane
       port registers (group ``lane_input``)
     - ``lane0_expert1`` to ``u_lane_phase.protocol_events`` (-139.2), ``lane0_expert0`` to the
       histogram's beat register (-133.7)
     - T25
   * - the clock tree's buffers and nets dont_touch while repair runs
     - see below
     - T25
   * - the fill table copied at each table load instead of selected by the fill parity
     - ``u_segment_scan.fill_parity`` to ``u_crossbar.g_bus[3].bus_row[3]`` (-66.9)
     - T26
   * - the clip registered in the scan before the table buffer takes it
     - ``held_limit`` to ``buffer_dropped`` (-114.8)
     - T26
   * - a request valid flag and a write half bit for each bank
     - ``rq_valid`` (-78.3) and ``wr_half`` (-56.6) at the bank pins
     - T26

T24's repair had changed the tree. repair_timing counts the clock path to an input port's reference
pin into the data arrival, and it swapped the trunk's and the east branch's buffers from R to SL while
the west branch kept R cells, so that the east registers came about 90 ps earlier than the tree was
built for. Before repair the protocol flag's capture clock ran through ``clk_trunk_buffer0``
(BUFx12f_ASAP7_75t_R); after it, through the same buffer as BUFx12f_ASAP7_75t_SL. The tree stage and
the global-route repair now hold the tree's buffers and nets (``flow/disp_top/clock_freeze.tcl``,
7,318 cells found in T26, the clock gates among them left free) and free them before the database is
written. Holding the gates too stopped repair_design on a gate copy's enable net::

    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_registers.g_capacity\[3\].load

T25 was first started by ``make top-grt`` in the checkout's own build folder. After its placement the
T26 RTL was committed in the same checkout, and the restarted make began to synthesize it, so it was
stopped. T25's placement was kept (its netlist and databases up to ``3_place.odb`` were untouched),
and its tree and global-route stages ran outside make with the flow scripts of commit 70fd1e0, as T22's
had. T26 is ``make top-grt`` of a checkout of that commit in a folder of its own.

.. list-table::
   :header-rows: 1

   * - stage (SS, 888 ps)
     - T24
     - T25
     - T26
   * - after placement and its repair
     - -22.8 ps
     - -20.7 ps (TNS -3.5 ns)
     - -5.2 ps (TNS -0.03 ns)
   * - after the tree
     - -199.8 ps
     - -149.5 ps (TNS -91 ns)
     - -142.6 ps (TNS -42 ns)
   * - port registers from the mean after the tree, SS
     - -36.9 / +22.1 ps
     - -31.5 / +14.6 ps
     - -87.7 / +25.1 ps
   * - global route before repair
     - -364.9 ps
     - -214.2 ps (TNS -141 ns)
     - -191.2 ps (TNS -82 ns)
   * - global route after three rounds of repair
     - -139.2 ps (TNS -77 ns)
     - -172.3 ps (TNS -84 ns)
     - -84.7 ps (TNS -16 ns)
   * - hold after repair, FF
     - -85.6 ps, 8,215 buffers
     - -34.4 ps, 4,415 buffers
     - -23.0 ps, 4,236 buffers
   * - hold endpoints without setup slack
     - 252
     - 134
     - 39
   * - overflow, wire
     - 9, 4,231 mm
     - 5, 4,239 mm
     - 6, 4,262 mm
   * - cells after the tree
     - 107,408
     - 106,629
     - 108,611

The gate copies' enables are no longer the leading class, and hold repair needs half the buffers,
since the tree that hold is repaired against is the tree that was built. T25's repair stalled at
-165.2 ps over all three rounds on the half control and the rank unit, where T26's moved from -127.9
to -84.4 ps. T26's classes after repair:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst ps
   * - half control (``rd_req_valid`` to ``half_state``, the release path of R16)
     - 27
     - -84.7
   * - lane phases (``lane0_valid`` to ``u_lane_phase.count``)
     - 11
     - -69.2
   * - lane heads (the lane port's ``word_valid`` into the head select)
     - 199
     - -66.6
   * - bank pins: ``rst_n`` from the column reset registers, ``inject_bit1``
     - 5
     - -62.9
   * - segment scan
     - 90
     - -51.7
   * - rank unit
     - 411
     - -38.8
   * - gate copies' enables, register file, crossbar, read control
     - 93
     - -31.3

After T26's tree, the buffer writes' gate enables came from the write parity through the fill table's
select tree (-183.3 ps at ``clk_leaf_copy_2774``) and the drop counters' enables from the register
file's reset (-136.4 ps); commit be554f8's RTL flags each buffer's writes a cycle ahead and gives the
drop counters a reset register of their own (trial T27). Some port registers of T26 stand 87.7 ps
before the mean after the tree, against R6's 44.4 ps, and the lane phases' paths from ``lane0_valid``
are the class that shows it.

T26 is the first Revision 1 layout to be detail-routed. It was sent at -84.7 ps, short of the -30 ps
that a route should start from (see T22), to measure the routed correlation and to have a routed
database for the ECO stage and the hand-off scripts.

T26 routed
----------

``make top-route`` and ``make top-final`` of the same checkout, on 8 and 12 threads. The detailed
route ended with no violation after 2 h 23 min (13 iterations, 31 GB on 8 threads, 37.5 GB peak),
3,988 mm of wire and 1,757,714 vias. The final report times the routed layout with each corner's
extracted parasitics (``flow/disp_top/final_timing.tcl``)::

    final_timing: slow max
    u_crossbar.g_bus[0].bus_data[196]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1700.42 1816.99 -116.57 (VIOLATED)
    final_timing: slow min
    g_lane[1].u_route_store.beat_fields[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  948.19  911.01  -37.18 (VIOLATED)
    final_timing: fast max
    u_half_control.fill_ready$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R) 1346.66 1241.95  104.71 (MET)
    final_timing: fast min
    u_segment_scan.clipped[82]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  577.44  550.46  -26.99 (VIOLATED)
    tns max -27508.5

.. list-table::
   :header-rows: 1

   * - figure (SS unless named)
     - T26 at the global route after repair
     - T26 routed
     - T21 routed (before Revision 1)
   * - setup
     - -84.7 ps
     - -116.6 ps
     - -467.1 ps
   * - TNS
     - -16 ns
     - -27.5 ns
     - -967 ns
   * - hold
     - -23.0 ps (FF)
     - -37.2 ps (SS), -27.0 ps (FF)
     - -148.2 ps (SS), -120.3 ps (FF)
   * - pins over 320 ps of slew
     -
     - 941 (11,209 over the flow's 200 ps)
     - 2,250
   * - static IR drop in the flow's own analysis
     -
     - 1.52%
     - 1.29%

The routed setup is 31.9 ps worse than the global route's estimate, and the worst path moved from
the half control to a crossbar word bit, where the global route had left the crossbar at -29.0 ps.
Unlike the 20 to 45 ps gain seen on smaller designs, the spine's long nets lose at the detailed
route here. The timing ECO stage (``make top-eco``, added in this state) has not been run on T26; its
edits were tried on T21's routed database (setup -467.1 to -339.1 ps and hold -131.6 to +1.0 ps at
SS in the edit session, 1,569 slew buffers, 5,454 delay cells, 2,348 faster cells), but its
incremental route was not run to its end, so it stays unproven.

The layout picture of T26 is ``doc/images/disp_top_route_t26.png``, drawn from its final database
before the ECO by ``make top-image`` (``flow/disp_top/layout_image.tcl`` and ``.py``).

A sign-off run on T26's final database, drc and the function checks left out (``signoff run
signoff/disp_top.toml --only ...`` with ``-D top_results`` naming T26's folder), agrees with the flow's
setup and reads hold as nearly met::

    fail setup/func/SS: -0.11657 ns (at least 0), g_lane[0].u_lane.read_pointer[0]$_SDFF_PN0_/QN to u_crossbar.g_bus[0].bus_data[196]$_DFF_P_/D; 1202 of 63087 endpoints miss, by 27.83 ns in all
    fail hold/func/SS: -0.020451 ns (at least 0), lane1_gate0[1] to g_lane[1].u_route_store.beat_fields[11]$_DFF_P_/D; 7 of 63042 endpoints miss, by 0.03908 ns in all
    fail hold/func/FF: -0.026988 ns (at least 0), u_segment_scan.total[82]$_DFF_P_/QN to u_segment_scan.clipped[82]$_DFF_P_/D; 34 of 63042 endpoints miss, by 0.2776 ns in all
    fail slew/func/SS: 927 pins over; worst place78829/A 0.5401 ns (at most 0.32)
    fail port_buffers: 15 ports meet logic with no buffer or pad between: scan_out[16], scan_out[17], scan_out[18], scan_out[19], scan_out[20] and 10 more

The clocks check finds one port register of 2,954 outside R6's 44.4 ps, one of the new valid copies
of the east request register, and four reg_clk pins over the 60 ps clock slew at TT::

    fail port_skew/func/SS/clk: 0.10815 ns (at most 0.0444), u_read_control.east_request_valid[2]$_DFF_P_/CLK at 0.7614, mean 0.8695; 1 of 2954 port registers over
    fail slew/func/TT: 120.04 ps (at most 60), u_reg_bridge.reg_ack$_SDFFE_PN0P_/CLK; 4 of 24741 pins over

Size, structure, crossings, grid, placement, macros, parasitics, corners, power, sdc, constrained,
exceptions, ir (1.29% on VDD, 1.28% on VSS) and lvs pass. The run was stopped before its routing and levels checks, to give its
memory to the ECO's detailed route, so those two were not run on T26; drc and the function checks
were left out. The port buffer
miss is new with Revision 1's fifteen top chains: each chain ends at its port in an AND gate with the
last flop's scan enable, and the flow puts no buffer between that gate and the port.


Trials T27 and T28 (stopped)
----------------------------

T27 is ``make top-grt`` of commit be554f8 (buffer write flags a cycle ahead, a reset register of
their own for the drop counters) in the checkout's own build folder. It was stopped during global
placement to free the cores for CI and the route of T26, and its partial build was not read.

T28 is ``make top-grt`` of a trial branch (T27's RTL, a relay copy of the
injection fields for each spine half, each column's reset register fixed between its banks' rst_n
pins) in a folder of its own, on 4 threads beside T26's route. Repair after placement left -86.7 ps
(the half control's ``read_ready``), the tree stage -180.4 ps, and the global route -466.9 ps before
repair and -173.8 ps after its first round, when it was stopped to give its memory to T26's ECO. Its
worst path starts at the drop counters' new reset register::

    Startpoint: u_reset_pipeline.core_rst_n[14]$_DFF_P_
    Endpoint: clk_leaf_copy_1737
    -466.9   slack (VIOLATED)

A reset register of their own does not bring the drop counters' gate enables closer: the 32 counters
spread over the spine, and their one register still reaches every gate copy. The enables need the
reset out of their logic, or a reset register for each group of counters. The bank pins' ``rst_n``
class stood at -54.7 ps before repair (T26: -62.9 ps after repair), so the column registers' region
gained little, and the injection fields fell to -4.0 ps. T28 is therefore not adopted as it stands,
and the drop counters' own reset register was taken out of main again (the buffer write flags stay).

ECO on T26
----------

``flow/disp_top/eco_timing.tcl`` was run on T26's final database as the ``eco`` variant of its
folder, outside make. Its edit session, with every placed cell held in place and the new nets
without parasitics yet::

    eco_timing: 446 slew buffers, 167 hold delay cells, 1551 cells made faster, 0 made slower (1503 cells of another threshold voltage), 5687 SLVT of 113208
    eco_timing: after the edits: slow setup -33.5, slow hold 1.4, fast setup 157.7, fast hold -0.0 ps (new nets without parasitics)
    eco_timing: 9162 nets to route again (4497 only for crossing a new cell, 127 of the clock tree)
    eco_timing: incremental global route took 92 s

The first attempt, on 8 threads beside the sign-off run, was killed for memory in the first
iteration of its detailed route (make's error 137). The second, on 6 threads, held 39 GB and was at
60% of the router's first iteration after 25 minutes with 33,687 violations, so the incremental
route works over the whole die much as the full route did (its first iteration took 47 minutes). It
was stopped there, for lack of time, and the ECO's routed figures are not in this record. Half of
the rerouted nets are rerouted only because a new cell lies under their M1 to M3 wires; keeping
those nets and moving the new cells into gaps clear of such wires should shorten the route.


ECO on T26, second round
------------------------

The first round's route was stopped unfinished. For the second, the stage was changed in four ways
before it ran again on T26's final database (commits f5d6b8d and 89ed6c0):

- A net is routed again for a new cell only where its M1 or M2 wires, or its V1 or V2 vias, lie
  over the cell. The new buffers and delay cells have pins and obstructions on M1 alone, so a wire
  on M3 or above passes over them. The nets to route went from 9,162 (4,497 of them only for a
  crossing) to 6,852 (2,150).
- The four reg_clk registers of the register bridge that failed the clock slew at TT hung at the end
  of a long wire behind a repair buffer. Every clock pin over 55 ps at the slow corner now gets a
  clock buffer at the centre of its net's slow pins (8 buffers on T26).
- Port registers more than 40 ps before the clock's mean at either corner get clock buffers at their
  clock pin, one at a time while no setup, output or hold slack drops below its floor (17 registers,
  19 buffers). With a 30 ps window the same step took 968 registers and 956 buffers, and the window
  was widened to keep the tree as built.
- The detailed route runs in a session of its own (``eco_route.tcl``) that reads the guides from the
  database. The router then held 33.5 GB in its first iteration instead of 40 GB, so that the
  placements of the next trials could run beside it.

A useful-skew step was tried and left out. It gave a later clock to registers that still missed
setup after the swaps, where their own outputs had time to spare. Of 297 candidates it delayed 14
with 25 buffers, and the worst slack went from -33.5 to -36.9 ps, since the rank unit's pointer
registers that lead the list also start the loop's next cycle.

The edit session's figures, before the new nets' parasitics::

    eco_timing: 446 slew buffers, 167 hold delay cells, 1551 cells made faster, 0 made slower (1503 cells of another threshold voltage), 5687 SLVT of 113216, 19 clock buffers on port registers, 8 for clock slew
    eco_timing: after the edits: slow setup -33.5, slow hold 1.4, fast setup 157.7, fast hold -0.0 ps (new nets without parasitics)
    eco_timing: 6852 nets to route again (2150 only for crossing a new cell, 124 of the clock tree)

The paths left after the edits (``6_0_eco_setup_left.rpt``) are 35 endpoints of the rank unit's
loop, from -33.5 ps: a lane head register's select through the ring logic to a pointer register's
room or ring state. On the worst of them the launch clock arrives at 953.0 ps and the capture clock
at 819.1 ps, with 71.8 ps of credit for the common part of the tree, so the loop pays 62 ps for the
skew between the two registers and the OCV on the part of the tree they do not share. Most cells on
these paths are SLVT already.

Trials T29 to T31
-----------------

The three trials were run side by side with the second ECO round, each ``make top-grt`` in a build
folder of its own on a trial branch of main. The trial branches are not part of main, so
what each changed is given here:

- T29: main, that is T26 with T27's buffer write flags and the scan outputs'
  port buffers, plus T28's inject relay for each spine half and the column reset registers fixed
  between their banks.
- T30: T29 plus five copies of each lane's read pointer for the payload selects
  (token and gates, and each quarter of the data), and the lane buffers' and crossbar's flops placed
  bit by bit in the same west-to-east order, so that a bit's four entries and four buses stand
  together. In routed T26 the crossbar data bits led at -116.6 ps: one read pointer drove all 290
  selects through a tree of three buffers (about 300 ps), and the name order put the four buses of
  a bit a quarter of the crossbar apart.
- T31: T30 with the pointer copies left free and the column reset regions taken
  out again.

The ECO route's memory stopped the placements twice (a guard ended the youngest trial process while
less than 3 to 5 GB were free), so T29 and T30 placed again from the start.

.. list-table::
   :header-rows: 1

   * - stage, SS
     - T26
     - T29
     - T30
   * - after placement and its repair
     - -5.2 ps, TNS -0.03 ns
     - -93.1 ps, TNS -40.0 ns
     - -28.4 ps, TNS -3.4 ns
   * - after the tree stage's repair
     - -142.6 ps, TNS -41.7 ns
     - -208.3 ps, TNS -103.1 ns
     - -169.9 ps, TNS -57.5 ns
   * - global route before repair
     - -191.2 ps
     - -303.3 ps, TNS -168.7 ns, 9 units of overflow
     - -245.5 ps, TNS -104.1 ns, 10 units of overflow
   * - crossbar class before repair
     - -94.1 ps, 120 endpoints
     - -185.3 ps, 778 endpoints
     - -67.8 ps, 115 endpoints
   * - global route after repair
     - -84.7 ps, TNS -16 ns, hold -23.0 ps
     - -156.1 ps, TNS -71.8 ns, hold -15.8 ps (4,005 hold buffers)
     - -107.6 ps, TNS -40.5 ns, hold -28.3 ps (4,444 hold buffers)

T29's placement put the rank unit's loop (lane head selects to the pointer registers' ring state)
at -93.1 ps, against -5.2 ps in T26 on an RTL that differs only outside the loop, so the loop's
placement varies by some 90 ps from run to run. After the global route's repair T29 is led by the
half control's release path (-156.1 ps), the lane phases (-126.9 ps) and the rank loop (-126.2 ps).

T29 and T30 differ only in the read pointer copies and the order of the lane buffers' and
crossbar's flops. Between them the crossbar class before repair went from 778 failing endpoints at
-185.3 ps to 115 at -67.8 ps (T26: 120 at -94.1 ps), so the bit-by-bit order is kept. The injection
fields went from -62.6 ps in T26 to -15.7 and -17.5 ps with the relay. Against T26, three classes of T30 got worse. The pointer copies, fixed at their
quarters of the lane buffer array, took the rank unit's late pop (-184.4 ps before repair). Column
1's reset register, fixed between its banks, reached the read control's row selects 160.7 ps late.
The rank loop stood at -160.7 ps before and -65.8 ps after repair (T26: -126.6 and -38.8). T31 takes
out the first two causes. Its placement ended at -31.0 ps after repair (TNS -4.3 ns), led by the
rank loop's ring state. At the global route it stood at -194.6 ps before repair (TNS -98.2 ns) and
-144.0 ps after (TNS -51.1 ns), hold -14.6 ps with 3,834 buffers, 7 units of overflow. The crossbar
class fell to 19 endpoints at -57.7 ps, and the clock gate copies' enables to 7 at -18.6 ps, but the
lane heads (-144.0 ps), the half control (-131.0 ps), the segment scan (-115.7 ps), the read control
(-99.4 ps) and the rank loop (-97.9 ps) were all placed worse than in T26. The units of the rank
unit's loop and the half control are left to the placer, and their slack moves by up to 90 ps from
run to run, which hides the gains of T29 to T31 in the worst slack. None of the three is better
than T26 at the global route, so none was sent to detailed routing.

ECO on T26, third round
-----------------------

The third round's edit session gave the second round's figures (6,838 nets to route again). Its
route ran four iterations (41,911, 2,733 and 1,569 violations at the ends of the first three, 258
at the end of the fourth) and stopped on the same check, on the same net::

    Error: reg_clk 1 pin not visited #guides = 13
    Error: checkConnectivity break, net reg_clk
    Error: eco_route.tcl, 69 DRT-0206

This time the net had kept its wires: the database written after the edits holds them as the full
route left them (the port's pin on M6 at the west edge, a jog on M7 and 23.7 um of M6 to the clock
buffer wire79795). The incremental route thus fails on this net whether its wires are kept or not,
where the full route of T26 passed. The retry added after the second round, meant to route such a net
again, never started, because the router prints these lines outside the log that the script reads
back; it was taken out again. Both routes took
about 75 minutes to reach the check, and no routed ECO database exists yet. A probe then ran the router on T26's unchanged final database, in a scratch session with 12 threads
and the end iteration set to 1: its iterations 0 and 1 and the post-processing passed the check
(58 violations left, 56 minutes, 39.6 GB at most). The net as routed thus passes the check. The
probe did not reach the third and fourth iterations, in which the ECO routes failed and the router
rips up wires around violations, so the failure most likely comes with the ECO's changes there. The next step is to find which new cell or rerouted net stands next to
the reg_clk port's wire (its pin lies on M6 against the die's west edge, with a jog on M7) and keep
new cells clear of it, before the whole route runs again.

The second round's route ran its first three iterations (41,913, 2,746 and 1,568 violations, 34.5
GB at most) and then stopped on the router's own connectivity check::

    Error: reg_clk 1 pin not visited #guides = 13
    Error: checkConnectivity break, net reg_clk
    [ERROR DRT-0206] checkConnectivity error.

The net from the reg_clk port had lost its wires for crossing a new cell, and the router did not
reach the port's pin on M7 again. Nets with a port now keep their wires (the router mends a crossing
on them as a violation), and a net that breaks the check loses its wires and is routed again from
its guides, as a pin without an access point already was. The round was run again from its edits
(third round).

ECO on T26, fourth round: held port nets
----------------------------------------

The fourth round kept the third round's edits (the database written after them) and changed only the
route. Port nets whose wires the ECO had kept, 3,005 of them, were held through the route as special
nets, their wires copied into special wiring that the router keeps clear of, and given back after it
(``flow/disp_top/port_hold.tcl``); 14 port nets with an M1 or M2 shape over a new cell were left to
the router. The cause that this aimed at: the router of this OpenROAD build seeds the pin ties of
kept vias only for instance pins, so a two-pin net whose port is reached by a bare via (reg_clk's
VIA67 onto its M6 pin) loses that tie in any later window over it, which the connectivity check
then reports (an upstream fix, "drt: mark vias landing on dbBTerms as pin-connected", describes this
case; this build predates it).

The first start stopped at once on the held nets' global route guides (``DRT-0218 Guide is not
connected to design``), since the router reads no guide of a special net; the guides of held nets
are now cleared. The second start ran two iterations (42,566 and 2,724 violations), then stopped on
a pin without an access point (``DRT-1231`` at ``g_lane[1].u_route_store.entry[2054]/SE``, net78607).
The retry took that net's wires out and ran the router again from the start: 44,684, 4,834, 3,621,
2,355 and 2,212 violations, then 2,098 from the eighth iteration to the sixty-fourth, without any
change. Of the 1,476 nets in those violations, 44 have a port, 726 kept their wires and 657 were
routed again; 355 involve the supply rails. After its last iteration the router crashed while
writing its pin access points back to the database (signal 11 in
``drt::io::Writer::updateDbAccessPoints``, after the retry), so no database was written. The
route took about two hours in all, at 12 threads and 37.9 GB at most.

The incremental route has now failed four times on this top. The ECO's route is therefore a whole
detailed route from the guides that the edit session's incremental global route leaves in the
database: every signal and clock wire is taken out first, as the full route of T26 (which ended
with no violation) was run. The incremental route stays as ``ECO_ROUTE=incremental``.

ECO on T26, fifth round: whole route
------------------------------------

The fifth round kept the same edits and routed the whole top again from the guides of the edit
session's incremental global route (``eco_route.tcl``, wires of 108,672 nets taken out first). The
router ran 15 iterations (55,923, 10,964, 8,396 and 802 violations after the first four; T26's own
route: 54,421, 11,247, 7,837 and 800) and ended with no violation, in 1 hour 36 minutes at 12
threads and 37.5 GB at most; with fill, the step took 5,947 s. The flow's final report, the GDS and
a sign-off run of the timing, electrical, parasitics and corners checks (``signoff run
signoff/disp_top.toml --only slack,clocks,electrical,routing,parasitics,corners -D top_results=...``
on the ECO's folder) followed.

=====================================  ===================================  =====================================
figure                                 routed T26 (sign-off)                T26 after the ECO (sign-off)
=====================================  ===================================  =====================================
setup at SS                            -116.6 ps, 1,202 endpoints,          -134.3 ps, 436 of 63,087 endpoints,
                                       TNS -27.8 ns                         TNS -6.09 ns
hold at SS / TT / FF                   -20.5 / - / -27.0 ps                 -6.5 / -19.4 / -26.5 ps (3, 2 and 6
                                       (7 and 34 endpoints)                 endpoints, one scan path)
pins over the 320 ps slew at SS        927 (worst 540.1 ps)                 188 (worst 629.9 ps)
port registers from the clock's mean   108.2 ps on one register             -35.8 to +36.0 ps at SS, -33.3 to
                                                                            +32.5 ps at FF (flow's report)
=====================================  ===================================  =====================================

The sign-off run's verdict: ``SIGNOFF FAIL disp_top (not signed off): 3 passed; failed: clocks;
open: slack, electrical`` with parasitics, corners and routing (6 of 6 items, 4,491 s) passing.
Sign-off's clocks check passed every item of its own on this database (16 of 17; the flow's report
puts the port registers within 36 ps of the mean at SS and FF, against R6's 44.4 ps), and failed
only the pending row, which it asked to be removed (``fail pending/*: nothing fails under the pending row disp_top:clocks: remove the row``);
the row was removed.

What leads after the ECO, from the flow's final report at SS::

    u_registers.inject_fields[12] -> u_bank0/inject_bit0[7]      -134.3 ps
      place72550/Y (BUFx12f)  1404.6
      eco_slew_155/Y (BUFx4f)  1656.5   (251.9 ps: the new buffer and the wire to it)
    u_registers.inject_fields[7]  -> u_bank0                     -99.2 ps
    g_lane[1].u_lane.read_pointer[1] -> u_crossbar.g_bus[3].bus_data[105]   -93.5 ps

Hold: the scan path ``u_reg_bridge.reg_rdata[15]`` to ``request_level/SI`` on reg_clk (-26.5 ps at
FF, the only hold miss at sign-off), and in the flow's report the lane 1 input ``lane1_expert1[1]`` to
``beat_fields[6]`` (-20.5 ps at SS) and the segment scan's rows into the segment table buffers (-17.8
ps at FF).

The ECO fixed what it aimed at in the classes it measured: the failing endpoints fell from 1,202 to
436 and the total from -27.8 to -6.1 ns, the early port registers came within the window (the
largest offset 36.0 ps against 44.4), the slew pins fell from 927 to 188, and hold from 41
endpoints to 6. Its worst slack got worse. The edits were sized on the parasitics of T26's route,
and the whole route then laid every net anew. A slew buffer stands beside its slow loads, so the
long wire from the driver stays in front of it: on the injection field to u_bank0 the buffer and
its wire take 251.9 ps, and the slew limit's worst pins are now the slew buffers' own inputs
(eco_slew_54/A 629.9 ps). A slew buffer belongs at the driver's end of a long net, or halfway, not
beside the loads; and a second round on this database (``ECO_FROM=eco ECO_PREFIX=eco2``) would size
on the parasitics of the route it changes.

A second round's edits, tried without placing or routing them (``ECO_FROM=eco ECO_PREFIX=eco2
ECO_EDIT_ONLY=1``, with slew buffers halfway between driver and loads), on the routed ECO database
and its own parasitics: setup at SS from -134.3 to -64.7 ps and hold from -20.5 (SS) and -26.5 ps
(FF) to +2.3 and +1.0 ps, before the new nets' parasitics, with 166 slew buffers, 17 delay cells and
317 faster cells (312 of another threshold voltage, SLVT 5,815 of 113,569); no port register stood
outside the window. Its route (a whole route, about 1.6 hours) has not been run.

Own checks on T26 after the ECO
-------------------------------

The project's flat timing and idle power checks ran on the routed ECO database of T26 with the
bank's ECO netlist and SPEF of run S12 (``make check-flat-timing check-idle-power
checks_top_results=...``, run T26 ECO). Flat timing ran twice. The first reading left the bank's
side of every boundary net without parasitics and timed no gated register in shift mode; the second
reads one stitched SPEF and the Liberty copies without the open-gate condition (*Own checks before
the top is routed*, Flat timing).

======================================  ==============================  ==============================
figure                                  first reading                   stitched (the check now)
======================================  ==============================  ==============================
setup, func, SS                         -162.8 ps, 424 endpoints        -146.1 ps, 466 endpoints
                                                                        (TNS -7.53 ns)
hold, func, SS                          -26.5 ps, 286 endpoints         -12.3 ps, 3 endpoints
hold, func, FF                          -26.5 ps, 189 endpoints         -26.5 ps, 6 endpoints
setup, func, FF                         +148.3 ps                       +143.0 ps
hold, shift, SS and FF                  +0.3 and +7.7 ps                -12.3 and -26.5 ps
port registers from the mean, SS        75.6 ps, 827 of 16,324 over     65.0 ps, 112 over
port registers from the mean, FF        64.2 ps, 118 over               59.2 ps, 85 over
drivers unannotated, partly annotated   1,721 and 11,849                0 and 0
======================================  ==============================  ==============================

Flat setup leads on the same path as sign-off (``u_bank0/inject_index0[7]``, -146.1 ps against
-134.3 ps through the bank's view). The hold misses are the ones sign-off finds on the top: the lane
input ``lane1_expert1[1]`` into ``g_lane[1].u_route_store.beat_fields[6]`` (-12.3 ps at SS flat, -3.6
ps at sign-off) and the register bridge's scan path into ``request_level`` (-26.5 ps at FF). The
port-register skew misses are the write relays' payload registers, clocked late against the flat
mean (``u_write_relay_west.g_bus[1].payload[220]`` at 921.8 ps against 856.8 ps at SS); sign-off's
clocks check holds only the top's own port registers and passes. The first reading's hold misses on
bank 6's returns into its read relay came from the missing bank-side wire, not from the layout.

The idle power check first failed on this database: the tree's 4,083 leaf copies of the clock gates
have no RTL name, so only 93.3% of registers, gates and memory outputs took the bench's activity
(the check asks for 95%). The check now gives a copy the duty of the register that drives its
enable through buffers and inverters, and the copy's output two edges in each enabled cycle. 1,676
of the copies reach such a register; the timer propagates the rest from their enables' logic. With
96.1% annotated: idle 35.48 mW against 255.82 mW in the workload, 13.9% (limit 15%), the clock
tree 31.60 and 55.76 mW of them.

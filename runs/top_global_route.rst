Top global routes of T17, T18 and T20, and the top grid
=======================================================

The work moved to a new machine with an empty build folder, so the bank was rebuilt
(run S8, in *Bank closure to sign-off*) and the top was taken from synthesis to global route again with
``make top-grt``, on the RTL with the two-stage register read (commit cc27660) and three flow
changes: buffer trees to the leaf gate copies' SE pins, a resistance-aware global route for the
worst tenth of the nets, and a report of the failing endpoints by unit at global route
(``5_1_grt_classes.txt``, with the worst path of each unit and the clock paths of the latest
registers).

Run T17
-------

Placed -21.4 ps (TNS -0.9 ns) after placement repair, -257.1 ps after the tree and its slew and
fanout repair (TNS -246.7 ns), and at the global route -468.1 ps (TNS -1,036 ns, 8,873 endpoints),
hold -182.2 ps at FF (2,439 endpoints), 3 units of overflow, 3,763 mm of wire. The tree's SE trees
took 232 buffers for 65 test-enable nets, two levels at most, so ``scan_en`` no longer reaches the
copies' pins directly. Failing endpoints at SS on the global route's parasitics, by unit:

.. list-table::
   :header-rows: 1

   * - endpoints in
     - failing
     - worst ps
     - TNS ns
   * - bank write-bus inputs
     - 2,752
     - -397.8
     - -275.6
   * - read control
     - 1,011
     - -468.1
     - -144.0
   * - crossbar
     - 1,051
     - -341.1
     - -135.4
   * - rank
     - 519
     - -338.5
     - -115.6
   * - segment table
     - 1,024
     - -248.8
     - -78.0
   * - rd_data outputs
     - 801
     - -334.0
     - -71.7
   * - lanes
     - 519
     - -398.8
     - -105.2
   * - register file
     - 589
     - -294.4
     - -44.6
   * - register bridge
     - 7
     - -16.6
     - -0.0

The register read path, the worst endpoint of T16 (-502.1 ps), is down to -16.6 ps. The worst path
is now the read control's row select::

      1073.1 1073.1   clock network delay (propagated)
  4   5.5   82.1  122.7 1195.8 v u_read_control.select_row[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
  5  46.1  201.2  100.7 1332.4 ^ place52903/Y (BUFx3_ASAP7_75t_L)
  ...                                   (six more buffers)
  1  18.4  297.2  196.9 2170.6 ^ _81091_/Y (AO21x1_ASAP7_75t_R)
                             -468.1   slack (VIOLATED)

Each bank slice's select copy reached about 280 collection flops along the east half through eight
buffers (900 ps), and its clock arrived at 1,073 ps against 916 ps at the capturing flop (late and
early derating, 42 ps of it given back as common path). The RTL now keeps
one select register per 32-bit group (commit 343f7fd), which T18 takes from synthesis.

Hold: 1,116 of the failing hold paths start at the lane input ports. At the global route the port
registers stand -58.0 to +116.3 ps from the mean at SS (after the tree: -18.0 to +45.9 ps), and the
registers as a whole 881 to 1,055 ps (932 to 998 ps after the tree).

The clock paths of the latest registers show where the insertion delay goes (SS, global route): 427
ps from the clock port through the trunk to a column tap, then a chain of 17 BUFx2 delay buffers
(450 ps), then the register tree (150 ps). The balancing step delays every group to the latest one,
the gated groups (a tree to about 150 gate roots, the gate and its subtree), and the bank pins to
match with the banks' 256 ps of internal insertion, so the registers sit at about 940 ps. With 5%
derating on the parts of two groups' paths that are not common, that costs a path between two
groups tens of picoseconds, and the routed leaves move it further. Building the gated and ungated
registers as one tree, so that the chains can go, is the next change to the tree.

Trial T17-v0: the same tree routed without the resistance-aware option (``GRT_CRITICAL_NETS=0``)
gave -528.8 ps (TNS -1,104 ns, hold -232.3 ps, 10 units of overflow), with the rd_data outputs at
-528.8 ps against -334.0 ps in T17. The option stays.

Trial T17-vr: three passes of setup repair on the global route's parasitics
(``GRT_REPAIR_PASSES=3``, over the worst tenth of 8,873 endpoints) made 100 moves in 14 minutes,
took TNS from -1,036 to -921 ns and WNS from -468.1 to -581.4 ps (a resized driver on the write
buses), and was stopped: a pass walks all 887 endpoints at about eight seconds a move, so the
option bounds nothing useful. The stage keeps it off.

The top grid
------------

The top's static drop at sign-off on T12 was 3.51% on VDD and 3.79% on VSS against its 2% share.
The banks draw 37.7 mW each (25.6 mW of it in the memories, bank run S8) through their M6 pins. An
estimate on the placed T17 (``make top-ir-probe``: sign-off's sheet and cut resistances, each bank at
its 37.7 mW as one instance, 120 mW spread over the spine's cells by area, fed from the M9 pins)
gave 3.49% and 3.77%, close to sign-off. The worst nodes were at the banks. The grid was then
rebuilt with other pitches:

.. list-table::
   :header-rows: 1

   * - M7 pitch um
     - M8 and M9 pitch um
     - VDD %
     - VSS %
   * - 10.8
     - 25.0
     - 3.49
     - 3.77
   * - 5.4
     - 25.0
     - 2.73
     - 2.78
   * - 10.8
     - 12.5
     - 2.30
     - 2.45
   * - 5.4
     - 12.5
     - 1.52
     - 1.55
   * - 10.8
     - 8.0
     - 1.97
     - 2.09
   * - 5.4
     - 8.0
     - 1.29
     - 1.29

The grid now has M7 at 5.4 um and M8 and M9 at 8 um (commit 70dbd6f). No signal runs above M7, and M7
carried 6% of its tracks in T12. The figure is an estimate on a placed database with assumed spine
power; sign-off's ``ir`` has not yet judged the new grid on a routed top. T17 was placed on the old
grid; T18 is the first run on the new one.

Run T18
-------

T18 takes the read control with one select register per 32-bit group (commit 343f7fd), the new grid
and a ninth ``clk`` scan chain from synthesis. Its first placement stopped in the chain stitching
(``scan_stitch: clk needs chains of 2012 flops, more than 2000``): the two read stages and the
select copies had taken the top's ``clk`` flops past 8 x 2,000, so the top now has 26 scan ports
(commit bc5ee80). The second stopped at the flow's constraint check (``There is 1 input port
missing set_input_delay. scan_in[25]``), and the constraints now name the new ports (commit
f559e02). The third ran to the global route:

.. list-table::
   :header-rows: 1

   * - stage
     - T17
     - T18
   * - placed WNS / TNS
     - -21.4 ps / -0.9 ns
     - -111.5 ps / -53.2 ns
   * - after the tree WNS / TNS
     - -257.1 ps / -246.7 ns
     - -354.5 ps / -389.1 ns
   * - global route WNS / TNS
     - -468.1 ps / -1,036 ns
     - -444.6 ps / -1,104 ns
   * - failing setup endpoints
     - 8,873
     - 9,255
   * - hold at FF
     - -182.2 ps (2,439)
     - -134.9 ps (3,190)
   * - overflow
     - 3
     - 6
   * - registers at SS, global route
     - 881 to 1,055 ps
     - 888 to 1,083 ps
   * - port registers from the mean
     - -58.0 to +116.3 ps
     - -58.2 to +137.1 ps

The read control fell from 1,011 failing endpoints (TNS -144.0 ns) to 684 (-90.4 ns). Its worst
path now starts at a stage register, ``u_read_control.stage_table[4]``, which selects the table
word for the collection register through eight buffers (about 700 ps), the same fanout problem one
stage earlier. The placement came out worse than T17's (-111.5 against -21.4 ps, led by the rank
pointer loop's ``ring_state`` and the lanes' ``head_select``), and after the tree the rank pointer
loop leads at -354.5 ps. The write buses lead at the global route (3,201 endpoints, -408.6 ps)::

      1042.3 ^ u_crossbar.g_bus[1].bus_gate[15]$_DFF_P_/CLK
  2  59.1  98.6 120.9 1509.1 v place40007/Y (BUFx5_ASAP7_75t_L)
  2  30.4 161.8 267.8 1776.9 v place40006/Y (BUFx2_ASAP7_75t_L)
                53.4 2048.3 v u_bank7/wr_bus[323] (disp_bank)
      1565.9 ^ u_bank7/clk (disp_bank)
       58.2 1639.7   library setup time
            -408.6   slack (VIOLATED)

The crossbar's register is clocked 364 ps after the bank's pin (a gated leaf against the bank's
matched pin), and the bus runs through placement-sized buffers, a BUFx2 among them driving 30 fF of
routed wire with 268 ps of delay. Repair on the global route's parasitics would resize those
drivers, but it has not converged in useful time here (T12, T17-vr); a resize of the drivers with
the worst routed slew is the next thing to try at this stage.

.. image:: ../doc/images/disp_top_grt_t18.png

Cells by unit on T18's ``5_1_grt.odb`` (``flow/disp_top/layout_image.tcl`` and ``.py``, the same
colours as T12's picture in *Top routed*): lanes and route stores west, rank, histograms,
segment units and crossbar in the middle, the read control's collection register spread east.

Scan shift on T18's tree database (``scripts/scan_shift.py`` with the bank's ECO database, Icarus,
7,205 cycles, 17 minutes): 26 chains, 43,747 of 43,747 scan flops, no wrong or unknown bit, PASS.
T18 was not detail-routed.

Trial T18-vs: drivers resized on the global route
-------------------------------------------------

Placement repair sizes the buses' buffers on estimated wires, and repair on the global route's
parasitics does not finish in useful time. The global-route stage now upsizes, in one step on the
global route's parasitics, every repair buffer whose worst load slew passes 120 ps (one size up the
BUFx2, BUFx3, BUFx4f, BUFx6f, BUFx8, BUFx12f, BUFx16f ladder, two past 240 ps), then legalizes and
routes the changed nets incrementally. A first attempt estimated parasitics inside the incremental
route and stopped (``EST-0005 Run global_route before estimating parasitics``). The second ran on
T18's tree:

.. list-table::
   :header-rows: 1

   * - global route
     - T18
     - T18-vs
   * - WNS / TNS
     - -444.6 ps / -1,104 ns
     - -430.6 ps / -886 ns
   * - failing setup endpoints
     - 9,255
     - 8,323
   * - read control / write buses / rd_data (endpoints, worst ps)
     - 684 -444.6 / 3,201 -408.6 / 707 -310.7
     - 471 -296.4 / 2,974 -416.3 / 609 -301.6
   * - hold at FF
     - -134.9 ps (3,190)
     - -132.3 ps (3,192)

It upsized 8,873 drivers and took 6 minutes. The write buses gained little, since their launch
stands 364 ps late on its gated leaf, so the clock is the next step there. The upsizing is now part
of the stage by default (``GRT_RESIZE_SLEW`` = 120; commit of this record). No top has been
detail-routed with it.

Trial T18-cb: the clock tree balanced again on the global route's parasitics
----------------------------------------------------------------------------

The tree stage balances the register groups, the early leaves and the bank pins on placement
estimates, with chains of BUFx2 delay buffers (``clk_delay_N``). Routed, they move apart: at T18-vs's
global route the registers spread from 892.9 to 1,082.9 ps at SS (2% to 98%: 910.0 to 1,014.2 ps),
and the worst write-bus path (``u_crossbar.g_bus[1].bus_token[3]`` to ``u_bank7/wr_bus[303]``,
-416.3 ps) launched at 1,063.9 ps from a gated leaf whose chain had been sized on placement
estimates, while bank 7's registers see their clock at about 934 ps (pin 678 ps, 256 ps inside).

``flow/disp_top/clock_rebalance.tcl``, sourced by the global-route stage after the upsizing, takes
each register clock pin and each bank pin (at its arrival plus the bank's insertion delay) at SS,
walks up to the clock port, and finds the delay chains on the way. In rounds from the taps down, each
chain not yet moved is shortened or lengthened by whole stages (25 ps, within 15 ps left alone) so
that the mean of the sinks below it comes to the mean of all sinks. A removed stage hands its loads
to the net ahead of it; a new stage is made in the database at the chain's end (the resizer's
``insert_buffer`` stopped with ``EST-0104`` in a dry run on placement estimates). The edits are
chosen before each incremental route and applied inside it, then legalized; the stage estimates
the global route's parasitics again after each round. On T18's tree (same tree database as T18-vs,
the flow's own stage with the rebalance added, 3 threads, 28 minutes for the stage)::

  clock_rebalance: before: 16102 sinks at slow, mean 949.8 ps, from 892.9 to 1082.9 ps, 2% to 98%: 910.0 to 1014.2 ps
  clock_rebalance: round 1, mean 949.8 ps, 156 chains, 104 to move
  clock_rebalance: 150 stages removed, 29 added
  clock_rebalance: after round 1: 16102 sinks at slow, mean 950.0 ps, from 913.6 to 1057.8 ps, 2% to 98%: 925.8 to 986.5 ps
  clock_rebalance: round 2, mean 950.0 ps, 306 chains, 87 to move
  clock_rebalance: 80 stages removed, 7 added
  clock_rebalance: after round 2: 16102 sinks at slow, mean 948.2 ps, from 913.6 to 1057.8 ps, 2% to 98%: 925.8 to 978.6 ps

.. list-table::
   :header-rows: 1

   * - global route
     - T18-vs
     - T18-cb
   * - WNS / TNS
     - -430.6 ps / -886 ns
     - -377.4 ps / -840 ns
   * - write buses (endpoints, worst ps, total ns)
     - 2,974 -416.3 -322.4
     - 3,189 -377.4 -343.2
   * - crossbar / rank / read control (endpoints, worst ps)
     - 1,045 -343.3 / 552 -384.4 / 471 -296.4
     - 952 -265.2 / 586 -365.4 / 362 -265.7
   * - hold at FF: failing endpoints, lanes' worst
     - 3,192, -89.5 ps
     - 2,477, -114.3 ps
   * - worst hold (report_worst_slack -min)
     - -132.3 ps
     - -152.6 ps
   * - port registers from the mean at SS
     - -56.9 to +133.1 ps
     - -30.2 to +109.6 ps
   * - bank clock pins at SS
     - 670.1 to 736.1 ps
     - 686.8 to 708.4 ps

The worst setup gained 53 ps and the crossbar, rank and read control lost endpoints. The write buses
lost their worst path but gained total, since the banks' pins were pulled together (banks 0 and 1
later by about 30 ps, 4 to 7 earlier by about 35 ps). Hold failed at 715 fewer endpoints, but the
lanes' input-port hold grew by 24 ps: their port registers sit on late leaves that have no chain
to shorten (up to +109.6 ps of the mean), and the registers below the mean moved later. A late
leaf with no chain can only be met by the rest of the tree moving later, which this step does not
do. The rebalance is in the stage by default from the commit that follows this record
(``GRT_CLOCK_REBALANCE`` = 0 turns it off); the routed run T19 was globally routed before it, as
T18-vs.

Reading of the lanes' input hold on T18-cb. A probe session (global route run again on T18-cb's
``5_1_grt.odb`` with the stage's settings, parasitics from it) listed the 1,326 registers behind
the lane inputs: the latest stands at 975.2 ps at SS against the mean of 948.2 ps (+27 ps), yet
the hold paths from the lane inputs fail at FF. The worst, ``lane1_data[78]`` to
``g_lane[1].u_lane.g_entry[0].stored_data[78]``, at FF::

     6   38.72   23.70   34.00  338.01 ^ clkbuf_3_1_0_clk_gates1/Y (BUFx12f_ASAP7_75t_R)
     ...
    22   98.38   36.07   25.53  466.10 ^ clkbuf_1_0_0_g_lane[1].u_lane.g_entry[0].gated_clk/Y (BUFx12f_ASAP7_75t_R)
     2    4.25   12.60  134.63  600.73 ^ clkbuf_leaf_25_g_lane[1].u_lane.g_entry[0].gated_clk/Y (BUFx12f_ASAP7_75t_R)
    13   13.48   22.48   25.22  625.95 ^ clk_leaf_gate_419/GCLK (ICGx5_ASAP7_75t_R)
                 23.31    2.45  628.40 ^ g_lane[1].u_lane.g_entry[0].stored_data[78]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

The input delay counts from the register nearest the mean (``u_read_control.response_data[709]``,
505.8 ps at FF), and the lane register's clock arrives 122.6 ps after it. One net of the lane
entry's gated tree reaches 22 leaf buffers (98 fF) along the lane column, and its far leaf sees 134.6
ps of wire delay at FF. A wire's delay does not scale with the corner as the cells' does, so the
same leaf that stands 27 ps late at SS stands about 88 ps late at FF against the FF mean, and
balancing at SS alone cannot match both corners. The next change is in the tree stage: shorter
nets in the gated trees (a wire-length bound or more levels where the sinks lie along a column),
so that no leaf's arrival is dominated by wire.

Trial T18-bd: buffers along the tree's long wires. T18's placement taken through the tree stage
and the global route (with the rebalance) again, with ``-distance_between_buffers 60`` given to the
tree builder (``CLOCK_TREE_BUF_DISTANCE`` = 60; unset in the flow). The registers' mean at SS fell
from 948 to 903 ps, but the worst setup at the global route was -415.0 ps (TNS -867 ns) against
T18-cb's -377.4 ps, the lanes' input hold stayed at -119.3 ps and the worst hold was -165.5 ps.
The lane entry's long gated-tree net was not split. The option stays unset.

Trial T18-wl: repeaters on long nets after the tree. T18's placement taken through the tree stage
and the global route (with the upsizing and the rebalance) again, with a second ``repair_design
-max_wire_length 100`` after the tree's slew and fanout repair (``DATA_WIRE_LENGTH`` = 100; unset
in the flow). The resizer warned ``RSZ-0065 max wire length less than 151u increases wire delays``
and inserted 7,072 buffers in 6,667 nets. After the tree the worst setup stood at -354.6 ps (T18:
-354.5 ps); at the global route -437.7 ps before the upsizing (T18: -444.6 ps), -434.7 ps after it,
and -400.8 ps (TNS -938 ns) after the rebalance, against T18-cb's -377.4 ps (TNS -840 ns) without
the repeaters. Repeaters at this spacing do not pay; the option stays unset. On this tree the
rebalance again gained on the worst path (-434.7 to -400.8 ps) but lost total (TNS -901 to -938 ns),
so balancing to the mean is not yet the last word for the write buses, whose launch and capture want
the crossbar's leaves early.

Run T20: the committed flow after the merge of the rebalance (commit 7bfcf3a, ``make top-grt
TOP_CORES=10``) rebuilt the top from its tree to the global route on T18's placement: tree 12
minutes, global route 31 minutes. The figures equal T18-cb's to the last digit (setup -377.4 ps,
TNS -840,049.4 ps, worst hold -152.6 ps, registers 913.6 to 1,057.8 ps at SS), so the tree-stage
refactoring (``bank_clock.tcl``) and the unset trial options change nothing. T20 has not been
detail-routed.

Setup repair with the reconvergence pessimism removal off (trials T20-rp, T20-gr, T20-g3)
------------------------------------------------------------------------------------------

Setup repair had been left out after the tree and at the global route because it ran at about eight
seconds a move (runs T10, T12, trial T17-vr). Probe sessions on T20's databases (one thread each)
timed the same repair with OpenSTA's clock reconvergence pessimism removal (CRPR) on and off:

.. list-table::
   :header-rows: 1

   * - database
     - repair
     - CRPR while repairing
     - time
     - worst setup after, ps (CRPR on)
     - TNS after, ns
   * - T20 after the tree (-354.5 ps)
     - 1 pass, worst path (``-repair_tns 0``)
     - on
     - 134 s
     - -327.8
     - -378.1
   * - same
     - same
     - off
     - 14 s
     - -327.8
     - -378.1
   * - same
     - 200 passes, worst path
     - off
     - 65 s
     - -230.1
     - -222.0
   * - same
     - 20 passes over the worst 5% of endpoints
     - off
     - 313 s
     - -248.5
     - -241.8
   * - T20 global route (-377.4 ps), read afresh
     - 200 passes, worst path
     - off
     - 44 s
     - -283.0
     - -677.5

With the removal on, every move's timing update searched the common clock paths again; off, a path
is judged worse by up to the derating of its common clock path (about 30 ps), so repair does a
little more than needed and sign-off, which keeps the removal, sees the margin. Hold cannot be
repaired so: with the removal off, 29,270 endpoints failed hold after the tree against 3,555 with
it. Stock hold repair with the removal on took about 0.45 s an endpoint (1,190 in nine minutes,
3,287 buffers, worst hold -196.2 to -130.4 ps after the setup repair above) and was stopped.

Trial T20-rp: the 200-pass repair after the tree (``CLOCK_SETUP_PASSES`` = 200 in
``clock_repair.tcl``), then the global-route stage. After the tree -234.9 ps (T20 -354.5 ps); at the
global route -418.3 ps before the upsizing (T20 -444.6 ps) and -398.4 ps after the upsizing and the
rebalance (T20 -377.4 ps). Repair inside the stage's session, after the rebalance's database edits,
stopped at its first move with ``[ERROR EST-0104] inconsistent parasitics state``, within an
incremental route and outside one. In a session of its own on the stage's database it ran: -347.7
ps, TNS -688 ns. Repair on placement estimates spent the easy moves (about 900 threshold-voltage
swaps) on paths whose routed delays differ; the option stays unset.

Trial T20-gr: T20's global route with the repair in a session of its own
(``grt_setup_repair.tcl``: 200 passes on the worst path with the removal off, then the moved cells
legalized and their nets routed again incrementally): -283.0 ps, TNS -673 ns, hold -137.2 ps (the
stage's own session had reported -152.6 ps of hold on the same database).

Trial T20-g3: the same with three rounds, each on the parasitics of the previous round's route:

.. code-block:: text

   T20 global route, read afresh   worst slack max -377.4   tns max -829329.9   worst slack min -137.2
   round 1                         worst slack max -283.0   tns max -673159.2   worst slack min -137.2
   round 2                         worst slack max -242.9   tns max -605135.0   worst slack min -137.2
   round 3                         worst slack max -237.5   tns max -576910.1   worst slack min -137.2

Each round took about three minutes. Rounds are not monotonic: a probe with six rounds (trial T20-g6,
without hold repair) read -337.9, -287.1 and -286.6 ps after rounds 4 to 6 (TNS -581, -567 and
-559 ns), so the stage keeps three. The failing endpoints after round 3 (slow corner, count, worst
ps): write-bus pins of the banks 2,907 at -222.0, rank unit 528 at -228.8, ``rd_data`` 493 at
-237.5, segment table 951 at -160.7, registers 560 at -192.7, crossbar 360 at -227.7, lanes 236 at
-223.8; the worst path of each class now lies within 20 ps of the others. The repair session with
three rounds is the global-route stage's last step from commit 75e86f4 (``GRT_REPAIR_PASSES`` = 200,
``GRT_REPAIR_ROUNDS`` = 3). It has not been detail-routed.

Hold repair at the global route (trial T20-gh)
----------------------------------------------

Stock hold repair on T20-g3's global route (``repair_timing -hold -hold_margin 10``, the removal on)
found 3,603 endpoints and ran at about 0.45 s an endpoint: after 3,680 endpoints (6,592 buffers,
50 minutes) the worst hold stood at -73.6 ps and TNS at -18.1 ns, and it was stopped. It had spent
its first 20 minutes at -84.5 and -93.5 ps on two scan inputs of the read control's response
registers: the flow's constraints leave ``scan_en`` free and time the scan path at the functional
period, so repair would not slow it, while sign-off times scan paths only in shift mode (10 ns).

``hold_insert.tcl`` puts a chain of delay buffers (BUFx2, 25 ps a stage at SS and 11 ps at FF)
ahead of each failing endpoint's own pin, so no other path through the driver's net is slowed: a
scan input takes the chain its worst corner asks for, any other cell pin as many stages as its
setup slack at SS allows, and top-level ports are left alone. A probe on T20-g3 first put chains
ahead of the 904 failing scan inputs alone: 2,237 buffers in 112 s, no scan input left under the
margin, setup unchanged. The whole step, three rounds with an incremental route after each:

.. code-block:: text

   round 1: 3,250 pins to delay (904 scan inputs, 163 limited by setup), 353 without setup slack, 12,796 buffers
   round 2:   243 pins to delay (41 scan inputs, 8 limited by setup),    452 without setup slack, 13,105 buffers
   round 3:     5 pins to delay,                                          459 without setup slack, 13,110 buffers
   worst hold -137.2 -> -45.7 ps; setup -237.5 ps unchanged; TNS -576.9 -> -588.6 ns; 165 s

Left failing hold at FF: 167 read-control endpoints (-45.7 ps), 73 crossbar (-25.6 ps), and 19
others under -13 ps; they have no setup slack to give, so they wait for the clock skew between
their launch and capture to shrink. Trial T20-gh ran the committed session (setup rounds, then
hold) on T20's global route and gave the same figures; it is the global-route stage from the merge
of this record's commit. It has not been detail-routed; the hold buffers add 13,110 cells.

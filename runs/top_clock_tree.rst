Top clock tree (runs T10 to T16)
================================

The trunk runs from the west clock pin to one tap per bank column. Each tap drives its two bank clock
pins directly, since the tree builder matched the view's insertion with about 100 delay buffers. The
top's registers are balanced to the latest group, and each column's bank pins to that time less the
bank's insertion read from its view (267.0 ps slow, 168.5 ps fast, run S4's views).

.. list-table::
   :header-rows: 1

   * - point
     - slow ps
     - fast ps
   * - taps
     - 418 to 427
     -
   * - bank clock pins
     - 650 to 666
     - 374 to 383
   * - top registers
     - 906 to 936
     - 509 to 545

With every clock gate at the root of its tree the gate was clocked up to 420 ps ahead of its
registers, and the enables failed by up to 472 ps::

    g_lane[1].u_route_store.u_gate.u_cell/ENA  required 1378.9  arrival 1851.0  slack -472.1

The flow now copies each gate to the leaves of its tree (146 gates to 697 ICGx5 copies, 722 delay
buffers). The route store's enable then had to reach 90 copies from ``lane1_valid``, through 30
buffers (-1,122.6 ps at ``clk_leaf_gate_182/ENA``), and setup repair sat at -262 ps for over 600
passes. The route store was changed to rotate one edge after each strip beat, so that its enable
comes from a flop (commit after this run). T10 itself was synthesized before that change. Its hold
repair after the tree had added 7,855 buffers and stood at -89.0 ps on scan inputs
(``u_segment_scan.start[14]/SI``) when it was stopped as not converging. Global and detailed routing,
the final report, GDS and the top's views have not run.

Run T11: groups from the taps, scan in clock order, gate copies
---------------------------------------------------------------

T11 is the top rebuilt from synthesis on the route-store RTL (placed WNS -77.1 ps, TNS -51.8 ns at
SS, 27 ps setup uncertainty; worst endpoints on the rank pointers, the lane head selects and the
register read hold). Three faults of T10's balancing were found by reading its clock paths:

- Two crossbar gates hung below a copy of the column's gate root buffer that the tree's repair had
  made (``clone_1_clk_gates_buffer2``). The groups were found from the named root buffers, so those
  558 registers were never balanced and arrived 150 ps early. Groups are now found from each tap
  down, through any buffer.
- Each leaf copy of a gate drove up to 30 registers itself (``ICGx5`` in place of a leaf
  ``BUFx12f``), and the copies' delays spread one gate's registers over 90 ps at SS.
- The chains, stitched by location before the tree, stepped between leaf nets at 9,803 of their
  links, and every such step was a hold path with the two leaves' skew. After the tree the chains
  are now put in clock order: 1,166 steps remain.

With those fixed and the copies put ahead of the leaf buffers, T11 met three new faults:

- ``repair_design`` crashed (``findFlatDbNet``) in the session that had rewired the leaves and the
  chains, and ran cleanly on the written database read afresh: repair is now a stage of its own.
- Registers spread from 72 ps before to 43 ps after the mean by leaf (slow), and 3,595 port
  registers stood from -23 to +89 ps of it at SS and -28 to +60 ps at FF (R6 allows 44). The lane
  entries' clusters ran 100 um along the west edge (leaf buffer 126 ps at SS). Splitting late leaves
  by lateness, three rounds, made the latest 202 ps late, since the new buffers loaded the nets
  above; long leaves are now cut in two by their span before anything else.
- With each copy ahead of its leaf buffer, plus the leaf's delay buffers between them, a copy was
  clocked about 200 ps ahead of its registers on a 176 ps clock edge (setup 103 ps). Gate enables
  fed from logic failed after slew repair: a lane entry's (``lane1_valid`` through the lane logic)
  -415 ps, a crossbar bus's -379 ps, the histograms' -289 ps, the drop counters' -248 ps. Setup
  repair passed 1,000 iterations at -269 ps and was stopped. The RTL now takes the lane entry, lane
  head and crossbar enables from flops, and the copies stand behind the leaf buffers.

Run T12: copies behind the leaves, flop-fed lane and crossbar enables
---------------------------------------------------------------------

T12 is the top rebuilt from synthesis on the RTL whose lane entry, lane head and crossbar enables
come from flops (placed WNS -38.4 ps, TNS -6.6 ns at SS, from its placement timing report). Its tree: 57 leaves longer than 50 um cut
in two, 146 gates moved to 922 leaf copies, 155 register groups, 1,300 group delay buffers and 181
leaf delay buffers, and 1,241 leaf steps left in the scan chains (9,665 before).

.. list-table:: Clock arrival before repair (``clock_report``, 15,872 registers)
   :header-rows: 1

   * - corner
     - mean ps
     - registers ps
     - port registers, from the mean
     - bank clock pins ps
   * - slow
     - 906.6
     - 886.1 to 950.3
     - -19.1 to +43.7 (3,595)
     - 624.5 to 645.3
   * - fast
     - 526.9
     - 497.4 to 586.0
     - -28.1 to +59.1
     - 361.5 to 372.4

The port registers meet R6 (44.4 ps) at SS and miss it by 15 ps at FF. After slew repair the worst
setup was -203.6 ps, on the rank pointer loop's own gate enable, and the rank pointer paths failed
by up to 186 ps: one such path launched from a leaf 54 ps after the mean and was captured 78 ps
before it (early arrival at SS). Setup repair did not converge: with ``-max_iterations 40`` it ran
past 70 iterations of eight seconds each while the worst slack moved between -147 and -232 ps, and
was stopped. The flow now leaves setup as the tree leaves it and repairs hold only.

Global route of T12
-------------------

With the spine's layer adjustments (M2 0.35, M3 0.25, M4 and M5 0.10, M6 and M7 0.05) global route
cleared its overflow by the tenth extra iteration except for four units in one row of gcells at
y = 88.4 um, where the horizontal capacity is 0 (nets ``rs_data[255]``, ``rs_data[766]``,
``rs_data[767]`` and one buffer net, x = 151 to 306 um), and ran all 30 extra iterations on them. The
final usage was 36.5% (M2 52%, M3 44%, M4 53%, M5 28%, M6 26%, M7 6%), 3,863 mm of wire, 77,112
nets. A run with lower adjustments (M2 0.20, M3 0.15, 0.05 and 0 above) still had 15 spots at its
fifth extra iteration, 8 of them in the same row, when it was stopped. The flow
now allows that overflow, for the detailed router to take. Slew and load repair on the global
route's parasitics slowed to 12 minutes a thousand drivers after 33,000 of 77,000 and was stopped;
the stage now runs without incremental repair. Its last stock incremental route stopped on the same
spots (GRT-0116) until it too was given ``-allow_congestion``.

The stage then ran to its end (run T12, ``5_1_grt.odb``). Timed on the global route's parasitics,
without repair, setup stood at -712.4 ps at SS (TNS -1,671 ns) and hold at -294.3 ps. The worst
endpoints are the write-bus inputs of the far banks (``u_bank6/wr_bus[614]`` -712.4 ps,
``u_bank7/wr_bus[40]`` -664.4 ps) and the read data outputs (``rd_data[61]`` -640.0 ps): the spine's
long nets, buffered for placement estimates on M5's resistance, run on the lower layers in the global
route. Detailed routing was not started with timing this far off.

Runs T13 and T14: leaves, enables and fanout
--------------------------------------------

Read on T12's global route (``estimate_parasitics -global_routing``), the register clock pins showed
up to 741 ps of slew: the leaf nets that the tree builder and the gate copies drive run on M2 and M3
(the global router keeps a net that reaches registers on the signal layers), at about twice the
resistance of M5, which the tree was estimated with, and a leaf gate of 31 registers spanning
50 x 8 um put 247 ps of wire delay before its far register. A BUFx2 from placement repair drove
write-bus bit 614 across 267 um to banks 4 and 6, with 630 ps of slew at the far bank's pin already
on placement parasitics: the bank's inputs have no slew limit in its views, so repair never saw it.

T13 (T12's placement) took clusters of 16 registers within 20 um, cut leaves longer than 30 um, and
gave repair after the tree a flow limit of 200 ps on every pin (3,699 slew violations, 7,127
buffers). Register arrivals at the global route then spread over 917 to 1,124 ps at SS, against 927
to 1,210 ps in T12, and the port registers over -65 to +143 ps of the mean, against -39 to +234 ps.
Setup at the global route was -815.0 ps: the read control's collect gate enable (``stage_valid |
~rst_n``) reached its 182 leaf copies through a chain of 51 buffers 16 deep that slew repair had
strung, 1,100 ps from ``core_rst_n`` against 574 ps left in the cycle.

T14 builds a buffer tree from each gate enable to its copies (median splits, at most 8 loads a
BUFx6f, 214 buffers for 137 enables, two levels at most) and adds a flow fanout limit of 24 to
repair. Setup at the global route was -614.2 ps, TNS -1,590 ns; hold -140.3 ps. Failing endpoints
at SS on the global route's parasitics, by unit (``scratch/classes.tcl`` on T14's ``5_1_grt.odb``):

.. list-table::
   :header-rows: 1

   * - endpoints in
     - failing
     - worst ps
     - TNS ns
   * - read control
     - 1,996
     - -614.2
     - -480.9
   * - bank write-bus inputs
     - 3,266
     - -365.4
     - -359.7
   * - leaf gate enables
     - 522
     - -454.7
     - -68.8
   * - crossbar
     - 1,042
     - -448.7
     - -136.0
   * - registers
     - 1,101
     - -427.4
     - -124.2
   * - rd_data outputs
     - 665
     - -405.9
     - -79.8
   * - rank
     - 714
     - -375.9
     - -131.0

By start point, 4,013 of the failing paths start at the core reset register
(``u_reset_pipeline.core_rst_n``), 3,269 in the crossbar (the write buses), 1,690 in the rank unit
and 1,057 in the segment scan. The core reset was one register for the whole spine, reaching it
through about ten buffers (600 ps at SS) before the selects and enables that it gates. The RTL now
has one second-stage register for each of the 14 units that take the core reset (and one per bank
column), kept apart in synthesis; the reset's cycle behaviour is unchanged. Run T15 takes that
RTL from synthesis. Of the hold misses at FF (2,998 endpoints), 1,201 start at input ports, whose
registers stand up to 114 ps after the mean on the global route's parasitics.

Runs T15 and T16: the reset copies and the registered selects
-------------------------------------------------------------

T15 takes the RTL with one second-stage core reset register per unit (commit cb5c051) from
synthesis: placed -46.2 ps (TNS -13.2 ns), -370.7 ps after the tree, -648.8 ps at the global route
(TNS -1,642 ns). Paths from the reset register fell from 4,013 to 2,124 of the failing paths; the
worst was now the read control's own row select, ``rst_n & stage_valid & op`` behind the unit's
reset copy, buffered over 2,048 collection bits ten cells deep, and launched 185 ps after its
capture at SS (early and late arrival with 5% OCV on about 950 ps of insertion).

T16 takes the read control whose collection selects and enable are registers set a cycle ahead
(commit 9e7087f), with a select copy per bank slice. The tree builder left six of its clock-gate
clones without a clock (ODB-0440 in clock_balance.tcl); such a clone now takes its original's clock.
Placed -105.6 ps (TNS -49.0 ns), -398.4 ps after the tree (TNS -412.5 ns; registers 927 to 998 ps at
SS, port registers -21.4 to +38.2 ps of the mean), -502.1 ps at the global route (TNS -1,271 ns,
7 units of overflow), the best global route so far. Failing endpoints at SS on T16's global route:

.. list-table::
   :header-rows: 1

   * - endpoints in
     - failing
     - worst ps
     - TNS ns
   * - bank write-bus inputs
     - 3,914
     - -408.1
     - -495.0
   * - crossbar
     - 1,062
     - -380.1
     - -121.3
   * - segment table
     - 1,097
     - -319.9
     - -102.0
   * - read control
     - 833
     - -299.3
     - -94.1
   * - rd_data outputs
     - 636
     - -454.1
     - -68.7
   * - register bridge (register read hold)
     - 32
     - -502.1
     - -12.5

Paths from the reset registers are down to 160. The crossbar's write buses are now the largest
class: each bus runs from the crossbar in the middle of the spine to four banks, up to 300 um away,
through buffers sized on placement parasitics, and the global route makes those nets two to three
times slower (route length and M2/M3 resistance). At the global route the register clock pins also
spread to 926 to 1,229 ps at SS, against 927 to 998 ps estimated after the tree; the latest ones
hang on the drop counters' gated tree, whose upper net (13 sinks over about 100 x 100 um, 111 fF)
took 345 ps of wire delay in T15. Hold at FF: -191.8 ps, 2,876 endpoints, 1,250 of them from
input ports.

Top routed (runs T12, T19 and T21)
==================================

First full pass of the top: run T12's global route (tree of T12, no timing repair after the
tree, see *Top clock tree*) taken through detailed route, fill, the final report and the GDS
merge with the eight banks, then ``signoff run`` without drc, and the project's own checks. It
was routed with timing far off on purpose, as a first pass, so that every class of violation is
known; it is not a candidate for sign-off.

Detailed route
--------------

``do-5_2_route`` on T12's ``5_1_grt.odb``, 7 threads: 3 h 10 min, peak 33.0 GB. Violations after
each iteration: 61,429, 9,578, 6,449, 266, 47, 36, 34, 34, then 0 in the eighth (stubborn tiles).
3,373.6 mm of wire and 1,757,726 vias. Antenna check: no violation (the kit has no antenna rules).
Fill, ``do-finish`` (extraction, final report with each corner's parasitics) and ``do-gds``
followed; the merge first stopped on the fakeregfile's empty LEF cell and ran once the top allowed
empty ``fake.*`` cells, as the bank does.

.. image:: ../doc/images/disp_top_route_t12.png

Cells of the routed database by unit (``flow/disp_top/layout_image.tcl`` and ``.py`` on T12's
``6_final.odb``): banks in grey-blue above and below the spine; lanes and route stores west,
rank, histograms, segment units and crossbar in the middle, the read control's collection
register (purple) spread along the east half.

Final report (flow's extraction, each corner's parasitics read)
---------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - corner
     - setup ps
     - hold ps
   * - slow
     - -701.0 (``rd_data[285]``)
     - -238.9 (``u_read_control.response_data[40]`` SI)
   * - fast
     - -375.9 (``rd_data[61]``)
     - -251.8 (``u_read_control.response_data[41]``)

TNS at SS -1,847 ns. Register clock arrival at SS 876.0 to 1,175.4 ps (mean 931.7), port registers
-55.7 to +243.7 ps of the mean; at FF 510.9 to 775.1 ps, -43.0 to +219.6 ps. Bank clock pins 649.0
to 689.8 ps at SS. The worst slews are the scan enable pins of the leaf gate copies (up to 1.208 ns):
``scan_en`` reaches about 900 copies' SE pins, and the flow's repair leaves it alone.

Own checks on T12
-----------------

* ``scripts/slvt_share.tcl``: 4.5% (3,384 of 74,516 standard cells), limit 28%: PASS.
* ``scripts/scan_shift.py`` with the bank's ECO database: 25 chains, 43,525 of 43,525 scan flops,
  no wrong or unknown bit, in Icarus (7,988 cycles, 20 minutes): PASS.
* ``scripts/idle_power.py`` (top and the bank's ECO netlist with their SPEF, idle run against the
  workload at TT, standard cells, clock tree included): 27.97 mW against 217.99 mW, 12.8%, limit
  15%: PASS. 24.17 mW of the idle power is in the clock tree.
* ``scripts/flat_timing.tcl`` (top and the bank's ECO netlist and SPEF for each copy): setup
  -689.3 ps at SS func (10,747 endpoints), -366.0 ps at FF; hold -298.1 ps at SS func, -267.0 ps
  at FF func, -105.9 / -132.3 ps in shift; setup in shift passes; port-register skew 268.4 ps at SS
  and 235.7 ps at FF against 44.4 ps: FAIL. 386 top and 1,296 bank drivers are unannotated (the
  bank's port nets and the tree's dummy loads).

Sign-off without drc (``signoff run signoff/disp_top.toml -D top_results=build/disp_top_t12/...``)
--------------------------------------------------------------------------------------------------

Checks run: lock, design, size, equiv, structure, crossings, placement, macros, grid, routing,
antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, levels and goals. Not run: bench, coverage and mutants (run on the RTL separately, all
pass), gatesim, rtl, frozen, drc, rebuilt, faults and record.

* PASS: lock, design, size, structure, equiv, placement, grid, macros, power, parasitics, corners,
  lvs (metal and vias traced to the cells' pins; the kit has no LVS deck), exceptions, constrained,
  sdc. Antenna: N/A (the kit has no antenna rules).
* crossings: failed on the configuration, whose synchronizer entry named ``u_bridge.*`` where the
  instance is ``u_reg_bridge``; with entries for the bridge's two synchronizers, its held data
  (qualified) and the scan inputs' functional bound, the check passed on the same layout in a run
  of its own.
* slack: setup -618.7 ps at SS (9,759 of 42,334 endpoints, ``u_crossbar.g_bus[2].bus_data[3]`` to
  ``u_bank6/wr_bus[617]``), output setup -665.8 ps (``rd_data[285]``), hold -236.1 ps at SS and
  -251.8 ps at FF (2,430 endpoints), pulse width -168.7 ps at 18 of the read control's clock pins.
* clocks: port-register skew 243.7 ps at SS, 229.2 ps at TT, 219.6 ps at FF (limit 44.4 ps), and
  3,336 of 15,949 clock pins over 60 ps of slew at TT (559.6 ps at ``u_read_control.response_data[62]``).
* electrical: 6,863 slew pins over at SS (``scan_en`` at the leaf gate copies' SE pins, 1.208 ns),
  75 capacitance pins over (107.1 fF against 92.16 fF).
* ir: 3.51% on VDD and 3.79% on VSS against 2%, static, over the 24 pin shapes of each rail on M9.
* routing: PASS (6 of 6; the technology LEF's rules hold and every net is routed; 3,986 s).
* levels: failed, since the bank's whole run (S6) predates later RTL changes in files
  that the bank's bench also reads (reset pipeline, lanes, crossbar, read control, top); the bank's
  own RTL did not change. The bank's whole run was repeated (S7, SIGNOFF PASS, in *Bank closure to sign-off*).
* goals: not judged in this partial run (the bench figures come from the bench, which was left out).

The run ended SIGNOFF FAIL: 16 passed; failed crossings (configuration, since mended), ir, slack,
clocks, electrical, levels and goals. ``scripts/ir_split.py`` on this run and the bank's S6:
VDD 3.909% and VSS 4.220% against 3% in all: FAIL.


Run T19: the top on the frozen RTL, routed and signed off whole
---------------------------------------------------------------

T19 takes the frozen RTL (commit bc5ee80) and the flow of commit 5f1aa9a through detailed route,
fill, the final report, the GDS merge and the hand-off views. Its synthesis, floorplan, placement
and tree are run T18's; its global route is trial T18-vs's (*Top global routes of T17, T18 and T20*, Trial T18-vs): the
stage's committed scripts at that commit, whose upsizing default equals the trial's setting, on
the same tree database. Like T12 it is routed with timing far off, as a full pass on the frozen RTL
that shows every class of violation, not as a candidate for sign-off.

Detailed route (``make top-route TOP_CORES=12``): 1 h 42 min for ``detailed_route`` (1 h 46 min
for the step), peak 36.6 GB. Violations after each iteration: 53,807, 9,674, 7,146, 273, 57, 52,
52, then 0. 3,460.9 mm of wire (M2 598, M3 853, M4 879, M5 439, M6 507, M7 185 mm) and 1,581,140
vias; no antenna violation (the kit has no antenna rules). Twelve threads took about half the time
of T12's seven. ``make top-final`` (fill, extraction, final report, GDS merge): 14 minutes.

.. image:: ../doc/images/disp_top_route_t19.png

Cells by unit on T19's ``6_final.odb`` (``make top-image``, the colours of T12's picture).

Final report of the flow (extracted parasitics for each corner): setup -491.6 ps at SS
(``u_bank6/wr_bus[744]``), TNS -1,089.7 ns; hold -138.0 ps at SS and -118.1 ps at FF. Register clock
arrival at SS 896.2 to 1,113.1 ps (mean 957.0), port registers -60.8 to +156.2 ps of the mean; bank
clock pins 680.9 to 759.3 ps. The routed worst slack is 61 ps below the global route's (-430.6 ps).

Sign-off, whole (``signoff run signoff/disp_top.toml``, 72 minutes)
-------------------------------------------------------------------

Every check ran, drc included. PASS: lock, size, design, bench (16 of 16), structure, placement,
equiv, coverage, grid, crossings, gatesim (24 of 24), macros, rtl, mutants, parasitics, corners,
lvs (traced; the kit has no LVS deck), power, drc (3 of 3), exceptions, constrained, sdc, routing,
levels and goals. N/A: frozen, rebuilt, faults (none listed) and antenna (no rules in the kit).

* slack (open): setup -491.6 ps at SS func (7,895 of 43,277 endpoints, TNS -993.4 ns,
  ``u_crossbar.g_bus[2].bus_data[130]`` to ``u_bank6/wr_bus[744]``), -236.6 ps at TT, -82.6 ps at
  FF; output setup -461.6 ps at SS (``rd_data[300]``, 836 of 2,289); hold -138.0 ps at SS (2,133
  endpoints), -109.4 ps at TT, -118.1 ps at FF (3,381 endpoints); the same in shift. The pulse-width
  misses of T12 are gone.
* clocks (open): port-register skew 156.2 ps at SS, 135.6 ps at TT, 122.1 ps at FF (limit 44.4 ps;
  ``u_read_control.response_data[881]`` on the latest gated tree), 363 of 16,171 clock pins over 60
  ps of slew at TT (120.8 ps at ``u_segment_table.g_buffer[0].buffer_start[70]``), against 3,336
  pins in T12.
* electrical (open): 2,276 slew pins over 320 ps at SS (769.5 ps on a logic net), 1,198 at TT, 1,010
  at FF; one capacitance pin over (46.9 fF against 46.1). ``scan_en`` no longer appears: the leaf
  gate copies' SE pins have buffer trees (T12: 6,863 slew pins, led by ``scan_en`` at 1.208 ns).
* ir: static drop 1.289% on VDD (9.02 mV at ``u_bank6``) and 1.287% on VSS, within the top's 2%.
  The placed estimate of ``make top-ir-probe`` read 1.29%. The item failed only on the pending row
  that T12's drop had needed, which the sign-off asked to remove.
* record: runs/signoff.csv had no row for the top.

The run ended SIGNOFF FAIL: 25 passed; failed ir (the stale pending row) and record; open slack,
clocks and electrical. The pending row was removed, the remaining rows take T19's figures, and the
whole run was repeated with ``--record`` on the same layout (71 minutes, the routing check 4,243 s
of it): the same figures, ir PASS (1.289% / 1.287%), 15 figures written to ``runs/signoff.csv``,
and the verdict::

  SIGNOFF OPEN disp_top (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The worst setup path at SS (sign-off's report)::

      1.0728 ^ u_crossbar.g_bus[2].bus_data[130]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  2  63.8404 0.0251 0.1316 1.5038 v place45322/Y (BUFx12f_ASAP7_75t_L)
  2  45.7107 0.1292 0.2857 1.7894 v place45321/Y (BUFx4f_ASAP7_75t_L)
  1  30.5457 0.0417 0.1938 1.9833 v wire58680/Y (BUFx8_ASAP7_75t_L)
  1  17.1718 0.0432 0.1330 2.1163 v wire58679/Y (BUFx6f_ASAP7_75t_L)
                    0.0169 2.1332 v u_bank6/wr_bus[744] (disp_bank)
             ...    0.0009 1.5645 ^ u_bank6/clk (disp_bank)
                           -0.4916   slack (VIOLATED)

The crossbar register launches 141 ps after bank 6's registers see their clock (pin 676.5 ps plus
256 ps inside), and 922 ps pass from its output to the bank's pin, 480 ps of them in two stages
that drive 45.7 and 30.5 fF of routed bus. The first is what the global route's rebalancing of the
tree addresses (trial T18-cb), the second repeaters on long nets (trial T18-wl).

Own checks on T19
-----------------

* ``scripts/flat_timing.tcl`` (top and the bank's ECO netlist and SPEF for each copy): setup
  -499.7 ps at SS func (9,003 endpoints) and -142.3 ps at FF func; hold -138.0 ps at SS func and
  -119.9 ps at FF func, -115.1 / -54.1 ps in shift; setup in shift passes; port-register skew 169.4 ps
  at SS and 131.0 ps at FF against 44.4 ps: FAIL. 407 top and 1,288 bank drivers are unannotated.
* ``scripts/slvt_share.tcl``: 3.2% (2,708 of 85,127 standard cells), limit 28%: PASS.
* ``scripts/idle_power.py`` (TT, standard cells, clock tree included): idle 34.72 mW against the
  workload's 236.60 mW, 14.7%, limit 15%: PASS, with little room. 30.7 mW of the idle power is in
  the clock tree (T12: 12.8%).
* ``scripts/scan_shift.py`` with the bank's ECO database: 26 chains, 43,747 of 43,747 scan flops,
  no wrong or unknown bit (Icarus, 7,205 cycles, 22 minutes): PASS.
* ``scripts/ir_split.py`` first failed on the first run's IR item (the stale pending row's
  message, which it cannot read as a drop). On the repeated run: VDD 1.683% (bank 0.395% of its 1%,
  top 1.289% of its 2%), VSS 1.714% (0.427% and 1.287%), limit 3%: PASS.
* The hand-off views (``make top-views``): GDS, LEF, netlist, SDC, and a Liberty view and SPEF for
  each corner, each Liberty view written in a session with one corner loaded.

The commits after T19 change the tree and global-route stages (the rebalance of trial T18-cb on by
default, two trial options unset), so a build from a later commit differs from T19 from the tree on.

Runs S11 and T21: ``make -j3 -k signoff`` from a clean checkout
----------------------------------------------------------------

A clone of commit 2e1f086 into an empty folder, with an empty build folder, ran ``make -j3 -k signoff
FLOW_CORES=14 TOP_CORES=12`` once, from 13:02 to 18:03 on 2026-12-25 (5 h 1 min). The first two attempts
stopped within a minute on two faults of the Makefile that only a parallel make from nothing shows,
and were mended before the run (commits dd09e54 and 2e1f086): the flow's own steps ran side by side
under make's job server (``1_1_yosys_canonicalize.rtlil not found``), so they now run with ``-j1``;
and the top's synthesis hashed the bank's views before they existed, so it now waits for them. The
IR split, which reads both sign-off runs, now runs after both, and each run's exit status is kept in
``build/signoff/status`` so that an open run does not stop the rest.

.. list-table::
   :header-rows: 1

   * - step
     - finished
     - minutes
   * - bank synthesis to routed ECO database and views
     - 13:50
     - 48
   * - bank sign-off, whole (beside the top's flow): SIGNOFF PASS, 27 checks
     - 13:58
     - 8
   * - top synthesis, floorplan and placement
     - 14:13
     - 23
   * - top tree
     - 14:23
     - 10
   * - top global route
     - 14:49
     - 26
   * - top detailed route (12 threads, peak 37.4 GB, 0 violations after the 7th iteration)
     - 16:46
     - 117
   * - top final report, GDS merge
     - 17:00
     - 14
   * - top views (three corners, a session each) and picture
     - 17:04
     - 4
   * - top sign-off, whole, and the own checks beside it, then the IR split
     - 18:03
     - 59

The bank's figures equal run S10's (setup +3.3 ps, hold +7.8 ps at sign-off). The top's tree and
global route equal run T20's to the last digit (-377.4 ps, TNS -840,049.4 ps at global route), so
the flow repeats exactly with the thread counts pinned. Detailed route: 3,460.5 mm of wire and
1,575,763 vias (T19: 3,460.9 mm, 1,581,140).

Top sign-off on T21 (``signoff run signoff/disp_top.toml``, inside ``make signoff``, 58 minutes):
SIGNOFF FAIL, 25 passed. Passed: size, placement, bench, design, equiv, structure, coverage, grid,
crossings, gatesim, rtl, macros, mutants, power, parasitics, corners, lvs, ir (1.289% VDD, 1.287%
VSS), drc, constrained, exceptions, sdc, routing (3,491 s, the long pole), levels and goals. Failed:
record, on the setup figure alone (-0.46707 ns against T19's recorded -0.49164 ns, outside 2% of the
period); the figures were renewed afterwards on the same layout with ``--only slack --record``.
N/A: lock
(a clone holds no locked limits, so the command found no lock to compare), frozen,
antenna, rebuilt. Open:

* slack: setup -467.1 ps at SS func (7,819 of 43,277 endpoints, TNS -967.4 ns;
  ``u_crossbar.g_bus[1].bus_data[142]`` to ``u_bank7/wr_bus[466]``), -211.2 ps at TT, -55.9 ps at FF;
  output setup -434.5 ps at SS (``rd_data[300]``, 723 of 2,289); hold -148.2 ps at SS (1,558
  endpoints, ``lane1_data[61]`` to a lane entry), -126.5 ps at TT, -120.3 ps at FF (2,608 endpoints,
  the read control's first flag); the same hold in shift. Against T19: setup 24.5 ps better, output
  27.1 ps better, hold 10 ps worse at SS, as trial T18-cb showed for the rebalance.
* clocks: port-register skew 127.7 ps at SS (291 of 3,597 port registers over 44.4 ps;
  ``u_read_control.response_data[881]``), 114.4 ps at TT, 105.2 ps at FF (T19: 156.2, 135.6 and
  122.1 ps, 819 over); 376 of 16,171 clock pins over 60 ps of slew at TT (121.7 ps worst; T19: 363).
* electrical: 2,250 pins over 320 ps of slew at SS (761.2 ps worst), 1,174 at TT, 1,017 at FF; one
  capacitance pin (46.4 fF against 46.1 fF at SS).

Own checks in the same make run:

* ``scripts/fourstate_reset.sh``: no control or data output unknown after reset: PASS.
* ``scripts/slvt_share.tcl``: bank 0.4% (90 of 25,279 cells), top 3.2% (2,708 of 84,933): PASS.
* ``scripts/scan_shift.py``: bank 2 chains, 3,448 flops; top 26 chains, 43,747 flops with the bank's
  ECO database; no wrong or unknown bit (the top's Icarus run took 17.5 minutes): PASS.
* ``scripts/flat_timing.tcl``: setup -452.1 ps at SS func (8,834 endpoints), -125.2 ps at FF func;
  hold -165.3 ps at SS func (1,862 endpoints), -126.8 ps at FF func (3,058), -76.5 / -33.9 ps in
  shift (14 and 3 endpoints); setup in shift passes; port-register skew 144.9 ps at SS and 115.8 ps
  at FF against 44.4 ps: FAIL (T19: -499.7, -138.0 and 169.4 ps).
* ``scripts/idle_power.py``: idle 34.41 mW against the workload's 236.29 mW, 14.6%, limit 15%: PASS.
* ``scripts/ir_split.py`` after both sign-off runs: VDD 1.683% (bank 0.395%, top 1.289%), VSS 1.714%
  (0.427% and 1.287%), limit 3%: PASS.

``make`` ended with status 2 (``Target 'signoff' not remade because of errors``), from the flat
timing check's FAIL and the top's open sign-off, and ``build/signoff/status`` held 0 for the bank
and 1 for the top. Every step ran: nothing was skipped by ``-k``. The layout picture of T21 is
``doc/images/disp_top_route_t21.png`` (``make top-image`` in the same clone after the final stage).

.. image:: ../doc/images/disp_top_route_t21.png
   :alt: routed top, run T21

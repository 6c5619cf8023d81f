Release 1.0 run
===============

The release run is ``make -j3 -k signoff FLOW_CORES=14 TOP_CORES=12`` on a clean clone of the
release commit, with an empty build folder, followed by ``signoff run signoff/NAME.toml --release``
on each level.

Commit 3c6f9f6
--------------

Started on 2026-12-26 at 18:21 UTC in a fresh clone of commit 3c6f9f6 whose ``build`` is an empty
folder of its own. A first start at 16:59 on commit 3566230 was stopped after 20 minutes and its
folder emptied: its bank route had begun beside the top ECO's router on T26, and the machine's memory
ran out. From 18:35 to 19:56 the bank's detailed route of this run was held paused (its process
stopped, 0.2 GB) until that router ended; a pause leaves its results unchanged.

Bank (``disp_bank``): the whole ``signoff run`` inside ``make signoff`` ended at 20:33 with
``SIGNOFF PASS disp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``,
with the same figures as run S12 (setup +3.3 ps and hold +7.8 ps at sign-off, die 11,816 um2, cell
area 3,457.9 um2, strip 75.22 cycles, read latency 7).

Top (``disp_top``): in its global placement at 21:40 (started at about 20:35, after its floorplan),
when the run was stopped. The same command was started again in the same
clone at 21:59 UTC on 2026-12-26. Make found the bank's stages and the top's synthesis and floorplan
done by their inputs' digests and went on from the top's placement. It also ran the bank's whole
sign-off again (``SIGNOFF PASS disp_bank: 29 passed``, the same figures), because the sign-off target
has no stamp of its own.

The top's stages in this run, at the slow corner:

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - global placement
     - 23:13
     - timing-driven, about 70 minutes on 12 threads
   * - placement repair
     - 23:28
     - setup -25.7 ps (TNS -1.39 ns) in the placer's estimate
   * - clock tree and balance
     - 23:40
     - 4,274 leaves from 743.2 to 803.7 ps at SS (mean 766.5 ps), 428.1 to 472.7 ps at FF
   * - global route and its repair
     - 00:26
     - 3 units of overflow (M4), 31.9% of the tracks; setup -225.4 ps before repair and -117.6 ps
       after three rounds (TNS -62.3 ns, the rank unit, lane heads and segment scan lead), hold
       -44.0 ps
   * - detailed route
     - 02:11
     - no violation (54,104 after the first iteration), 1 h 51 min on 12 threads, 39.5 GB peak,
       4,016.6 mm of wire, 1,778,022 vias
   * - final report (extracted parasitics, each corner)
     - 02:31
     - setup -168.4 ps at SS (TNS -71.2 ns, ``u_registers.drop_group_read[6]``), hold -40.7 ps at SS
       (lane 1's route store) and -34.7 ps at FF (the segment scan's rows)
   * - timing ECO, edit session
     - 02:40
     - 522 slew buffers, 801 faster cells (SLVT 6,287 of 115,216), 118 clock buffers on 122 early
       port registers, 237 hold delay cells; setup -168.4 to -131.4 ps at SS and hold to +2.8 ps (SS)
       and +1.0 ps (FF) before the new nets' parasitics
   * - timing ECO, whole detailed route from the edit session's guides
     - 04:27
     - no violation, 1 h 44 min on 12 threads, 37.6 GB peak, 4,016.7 mm of wire, 1,793,403 vias
   * - ECO database's final report
     - 04:48
     - setup -192.7 ps at SS (TNS -62.2 ns, ``u_bank0/inject_bit1[7]``, the injection fields through a
       slew buffer beside the bank pin, as in T26 after its ECO), hold -4.8 ps at SS and -19.2 ps at
       FF; clock mean 844.0 ps at SS, port registers -45.2 to +50.9 ps from it (R6 allows 44.4)
   * - GDS
     - 04:49
     - the eight banks' ECO layout merged at the top's GDS step
   * - views (Liberty of each corner in a session of its own, LEF, SPEF, netlist)
     - 05:18
     - stopped soon after it began at 04:49, when the run was stopped, and started again at 05:10
       from the finished ECO stage; about 3 minutes a corner
   * - project's own checks (release commit's scripts)
     - 06:40
     - see below
   * - the top's whole sign-off inside ``make signoff``
     - 07:43
     - ``SIGNOFF FAIL disp_top (not signed off): 26 passed; failed: record; open: slack, clocks,
       electrical``; its routing check alone took 8,199 s
   * - IR split of both sign-off runs
     - 07:43
     - 1.679% VDD and 1.710% VSS of 3% (pass)

The global route after repair is 32.9 ps worse than T26's (-84.7 ps, TNS -16 ns). The two layouts
differ in three ways: the release's RTL flags the segment table buffers' writes a cycle ahead (from
trial T27, commit be554f8), its placement script adds the scan-out port buffers, and it places with
12 threads where T26's placement ran on 5, which changes the global placer's result. The rank unit
leads here (441 failing endpoints, -89.0 ps), as the rank loop's placement moved by up to 90 ps
between trials T29 to T31.

``signoff run signoff/disp_bank.toml --release`` in the release clone, after the bank's run above:
``SIGNOFF PASS disp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``.

The ECO improved the total (-71.2 to -62.2 ns) and hold, and made the worst path worse (-168.4 to
-192.7 ps), the same way as on T26: its slew buffers stand beside their slow loads at the far end
of long nets, and the whole route lays those nets anew. The ECO script after the release commit
puts them halfway between driver and loads (commit d552a9b); that change is not in release 1.0.

Sign-off of the top
-------------------

The top's sign-off inside ``make signoff`` ran from about 05:35 to 07:43 on 2026-12-27. Its figures
are those of the flow's final report on the ECO database:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - result
   * - slack (open)
     - setup -192.7 ps at SS on 1,145 of 63,076 endpoints (TNS -62.8 ns), ``u_registers.inject_fields[21]``
       to ``u_bank0/inject_bit1[7]``; TT +27.1 ps and FF +111.5 ps; hold -1.7 ps at SS (4 endpoints),
       -0.3 ps at TT (1) and -19.2 ps at FF (7), ``u_segment_scan.clipped[40]`` into the table buffer;
       outputs met (+56.4 ps setup, +33.0 ps hold); shift met for setup, the same hold misses
   * - clocks (open)
     - 9 of 2,954 port registers over 44.4 ps at SS (``u_read_control.west_request_row[3]`` at +50.9
       ps), 6 at TT (+48.1 ps) and FF (+45.7 ps); 3 ``reg_clk`` pins of the register bridge at 121.6 ps
       of slew at TT against 60 ps; ``reg_clk`` port registers within 87.5 ps of 200
   * - electrical (open)
     - 239 pins over 320 ps of slew at SS, 159 at TT and 143 at FF, the worst ``eco_slew_453/A`` at
       622.3 ps
   * - record (fail)
     - 6 of 17 figures within 2% of ``runs/signoff.csv``, which holds the top's figures of run T21,
       before Revision 1 (setup -467.1 ps, 53,424 synthesized cells, die 197,200 um\ :sup:`2`)
   * - the other 26
     - pass: lock, size, bench (16), design, structure, placement, equiv, coverage, crossings, grid,
       gatesim (24 of 24, read latency 7 for every bank), rtl, mutants, macros, parasitics, corners,
       drc, exceptions, constrained, sdc, power (434.8 mW at TT, 100% annotated), lvs, ir (1.285% /
       1.283% of 2%), routing (0 violations, 4,016.7 mm, 1,793,403 vias), levels, goals

``signoff run signoff/disp_top.toml --release`` in the release clone, after the run above, from 07:45
to 09:46 (its routing check 7,276 s), with the same figures:

.. code-block:: text

   FAIL  slack        fail setup/func/SS: -0.19266 ns (at least 0), u_registers.inject_fields[21]$_SDFF_PN0_/QN
                      to u_bank0/inject_bit1[7]; 1145 of 63076 endpoints miss, by 62.77 ns in all
                      fail hold/func/FF: -0.019207 ns (at least 0), u_segment_scan.clipped[40]$_DFF_P_/QN to
                      u_segment_table.g_buffer[1].buffer_clipped[40]$_DFF_P_/D; 7 of 63031 endpoints miss
   FAIL  clocks       fail port_skew/func/SS/clk: 0.050932 ns (at most 0.0444), 9 of 2954 port registers over
                      fail slew/func/TT: 121.58 ps (at most 60), u_reg_bridge.request_level$_SDFFE_PN0P_/CLK
   FAIL  electrical   fail slew/func/SS: 239 pins over; worst eco_slew_453/A 0.6223 ns (at most 0.32)
   PASS  routing      6 of 6 items passed, 7276 s
   FAIL  record       6 of 17 items passed, 0 s
   SIGNOFF FAIL disp_top (not signed off): 26 passed; failed: slack, clocks, electrical, record;
     not applicable: frozen, antenna, rebuilt, faults

In a release run an item on the pending list fails instead of standing open, so slack, clocks and
electrical are failures here. Release 1.0 is therefore declared not signed off.

Own checks
----------

``make signoff`` runs the project's own checks with the release commit's scripts. Two of them were
corrected after the release commit (commit d662fb5: the stitched flat SPEF, and the leaf copies of
the clock gates annotated from their enable's register), so both were run again with those scripts
on the release's ECO databases (``make check-flat-timing check-idle-power`` with ``CHECKS_DIR`` and
the release's results folders).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - release commit's scripts
     - scripts of commit d662fb5
   * - four-state reset (RTL)
     - pass (777 samples, no unknown)
     - not run again
   * - SLVT share
     - bank 0.4%, top 5.4% (6,287 of 115,571), pass
     - not run again
   * - scan shift
     - bank 2 chains, top 31 chains, 52,321 of 52,321 scan flops through the banks, 0 wrong, pass
       (30 min of Icarus)
     - not run again
   * - idle power ratio
     - fail: 93.3% annotated, below the script's 95% floor, so no ratio
     - 13.9% (35.71 of 256.65 mW), 97.2% annotated, pass
   * - flat timing, setup at SS func
     - -207.6 ps (1,137 endpoints), fail
     - -202.7 ps (1,176 endpoints, TNS -65.3 ns), fail
   * - flat timing, hold SS / FF
     - -14.8 / -19.2 ps, fail
     - -1.7 / -19.2 ps, fail (the top's own paths, as at sign-off)
   * - flat timing, port-register skew SS / FF
     - 88.7 / 72.5 ps, fail
     - 78.1 / 67.5 ps (the write relays' payload registers late), fail
   * - IR split
     - 1.679% VDD, 1.710% VSS of 3%, pass
     - not run again

The scan shift is the first on a Revision 1 top: every chain of the top and of the eight banks
shifts its pattern through with no wrong or unknown bit.

Hand-off from the release build
-------------------------------

From main (commit bd929f7, which moves the mode SDCs' patched Liberty copies out of the views folders
after they had made ``SHA256SUMS`` fail on the first attempt), with ``HANDOFF_BUILD`` set to the release
build: ``make handoff`` gathered 24 files (GDS, LEF, Liberty and SPEF of three corners, netlist, SDC of
two modes and pin order of each level), and its GDS check passed (8 copies of ``disp_bank``, 291,372
shapes on 13 layers in each). ``make pin-order`` wrote ``doc/pins`` from the release's ECO databases
(pin order unchanged from S12 and T26), ``make port-budgets`` the integration notes' budget tables,
and ``scripts/floorplan_figures.tcl`` and ``flow/disp_top/layout_image.tcl`` the floorplan record's
figures and picture.

Duration
--------

The run was stopped twice, at 21:40 and at about 04:50, and each time started again from its
finished stages, which make found by their inputs' digests: the first time with the same command, the
second time with ``make -j1 top-views`` and then ``make -j2 -k signoff``, so that the views' sessions
did not share the machine's memory with the sign-off runs. It ran 18:21 to 21:40,
21:59 to about 04:50 and 05:10 to 07:43, about 12 h 40 min in all. The bank took 2 h 12 min to its
sign-off (1 h 21 min of it paused), the top from its floorplan to the ECO database's final report
about 7 h 55 min, and the views, own checks and the top's sign-off the last 2 h 33 min.


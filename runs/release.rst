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
when the working session ended and stopped the run. The same command was started again in the same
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
   * - GDS, views and the top's sign-off
     - started 04:49
     - not finished when this record was written; the run goes on from its finished stages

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

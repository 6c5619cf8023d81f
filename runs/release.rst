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

Top (``disp_top``): in its global placement at 21:40 (started at about 20:35, after its floorplan), when this session's record was written. The run goes on from its finished stages in the next session.

``signoff run signoff/disp_bank.toml --release`` in the release clone, after the bank's run above:
``SIGNOFF PASS disp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``.

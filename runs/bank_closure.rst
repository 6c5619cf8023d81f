Bank closure to sign-off (runs C5 to S10 and S12)
=================================================

Run S1 left five failing items: setup, slew, clock-pin slew with port skew, IR drop and the record.
The causes were in the tree, the grid and the repair, and each fix went into the next run.

* Tree: clusters of 20 um, every leaf net whose sinks straddle a memory split onto a buffer on each
  side, each clock gate and the ungated subtree re-hung so that each group's mean lies near the
  registers' mean, and each memory on a BUFx12f of its own (``flow/disp_bank/cts_repair.tcl``).
* Grid: M5 straps every 2.7 um in place of 5.4 um.
* Repair: hold margin 12 ps, setup margin 5 ps, slew and load margins 20%, and ``repair_design`` again
  after the stock repair at global route (``grt_repair.tcl``), since setup repair had taken out
  repair_design's buffers (66 slew violations at 420 to 456 ps in G5).
* ECO: ``eco_timing.tcl`` keeps footprints. It swaps hold delay cells to LVT on setup-failing paths,
  inserts buffers only in filler gaps, and reroutes the nets of every changed cell. A first try (E9)
  left 92 opens because a swapped master kept its wires but lost their ties to the pins, so E10 reroutes
  the nets of every swapped cell.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup ps
     - hold ps
     - other figures
   * - C5
     - clock tree
     - -5.0
     - -19.8 (bus_match only)
     - group means 240.1 to 260.7 ps at SS, memories 191 to 201 ps, 27,065 cells
   * - G6/G8
     - global route
     - -6.6
     - -3.7
     - no overflow (M2 39.7%, M3 45.9%), 0 slew and capacitance violations
   * - F8
     - detailed route
     - -4.62
     -
     - 0 violations after 41 min, 0 slew violations
   * - S2
     - sign-off on F8
     - -11.5 (28 endpoints, bus_match[1])
     - +4.8
     - drop 0.39% VDD / 0.43% VSS, clock-pin slew 50.5 ps at TT, port skew 26.4 / 20.1 / 16.0 ps
   * - S4
     - sign-off on the ECO database
     - +1.9
     - +6.7
     - every check passes, record open

S2 and S4 reported ``SIGNOFF FAIL`` only because the pending rows of the checks that now passed were
still listed (``nothing fails under the pending row disp_bank:slack: remove the row``). The rows are
removed. Sign-off read setup about 6 ps worse and hold about 4 ps better than the flow's own report
with one SPEF per corner.

S5 is the same run with ``--record`` on the committed flow: ``SIGNOFF FAIL disp_bank (not signed off):
27 passed; failed: record``, where the record failed only on ``nothing fails under the pending row
disp_bank:record: remove the row``. Its figures are in ``runs/signoff.csv`` and the row is removed.

S2, E10, S4 and S5 and the bank's views came from the F8 base database. After S2 an unused procedure
was removed from ``cts_repair.tcl``, which changed its stamp, so the base was rebuilt from the clock
tree on. S6 is ``make bank-eco bank-views FLOW_CORES=5`` on that rebuilt base (same commit of the
scripts, five threads), then ``signoff run signoff/disp_bank.toml --record``. The four views it wrote
are byte for byte those of S5, the record wrote the same figures to ``runs/signoff.csv``, and the run
ended ``SIGNOFF PASS disp_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
faults, record`` (setup +1.9 ps, hold +6.7 ps).

Run S7: the bank again after the top's RTL changes
--------------------------------------------------

The bank's bench reads the whole design, and the reset pipeline, the read control and the top had
changed since S6, so the top's ``levels`` check found S6 older than those files. S7 is
``signoff run signoff/disp_bank.toml`` at commit 185b0d5 on the same ECO database (the bank's own
RTL is unchanged): ``SIGNOFF PASS disp_bank: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, goals, faults``, with drc, bench (15 of 15), coverage, mutants, gatesim and rtl among the
passes and ``record`` within 2% of S6's row.

Run S8: the bank rebuilt on a new machine
-----------------------------------------

The new machine started with an empty build folder, so ``make bank-views FLOW_CORES=8`` rebuilt
the bank from the committed files (synthesis to the ECO database and the views, about 70 minutes).
Its ECO round made 24 hold cells faster and added none. ``signoff run signoff/disp_bank.toml`` at
commit cc27660, whose register read path change the bank's bench also reads, then ended
``SIGNOFF PASS disp_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
faults``, with setup +3.3 ps, hold +7.8 ps, 37.75 mW (25.58 mW of it in the memories), static drop
0.427%, and ``record`` within 2% of S6's row. The run took about ten minutes.

The read control and then the top's scan ports changed again after S8 (commits 343f7fd
and bc5ee80), so the whole run was repeated on the same database after each (runs S9 and S10):
``SIGNOFF PASS disp_bank: 28 passed`` both times, with the same figures.

Run S12: the bank on the Revision 1 RTL
---------------------------------------

The bank's views were written again with a slew limit on their input pins, and the bank's bench
compiles the whole top, so the bank's whole run was repeated on its ECO database with the Revision 1
RTL. The first attempt failed the record check alone, because the bench's read latency moved from
6 to 7 cycles as Revision 1 intends (one read relay a bank). The run was repeated with ``--record``
and ended ``SIGNOFF PASS`` with 28 checks. The figures that it wrote to ``runs/signoff.csv``, against
the row of S6:

.. list-table::
   :header-rows: 1

   * - figure
     - S6
     - S12
   * - setup slack
     - +1.9 ps
     - +3.3 ps
   * - hold slack
     - +6.7 ps
     - +7.8 ps
   * - cell area
     - 3,471.5 um\ :sup:`2`
     - 3,457.9 um\ :sup:`2`
   * - power
     - 37.79 mW
     - 37.67 mW
   * - read latency (bench)
     - 6 cycles
     - 7 cycles
   * - strip (bench)
     - 74.97 cycles
     - 75.22 cycles

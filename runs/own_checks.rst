Own checks before the top is routed
===================================

The project's own checks cover what ``signoff run`` does not measure: flat timing across both levels,
the idle power ratio and the IR drop shared between the levels. Each exits 0 on a pass, 1 on a miss
and 2 when it cannot give a sign-off result. Until the top is routed every one of them exits 2, and
the figures below are early estimates, not results.

Flat timing
-----------

``scripts/flat_timing.tcl`` links the top's netlist with the bank's routed netlist in all eight
``u_bank*`` instances, reads the bank's SPEF once per instance with ``-path``, sources
``constraints/disp_top.sdc`` in each mode and runs one OpenSTA session per corner and mode. It needs 95%
of each level's drivers annotated. On the bank alone the same method gives -15.06 ps of setup at SS in
func, which is the bank's sign-off figure (run S1).

On the placed top of T8 (no top parasitics, no clock tree, so clock slews reach 16 ns) it exits 2 with
the note ``no top parasitics: not a sign-off result``. Three bad inputs were tried:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - bank SPEF with 20% of its nets
     - ``u_bank0: 20.8% of its drivers carry parasitics, below 95%``, exit 2
   * - bank SPEF with four times the resistance
     - hold at FF in shift from -173.9 to -340.3 ps at ``u_bank6/request_valid``
   * - ``-path u_bank9``
     - ``Error 276: path instance 'u_bank9' not found``, reported as cannot run

The skew part holds every register on either side of a bank port to 5% of the period (44.4 ps) from the
mean clock arrival of the flat design's ``clk`` registers, at SS and FF in func. OpenSTA does not apply
the bank SPEF's port nets in the flat run, because their drivers and loads sit on both levels, so the
short wire from each bank pin to its first cell is left out.

Idle power
----------

``scripts/idle_power.py`` runs the bench's workload and idle runs with a dump window (``tb/power_dump.sv``,
bound into the bench), turns the dumps into activity per register bit and computes power in OpenSTA at
TT. Standard-cell power is the total less the macros. The workload window is two whole blocks
(1,310 cycles, 2,304 lane beats, 1,058 responses) and the idle window 2,500 cycles with no transfer.

.. list-table::
   :header-rows: 1

   * - design
     - workload mW (clock)
     - idle mW (clock)
     - ratio
   * - bank ``u_bank0``, routed with SPEF
     - 15.68 (2.92)
     - 1.03 (0.77)
     - 6.6%
   * - top placed (T8 netlist, no tree, no SPEF) with eight routed banks
     - 153.92 (24.06)
     - 9.66 (6.84)
     - 6.3%

Glitches are not counted. The top's figure will change once its clock tree is built.

IR drop shared between the levels
---------------------------------

``scripts/ir_split.py`` reads both levels' drop figures from their sign-off runs and holds each level
to its share and their sum to 3% on each rail. With the bank of run S1 (1.155% VDD, 1.384% VSS) and no
top run it exits 2. On made-up top figures of 1.2% and 1.4% it exited 1 (the bank over its 1%), with a
made-up bank of 0.8% and 0.9% it passed, and with a rail missing it exited 2.

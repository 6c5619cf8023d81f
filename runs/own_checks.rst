Own checks before the top is routed
===================================

The project's own checks cover what ``signoff run`` does not measure: flat timing across both levels,
the idle power ratio and the IR drop shared between the levels. Each exits 0 on a pass, 1 on a miss
and 2 when it cannot give a sign-off result. Until the top is routed every one of them exits 2, and
the figures below are early estimates, not results.

Flat timing
-----------

``scripts/flat_timing.tcl`` links the top's netlist with the bank's routed netlist in all eight
``u_bank*`` instances, sources ``constraints/disp_top.sdc`` in each mode and runs one OpenSTA session
per corner and mode. The parasitics come from one flat SPEF that ``scripts/spef_stitch.py`` writes
from the two levels' files: every bank net under each instance's path, and each of the 11,849 nets
that cross a bank's edge joined at the bank pin, so that the top's wire to the pin and the bank's
wire behind it form one network. The check fails when more than 0.01% of the drivers have no
parasitics or only part of their net annotated; the tree's dummy loads, whose outputs have no net,
are not counted. The sessions read the sequential cells' Liberty without the clock gates' open-gate
condition (``scripts/open_gate_liberty.tcl``), because with ``scan_en`` held this OpenSTA build drops
the gates' rising clock edge and shift mode would time no gated register. On the bank alone the
same method gives -15.06 ps of setup at SS in func, which is the bank's sign-off figure (run S1).

Until the stitch, the check read the bank's SPEF once per instance with ``-path``. OpenSTA then left
the bank's side of every boundary net unannotated (11,849 drivers partly annotated on T26 after its
ECO): bank 6's clock pin saw 3.4 fF where the bank's view gives 8.1 fF, and a bank output driver
0.4 fF and no wire where the stitched net has 21.7 fF and 48.6 ps of wire delay. That reading put
a false -26.5 ps hold miss on bank 6's returns into its read relay (+76.2 ps stitched on the same
endpoint). With stock Liberty, shift mode timed no path into a gated register.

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
mean clock arrival of the flat design's ``clk`` registers, at SS and FF in func.

The stitched reading's own check was seen to fail on bad inputs: a bank SPEF cut at a net boundary
(``85464 of 320242 drivers without parasitics, over 0.01%``), a bank SPEF without its 1,485 port nets
(``11849 of 320242 drivers partially annotated, over 0.01%``), and a bank SPEF cut inside a net
(``spef_stitch: ... last D_NET has no *END``). Each stopped the check with exit status 2.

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

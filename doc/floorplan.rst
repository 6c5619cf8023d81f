Floorplan record
================

bandoneon-disp is built as eight hardened copies of the bank partition ``disp_bank`` in two rows of
four, facing a horizontal spine that holds the top's own logic (``disp_top``). The lanes and the
register port enter at the spine's west end, and the read port leaves at its east end. This record
gives the floorplan as it was built and measured in the clean rebuild of commit 2e1f086: run S11 for
the bank, on its ECO database, and run T21 for the top. Each figure names its run. The specification
derives the planned sizes in its Floorplan and Budgets sections, and the run records give the tool's
own lines.

Revision 1 changed the spine: relay stages, a 214 um spine, a read latency of 7 cycles, stage
registers in regions and a new clock tree. None of that is in S11 or T21. Every figure in the
sections below was measured in those two runs. The last section gives what was measured on
Revision 1's first routed layout, trial T26, which has had no sign-off run of its own yet.

Outlines
--------

The bank's core is sized by the flow from its synthesized cell area at 53% utilization, with an
aspect of 3:2 and the long edge on the spine. The top's die follows from the bank's outline, the
channel limit and the spine height (``flow/disp_top/geometry.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - value
     - run
   * - bank die
     - 132.829 x 88.957 um (11,816.1 um\ :sup:`2`)
     - S11
   * - bank core
     - 131.706 x 87.750 um
     - S11
   * - bank utilization at start, placed and at sign-off
     - 53.1% / 56.5% / 59.8%
     - S11
   * - top die
     - 601.128 x 328.050 um (197,200 um\ :sup:`2`)
     - T21
   * - top utilization at sign-off
     - 55.4%
     - T21
   * - bank columns, x of the west edges
     - 20.304, 162.864, 305.424 and 447.984 um
     - T21
   * - rows
     - south at y = 0 (R0), north at y = 239.093 um (MX)
     - T21
   * - channels between columns
     - 9.731 um (limit 10 um)
     - T21
   * - spine, between the rows
     - y = 88.957 to 239.093 um, 150.136 um high
     - T21
   * - spine ends, beyond the outer columns
     - 20.304 um west, 20.315 um east
     - T21

Bank b stands in column b/2 (0 at the west end) and row b mod 2 (0 south). The column step is the
bank's width plus the 10 um channel limit, rounded down to a multiple of 0.432 um so that the banks'
M3 and M5 pins stay on the top's tracks. That gives the 9.731 um channels.

Inside the bank, the two 64x256 halves (33.25 x 46.8 um each) stand against the south edge at x =
35.166 um (mirrored, MY) and x = 88.416 um, with their pin edges facing a 20.0 um logic channel. The
128x64 map (8.36 x 33.6 um) stands on half B at y = 49.392 um. Every signal pin is on the north edge,
which faces the spine (see the integration notes, Pin order).

Spine height
------------

The spine must carry every bus along its length and take the read port's pins on the east edge.
The specification sets two floors for its height:

* wires. At the east column the spine carries 4 x 290 write wires and about 8 x 283 read wires, about
  3,400 in all. At half of the M4 and M6 tracks and a third of M2 that needs about 125 um.
* pins. The read port has 2,263 pins on the east edge. At one pin on every second track of M4 (48 nm
  pitch) and M6 (64 nm), the edge takes 18.2 pins per um, so they need 124 um.

The spine starts at 150 um and never goes below 125 um (design review, R8). A scratch global route
of run T8 used 75 to 81% of the horizontal tracks where the rank and segment units sit under all four
write buses, and a 125 um spine would have pushed that past 95%, so the height stayed at 150 um.
The die's height is two bank heights and the spine, rounded up to whole 0.27 um rows: 2 x 88.957 +
150 = 327.914 um becomes 328.050 um, and the spine 150.136 um.

In T21 the pins take 2,263 of the 2,701 slots of the east edge (84%), and 747 on the west. The
global route used 45% of M2, 42% of M3, 49% of M4, 25% of M5, 40% of M6 and 20% of M7, with 6 units
of overflow. Horizontal use peaked at 78% in the row of cells along the south banks' pin edge (y =
90 um) and at 72% inside the spine, at x = 300 to 325 um.

Long buses
----------

Four write buses of 290 bits run from the crossbar at the west end along the whole spine to all
eight banks, and 2,248 read return bits converge from the banks on the collection register at the
east end. The top's signal wire in T21 is on M2 to M7. Its global route keeps more of M2 and M3
free for pin access than of the upper layers (adjustments M2 0.35, M3 0.25, M4 and M5 0.10, M6 and
M7 0.05) and gives the worst tenth of the nets by slack priority and a resistance cost, so that they
rise to the upper layers. The clock routes on M4 to M7. M2, M4 and M6 run along the spine, and M3,
M5 and M7 across it.

For this record the routed wire of the two bus groups was summed layer by layer in T21's final DEF:
every net from a crossbar bus register through its repeaters to a bank's ``wr_bus`` pin, and every
net from a bank's ``rs_data`` and ``rs_map`` pins through repeaters to the collection register.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - layer
     - write buses (9,280 bank pins)
     - read returns (2,248 bank pins)
     - whole top (sign-off)
   * - M2
     - 256.3 mm (15%)
     - 45.1 mm (13%)
     - 598.3 mm
   * - M3
     - 410.1 mm (23%)
     - 70.3 mm (21%)
     - 852.3 mm
   * - M4
     - 475.5 mm (27%)
     - 98.9 mm (29%)
     - 878.6 mm
   * - M5
     - 268.8 mm (15%)
     - 78.0 mm (23%)
     - 439.4 mm
   * - M6
     - 271.7 mm (15%)
     - 39.3 mm (12%)
     - 507.0 mm
   * - M7
     - 82.1 mm (5%)
     - 7.7 mm (2%)
     - 184.8 mm
   * - all
     - 1,764.6 mm on 15,229 nets
     - 339.1 mm on 3,343 nets
     - 3,460.5 mm

The write buses are half of the top's wire. 38% of their length is on M2 and M3, whose resistance
(46 and 36 ohm/um) is two to four times that of M5 to M7. A write bus to the east column is the top's
worst setup path at sign-off (-467.1 ps at SS, ``u_crossbar.g_bus[1].bus_data[142]`` to
``u_bank7/wr_bus[466]``, T21).

Clock tree
----------

``clk`` enters on the west edge at y = 161.7 um, next to the spine's centre line (164.0 um). The
trunk is built by ``flow/disp_top/clock_trunk.tcl``, the tree below it by the flow's tree builder,
and the balance and repair by ``clock_balance.tcl``, ``clock_rebalance.tcl`` and
``clock_repair.tcl``:

* trunk. Three ``BUFx12f`` repeaters every 100 um along the centre line to a centre buffer, one
  branch buffer for each half and one tap buffer at each column's centre.
* taps. Each tap drives its column's two bank ``clk`` pins and two root buffers, one for the
  column's clock gates and one for its ungated registers.
* tree. ``BUFx12f`` below each root, with clusters of at most 16 sinks within 20 um. Each clock gate
  is copied behind the leaf buffers of its tree as an ``ICGx5``, so that a copy is clocked only its own
  delay ahead of its registers.
* balance. ``BUFx2`` delay chains bring every register group to the latest group's mean arrival at
  SS, and each bank ``clk`` pin to that time less the bank's own insertion delay, read from its slow
  timing view. This is done after the tree and again on the global route's parasitics.

T21's final database holds 1,669 tree buffers, 160 leaf buffers, 1,421 leaf gate copies and 1,713
delay buffers on ``clk``. The arrivals below are from T21's final report (extracted parasitics) and
its sign-off. The bank's own insertion delay, from its clock pin to the mean of its registers, is
from S11's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - SS
     - FF
     - run
   * - mean arrival at the top's 16,094 ``clk`` registers
     - 955.4 ps
     - 552.3 ps
     - T21
   * - spread of those registers
     - 901.0 to 1,083.1 ps
     - 508.0 to 657.4 ps
     - T21
   * - 3,597 port registers, from the mean
     - -51.7 to +127.7 ps
     - -44.0 to +105.2 ps
     - T21
   * - port registers over the 44.4 ps limit
     - 291
     - 164
     - T21
   * - bank ``clk`` pins
     - 698.2 to 728.0 ps
     - 394.1 to 421.2 ps
     - T21
   * - bank insertion delay, pin to mean register
     - 251.3 ps
     - 146.4 ps
     - S11
   * - bank port registers, from the mean
     - 17.5 ps
     - 14.8 ps
     - S11
   * - ``reg_clk``, mean arrival and port skew
     - 223.3 ps, 21.2 ps
     - 120.2 ps, 12.4 ps
     - T21

A bank's registers therefore see the clock at about 950 to 979 ps at SS, around the top's mean of
955.4 ps. The port registers' skew is the top's main clock miss. The latest are the read control's
collection registers at the east end (``u_read_control.response_data[881]``, +127.7 ps at SS). At TT,
376 of 16,171 clock pins are over 60 ps of slew (121.7 ps worst, T21). The tree takes 30.4 of the
34.4 mW of idle power (T21).

Power grid and IR drop
----------------------

M8 and M9 carry power only. The bank's grid ends in M6 straps, which are its supply pins, and the top
joins them from its M7 straps through V6.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - level
     - grid
   * - bank
     - M1 and M2 rails on the cell rows (0.54 um), M5 straps at 2.7 um, M6 straps at 5.4 um (the supply
       pins, 17 shapes a rail). M5 at 2.7 um over the memories joins their M4 supply stripes.
   * - top
     - M1 and M2 rails, M5 and M6 straps at 5.4 um in the spine. M7 (0.544 um wide) at 5.4 um, M8 and
       M9 (1.6 um) at 8.0 um over the whole die, fed from the M9 pins (74 VDD and 75 VSS shapes). The
       banks' M6 pins join M7 through V6 with a cut pitch of 0.34 x 0.08 um.

The static drop limit of 3% per rail is shared between the levels, because their drops add: 1% inside
a bank and 2% at the top. The top's M7, M8 and M9 pitches were chosen on placed estimates after the
first routed top read 3.51% (runs T12 and T17).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - rail
     - bank (S11), of 1%
     - top (T21), of 2%
     - both, of 3%
   * - VDD
     - 0.395% (2.76 mV at the map)
     - 1.289% (9.02 mV at ``u_bank6``)
     - 1.683%
   * - VSS
     - 0.427% (2.99 mV at the map)
     - 1.287% (9.01 mV at ``u_bank4``)
     - 1.714%

The drops are sign-off's static analysis with ideal supplies at the pins. The sums are
``scripts/ir_split.py`` on both runs' reports.

Read latency and idle power
---------------------------

In run T21 a read request was captured at the east end (E0), crossed the spine to the bank's input
register (E1), read the memories and map (E2), checked the syndromes (E3), left the bank's output
register (E4) and was caught by the collection register at the east end (E5), which drove the
``rd_*`` ports, so the latency was 6 cycles. Revision 1 puts a read relay for each bank between E4 and
the collection register, which becomes E6, and a copy of the request register near the spine's
centre for columns 0 and 1, so the latency is 7 cycles on the bench (the limit); it has not been
measured on a routed Revision 1 layout yet. The specification gives each stage's budget in its Read
path and latency section.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - limit
     - measured
     - run
   * - read latency, request to data at the top's ports
     - 7 cycles, equal for every bank
     - 6 cycles for every bank (least 6, most 6)
     - T21 sign-off bench
   * - idle standard-cell power against the workload's
     - 15%
     - 14.6% (34.41 of 236.29 mW)
     - T21, ``scripts/idle_power.py``

The latency is the bench's figure on the RTL of commit 2e1f086, and the gate-level runs of T21's
final netlist pass the same tests. The idle ratio is measured on T21's routed top with the bank's ECO
netlist, each with its own SPEF, at TT, from the bench's idle and workload runs. It counts the clock
tree (30.43 mW idle, 52.02 mW in the workload) and leaves the memories out.

Routed layout
-------------

.. image:: images/disp_top_route_t21.png
   :alt: routed top of run T21, cells coloured by unit

The routed top of T21, 601.1 x 328.1 um, cells coloured by unit from its final database: the banks
in grey-blue above and below the spine, the lanes and route stores at the west end, the rank unit,
histograms, segment units and crossbar in the middle, and the read control's collection register in
purple along the east half.

Revision 1, trial T26
---------------------

.. image:: images/disp_top_route_t26.png
   :alt: routed top of trial T26, cells coloured by unit

T26 (commit 70fd1e0) is 601.1 x 392.0 um with a 214 um spine. Its stage registers stand in the
regions of the specification's Floorplan section, found by query from the placed banks and ports,
and the floorplan check held them (``PASS: floorplan targets held``). In the picture the lane
buffers, crossbar and the rank unit sit at the centre, the lane ports and histograms at the west end
and the collection register against the east edge.

.. list-table::
   :header-rows: 1

   * - figure
     - T26
   * - clock arrival at the top's 24,664 registers after the tree, SS
     - mean 765.3 ps, 677.7 to 803.8 ps
   * - port registers from the mean after the tree
     - -87.7 to +25.1 ps at SS, -46.8 to +23.9 ps at FF (R6 allows 44.4 ps)
   * - banks' clock pins after the tree, SS
     - 500.6 to 509.8 ps
   * - detailed route
     - no violation, 3,988 mm of wire, 1,757,714 vias
   * - static IR drop, the flow's own analysis
     - 1.52%
   * - setup and hold, the flow's final report
     - -116.6 ps setup at SS, -37.2 ps hold at SS, -27.0 ps hold at FF

Read latency and idle power were not measured on T26.

What was not checked
--------------------

T21 is not signed off. Its setup, hold, port-register skew, clock slew and electrical checks are open
(listed in ``signoff/pending``), and its flat timing fails. Timing through the memories rests on their
typical-only views, so the bank's figures that involve them are estimates. The layer figures of the
long buses were read from T21's DEF for this record and are not part of any sign-off check.

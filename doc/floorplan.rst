Floorplan record
================

bandoneon-disp is built as eight hardened copies of the bank partition ``disp_bank`` in two rows of
four, facing a horizontal spine that holds the top's own logic (``disp_top``). The lanes and the
register port enter at the spine's west end, and the read port leaves at its east end. This record
gives the Revision 1 floorplan as release 1.0 built and measured it (``make signoff`` from a clean
checkout of commit 3c6f9f6, both levels after their timing ECO): the bank is signed off, the top is
not. Figures of trial T26 after its ECO, the best routed top so far, are given beside them where
they differ. Each figure names its run. The outline, pin, bus and clock-tree figures of the top are printed by
``scripts/floorplan_figures.tcl`` from the routed database. The specification derives the planned
sizes in its Floorplan and Budgets sections.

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
     - S12
   * - bank core
     - 131.706 x 87.750 um
     - S12
   * - bank utilization at sign-off
     - 59.8% (3,457.9 um\ :sup:`2` of cells, 3,393.1 um\ :sup:`2` of memories)
     - S12
   * - top die
     - 601.128 x 392.040 um (235,666 um\ :sup:`2`)
     - release
   * - top utilization, cells and banks over the core
     - 48.4% (19,608.8 um\ :sup:`2` of standard cells, 94,528.6 um\ :sup:`2` of banks)
     - release
   * - top standard cells over the core less the banks
     - 13.9%
     - release
   * - bank columns, x of the west edges
     - 20.304, 162.864, 305.424 and 447.984 um
     - release
   * - rows
     - south at y = 0 (R0), north at y = 303.083 um (MX)
     - release
   * - channels between columns
     - 9.731 um (limit 10 um)
     - release
   * - spine, between the rows
     - y = 88.957 to 303.083 um, 214.126 um high
     - release
   * - spine ends, beyond the outer columns
     - 20.304 um west, 20.315 um east
     - release

Bank b stands in column b/2 (0 at the west end) and row b mod 2 (0 south). The column step is the
bank's width plus the 10 um channel limit, rounded down to a multiple of 0.432 um so that the banks'
M3 and M5 pins stay on the top's tracks. That gives the 9.731 um channels.

Inside the bank, the two 64x256 halves (33.25 x 46.8 um each) stand against the south edge at x =
35.166 um (mirrored, MY) and x = 88.416 um, with their pin edges facing a 20.0 um logic channel. The
128x64 map (8.36 x 33.6 um) stands on half B at y = 49.392 um. Every signal pin is on the north edge,
which faces the spine (see the integration notes, Pin order).

Stage regions and segments
--------------------------

Each register stage of the spine stands in a region found by query from the placed banks and ports
(``flow/disp_top/stage_regions.tcl``), as the specification's Floorplan section lists them. The
boxes below are those of release 1.0, from its placement log, and equal T26's to 0.1 um. A segment
is the distance between the centres of two regions along x and y, the length a bit's wire must cover
in one cycle at the least.

.. list-table::
   :header-rows: 1
   :widths: 24 12 36 28

   * - stage
     - flops
     - region (x, y in um)
     - segment to the next stage
   * - lane port registers, lanes 0 and 1
     - 310, 311
     - 80.0 to 84.4, 90.0 to 176.0 and 215.7 to 301.7
     - 215 um to the lane buffers
   * - lane input registers
     - 133
     - 86.4 to 90.4, 90.0 to 301.7
     -
   * - lane buffers, lanes 0 and 1
     - 1,445, 1,449
     - 233.5 to 276.9, 154.5 to 195.0 and 197.0 to 237.5
     - 67 um to the crossbar
   * - crossbar register
     - 1,157
     - 278.9 to 322.3, 179.8 to 212.2
     - 165 um west and 120 um east to the write relays
   * - write relays, west and east
     - 1,156, 1,160
     - 70.7 to 200.8 and 355.6 to 486.1, 190.6 to 201.4
     - about 107 um across the spine to the bank pins
   * - west request register
     - 12
     - 298.6 to 302.6, 214.2 to 219.6
     -
   * - read relays, banks 0 to 7
     - 287 each
     - columns at x = 355.1 to 367.4, 426.4 to 438.7, 497.6 to 510.0 and 565.8 to 578.1, each 28 um
       high in the rows of its bank's east-edge ports
     - 244, 199, 154 and 106 um from the banks of columns 0 to 3, then 228, 157, 85 and 17 um to
       the collection register
   * - collection register
     - 2,253
     - 579.1 to 599.1, 90.0 to 302.1
     - beside the ``rd_*`` pins

The longest segments are the lane ports' run to the lane buffers (215 um) and the return of column 0
to its relay (244 um). The crossbar to the west relay (165 um) and the relay on to the banks (107
um) carry the 290-bit buses, whose timing leads at sign-off.

Spine height
------------

The spine must carry every bus along its length and take the read port's pins on the east edge.
The specification's Floorplan section counts the wires of the busiest section with the stages placed
as above: about 3,900 near x = 350 um, just east of the crossbar, which at half of the M4 and M6
tracks (18.2 wires a micron) needs 214 um. The spine is 214.126 um, the two bank heights and the
spine rounded up to whole 0.27 um rows. The read port's 2,263 pins need 124 um of the east edge at
the same 18.2 a micron.

The pin slots are every second M4 and M6 track from 1 um inside the bottom of the spine to 1 um
inside its top, 3,867 an edge (2,210 on M4, 1,657 on M6) between y = 89.957 and 302.083 um. The read
port takes 2,263 of the east edge's slots (58.5%), and the west edge's ports 757 (19.6%).

Long buses
----------

Four write buses of 290 bits run from the crossbar at the centre to the two write relays and on to
the eight banks, and 2,264 read return bits run from the banks to their read relays and on to the
collection register at the east edge. The top's signal wire is on M2 to M7. Its global route keeps
more of M2 and M3 free for pin access than of the upper layers, and the clock routes on M4 to M7.
M2, M4 and M6 run along the spine, and M3, M5 and M7 across it.

The routed wire of each bus group was summed layer by layer on release 1.0's ECO database: every net
from a stage's register through buffers and inverters to the next stage's register or to a bank
pin.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - layer
     - crossbar to relays
     - relays to banks (9,280 pins)
     - banks to relays (2,264 pins)
     - relays to collection
     - whole top, signal
   * - M2
     - 44.0 mm (10%)
     - 212.1 mm (14%)
     - 68.7 mm (14%)
     - 69.1 mm (20%)
     - 684.8 mm (17%)
   * - M3
     - 53.6 mm (12%)
     - 479.4 mm (31%)
     - 108.6 mm (23%)
     - 54.6 mm (16%)
     - 1,091.7 mm (28%)
   * - M4
     - 156.1 mm (35%)
     - 328.7 mm (21%)
     - 128.5 mm (27%)
     - 162.1 mm (46%)
     - 1,028.4 mm (26%)
   * - M5
     - 54.4 mm (12%)
     - 301.2 mm (20%)
     - 75.7 mm (16%)
     - 19.6 mm (6%)
     - 562.8 mm (14%)
   * - M6
     - 131.0 mm (29%)
     - 164.5 mm (11%)
     - 80.3 mm (17%)
     - 40.7 mm (12%)
     - 488.9 mm (12%)
   * - M7
     - 10.8 mm (2%)
     - 45.8 mm (3%)
     - 13.5 mm (3%)
     - 4.0 mm (1%)
     - 103.0 mm (3%)
   * - all
     - 449.9 mm on 4,960 nets
     - 1,531.7 mm on 20,296 nets
     - 475.3 mm on 4,881 nets
     - 350.0 mm on 7,102 nets
     - 3,959.6 mm on 111,086 nets

The clock adds 57.0 mm on 6,964 nets, and the top holds 4,016.7 mm of wire in all (T26 after its
ECO 3,990.6 mm). The write buses
from the relays to the banks are the largest group, and 45% of their length is on M2 and M3, whose
resistance (46 and 36 ohm/um) is two to four times that of M5 to M7. The path from the relays to the
collection register passes the collection register's select gates, which the placer put beside the
relays. 32 bank ``wr_bus`` pins are tied off at the top and carry no bus wire.

Clock tree
----------

``clk`` enters on the west edge next to the spine's centre line. The trunk is built by
``flow/disp_top/clock_trunk.tcl``, the tree below it by the flow's tree builder, and the balance and
repair by ``clock_balance.tcl``, ``clock_rebalance.tcl`` and ``clock_repair.tcl``:

* trunk. Three ``BUFx12f`` repeaters along the centre line to a centre buffer, one branch buffer for
  each half and one tap buffer at each column's centre.
* taps. Each tap drives its column's two bank ``clk`` pins and a register buffer for the column's
  registers.
* tree. ``BUFx12f`` below each register buffer. The 164 clock gates of the RTL are bypassed at the
  trunk, and each is copied to every leaf that holds its registers as an ``ICGx5`` (4,064 copies in
  release 1.0), so that a copy is clocked only its own delay ahead of its registers. Ungated registers on a
  leaf that also drives copies go behind a buffer of their own (220 leaves).
* balance. ``BUFx2`` delay chains bring every leaf to the mean arrival at SS, and each bank ``clk``
  pin to that time less the bank's own insertion delay, read from its slow timing view. This is done
  after the tree and again on the global route's parasitics.

Release 1.0's ECO database holds 2,161 buffers, 4,064 gate copies, 701 delay buffers and 503 dummy
loads on ``clk``, over 24,668 register clock pins and the eight bank pins. The arrivals below are
from the flow's report on the ECO database (``clock_arrival.txt``, extracted parasitics) and from the
clocks check of the sign-off run on it. The bank's own figures are from its sign-off, the same in
S12 and in release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - SS
     - FF
     - run
   * - mean arrival at the top's 24,668 ``clk`` registers
     - 844.0 ps
     - 504.0 ps
     - release
   * - spread of those registers
     - 777.4 to 925.5 ps
     - 462.6 to 575.0 ps
     - release
   * - 2,954 port registers, from the mean (R6 allows 44.4 ps)
     - -45.2 to +50.9 ps (9 over)
     - -34.2 to +45.7 ps (6 over)
     - release
   * - the same in T26 after its ECO
     - -35.8 to +36.0 ps
     - -33.3 to +32.5 ps
     - T26 ECO
   * - bank ``clk`` pins
     - 574.0 to 619.7 ps
     - 350.6 to 377.3 ps
     - release
   * - bank insertion delay, pin to mean register
     - 251.3 ps
     - 146.4 ps
     - S12, release
   * - bank port registers, from the mean
     - 17.5 ps
     - 14.8 ps
     - S12, release
   * - ``reg_clk``, mean arrival and port skew
     - 319.8 ps, 87.5 ps (limit 200)
     - 192.0 ps, 58.3 ps
     - release

A bank's registers therefore see the clock at about 825 to 871 ps at SS, around the top's mean of
844.0 ps. In release 1.0 sign-off's clocks check fails on 9 port registers at SS (the worst is the
west copy of the read request row, 50.9 ps after the mean) and on three ``reg_clk`` pins of
the register bridge whose slew is 121.6 ps at TT against 60 ps. T26 after its ECO passed the same
check, with its worst clock-pin slew at 43.9 ps. The tree takes 31.8 of the 35.7 mW of idle power.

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
     - bank, of 1%
     - top, of 2%
     - both, of 3%
   * - VDD
     - 0.395% (2.76 mV at the map)
     - 1.285% (8.99 mV at ``u_bank6``)
     - 1.679%
   * - VSS
     - 0.427% (2.99 mV at the map)
     - 1.283% (8.98 mV at ``u_bank4``)
     - 1.710%

The drops are sign-off's static analysis (its ir check) with ideal supplies at the pins, on both
levels' ECO databases in release 1.0's ``make signoff``, and the sums are ``scripts/ir_split.py`` on
its two sign-off reports (the run's own IR split). The bank's figures equal S12's. The taller
Revision 1 die kept T21's grid and its drop (T21: 1.289% and 1.287%, T26 after its ECO 1.286% and
1.284%).

Read latency and idle power
---------------------------

A read request is captured at the east end (E0), crosses the spine to the bank's input register
(E1), reads the memories and map (E2), checks the syndromes (E3) and leaves the bank's output
register (E4). The bank's read relay (E5) stands halfway to the collection register (E6), which
drives the ``rd_*`` ports, so the latency is 7 cycles for every bank. Columns 0 and 1 take their
request from a copy of the request register near the spine's centre. The specification gives each
stage's budget in its Read path and latency section.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - limit
     - measured
     - run
   * - read latency, request to data at the top's ports
     - 7 cycles, equal for every bank
     - 7 cycles for every bank (least 7, most 7)
     - RTL bench; release gate-level runs
   * - idle standard-cell power against the workload's
     - 15%
     - 13.9% (35.71 of 256.65 mW)
     - release, ``scripts/idle_power.py``

The latency is the bench's figure on the Revision 1 RTL, with its equal-latency check for every bank,
and the gate-level runs of release 1.0's sign-off on the top's final netlist (its gatesim check, 24 of
24 items) print ``FIGURE read_latency 7`` and ``read latency 7`` for each of the eight banks in every
run (584 to 1,432 slots a bank). The idle ratio is measured on release 1.0's ECO databases of both
levels, each with its own SPEF, at TT, from the bench's idle and workload runs, with the scripts of
commit d662fb5. It counts the clock tree (31.80 mW idle, 56.06 mW in the workload) and leaves the
memories out. The tree's leaf copies of the clock gates have no RTL name, and take the duty of the
register that drives their enable where one does (2,369 of 4,064); the timer propagates the rest,
and 97.2% of registers, gates and memory outputs are annotated. The release commit's own script,
without that step, annotates 93.3% and so fails its 95% floor (``make signoff`` of the release).
T26 after its ECO measured 13.9% as well (35.48 of 255.82 mW).

Routed layout
-------------

.. image:: images/disp_top_route_release.png
   :alt: routed top of release 1.0, cells coloured by unit

The routed top of release 1.0 after its ECO, 601.1 x 392.0 um, cells coloured by unit from its ECO
database (``flow/disp_top/layout_image.tcl`` and ``layout_image.py``, 720 pixels wide). The lane
buffers, crossbar and rank unit sit at the centre, the lane ports and histograms at the west end,
the write relays on the centre line of each half, the read relays in a diagonal towards the east
edge, and the collection register against it. The clock tree is drawn in magenta.

What was not checked
--------------------

The top of release 1.0 is not signed off. Its setup, hold, clocks and electrical checks are open
(listed in ``signoff/pending``), and its flat timing fails. Timing through the memories rests on their
typical-only views, so the bank's figures that involve them are estimates. The layer figures of the
long buses and the stage segments are read from the database for this record and are not part of any
sign-off check.

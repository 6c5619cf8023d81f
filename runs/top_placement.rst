Top level through placement (runs T1 to T9)
===========================================

The top places the eight bank abstracts in two rows of four (north row MX) around a 150 um spine,
with its own logic in the spine. The die is 601.2 x 328.1 um. All figures are at the slow corner with
ideal clocks and the banks' placed timing views.

T1: routability-driven placement diverged
-----------------------------------------

.. code-block:: text

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-1014] Final placement area: 18838.87 (+108.17%)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The core is 10% full; the congestion comes from the buses, which inflating cells cannot relieve. The
top places with timing-driven placement alone.

T2 to T4: scan, bounds and the synthesis recipe
-----------------------------------------------

T2 lost its scan swap when ORFS synthesized again in mid-flow, so the top's make file now calls the
flow's stages directly and runs the scan swap as its own step. T3 was the first complete placement:
its worst paths were a scan chain's end timed at the functional period, ``scan_en`` at the
functional period and the rank loop (-665 ps, 30 levels through the stock adder map). In flow mode
the scan ports are now bounded by the shift figure, the top chains' outputs are gated by ``scan_en``,
and synthesis uses an empty adder map and ``-noabc``. T4 had the rank loop at -277 ps.

T5: placement with repair
-------------------------

.. code-block:: text

   3_3_place_gp             worst slack max -419.1   tns max -225162.4
   3_5_place_dp             worst slack max -284.0   tns max -212840.4
   3_6_place_repair_timing  worst slack max -92.4    tns max -94459.3
   PASS: floorplan targets held

.. list-table::
   :header-rows: 1

   * - from
     - to
     - slack ps
     - endpoints
     - cause
   * - lane 0 buffer
     - rank unit
     - -92
     - 419
     - rank loop, 19 levels
   * - reset pipeline
     - registers
     - -91
     - 184
     - the reset enters the drop counters' increment ahead of the carry chain
   * - registers
     - segment table
     - -86
     - 236
     - the expert enable through the clip and row sums in one cycle
   * - ``lane0_route``
     - lane 0
     - -86
     - 32
     - the route flag decodes the write enable of 2,688 route-store flops after its 360 ps budget
   * - segment scan
     - registers
     - -82
     - 318
     - the drop-count addition
   * - reset pipeline
     - read control
     - -74
     - 736
     - the reset fans out to 2,263 collection flops at the east end

These paths need RTL changes (a registered enable, the reset ahead of the carry, a pipelined drop
addition, a local copy of the reset at the east end), which are the next work.

T6 and T7: regions at the spine's ends, dropped
-----------------------------------------------

T6 fenced the west-end units and the read control into regions. Detailed placement then failed
(``[ERROR DPL-0036]``, 7,270 instances), because the legalizer keeps every other cell out of a region
and the units' gates carry no unit name after flat synthesis. T7 kept the regions for global
placement only and came out at -287 ps, with the rank unit and segment scan pressed against the west
region's edge. The regions were removed.

T8: the routed bank's views
---------------------------

T8 repeats T5's setup with the routed bank's timing views (303 ps clock insertion in place of the
placed view's 931 ps), the scan ports bounded by the shift figure in func as well, and the top's
chain outputs gated by ``scan_en``. Read with ``SIGNOFF_MODE=func`` it gives the same figure, no
unmatched constraint and a clean ``check_setup``.

.. code-block:: text

   3_3_place_gp             worst slack max -420.7
   3_5_place_dp             worst slack max -285.3
   3_6_place_repair_timing  worst slack max -58.6   tns max -32169.1   worst slack min 23.0
   die 601.128 x 328.050 um, spine 150.136 um, 745 west and 2263 east pin shapes
   PASS: floorplan targets held

.. image:: ../doc/images/disp_top_place.png
   :alt: placed top level, run T8

The picture is drawn by ``flow/disp_top/layout_image.tcl`` and ``.py`` from T8's
``3_6_place_repair_timing.odb`` (then ``make top-image``, now ``make top-placed-image``). It shows
the lanes and crossbar at the west end, the rank unit, histograms, segment units and
registers in the middle of the spine, and the read control along the banks' edges in the east half.
The channels are 9.73 um and 2,418 cells (3.4%) are SLVT.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - slack ps
     - endpoints
   * - segment scan
     - segment table
     - -58.6
     - 30
   * - registers
     - segment scan
     - -58.1
     - 66
   * - registers
     - segment table
     - -57.7
     - 218
   * - segment scan
     - registers
     - -55.8
     - 330
   * - lane 0 buffer
     - rank unit
     - -55.4
     - 392
   * - ``lane0_valid``
     - lane 0 buffer
     - -41.2
     - 32
   * - lane 1 buffer
     - crossbar
     - -25.4
     - 182
   * - read control
     - ``rd_map[77]``
     - -16.5
     - 1

A scratch global route of T8 had 63 overflowed cells (M2 57%, M3 and M4 47%, M6 21%, M7 4%), with
horizontal use peaking at 75 to 81% where the rank and segment units sit and all four write buses
pass. A 125 um spine would push that past 95%, so the spine stays at 150 um (R8). The worst paths need
RTL changes: the capacities and enables registered before the clip and row sums, the scan stage split,
a shorter drop-count addition, the lane head's select vectors registered ahead of the rank loop and
the lane inputs registered before the route store's write enable.

T9: placement after the timing changes in the RTL
-------------------------------------------------

The RTL took the changes that T8 asked for. The segment scan copies the enables and capacities
(clamped at 128) into a register of its own at the edge that starts the scan, and the clip then works
out both row counts in parallel so that the compare only selects. The drop counters add from a
register that holds the block's drops. Each lane has a head register (valid, last flag and the two
expert selects) that is loaded with the next cycle's head, so the rank loop starts from flops and not
from the skid buffer's read mux. Routing beats are registered before they shift into the route store,
and the landing timer is a thermometer code. The flow files were those of T8.

.. code-block:: text

   3_3_place_gp             worst slack max -420.7   tns max -71617.7
   3_5_place_dp             worst slack max -154.2   tns max -67403.3
   3_6_place_repair_timing  worst slack max -4.2     tns max -77.6
   worst slack min 14.1
   PASS: floorplan targets held

.. list-table::
   :header-rows: 1

   * - from
     - to
     - T8 slack ps
     - T9 slack ps
   * - segment scan
     - segment table
     - -58.6
     - better than -4.2
   * - registers
     - segment scan and table
     - -58.1
     - better than -4.2
   * - segment scan
     - registers (drop counts)
     - -55.8
     - better than -4.2
   * - lane 1 head register
     - rank unit
     - -55.4 (lane 0)
     - -4.2
   * - ``lane1_valid``
     - lane 1 ready
     - -41.2 (``lane0_valid``)
     - -1.0
   * - segment scan ``fill_parity``
     - crossbar row
     -
     - -1.4
   * - read control
     - ``rd_map``
     - -16.5
     - +3.7

The top synthesizes to 52,240 cells (52,688 before) with 15,947 flops (15,210), since the new
registers add about 740 flops and the shorter logic saves more cells than that. The bench's figures are
unchanged (strip_cycles 74.97, read_latency 6).

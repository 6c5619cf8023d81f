Integration notes
=================

bandoneon-disp is delivered as one top level, ``disp_top``, that holds eight hardened copies of the
bank partition ``disp_bank``. This page gives what chip integration needs beyond the ports and
registers of the interface document: the views that the build writes, the partitions' budgets, the
pin order and the assembled layout. The floorplan record gives the layout's measured figures.

Hand-off views
--------------

Every view is made by the flow's own targets. ``make handoff`` gathers them into ``build/handoff``,
one folder a level, writes the SDC of each mode, which no other target writes, and adds a
``SHA256SUMS`` file. Run from a checkout, it first brings the bank's views and the top's views up to
date. ``HANDOFF_BUILD=DIR`` gathers from another finished build folder instead and runs no stage.

.. list-table::
   :header-rows: 1
   :widths: 24 26 26 24

   * - view
     - bank, made by
     - top, made by
     - file in ``build/handoff``
   * - GDS
     - ``make bank-eco`` (ECO database)
     - ``make top-eco`` (ECO database), copied by ``make top-views``
     - ``disp_bank/disp_bank.gds``, ``disp_top/disp_top.gds`` (assembled)
   * - LEF abstract
     - ``make bank-views``
     - ``make top-views``
     - ``DESIGN/DESIGN.lef``
   * - Liberty, slow, fast and typical
     - ``make bank-views``
     - ``make top-views``
     - ``DESIGN/DESIGN_slow.lib``, ``_fast.lib``, ``_typical.lib``
   * - Verilog netlist
     - ``make bank-eco``
     - ``make top-eco``, copied by ``make top-views``
     - ``DESIGN/DESIGN.v``
   * - SPEF, slow, fast and typical
     - ``make bank-eco``, one file copied for each corner by ``make handoff``
     - ``make top-views``
     - ``DESIGN/DESIGN_slow.spef``, ``_fast.spef``, ``_typical.spef``
   * - SDC, func and shift
     - ``make handoff``
     - ``make handoff``
     - ``DESIGN/DESIGN_func.sdc``, ``DESIGN/DESIGN_shift.sdc``
   * - pin order
     - ``make bank-pin-order`` (``doc/pins``), ``make handoff``
     - ``make top-pin-order`` (``doc/pins``), ``make handoff``
     - ``DESIGN/DESIGN_pins.txt``

The kit has one set of extraction rules, so the three SPEF files of a level hold the same
extraction. Each Liberty view is written in an OpenROAD session that has only its own corner loaded,
and from the SDC without a driving cell on the clock. With several corners loaded the fast view would
carry the slow clock-to-output, and a driver on the clock port would be counted into every arc. The
Liberty, SDC and SPEF files are in ps and fF.

The committed constraints count every port budget from the register nearest the mean clock arrival,
which a procedure of the sign-off installation (its ``sdc.tcl``) finds on the built tree. The hand-off SDC is therefore
written out for each mode (``flow/scripts/mode_sdc.tcl``) on the final database and its SPEF at the
slow corner, with that register named as the reference pin of every port delay. The integrator needs
nothing from the sign-off installation to read it. The session reads the sequential cells' Liberty without the clock gates'
open-gate condition (see Partition budgets), and in both modes it then names the register that
sign-off's own slow session chooses (``g_bus[0].g_slice[2].slice_payload[2]`` in the bank of S12 and
of release 1.0).
Before that change the shift-mode session lost the gated registers' clock and picked another
register.

``make bank-placed-views`` writes a placed abstract of the bank for the top's synthesis in CI. It is
not a hand-off view.

Assembled GDS
~~~~~~~~~~~~~

The assembled layout is ``build/handoff/disp_top/disp_top.gds``. The top's GDS step merges the bank's
final ECO GDS into the top (``BANK_GDS``, given to the flow as an additional GDS), so the top's
``6_final.gds`` already holds the eight banks and no merge of our own is needed. Both levels hand
off their ECO databases (``results/.../eco``). ``make handoff``
checks the gathered file against the gathered bank GDS with ``flow/scripts/gds_banks.py`` (KLayout):
eight placed copies, the same outline, the same shapes on every layer and the same child cells. On
the ECO GDS of release 1.0 each copy holds 291,372 shapes on 13 layers (``gds_banks: PASS``), as on
T26 with the bank of S12. The memories (``fakeram7_64x256``,
``fakeregfile_128x64``) are empty cells in both GDS files, because the kit has no layout for them.

Partition budgets
-----------------

Every input of ``disp_bank`` lands in a register beside its pin, and every output leaves one. The
partition therefore keeps little of the cycle for itself and gives the spine the rest. Budgets count
from the mean clock arrival at the bank's registers, with a minimum delay of 0 on every port. The
specification derives them in its Budgets section. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and
outputs carry 5 fF, as the top's spine presents them.

The slack columns are measured on the bank's ECO database of release 1.0, whose whole sign-off passes
(the same figures as run S12),
by ``make port-budgets`` (``scripts/port_budgets.tcl``, one OpenSTA session for each corner and mode,
with the committed constraints and the extracted parasitics). Each is the worst path that starts at
a port of the group (for outputs, ends at one), in func mode at 888 ps, and in shift mode at 10 ns
for the scan ports, with the count of failing endpoints in brackets. They equal sign-off's own
figures for the same endpoints. In shift mode the session reads the sequential cells' Liberty with
one condition removed from the clock gates' output arcs: with ``scan_en`` held at 1 this OpenSTA build
otherwise drops the gates' rising clock edge, and no scan path is timed.

.. list-table::
   :header-rows: 1
   :widths: 26 14 20 13 13 14

   * - ports
     - budget max / min
     - origin
     - setup SS
     - hold SS
     - hold FF
   * - ``wr_bus``, ``wr_half`` (input)
     - 600 / 0 ps
     - specification, Budgets
     - +3.3 ps
     - +45.3 ps
     - +13.3 ps
   * - ``rq_*`` (input)
     - 600 / 0 ps
     - specification, Budgets
     - +5.2 ps
     - +71.5 ps
     - +26.6 ps
   * - ``inject_*`` (input)
     - 600 / 0 ps
     - specification, Budgets
     - +10.7 ps
     - +69.1 ps
     - +31.6 ps
   * - ``rst_n``, ``bank_id`` (input)
     - 600 / 0 ps
     - specification, Budgets
     - +10.3 ps
     - +83.7 ps
     - +19.2 ps
   * - ``rs_*`` (output)
     - 600 / 0 ps
     - specification, Budgets
     - +40.2 ps
     - +101.5 ps
     - +43.1 ps
   * - ``overflow`` (output)
     - 600 / 0 ps
     - specification, Budgets
     - +40.6 ps
     - +177.9 ps
     - +89.9 ps
   * - ``scan_en``, ``scan_in`` (input, shift)
     - 30% of the period
     - specification, Budgets
     - +6,720.8 ps
     - +92.7 ps
     - +36.9 ps
   * - ``scan_out`` (output, shift)
     - 30% of the period
     - specification, Budgets
     - +6,716.9 ps
     - +206.0 ps
     - +100.0 ps

The 600 ps leave the bank 888 - 600 - 27 = 261 ps from an input pin to its register, or from its
output register to the pin. The write buses have the least margin (+3.3 ps at SS), since their worst
path passes a 146 ps hold buffer between the pin and the register.

The write-bus payload registers sit behind four clock gates a bus, enabled by the bus valid bit
alone. A gate stands at the root of its own subtree, so its clock arrives well ahead of the mean,
and the 288 ps left after the input budget leave no time for a bank compare ahead of the enable. The
bank compare therefore feeds an ungated match flop, and the queue takes only matching writes.

Top budgets
~~~~~~~~~~~

The top's port budgets are set by its surroundings, as the specification's Budgets section gives
them. They count from the mean clock arrival at the top's registers, with a minimum delay of 0.
Inputs are driven by ``BUFx4_ASAP7_75t_R``. The read port's outputs carry 10 fF, every other output
5 fF.

The slack columns are measured as for the bank on the top's ECO database of release 1.0, which is
not signed off, so the negative figures are open items (``signoff/pending``). Over all endpoints the
top has -192.7 ps setup at SS (1,145 endpoints) and -1.7 / -19.2 ps hold at SS / FF (4 and 7
endpoints), all on its own paths. T26 after its ECO, the best routed top so far, had lanes in at
-41.2 ps and the read port's inputs at -76.8 ps.

.. list-table::
   :header-rows: 1
   :widths: 24 14 20 14 14 14

   * - interface
     - budget max / min
     - origin
     - setup SS
     - hold SS
     - hold FF
   * - token lanes, inputs
     - 360 / 0 ps
     - specification, Budgets (gather DMA next to the lanes)
     - -69.0 ps (18)
     - +26.3 ps
     - +20.6 ps
   * - token lanes, ``laneL_ready``
     - 360 / 0 ps
     - specification, Budgets
     - +217.8 ps
     - +174.5 ps
     - +73.4 ps
   * - read port, inputs
     - 400 / 0 ps
     - specification, Budgets (expert engines across the cluster)
     - -125.3 ps (13)
     - +27.8 ps
     - +23.0 ps
   * - read port, outputs (with ``rd_req_ready``)
     - 400 / 0 ps
     - specification, Budgets
     - +56.4 ps
     - +93.8 ps
     - +33.0 ps
   * - register port, inputs (``reg_clk``)
     - 2,000 / 0 ps
     - specification, Budgets
     - +1,496.9 ps
     - +56.5 ps
     - +40.6 ps
   * - register port, outputs (``reg_clk``)
     - 2,000 / 0 ps
     - specification, Budgets
     - +1,664.3 ps
     - +123.3 ps
     - +58.2 ps
   * - scan and test inputs (shift)
     - 30% of the port's clock period
     - specification, Budgets
     - +6,134.8 ps
     - +53.8 ps
     - +29.9 ps
   * - scan outputs (shift)
     - 30% of the port's clock period
     - specification, Budgets
     - +6,210.2 ps
     - +197.8 ps
     - +92.8 ps
   * - ``rst_n``, ``reg_rst_n``
     - 30% of the period from the clock's edge at the pin (266.4 and 1,200 ps)
     - specification, Budgets
     - +576.4 ps
     - no hold check
     - no hold check

The lanes' setup misses at SS are ``laneL_valid`` into the lane port's credit counter and 17 more
control endpoints. The read port's input misses are ``rd_req_op`` into the half control's state
(``fill_ready``). Every port meets hold. The top's worst setup path is internal (the injection fields
into ``u_bank0``), and its worst holds are on its own paths, the segment scan's clipped count into
the table buffer (-19.2 ps at FF) and a scan path from the rank unit into the segment table
(-1.7 ps at SS). The register port's ``reg_req`` reaches a leaf clock-gate enable with 1.5 ns to
spare.

The top has 31 scan ports, with ``scan_in[30]`` on ``reg_clk``, all at 3,000 ps in shift mode.

Pin order
---------

The pin order of each level is generated from its final database by ``make bank-pin-order`` and
``make top-pin-order`` into ``doc/pins/disp_bank.txt`` and ``doc/pins/disp_top.txt``. Each file lists
the pin groups along every edge in edge order, with their layers and first and last pin centres, and
names the database it was read from. The committed files are from release 1.0's ECO databases of
both levels, whose pin order equals that of the bank of run S12 and the top of T26. The bank's order is defined in ``flow/disp_bank/pin_order.tcl``, and
``build/disp_bank/pin_order.txt`` records it pin by pin for each run.

The bank (132.829 x 88.957 um) has all 1,485 signal pins on its north edge, alternating between M3
and M5, west to east:

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - group
     - x, um
     - notes
   * - ``wr_bus`` bits 34 to 161 of each word
     - 1.1 to 37.9
     - the low 128 data bits, the four words interleaved bit by bit
   * - ``wr_bus`` bits 0 to 33 of each word
     - 38.0 to 47.7
     - the bus control fields, interleaved likewise
   * - ``wr_half``, ``bank_id``, ``rst_n``, scan, ``inject_*``, ``overflow``
     - 47.8 to 50.1
     -
   * - ``wr_bus`` bits 162 to 289 of each word
     - 50.1 to 88.0
     - the high 128 data bits, interleaved, with ``clk`` between them at 66.4
   * - ``rq_*``
     - 89.1 to 90.3
     -
   * - ``rs_corrected``, ``rs_uncorrected``, ``rs_map``
     - 90.4 to 94.2
     -
   * - ``rs_data[0:255]``
     - 94.4 to 131.8
     -

The north row of banks is mirrored (MX) at the top, so its pins face the spine from above. The bank
routes signals on M1 to M6 and has its VDD and VSS pins on M6 straps. The top joins them from M7
through V6 with a cut pitch of 0.34 x 0.08 um.

The top (601.128 x 392.040 um) has its pins on the west and east edges within the spine's band, 1 um
inside it, alternating between M4 and M6, south to north:

.. list-table::
   :header-rows: 1
   :widths: 14 36 16 34

   * - edge
     - group
     - y, um
     - notes
   * - west
     - lane 0
     - 90.0 to 176.0
     - ``lane0_data[0:255]`` first, ``lane0_ready`` last
   * - west
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 176.3 to 193.9
     - 31 chains
   * - west
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``
     - 194.2 to 195.0
     - ``clk`` next to the spine's centre line (196.0)
   * - west
     - register port
     - 195.3 to 215.4
     - ``reg_req`` to ``reg_rdata``
   * - west
     - lane 1
     - 215.7 to 301.7
     - lane 0's order mirrored, ``lane1_data[255:0]`` last
   * - east
     - read data and map of banks 0, 2, 4 and 6
     - 90.0 to 195.2
     - ``rd_data[256b:256b+255]`` then ``rd_map[25b:25b+24]`` for bank b
   * - east
     - ``rd_req_*``, ``rd_req_ready``, ``rd_valid``, ``rd_op``, ``rd_first``, ``rd_error``
     - 195.3 to 196.6
     -
   * - east
     - read map and data of banks 7, 5, 3 and 1
     - 196.7 to 302.0
     - the south row's order mirrored, descending bits

Clock, reset and scan
---------------------

The top feeds each bank's ``clk`` pin from the tap of its column, balanced to the bank's own insertion
delay from its timing view. ``rst_n`` of a bank is a synchronous reset from the top's reset pipeline,
and the bank registers it once more at its pin, so all eight banks and the top's own logic leave
reset in the same cycle. ``bank_id`` is tied at the top to the bank's number. Each bank has two scan
chains of about 1,700 flops on its ``scan_in[1:0]`` and ``scan_out[1:0]``, which the top brings to
``scan_in[2b+1:2b]`` and ``scan_out[2b+1:2b]``.

Memories
--------

Each bank holds two ``fakeram7_64x256`` data halves and one ``fakeregfile_128x64`` map. Both have only
a typical timing view, so the SDC derates them by 10% at every corner, and figures that rest on them
are estimates. The project's behavioural models in ``rtl/models`` carry the LEF's pins.

Runs
====

Every run of the flow that decided something, with its figures at the slow corner (888 ps, 5% OCV,
27 ps setup uncertainty). A blank cell was not measured in that run. The records beside this table
give the tool's lines, the diagnosis and the fix. Figures that depend on the memories rest on their
typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 8 12 20 9 10 9 10 8 14

   * - run
     - level
     - stage reached
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - std-cell area
   * - B0
     - bank
     - placement
     - -161.1
     - -1,162.8
     -
     -
     -
     - 2,775.7 um2
   * - B1
     - bank
     - placement
     - +14.9
     - 0
     - +3.1
     - none
     -
     - 3,148.6 um2
   * - B4
     - bank
     - placement, early sign-off
     - -11.8
     - -13.4
     - +3.0
     - none
     -
     - 3,149.2 um2
   * - C2
     - bank
     - clock tree
     - -88.5
     - -1,344.9
     - +14.8
     -
     -
     - 3,690.7 um2
   * - C3
     - bank
     - clock tree
     - -88.5
     - -339.8
     - +0.1
     -
     -
     - 3,429.4 um2
   * - G3
     - bank
     - global route
     - -100.0
     - -371.2
     - +5.2
     - none
     -
     -
   * - F4
     - bank
     - detailed route, GDS
     - -9.0
     - -22.8
     - +2.1
     - none
     - 0
     -
   * - S1
     - bank
     - whole sign-off on F4
     - -15.1
     - -73.4
     -
     - none
     - passed
     -
   * - T1
     - top
     - global placement (diverged)
     -
     -
     -
     - 0.34
     -
     -
   * - T3
     - top
     - global placement
     - -1,616.8
     - -5,754,038
     -
     -
     -
     -
   * - T4
     - top
     - global placement
     - -817.9
     - -292,885.9
     -
     -
     -
     - 59,135 um2 with the banks' area
   * - T5
     - top
     - placement and repair
     - -92.4
     - -94,459.3
     -
     -
     -
     -
   * - T7
     - top
     - placement and repair, spine-end regions
     - -287
     - -400,000
     -
     -
     -
     -

   * - T8
     - top
     - placement and repair, routed bank views
     - -58.6
     - -32,169.1
     - +23.0
     - 63 (scratch global route)
     -
     - 11,302 um2 (71,637 cells)
   * - T9
     - top
     - placement and repair, RTL timing changes
     - -4.2
     - -77.6
     - +14.1
     -
     -
     - 52,240 synthesized cells
   * - T11
     - top
     - clock tree and balancing, stopped in setup repair
     - -77.1 placed, -269 after the tree
     - -51,798.7 placed
     - -152.0 after the tree
     -
     -
     -
   * - T12
     - top
     - clock tree, slew repair only; global route with five units of overflow allowed, no repair
     - -38.4 placed, -210.8 after the tree, -712.4 at global route
     - -6,621.1 placed, -218,909.0 after the tree, -1,671,376.9 at global route
     - -172.3 after the tree, -294.3 at global route
     - 5 units
     -
     - 106,944 um2 design area after the tree
   * - T13
     - top
     - T12's placement; clusters of 16 within 20 um, leaves cut at 30 um, flow slew limit 200 ps
     - -206.6 after the tree, -815.0 at global route
     - -255,170.4 after the tree, -1,624,840.1 at global route
     - -179.6 after the tree, -153.3 at global route
     - 16 units
     -
     - 108,734 um2 design area after the tree
   * - T14
     - top
     - T13 and buffer trees from each gate enable to its leaf copies, flow fanout limit 24
     - -309.8 after the tree, -614.2 at global route
     - -419,712.2 after the tree, -1,590,293.0 at global route
     - -140.3 at global route
     - 15 units
     -
     - 108,872 um2 design area after the tree
   * - T12 routed
     - top
     - T12's global route through detailed route, fill, final report and GDS; sign-off without drc
     - -701.0 routed (flow's extraction), -618.7 at sign-off
     - -1,846,982.1 routed
     - -251.8 routed (FF)
     -
     - 0 after 8 iterations
     - 106,944 um2 design area
   * - T15
     - top
     - RTL with a core reset register per unit; placement to global route
     - -46.2 placed, -370.7 after the tree, -648.8 at global route
     - -13,157.0 placed, -673,936.9 after the tree, -1,641,678.2 at global route
     -
     - 11 units
     -
     -
   * - T16
     - top
     - RTL with registered collection selects; placement to global route
     - -105.6 placed, -398.4 after the tree, -502.1 at global route
     - -48,968.3 placed, -412,533.8 after the tree, -1,270,794.6 at global route
     - -191.8 at global route
     - 7 units
     -
     - 108,832 um2 design area after the tree
   * - S8
     - bank
     - rebuilt on a new machine to the ECO database and views; whole sign-off
     - +3.3 at sign-off
     - 0
     - +7.8 at sign-off
     - none
     - 0
     - 37.75 mW
   * - T17
     - top
     - register read in two stages, SE trees, resistance-aware global route; placement to global route
     - -21.4 placed, -257.1 after the tree, -468.1 at global route
     - -922.2 placed, -246,723.5 after the tree, -1,036,168.9 at global route
     - -182.2 at global route
     - 3 units
     -
     - 108,859 um2 design area after the tree
   * - T17-v0
     - top
     - T17's tree, global route without the resistance-aware option
     - -528.8 at global route
     - -1,103,591.5 at global route
     - -232.3 at global route
     - 10 units
     -
     -
   * - T17-vr
     - top
     - T17's global route with three passes of setup repair; stopped after 14 minutes
     - -581.4 when stopped
     - -920,660.3 when stopped
     -
     -
     -
     -
   * - T18
     - top
     - select register per 32-bit group, grid M7 5.4 um and M8/M9 8 um, ninth clk chain; placement to global route
     - -111.5 placed, -354.5 after the tree, -444.6 at global route
     - -53,231.8 placed, -389,100.7 after the tree, -1,103,798.8 at global route
     - -134.9 at global route
     - 6 units
     -
     - 108,885 um2 design area after the tree
   * - T18-vs
     - top
     - T18's tree, global route with repair buffers upsized on its parasitics
     - -430.6 at global route
     - -886,470.6 at global route
     - -132.3 at global route
     -
     -
     -
   * - T18-cb
     - top
     - T18's tree, global route with the upsizing and the clock tree balanced again on its parasitics
     - -377.4 at global route
     - -840,049.4 at global route
     - -152.6 at global route
     -
     -
     -
   * - T18-bd
     - top
     - T18's placement, tree with buffers every 60 um of tree wire, global route as T18-cb
     - -415.0 at global route
     - -867,111.0 at global route
     - -165.5 at global route
     -
     -
     -
   * - T18-wl
     - top
     - T18's placement, repeaters every 100 um after the tree, global route as T18-cb
     - -354.6 after the tree, -400.8 at global route
     - -937,638.9 at global route
     - -173.0 at global route
     -
     -
     -
   * - T19
     - top
     - frozen RTL; T18's tree and T18-vs's global route through detailed route, GDS, views and a whole sign-off
     - -491.6 at sign-off (SS), -499.7 flat
     - -993,400 at sign-off (SS)
     - -138.0 at SS, -118.1 at FF
     -
     - 0 router violations; sign-off drc PASS
     - 14,470 um2 standard cells
   * - T20
     - top
     - committed flow of commit 7bfcf3a (rebalance on) from T18's placement: tree and global route
     - -377.4 at global route
     - -840,049.4 at global route
     - -152.6 at global route
     -
     -
     -
   * - T20-rp
     - top
     - trial: 200 passes of setup repair after the tree, then T20's global-route stage and the repair in a session of its own
     - -234.9 after the tree, -398.4 at global route, -347.7 after its repair
     - -688,119.5 after the repair
     - -149.6
     -
     -
     -
   * - T20-gr
     - top
     - trial: T20's global route, setup repair (200 passes, worst path, CRPR off) and incremental route in a session of its own
     - -283.0
     - -673,159.2
     - -137.2
     -
     -
     -
   * - T20-g3
     - top
     - as T20-gr with three rounds of repair and route (the committed stage from commit 75e86f4)
     - -237.5
     - -576,910.1
     - -137.2
     -
     -
     -
   * - T20-gh
     - top
     - trial: the committed global-route repair session on T20 (three setup rounds, then three rounds of hold buffers ahead of the failing pins)
     - -237.5
     - -588,600.2
     - -45.7
     -
     -
     -
   * - T20-g6
     - top
     - trial: as T20-g3 with six rounds, no hold repair
     - -286.6 (-337.9 after round 4)
     - -559,447.6
     -
     -
     -
     -
   * - S11
     - bank
     - ``make -j3 -k signoff`` from a clean checkout of commit 2e1f086: bank rebuilt to its ECO database, views and whole sign-off (SIGNOFF PASS)
     - +3.3 at sign-off
     -
     - +7.8 at sign-off
     -
     - sign-off drc PASS
     - 3,457.9 um2
   * - T21
     - top
     - the same make run: top rebuilt from synthesis to GDS, views, whole sign-off (SIGNOFF FAIL: record; open: slack, clocks, electrical) and own checks
     - -467.1 at sign-off (SS), -452.1 flat
     - -967,400 at sign-off (SS)
     - -148.2 at SS, -120.3 at FF
     -
     - 0 router violations; sign-off drc PASS
     - 14,456 um2 standard cells
   * - T22
     - top
     - global route with repair (Revision 1, trial)
     - -120.2
     - -81,810
     - -10.9
     - 6
     -
     - 17,497 um2 standard cells after the tree
   * - T23
     - top
     - global route with repair (Revision 1, trial, spine 214 um)
     - -166.8
     - -148,359
     - -16.4
     - 10
     -
     -
   * - T24
     - top
     - global route with repair (Revision 1)
     - -139.2
     - -77,172
     - -85.6
     - 9
     -
     - 18,255 um2 standard cells after the tree
   * - T25
     - top
     - global route with repair (Revision 1, register writes, scan sample, lane input registers, clock held in repair)
     - -172.3
     - -84,465
     - -34.4
     - 5
     -
     - 18,209 um2 standard cells after the tree
   * - T26
     - top
     - global route with repair (T25 and the fill table copy, clip register, bank copies of the request valid and write half)
     - -84.7
     - -15,872
     - -23.0
     - 6
     -
     - 18,735 um2 standard cells after the tree
   * - T26 routed
     - top
     - detailed route (0 violations) and final report, flow's own timing with each corner's parasitics
     - -116.6
     - -27,509
     - -37.2 (SS), -27.0 (FF)
     -
     - 0 (router)
     - 19,313 um2 standard cells
   * - T26 ECO
     - top
     - timing ECO on routed T26 (fifth round: edits, whole detailed route from the edit session's guides, 0 violations), sign-off slack, electrical, parasitics and corners
     - -134.3 at sign-off
     - -6,093 at sign-off
     - -6.5 (SS), -26.5 (FF) at sign-off
     -
     - 0 (router)
     - 19,377 um2 standard cells
   * - T29
     - top
     - global route and its repair (T26 with the inject relay per half and the column reset regions)
     - -156.1
     - -71,813
     - -15.8
     - 9
     -
     -
   * - T30
     - top
     - global route and its repair (T29 with read pointer copies and the payload flops bit by bit)
     - -107.6
     - -40,547
     - -28.3
     - 10
     -
     -
   * - T31
     - top
     - global route and its repair (T30 with the pointer copies free and no column reset regions)
     - -144.0
     - -51,057
     - -14.6
     - 7
     -
     -
   * - S12
     - bank
     - whole sign-off on the views with input slew limits and the Revision 1 RTL (SIGNOFF PASS, 28 checks, with --record)
     - +3.3 at sign-off
     -
     - +7.8 at sign-off
     -
     - sign-off drc PASS
     - 3,457.9 um2
   * - R1.0 bank
     - bank
     - release 1.0, ``make signoff`` from a clean checkout of 3c6f9f6: whole sign-off (SIGNOFF PASS, 29 checks) and ``--release`` (SIGNOFF PASS)
     - +3.3 at sign-off
     -
     - +20.0 (SS), +7.8 (FF) at sign-off
     -
     - sign-off drc PASS
     - 3,457.9 um2
   * - R1.0 top
     - top
     - release 1.0: placement, tree, global route (overflow 3, -117.6 after repair), detailed route (0 violations), ECO with a whole route (0 violations), views, whole sign-off (SIGNOFF FAIL: slack, clocks, electrical open, record)
     - -192.7 at sign-off
     - -62,770 at sign-off
     - -1.7 (SS), -19.2 (FF) at sign-off
     - 3
     - 0 (router), sign-off drc PASS
     - 19,286 um2 standard cells
   * - T32
     - top
     - ECO edit session on release 1.0's routed base database with the halfway slew buffers (commit d552a9b); not routed
     - -131.4 before the new nets' parasitics, -135.1 with placement parasitics
     -
     - +2.8 (SS), +1.0 (FF) before parasitics
     -
     -
     -
   * - T33
     - top
     - ECO edit session alone on release 1.0's base database with the clock-slew buffers by group (commit addbb75); nothing written
     - -131.4 before the new nets' parasitics
     -
     - +2.8 (SS), +1.0 (FF) before parasitics
     -
     -
     -


Records, by title: *Bank partition through placement* (B0 to B4), *Bank partition clock tree* (C1 to
G3), *Bank partition routed and signed off once* (F4, S1 and the ECO), *Bank closure to sign-off* (C5
to S10 and S12), *Top level through placement* (T1 to T9), *Top clock tree* (T10 to T16), *Top
routed* (T12, T19 and T21 routed, S11 with T21), *Top global routes of T17, T18 and T20, and the top
grid*, *Top, Revision 1* (trials T21-ck to T33, T26 routed and its ECO), *Release 1.0 run*, *Own
checks before the top is routed*, *Protocol models* and *Bench, coverage and mutants on the RTL*.

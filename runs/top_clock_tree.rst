Top clock tree (run T10, stopped)
=================================

The trunk runs from the west clock pin to one tap per bank column. Each tap drives its two bank clock
pins directly, since the tree builder matched the view's insertion with about 100 delay buffers. The
top's registers are balanced to the latest group, and each column's bank pins to that time less the
bank's insertion read from its view (267.0 ps slow, 168.5 ps fast, run S4's views).

.. list-table::
   :header-rows: 1

   * - point
     - slow ps
     - fast ps
   * - taps
     - 418 to 427
     -
   * - bank clock pins
     - 650 to 666
     - 374 to 383
   * - top registers
     - 906 to 936
     - 509 to 545

With every clock gate at the root of its tree the gate was clocked up to 420 ps ahead of its
registers, and the enables failed by up to 472 ps::

    g_lane[1].u_route_store.u_gate.u_cell/ENA  required 1378.9  arrival 1851.0  slack -472.1

The flow now copies each gate to the leaves of its tree (146 gates to 697 ICGx5 copies, 722 delay
buffers). The route store's enable then had to reach 90 copies from ``lane1_valid``, through 30
buffers (-1,122.6 ps at ``clk_leaf_gate_182/ENA``), and setup repair sat at -262 ps for over 600
passes. The route store was changed to rotate one edge after each strip beat, so that its enable
comes from a flop (commit after this run). T10 itself was synthesized before that change. Its hold
repair after the tree had added 7,855 buffers and stood at -89.0 ps on scan inputs
(``u_segment_scan.start[14]/SI``) when it was stopped as not converging. Global and detailed routing,
the final report, GDS and the top's views have not run.

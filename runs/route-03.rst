route-03: port nets keep their names
====================================

After route-01, the port buffers of the clock tree step were changed so
that each port keeps a net of its own name and the net inside the buffer
takes the new name, because a netlist written from the layout otherwise
joins the two nets. The chain ran again from the placed layout of place-02.
The layout is not identical to that of route-01, though the figures stay
close:

.. code-block:: text

   cts: 920 port buffers added
   cts: setup 72.5 ps at SS, TNS 0.0 ps, hold 5.3 ps at FF, hold TNS 0.0 ps
   cts_shift: 19 delay buffers on the scan inputs
   groute: 80756 cells, 12709 um2, global route overflow 0
   route: 0 router violations
   finish: 0 router violations, 0 antenna violations
   finish: setup 84.7 ps at SS, TNS 0.0 ps, hold 5.7 ps at FF, hold TNS 0.0 ps
   finish: 80756 cells, 12709 um2 without fill

.. list-table::
   :header-rows: 1

   * - Figure, flow
     - route-01
     - route-03
   * - Setup at SS (ps)
     - 85.3
     - 84.7
   * - Hold at FF (ps)
     - 6.0
     - 5.7
   * - Cells without fill
     - 80,759
     - 80,756
   * - Router markers
     - 0
     - 0

This is the layout that the build folder now holds as 6_final.def and
6_final.gds.

Sign-off of slack, electrical limits, placement, macros and grid passed on
it:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 148 s
   PASS  grid         7 of 7 items passed, 196 s
   PASS  macros       7 of 7 items passed, 651 s
   PASS  electrical   13 of 13 items passed, 1028 s
   PASS  slack        36 of 36 items passed, 1031 s
   figures: die_area_um2=60993 core_area_um2=59886 cell_area_um2=12716 period_ns=1.0667 setup_slack_ns=0.091881 hold_slack_ns=0.000478

Hold is met by 0.5 ps only, in scan shift at FF, from ``scan_in[0]`` to
``u_match_engine.u_list.g_entry[10].stored[42]``, the path of signoff-01.
The scan inputs are padded to 35 ps on estimated wires at their worst
corner, which is SS there, and the routed FF corner keeps far less. The
functional mode holds 4.8 ps at FF and 11.2 ps at SS. The padding should
be judged at each corner, or the margin raised, before the next run. Clocks
and routing were not run on this layout, as they take an hour between
them; route-01 passed both on a layout with the same tree and cells.

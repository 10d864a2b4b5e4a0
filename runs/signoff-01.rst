signoff-01: bare ports and scan input hold
==========================================

The first routed and filled layout (finish-01) went through the sign-off
checks of placement, grid, macros, electrical limits and slack. Placement,
grid and macros passed; two checks failed:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 141 s
   PASS  grid         7 of 7 items passed, 181 s
   PASS  macros       7 of 7 items passed, 630 s
   FAIL  electrical   12 of 13 items passed, 1020 s
           fail port_buffers: 19 ports meet logic with no buffer or pad between: cmd_valid, cpl_ready, dlv_ready, hdr_valid, rst_n and 14 more
   FAIL  slack        33 of 36 items passed, 1023 s
           fail hold/shift/SS: -0.083156 ns (at least 0), scan_in[6] to u_match_engine.u_umq.entry_data[11]$_DFFE_PP_/SI; 16 of 36977 endpoints miss, by 0.7131 ns in all
           fail hold/shift/TT: -0.070729 ns (at least 0), scan_in[6] to u_match_engine.u_umq.entry_data[11]$_DFFE_PP_/SI; 16 of 36977 endpoints miss, by 0.5824 ns in all
           fail hold/shift/FF: -0.057265 ns (at least 0), scan_in[6] to u_match_engine.u_umq.entry_data[11]$_DFFE_PP_/SI; 16 of 36977 endpoints miss, by 0.4747 ns in all

The clocks and routing checks were still running when the run was stopped
to start on the fixes.

Bare ports
----------

The placed netlist ties most north inputs straight to a register or a gate,
and outputs straight to their driver. Hold repair had since put a buffer on
most inputs, and most outputs leave an inverter behind a QN flop, which
counts as a buffer. The 19 left were control inputs into logic, the reset
and scan ports. The clock tree step now puts a BUFx2 at the pin of every
port that meets anything other than a buffer or an inverter (920 ports),
before the tree is built, and keeps these cells through later repairs.

Scan input hold
---------------

The flow repaired hold in the functional mode only, where the scan inputs
have a bound and no hold check. In scan shift they have a minimum delay of
0 against the mean clock arrival, like the north inputs, and miss by up to
83 ps at SS. A second session after the tree now reads the shift
constraints and repairs hold in that mode, both corners loaded.

A hold margin of 15 ps there took 5,396 buffers, nearly all on scan chain
links that the functional repair had already left at 5 ps. With the margin
of the functional repair (5 ps), it took 305. The routed layout, timed with
the shift constraints, then still missed on two scan inputs:

.. code-block:: text

   check: hold -17.9 ps at SS, -15.4 ps at FF; setup 428.4 ps at SS
   u_match_engine.u_list.g_entry[10].stored[42]$_DFF_P_/SI  422.56  404.70  -17.86 (VIOLATED)

That flop sits two buffers below a clock gate, and the routed tree placed
its clock 23 ps later against the reference register than the estimate
did. No later repair sees these paths, so the shift step now adds BUFx2
cells before the first flop of each chain until its hold slack is 35 ps on
estimated wires (19 cells on the 16 inputs). The routed layout then met
hold in scan shift with 12.3 ps at SS and 3.9 ps at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - finish-01
     - After the fixes
   * - Ports without a buffer (sign-off's count)
     - 19
     - 0 expected
   * - Scan shift hold at SS, routed (ps)
     - -83.2 (sign-off)
     - 12.3 (flow)
   * - Scan shift hold at FF, routed (ps)
     - -57.3 (sign-off)
     - 3.9 (flow)
   * - Hold buffers, shift step
     - none
     - 305 and 19 on the scan inputs
   * - Cells, without fill
     - 80,229
     - 80,759

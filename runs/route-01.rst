route-01: routed, filled and streamed
=====================================

The whole chain ran from the placed layout of place-02 (16 list entries,
63,495 cells) with the fixes of cts-01 to signoff-01: port buffers, the
register tree with two delay stages ahead of its root, the SRAM branch,
repair in the functional mode, hold repair in scan shift, repair on global
routes, detailed routing on M2 to M7, fillers and the GDS merge. Every
stage wrote its DEF, and a second run of the whole chain from the placed
DEF, in a folder of its own, gave the same DEF at every stage (equal
checksums).

After the sign-off run below had started, the two side buffers of the SRAM
branch were renamed in the clock tree script, from ``sram_clock_east`` and
``sram_clock_west`` to ``sram_clock_buffer_east`` and
``sram_clock_buffer_west`` (before, each cell had the name of the net that
it drives). The chain was run again from the placed DEF. Its final DEF differs from the
signed one in those two names alone (10 lines of 3 million), with the same
figures at every stage. Slack, electrical limits, placement, macros and grid
were run again on it and passed with the same figures (setup 91.73 ps, hold
3.898 ps). Clocks and routing, which take an hour between them, were not
run again on the renamed layout.

.. code-block:: text

   cts: 920 port buffers added
   cts: 2 delay stages, SRAM clock 102.0 to 125.7 ps, register mean 222.7 ps, offset 97.0 to 120.7 ps at FF
   cts: setup 72.5 ps at SS, TNS 0.0 ps, hold 5.3 ps at FF, hold TNS 0.0 ps
   cts_shift: before repair, hold -58.7 ps at SS, -45.5 ps at FF
   cts_shift: 19 delay buffers on the scan inputs
   cts_shift: hold 14.4 ps at SS, 5.3 ps at FF
   groute: setup 73.2 ps at SS, TNS 0.0 ps, hold 7.8 ps at FF, hold TNS 0.0 ps
   groute: 80759 cells, 12709 um2, global route overflow 0
   route: 0 router violations
   finish: 0 router violations, 0 antenna violations
   finish: setup 85.3 ps at SS, TNS 0.0 ps, hold 6.0 ps at FF, hold TNS 0.0 ps
   finish: 80759 cells, 12709 um2 without fill
   gds: via shapes {'V1': 626342, 'V2': 426533, 'V3': 186571, 'V4': 141400, 'V5': 85220, 'V6': 63233, 'V7': 40575}

Global routing left no edge over its real capacity. With the 25% capacity
reduction on M2 to M7, 17 gcell edges asked for 18 tracks more than the
reduced figure, all at the pin field, and all found free tracks. Detailed
routing closed in a few iterations with no marker, and the kit has no
antenna rules, so antenna repair had nothing to do (``check_antennas``
counts 0).

The clock plan on extracted wires:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - FF
   * - Mean register arrival (insertion delay)
     - 361.8
     - 210.9
   * - Register arrivals, earliest to latest
     - 336.9 to 388.4
     - 192.1 to 231.6
   * - Port registers, largest distance from the mean (1,643 pins)
     - 23.5
     - 15.8
   * - SRAM clock arrival
     - 168.6 to 192.1
     - 95.4 to 114.1
   * - SRAM offset before the mean
     - 169.7 to 193.2
     - 96.9 to 115.5
   * - SRAM input setup slack
     - 214.4
     -
   * - SRAM input hold slack
     -
     - 68.1
   * - SRAM read data setup slack
     - 248.0
     -

The port registers stay within half of sign-off's limit of 53 ps (5% of the
period). The SRAM offset at SS is 170 to 193 ps, against about 160 ps in the
plan, and the SRAM input paths keep 214 ps of setup slack with it.

Of the 17,264 cells added after placement, about 15,400 are hold buffers:
11,932 from the functional repair after the tree, 305 and 19 in scan shift,
and about 3,100 on global routes. They sit on the north inputs and the scan
chain links (cts-02), not on the SRAM inputs.

Sign-off
--------

The sign-off checks of slack, clocks, electrical limits, routing,
placement, macros and grid all passed on the final DEF and GDS:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 149 s
   PASS  grid         7 of 7 items passed, 632 s
   PASS  macros       7 of 7 items passed, 932 s
   PASS  electrical   13 of 13 items passed, 993 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 996 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   PASS  clocks       10 of 10 items passed, 3147 s
   PASS  routing      6 of 6 items passed, 3451 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   figures: die_area_um2=60993 core_area_um2=59886 cell_area_um2=12716 wire_length_um=8.2007e+05 period_ns=1.0667 setup_slack_ns=0.09173 hold_slack_ns=0.003898
   SIGNOFF PARTIAL tmu (not signed off): 7 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, antenna, power, ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, extracted
     - Sign-off
   * - Setup, functional mode, SS (ps)
     - 85.3
     - 91.7
   * - Hold, functional mode, FF (ps)
     - 6.0
     - 5.0
   * - Hold, functional mode, SS (ps)
     - -
     - 4.0
   * - Hold, scan shift, FF (ps)
     - 3.9
     - 3.9
   * - Mean clock arrival, SS (ps)
     - 361.8
     - 363.3
   * - Mean clock arrival, FF (ps)
     - 210.9
     - 212.0
   * - Clock skew (ps)
     - 51.6
     - 53.4
   * - Port registers off the mean (ps, limit 53)
     - 23.5
     - 21.0
   * - Clock pin slew at TT (ps, limit 60)
     - -
     - 55.4
   * - Router markers
     - 0
     - 0

The flow's extraction agrees with sign-off's within 6 ps of setup and 1 ps
of hold. Two margins are thin: hold is met by 3.9 ps (scan shift at FF),
and the slowest clock pin edge at TT is 55.4 ps against the limit of 60 ps.
The tree was built for 60 ps at SS, the corner that the flow loads, so the
slew at TT was not in the flow's view and comes from sign-off alone.

Not checked here: DRC and LVS of the GDS, power and drop, equivalence of
the routed netlist, and the other sign-off checks outside this run. The
GDS keeps the SRAMs as empty cells, since the kit has no layout of
fakeram_256x128.

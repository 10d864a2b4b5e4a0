trace-01: setup, hold buffers and power from signoff-04 to release 1.0
======================================================================

Three changes between signoff-04 (commit 4535d2d) and release 1.0
(signoff-06 and signoff-07, the layout of d37d4a1) were left untraced: setup
at SS fell from 152.4 to 89.9 ps, the register-to-register hold buffers grew
from 1,422 to 1,840, and power on the workload rose from 106.5 to 109.4 mW
while 9,400 cells left. This run traces each of them on the routed layouts.

The layouts of signoff-04 and of flow run e4 (commit 6b2285a, signoff-05)
were rebuilt from clean clones with ``make gds`` on 3 cores and 3 threads,
where the records used 8. Both came out with the recorded flow figures
(setup 145.1 ps at SS, hold 5.7 ps at FF, 74,110 cells and 11,740 um2 for
route-04; 103.3 ps, 8.6 ps, 64,804 cells and 10,939 um2 for route-05 e4),
and the floorplan, grid and placed DEFs of all three are the same byte for
byte, so every difference below arises at the tree stage or later. Timing
was read with ``report_checks`` at SS, and at FF for hold, on each routed
DEF with the sign-off extraction of that layout, which gives the
signed-off 152.4 ps for signoff-04 and 89.9 ps for release 1.0. For e4 the
sign-off command's own timing on its extraction repeats 110.8 ps. Power
comes from the sign-off command's power check alone (``--only power``) on
the rebuilt signoff-04 layout, which repeats 106.45 mW.

Setup at SS
-----------

The worst path of release 1.0 does not start at ``read_bin_q``. It runs
from ``u_match_engine.decision_insert_bin[1]`` through the write-bin compare
against ``read_bin_q`` (the bypass of an insert that lands on the bin being
read), the age subtraction and into ``u_umq.entry_age[30]``, in the
unexpected-message table. The posted-receive table's twin, from
``decision_insert_way`` into ``u_prq.entry_age[30]``, follows at 93.3 ps.
The ``read_bin_q`` start belongs to signoff-05, whose worst path (run e4)
was ``u_prq.read_bin_q[6]`` into ``u_prq.entry_age[30]`` at 110.8 ps. In
signoff-04 the same endpoint was already the worst (152.4 ps, from
``decision_insert_bin[4]``), so the path is compared there from the same
start:

.. code-block:: text

   signoff-04, decision_insert_bin[1] -> u_umq.entry_age[30], SS
     launch  clkbuf_leaf_13_clk, clkbuf_leaf_44_clk, clockgate$_190     396.5 ps
     capture clkbuf_leaf_13_clk, clkbuf_leaf_43_clk, clockgate$_284     338.4 ps
     hold3096 BUFx2_ASAP7_75t_SL 26.0, hold3097 BUFx3_ASAP7_75t_SL 16.0
     clock reconvergence pessimism 37.6, slack 160.3
   release 1.0, same path
     launch  clkbuf_1_0__f_clk, clkbuf_2_1_0_clk, clkbuf_3_2__f_clk,
             clkbuf_leaf_6_clk, clkbuf_leaf_26_clk, clockgate$_190      419.7 ps
     capture clkbuf_1_0__f_clk, clkbuf_2_0_0_clk, clkbuf_3_1__f_clk,
             clkbuf_leaf_2_clk, clkbuf_leaf_20_clk, clockgate$_284      347.3 ps
     hold2794 HB3xp67_ASAP7_75t_L 67.0
     clock reconvergence pessimism 23.4, slack 89.9

.. list-table::
   :header-rows: 1

   * - Part of the path (ps, SS)
     - signoff-04
     - release 1.0
     - Slack lost
   * - Launch clock at the start register (late)
     - 396.5
     - 419.7
     - 23.2
   * - Capture clock at ``entry_age[30]`` (early)
     - 338.4
     - 347.3
     - -8.9
   * - Clock reconvergence credit
     - 37.6
     - 23.4
     - 14.2
   * - Clock to output and logic, 27 stages
     - 792.5
     - 807.3
     - 14.8
   * - Hold cells at the D pin
     - 42.0
     - 67.0
     - 25.0
   * - Setup time
     - 19.0
     - 21.8
     - 2.8
   * - Slack
     - 160.3
     - 89.9
     - 70.4

Both flops stand where they stood, and the path's logic is SLVT in both
layouts but for the hold cells. Three things took the slack.

- The rebuilt tree splits the two clock gates below the first level, where
  in signoff-04 both hung from ``clkbuf_leaf_13_clk``. The launch clock is
  23 ps later and the common path shorter, so skew and the lost
  reconvergence credit cost 28.5 ps.
- The hold cell on ``entry_age[30]/D`` is an HB3xp67 of 67 ps at SS, put
  in by the tree-stage hold repair. It serves the short path from the UMQ's
  way-1 SRAM (``rd_out[86]``, through one AO32 and the last full adder),
  whose hold at SS depends on the register clock against the early SRAM
  clock. The delay cells are dont-use outside hold repair, so the later
  setup repairs left it as it was. In signoff-04 the same pin had a BUFx2
  and a BUFx4 from the tree stage, which the global-route setup repair
  turned into the SLVT BUFx2 and BUFx3 of 42 ps. With the HB3 its hold at
  SS is now 49.3 ps where signoff-04 had 35.8 ps, so the cell is larger than
  the hold needs.
- The repair sized the path less. ``rebuffer1456`` is an INVx2 where it was
  an INVx4 (13.4 ps), and ``_069758_`` an AND5x1 where it was an AND5x2
  (6.5 ps).

The fall is not confined to this path. On the 300 worst endpoints of
release 1.0 the slack is 54.2 ps below signoff-04 on average, and nearly
all of it is in the logic. The clock costs nothing on average (skew and
credit gain 5.8 ps) and the hold cells cost 4.3 ps, but the data path
without them is 54.3 ps slower, with 27.2 stages against 25.0 and 70% of
them SLVT against 88%. The setup repairs did far less in the new flow. At
the tree stage they resized 3,668 cells (1,298 to SLVT) against 5,821
(2,032), and after global routing 764 (453) against 2,377 (1,550). The
global-route repair stopped at 72.5 ps with ``u_umq.entry_age[30]`` as its
worst end, where in signoff-04 it carried the whole block to 133.0 ps.

.. code-block:: text

   signoff-04
   groute_before_repair: setup 65.2 ps at SS, TNS 0.0 ps, hold 2.5 ps at FF, hold TNS 0.0 ps
   groute: setup 133.0 ps at SS, TNS 0.0 ps, hold 7.8 ps at FF, hold TNS 0.0 ps
   run e4
   groute_before_repair: setup 40.3 ps at SS, TNS 0.0 ps, hold 4.7 ps at FF, hold TNS 0.0 ps
   groute: setup 100.6 ps at SS, TNS 0.0 ps, hold 8.8 ps at FF, hold TNS 0.0 ps
   release 1.0
   groute_before_repair: setup 38.6 ps at SS, TNS 0.0 ps, hold 4.2 ps at FF, hold TNS 0.0 ps
   groute: setup 72.5 ps at SS, TNS 0.0 ps, hold 9.0 ps at FF, hold TNS 0.0 ps

Rerunning that stage of the release with the delay cells open to setup
repair reached 76.5 ps and stopped at the same end with the HB3 kept, so
the end is held by the tree and by its hold need rather than by the
dont-use setting. The repair appears to size the whole block against its
worst end, so that an end that cannot move holds the other paths back with
it. The SLVT share of the final layout fell from 3.59% to 2.31% of cells.

The fall came with commit 34c2766, which put delay cells at the inputs
that load one register and let hold repair use the delay cells. Commit
9df5b32 kept those cells to the north inputs. They are the one change
ahead of the tree builder (HB4xp67 is 0.378 um wide against 0.270 um for
BUFx2). The signoff-04 flow was run once more with that port cell as its
only change, and it built the tree of release 1.0 exactly: all 997 clock
buffers, 845 clock gates and 16,020 flops in the same places, with two
delay stages. With that tree and signoff-04's repairs otherwise (BUFx2
hold cells, chains stitched by location), the flow ended at 95.3 ps at SS
in its own extraction, against 145.1 ps for signoff-04 and 81.3 ps for
release 1.0:

.. code-block:: text

   cts: 0 delay stages, SRAM clock 104.2 to 128.0 ps, register mean 199.8 ps, offset 71.8 to 95.6 ps at FF
   cts: 2 delay stages, SRAM clock 101.2 to 125.1 ps, register mean 228.9 ps, offset 103.8 to 127.6 ps at FF
   cts: setup 68.4 ps at SS, TNS 0.0 ps, hold 5.4 ps at FF, hold TNS 0.0 ps
   groute: setup 84.5 ps at SS, TNS 0.0 ps, hold 7.8 ps at FF, hold TNS 0.0 ps
   finish: setup 95.3 ps at SS, TNS 0.0 ps, hold 6.7 ps at FF, hold TNS 0.0 ps

Its worst path is the same, through the same clock gates, with a BUFx4 and
a BUFx3 of 58 ps on ``entry_age[30]/D``, so the size of the hold cell there
comes with the tree and not with the delay cells of hold repair. The rest,
some 14 ps in the flow's figures, lies within the spread of the repairs.
Run e4 has the tree stage of release 1.0 byte for byte (``4_cts_tree.def``
and ``4_1_cts.def``), and only the 51 more scan-input delay buffers of
81f6523 (68 against 17) separate it from release 1.0, yet its global-route
repair ended 28 ps higher. The worst path of e4 (110.8 ps) carried two
BUFx2 on ``u_prq.entry_age[30]`` where release 1.0 has an HB2xp67 of
47 ps.

Register-to-register hold buffers
---------------------------------

The class ``other, from logic to flop`` of ``make hold-buffers`` was counted
after each repair that adds to it, in signoff-04, in the signoff-04 flow
with the release tree (the run with the north-input delay cells above) and
in release 1.0:

.. list-table::
   :header-rows: 1

   * - Repair that added the buffers
     - signoff-04
     - signoff-04 flow, release tree
     - release 1.0
   * - Tree stage, functional mode (``4_1_cts.def``)
     - 987 on 631 pins
     - 1,550 on 786 pins
     - 987 on 882 pins
   * - Scan-shift mode (``4_cts.def``)
     - 7
     - 53
     - 66
   * - Global route
     - 428
     - 413
     - 787
   * - Final layout
     - 1,422
     - 2,016
     - 1,840

The rebuilt tree raised the need. With signoff-04's repair it takes 2,016
buffers, and at the tree stage 786 D pins need them against 631, the new
ones mostly SRAM read data into the delivery queue (172 pins of
``u_delivery.g_queue[*].entry_data``) and into the table entries. The
release flow covers the tree stage's need with delay cells, 987 cells on
882 pins, since one delay cell gives about what two BUFx2 give. Its
global-route repair then added 787 where the other two added 428 and 413.

That stage of signoff-04 and release 1.0 was run again up to its hold
repair, which repeated the recorded figures, and the hold of every D
endpoint was read there. Few ends were failing in either, and fewer in
release 1.0, but the hold repair pads ends that meet the 5 ps margin
narrowly, and in release 1.0, with the delay cells to choose from, it
padded far more of them.

.. list-table::
   :header-rows: 1

   * - Worst hold before repair (FF or SS)
     - signoff-04: ends, padded
     - release 1.0: ends, padded
   * - Under 5 ps
     - 41, 16
     - 2, 2
   * - 5 to 10 ps
     - 419, 88
     - 45, 43
   * - 10 to 15 ps
     - 742, 213
     - 355, 206
   * - 15 to 20 ps
     - 981, 36
     - 1,005, 243
   * - 20 to 40 ps
     - 4,802, 1
     - 4,779, 0
   * - Buffers per padded end
     - 1.20 (BUFx2, BUFx4)
     - 1.59 (HB1xp67, HB2xp67, HB3xp67)

The repair counted 74 failing ends in signoff-04 and 6 in release 1.0, and
added 2,203 and 2,061 buffers. The 406 D pins padded in release 1.0 alone
are of two kinds:

- Register-launched paths limited at FF (``write_data_q``, ``stage1``,
  ``decision_completion``, ``stage2``, ``best_key``, the ring writer's
  ``hold_data``), 321 of them timed in both layouts. Their hold fell from
  19.2 to 14.7 ps on average. The capture clock is 2.7 ps later, the
  launch 0.7 ps earlier and the reconvergence credit 2.5 ps smaller, while
  the logic is 1.3 ps slower. That moved them into the band that the
  repair pads.
- SRAM read data limited at SS, mostly ring bank 1 into the delivery queue
  (``u_delivery.g_queue[*].entry_data``, 95 pins and 276 buffers against
  32 pins and 75 buffers). Their hold fell from 25.2 to 14.1 ps, as the
  registers are clocked 8.7 ps later and the SRAMs 2.3 ps earlier. The
  tree stage adds delay stages ahead of the register tree until the SRAM
  clock leads the mean by 95 ps at FF. The signoff-04 tree reached 95.3 ps
  with one stage, while the rebuilt tree had 89.7 ps and took a second,
  which puts every register about 14 ps later at FF against the SRAMs.

The derates (5% early and late), the hold margin (5 ps) and the setup
margin (10 ps) are the same in both flows. No repair met a setup miss, so
none of them touched the tree, and the skew that moved these paths is the
tree's own and went the adverse way. The restitched chains change only
scan inputs, and none of the gained buffers drives one.

Power
-----

The power check was run on the signoff-04 layout twice, with its own bench
and with the bench of release 1.0:

.. list-table::
   :header-rows: 1

   * - Group (mW, TT, workload)
     - signoff-04, its bench
     - signoff-04, release bench
     - release 1.0
   * - Clock network
     - 6.50
     - 6.96
     - 6.62
   * - Registers
     - 5.76
     - 6.81
     - 6.82
   * - Combinational logic
     - 2.30
     - 4.40
     - 4.00
   * - of it hold buffers
     - 0.28
     - 0.53
     - 0.14
   * - SRAMs
     - 91.89
     - 91.97
     - 91.97
   * - Total
     - 106.45
     - 110.14
     - 109.41
   * - Workload run
     - 29,844 cycles
     - 15,243 cycles
     - 15,243 cycles

The 3 mW came with the bench of commit 6b2285a, which ends each run on an
exact drain. The workload moves the same 4,635 payload beats and 5,354
delivered beats in half the cycles, and the power is averaged over the run.
The logic without hold and port buffers rose from 1.96 to 3.76 mW, the
registers by 1.05 mW and the clock network, whose gates open more often,
by 0.46 mW. On the same bench the release layout draws 0.73 mW less than
that of signoff-04, 0.39 mW of it in hold buffers and 0.34 mW in the clock
network. Of the SRAMs' 92 mW, 60 mW is the fixed estimate of 5 mW for
each.

New base layout
---------------

The base with the spare-cell field of run field-04 was copied from its build
folder once its ``6_final.def`` had stood for ten minutes (written at
21:56, the same bytes as the one written at 21:18). It chains
64 spare flops (16,084 scan flops), and the flow reports setup 76.3 ps at
SS, hold 8.6 ps at FF, 66,072 cells and 11,094 um2. With the sign-off
extraction its worst path at SS has moved to the match list's age compare:

.. code-block:: text

   prq_count[0] -> u_list.over_age_q[5]                 83.4 ps
   dlv_ready -> u_delivery.g_queue[0].u_gate.u_icg/ENA  85.5 ps
   decision_insert_bin[3] -> u_umq.entry_age[29]        91.4 ps
   decision_insert_bin[3] -> u_umq.entry_age[30]        91.7 ps

The ``over_age_q[5]`` path carries no hold cell. Its launch clock arrives
at 406.7 ps and its capture clock at 346.4 ps, with 31.4 ps of
reconvergence credit, and its 12 full adders are LVT. The same endpoint
had 140.0 ps in release 1.0 and 189.0 ps in signoff-04. The tree-stage
setup repair ended on it at 75.5 ps, and the global-route setup repair
changed no cell and left 71.8 ps, with ``u_umq.entry_age[30]`` as its worst
end, so the repair's reach is again what sets the figure.
``u_umq.entry_age[30]`` still has an HB3xp67 on its D pin. The 64 spare
flops hang on free-running leaves and are clocked up to 467.5 ps at SS,
with slews up to 221 ps, and the rest of the registers span 355.2 to
432.5 ps against 364.5 to 395.7 ps in release 1.0. Run field-05 gives the
spare flops a branch of their own and leaves the register tree as it is
here.

.. list-table::
   :header-rows: 1

   * - Hold buffer class (``make hold-buffers``)
     - release 1.0
     - release 1.1 base
   * - North input ports
     - 1,335
     - 1,693
   * - Scan links
     - 1,605
     - 1,485
   * - Register to register through logic
     - 1,840
     - 1,856
   * - SRAM read data to logic
     - 96
     - 120
   * - Scan inputs
     - 53
     - 52
   * - Other
     - 115
     - 161
   * - Total
     - 5,044 (337.8 um2)
     - 5,367 (356.7 um2)

Of the 1,856 register-to-register buffers, 775 come from the tree stage,
35 from the scan-shift repair and 1,046 from the global-route repair,
which was run again and repeated the flow's figures. Before it, hold at SS
was -10.2 ps and 58 D ends were under 5 ps (2 in release 1.0). It padded
575 D pins. 375 of them are SRAM read data limited at SS, with 1,002
buffers, 928 of those in front of 346 delivery-queue entries fed by ring
bank 1. On the 242 of those pins timed in both layouts the hold before
repair fell from 23.1 to 10.8 ps, as the capture clock is 6.9 ps later and
the SRAM clock 3.7 ps earlier. The other 200 are register-launched paths
limited at FF, with 254 buffers.

Not checked
-----------

- The signoff-04 flow with the delay cells at the north inputs was timed in
  the flow's own extraction only, not with the sign-off command.
- The padding band of the hold repair is read from the counts above, since
  the repair states no figure for it.
- Power activity comes from a run without cell delays, and the SRAM power is
  the Liberty figure and the fixed estimate.
- Signoff-05 was not rerun beyond its extraction and timing, and run e3
  (34c2766 alone) was not rebuilt.
- The base of run field-04 was timed on the extraction and timing of the
  sign-off command alone, run with the configuration of release 1.0, and
  its power was not measured. Its global-route stage was rerun with the
  flow scripts of the release 1.1 work as they stood at 22:10. Why the tree
  of the global-route stage clocks the delivery queue later against ring
  bank 1 was not traced.

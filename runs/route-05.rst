route-05: hold repair at its causes
===================================

The routed block of signoff-04 held 14,372 hold buffers, 1,153 um2 or a
tenth of its cell area and a fifth of its cells. The final layout was
read by the path that each buffer delays (``make hold-buffers``), then
the largest classes were traced to their cause on the layout before
repair (``4_cts_tree.def``).

.. list-table::
   :header-rows: 1

   * - Class
     - signoff-04
     - route-05 (run e5)
   * - scan links (scan input of one flop from the QN of another)
     - 8,608 (674.8 um2)
     - 1,605 (98.4 um2)
   * - north input ports (from a port, through its port buffer)
     - 3,886 (325.5 um2)
     - 1,335 (89.3 um2)
   * - scan inputs (from a scan input port)
     - 64 (5.4 um2)
     - 53 (4.1 um2)
   * - SRAM pins
     - 0
     - 0
   * - register to register through logic
     - 1,422 (116.5 um2)
     - 1,840 (131.2 um2)
   * - SRAM read data to logic
     - 265 (20.3 um2)
     - 96 (8.0 um2)
   * - other
     - 127 (10.3 um2)
     - 115 (6.9 um2)
   * - total
     - 14,372 (1,152.7 um2)
     - 5,044 (337.8 um2)

The register-to-register class grew by 418: it holds the functional
paths whose hold repair the tree stage makes after the scan links, and
the rebuilt tree's skew shifted which of them need a buffer. It was not
traced further.

Scan links
----------

The chains were stitched by location after the first placement, so most
links joined flops under different clock gates or leaf buffers. Such a
link shares its two flops' clock path only down to the branch point, and
with the 5% derates on the rest the capture clock reads 10 to 20 ps late
against the launch, which the QN of a scan flop at FF (28 ps) does not
cover. The timer checks these links in the functional mode too, where
``scan_en`` is 0, so the functional hold repair at the tree stage had
already buffered them:

.. code-block:: text

   u_ring_writer.u_port.port_data[249] QN -> u_completion.cpl_valid_q SI, FF, before repair
     launch clock via clockgate$_782 and clkbuf_0__018400_      210.86 ps (early)
     capture clock via clkbuf_leaf_43_clk, clkbuf_leaf_160_clk   247.53 ps (late)
     clock reconvergence pessimism                               -11.95 ps
     slack                                                       -12.14 ps

Ordering the flops of each chain by clock arrival alone (bands of 4 ps)
left 4,881 scan-link buffers at the tree stage, because the derates on
unshared branches outweigh a few picoseconds of nominal skew. The fix is
structural: once the tree is built, each chain keeps its flops and is
restitched one clock leaf at a time (``scan_restitch_by_leaf`` in
``flow/scan.tcl``), so that only the links between leaves, 1,926 of
16,020 in run e5, lack a common clock path. Chains stay at 1,001 or 1,002 flops,
none ends on the synchroniser's first flop, and shift-mode hold passes at
every corner (``cts_shift: hold 17.9 ps at SS, 6.4 ps at FF``).

Input ports
-----------

Every north input has a minimum delay of 0 ps from the mean clock
arrival. The worst input path before repair, at FF:

.. code-block:: text

   hdr_data[66] -> u_hdr_ingress.u_port.port_data[66], FF, before repair
     mean reference (early derate)                  203.55 ps
     port buffer BUFx2                               10.59 ps
     register clock via clockgate$_53 (late derate)  243.62 ps
     uncertainty 8.00, hold time 7.13                15.13 ps
     slack                                          -42.76 ps

The 40 ps between the reference and the register's clock break down into
about 22 ps of derates (5% early on the reference, 5% late on the
register's clock, with no common path to credit) and about 10 ps by which
the port registers behind their clock gates arrive after the mean;
hold time and uncertainty add 15 ps, and the port buffer covered 11.

Two cause-level changes were tried. Moving the clock drivers that serve
only input registers one buffer up the tree (83 clock gates) brought
those registers 6 to 20 ps ahead of the mean, but loaded the upper
branches so that the register skew rose from 32 to 57 ps at FF, and was
dropped. The change kept makes the port buffer of every north input that
loads one register a delay cell (HB4xp67, about 30 ps at FF and 50 ps at
SS, with the area of BUFx2), which gives the interface's 0 ps minimum
delay its hold margin at the pin, costs no cell, and leaves the input
budgets over 400 ps of setup margin. Inputs that fan out (valid and ready
controls) and the south inputs, which run far, keep BUFx2; a delay cell
on a scan input drove its long wire at 340 ps of slew in run e3 and was
taken off. No register is clocked apart from the mean, so nothing is
listed under ``[[timing.offset]]``. Hold repair may now also use the
delay cells, which give more delay for their area than BUFx2.

The remaining 1,335 input-port buffers cover the derates, which no change
of the block removes: the interface's minimum delay is the
specification's.

The cluster in the clock gap
----------------------------

The routed picture shows a dense oval between the UMQ pair and ring slice
0, in the gap that the plan keeps for the clock trunk and the south pins.
``make picture-units`` (``doc/layout_placed.png``) colours each placed
cell by its unit, taking generated cells to the unit of their neighbours
from the named registers. In the box from x = 96 to 134 um and y = 30 to
115 um it finds 13,489 cells (1,802 um2, 56% of the box): the valid flags
of the two match tables, 1,016 of the 1,024, with their bin-decoded read
and write logic (70%), the rest of the match engine, among it all of the
flush and sweep finder (14%), and the oldest completion queue entries
(12%). The flags are read at E1 with the bin that also addresses the
table SRAMs, whose pins face the channels on the gap's west side, and
feed the way compare and the finder, so the placer packs them next to the
tables and the engine. The clock trunk, the SRAM branch root and the
south pins' buffers sit at the gap's south and north ends, outside the
oval, and the block routes without overflow, so the cluster belongs
there and was left as it is.

Scan inputs
-----------

Sign-off of run e4 (signoff-05) read a scan input 0.9 ps above hold at SS
in scan shift, where the flow had estimated 35 ps: after restitching,
chain 13 starts on a flop behind a clock gate that arrives 53 ps after
the mean. The scan input delay at the tree stage now aims at 70 ps (68
buffers on the 16 inputs in run e5), and sign-off reads the scan inputs'
hold above the functional worst since (8.3 ps at FF in both modes).

Figures
-------

Flow run e3 had the restitching and the delay cells on every input with
one register load; run e4 kept the scan inputs on BUFx2 and the scan
outputs' inverters; run e5, which the figures below report, is the final
base layout, with 70 ps at the scan inputs. Sign-off figures come from
signoff-04 and signoff-06.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-04 / signoff-04
     - route-05 (e5) / signoff-06
   * - Setup at SS, sign-off
     - 152.4 ps
     - 89.9 ps
   * - Hold, sign-off (worst corner and mode)
     - 4.6 ps
     - 8.3 ps
   * - Cells without fill (flow)
     - 74,110
     - 64,728
   * - Cell area without fill (flow)
     - 11,740 um2
     - 10,924 um2
   * - Hold buffers
     - 14,372 (1,152.7 um2)
     - 5,044 (337.8 um2)
   * - Power on the workload at TT, sign-off
     - 106.5 mW
     - 109.4 mW

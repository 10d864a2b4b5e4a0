field-01 to field-05: the spare-cell field, and revision C's gate on it
=======================================================================

Five layouts of the base with a spare field were built, each followed by
revision B's two ECO stages and revision C's metal-only change, to find a
field on which all three close. The flow ran at 8 threads on the pinned
cores, from synthesis to the routed layout in about 5 minutes, the ECO
stages in about 10 and revision C's change in about 3. Figures are the
flow's own, on extracted wires at SS and FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Field
     - Base setup, hold
     - Revision B, step 1
     - Revision C
   * - release 1.0
     - none
     - 81.3 ps, 8.7 ps
     - 47.5 ps, no repair, 123 cells added
     -
   * - field-01
     - 48 groups of 14 cells on 40 x 30 um, placed before timing-driven
       placement, flops on the tree builder
     - 106.4 ps, 7.7 ps
     - 53.4 ps, no repair, 123 cells added
     - -120.2 ps (NOR2 and INVx1), -48.6 ps (NAND2 from the reserve)
   * - field-02
     - 64 groups of 16 cells on 36 x 24 um, placed as field-01
     - 46.6 ps (UMQ age compare)
     - repair, 632 cells added
     - not run
   * - field-03
     - as field-02, placed after timing-driven placement
     - 64.9 ps, 7.1 ps
     - -6.4 ps at global route, repair, 535 cells added
     - not run
   * - field-04
     - as field-03, flops taken off the tree builder and hung on
       free-running leaves
     - 76.3 ps, 8.6 ps
     - 4.4 ps at global route; repair by sizing alone, 123 cells added,
       76.5 ps (eco-03)
     - 76.3 ps, 0 cells changed, 0 router violations
   * - field-05
     - as field-04, the flops on a branch of their own
     - 118.0 ps, 8.0 ps
     - 0.9 ps at global route; repair by sizing alone, 124 cells added,
       113.9 ps
     - 107.8 ps, 0 cells changed, 0 router violations

Revision C's gate
-----------------

Revision C gates the reserve of revision B, and the reserve's complement
(an AND3x4 of the patch) drives eight loads on the ring manager's
free-count path, the slowest of revision B. On field-01 the first form
took the complement through a spare NOR2 and one INVx1 to all eight loads,
10 to 25 um away:

.. code-block:: text

   eco1_181/Y (AND3x4)        693.63
   spare_12_10/Y (NOR2x1)     741.01   slew 118 ps
   spare_12_12/Y (INVx1)      854.04   slew 199 ps, 14.6 fF
   ...
   slack                     -120.19

A NAND2 of the reserve with the bit, two loads on one gate, gave -48.6 ps.
The mix then gained a NAND3x1 and x2 forms of NAND2 and NOR2: a NAND3 on
the AND3's own inputs and a NAND2 give the gated complement at the
AND3's depth. With these cells swapped into the field-01 layout by hand,
which overlaps cells and was used only to estimate, the path read
21.2 ps on placement parasitics against 49.3 ps for revision B. The
denser lattice brings the gate closer as well.

Field-02 and field-03
---------------------

Spare groups placed before timing-driven placement changed that
placement, and with it the worst path (field-02, the UMQ age compare at
46.6 ps). Placed after it (field-03), the logic keeps its places but for
legalisation. The 64 spare flops on the tree builder still changed its
clusters: the tree clocked ``free_q[8]`` 43 ps earlier against ``head_q``
than in release 1.0, and revision B's first step fell to -6.4 ps at
global route, whose repair added 535 cells. Without repair that step
ended at 10.8 ps.

Field-04
--------

The spare flops are taken off the tree before it is built, as the SRAM
clock pins are, and each is then hung on the nearest of the 121 leaves of
the free-running tree:

.. code-block:: text

   cts: 64 spare flops hung on 121 free-running leaves
   cts: 2 delay stages, SRAM clock 101.2 to 125.1 ps, register mean 229.0 ps, offset 104.0 to 127.8 ps at FF

The tree has release 1.0's two delay stages and register mean (228.9 ps).
Revision B's first step still reads 4.4 ps at global route; its repair now
sizes cells alone (eco-03). Revision C then keeps the worst slack of
revision B, and on the path that it changes:

.. list-table::
   :header-rows: 1

   * - Worst setup slack at ``free_q``, SS
     - Base
     - Revision B
     - Revision C
   * - field-04
     - 163.3 ps
     - 154.0 ps
     - 92.2 ps

Field-05
--------

On field-04 the spare flops' clock came late and slow: the free-running
tree has 121 leaves, all in the north area, and a flop in a channel hung
on one up to 80 um away.

.. code-block:: text

   field-04  spare_60_0/CLK slew 220.8 ps at SS, arrivals up to 466.4 ps against a register mean of 369.2 ps

Field-05 gives the spare flops a branch of their own, built by the tree
builder for them alone from a root buffer beside the register tree's
root, and delayed ahead of that root until their mean arrival at FF is
within 15 ps of the registers':

.. code-block:: text

   cts: spare branch, 2 delay stages, spare flops at 219.7 ps against the register mean of 228.8 ps at FF
   finish: slow: register arrival mean 370.0 ps, 349.9 to 380.9, skew 31.0 ps over 16084 pins

The register tree is that of field-04. Setup at the end of the flow rose
to 118.0 ps by the run-to-run spread of the repairs, which eco-03 and
trace-01 describe.

.. list-table::
   :header-rows: 1

   * - Worst setup slack at ``free_q``, SS
     - Base
     - Revision B
     - Revision C
   * - field-05
     - 145.6 ps
     - 167.4 ps
     - 107.8 ps

The floorplan check passes on field-04's placement with every cell
within 23.4 um of a group's centre (the farthest a ring writer port
register). The sign-off of the three revisions on this layout is in its
own records.

field-06: the base and revision B again, with the two RTL mends and scan_en timed
==================================================================================

The base was built again from the RTL with the order counters' mend and
the header held in the port (run order-01), and with ``scan_en`` timed in
the scan-shift mode behind a port buffer; revision B's two ECO stages
then ran on it unchanged, and revision C's change after them (run
revc-eco-03). ``make revc-gds`` on eight cores, commit be1c747 for the
base layout's sources.

scan_en
-------

Both modes held ``scan_en`` by case analysis, so no path from it was
timed. The scan-shift constraints now give it the tester's 2 ns budget of
the other shift ports, from the mean clock arrival, and leave it free.
Timed so on the old base (field-05's layout), the sign-off command failed
two checks:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   fail hold/shift/SS: -0.038039 ns (at least 0), scan_en to spare_44_0/SE; 4 of 51493 endpoints miss

The 64 spare flops had their SE pins on the pin's own net, which the
clock-tree stage's port buffers left out because ``scan_en`` was held.
``scan_en`` now gets a port buffer like every other port, and the shift
mode's hold repair sees its paths. On the new base the sign-off command's
timing checks pass in both modes at every corner (run signoff-15).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - field-05
     - field-06
   * - Logic cells after synthesis
     - 54,174
     - 54,444
   * - Cells in the final layout, area
     - 66,240, 11,104 um2
     - 67,786, 11,176 um2
   * - Setup at SS, hold at FF (the flow's own timing)
     - 118.0 ps, 8.0 ps
     - 88.7 ps, 2.0 ps
   * - Register skew at SS, FF (final)
     - 31.0 ps, 23.9 ps
     - 60.5 ps, 37.2 ps
   * - Port registers off the mean at SS
     - 11.3 ps
     - 17.9 ps
   * - Revision B: cells added, removed, resized, moved
     - 137, 23, 150, 46
     - 138, 25, 224, 64

The tree came out with a late tail: the mean register arrival at SS is
391.0 ps with the latest at 407.8 ps, where field-05 had 370.0 and
380.9 ps, and the first tree stage already gave 49.4 ps of skew. Of the
2,255 sinks later than 400 ps at SS, most sit behind the leaf buffers
(BUFx4) of clock-gated subtrees. The register tree also took three delay
stages to keep the SRAM branch ahead, where field-05 took two. The hold
repair grew with the skew. Which of the changes to the netlist moved the
tree was not traced; every figure above still meets its target, and the
sign-off command judges the result in run signoff-15.

Revision B
----------

The first step (credit reserve) added 123 cells, removed 25, resized 224
and moved 64. The second step (reserved contexts) first added its 13
cells as on field-05, and its netlist was wrong: synthesis of the new
base reads the list's fullness both through ``list_free_any`` and, in two
halves, through an OR4 of the store decision, and the step gated only
``list_free_any`` (run signoff-15). The step now gates every input of a
gate that reads the fullness in parts (commit de03098):

.. code-block:: text

   eco: list_free_any from _032802_, 2 loads
   eco: _071241_ reads the list's fullness in 2 parts, each gated
   eco: reserved_contexts: 15 cells added, 0 removed, 0 resized, 0 moved, 45 nets rerouted, 0 router violations
   eco: setup 92.5 ps at SS before, 91.5 after; hold 2.6 ps at FF before, 2.6 after

Both steps are proved equivalent to their RTL (``make
revb-equivalence``).

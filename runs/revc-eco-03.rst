revc-eco-03: revision C's change on the new base
================================================

``make revc-eco`` on revision B of run field-06 rewired the 12 spare
cells of groups 01, 19 and 22 that revc-eco-02 used, and changed 26 nets. The
route of the changed nets then failed three times in a row; each failure
was traced to its cause and mended, and the fourth run routed cleanly
(commit 88036c3, with the cut layers of commit eb793f0). A buffer for
the ``credit_reserve`` flop's long net followed (commit de03098).

.. list-table::
   :header-rows: 1

   * - Run
     - Cut layers
     - Result
     - Cause
   * - 1
     - M1 to M4
     - ``DRT-0073 No access point for eco1_181/A (AND3x4_ASAP7_75t_SL)``
     - the branch of ``eco1_067`` joined its nearest kept pin, the small A
       pin of ``eco1_181``, whose old via and M2 landing, held as the
       stand-in net's shapes, covered every access point
   * - 2
     - M1 to M4
     - 5, then 6 router violations: M2 spacing and end of line between
       ``_007755_`` and a new route, M4 end of line between ``eco1_077``
       and VDD
     - the scratch layout held the other nets' wires by walking their
       paths, which leaves out the wires' patches (``_007755_`` has 14
       shapes, of which the walk gave 12); and the cut of ``eco1_077`` on
       M4 left a line end by a VDD via stack
   * - 3
     - M1 to M3
     - a short between ``eco1_077`` and the new ``eco3_reserve_n_1`` on M3
     - the same missing patches
   * - 4
     - M1 to M5
     - 0 router violations
     -

Holding the wires' patches too (1,644,623 fixed shapes for 1,525,805)
ended the spacing misses and the short. Freeing the shapes on the pin
ended the access failure but gave V1 cut shorts where the new via met the
old one, and holding them on the branch's own net did not free the
access; a branch now joins the net's kept driver, whose output pin has
room beside the old via. A net whose old wire lies on the cut layers
alone is now routed again whole, which leaves it no dead end. With M1 to
M4 cut, the one wire still cut on M4 ended by the VDD via stack; with M5
cut as well the cut wires end clear of other nets.

.. code-block:: text

   eco: 13 spare cells used, 27 nets changed
   prune: 1 cut only, 3 given a branch, 23 routed whole, 448 statements removed
   eco_route: 69843 nets held as 1644774 fixed shapes, 26 nets to route, 3 of them branches
   splice: routes of 26 nets copied into build/revc/flow/eco_spliced.def
   eco: credit_reserve_switch: 0 cells added, 0 removed, 0 resized, 0 moved, 27 nets changed, 0 router violations
   eco: setup 90.2 ps at SS, hold 2.6 ps at FF

The masks that change are M1 to M5 and V1 to V4, one layer more than in
revc-eco-02; ``signoff/tmu-revc.toml`` freezes M6 to M9 and V5 to V9.
The router's wiring check on the final layout finds 18 dead ends of old
wire, on ``eco1_077`` and ``eco1_084`` (revc-eco-02: 48 on three nets),
and no other fault.

Timing and slew
---------------

With 12 spare cells, as in revc-eco-02, the worst setup path at SS ran
from the spare flop that holds ``credit_reserve`` (``spare_01_0``, group
01 at the west of the north area) to the ring manager's free count, and
left 26.7 ps (revision B: 91.5 ps). The flop's x1 QN drove the reserve's
gate in group 22, about 110 um east, with a 401 ps slew, and the sign-off
command found 5 pins over the 320 ps limit (run signoff-15). The QN now
reaches group 22 through the BUFx2 of the flop's own group, the 13th
spare cell: the slew at ``spare_22_5/A`` is 291 ps and the path leaves
90.2 ps. The change is proved equivalent to revision C's RTL (``make
revc-equivalence``).

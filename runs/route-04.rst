route-04: M2 rails and five-row stacks in the power grid
=======================================================

signoff-02 failed DRC on two rules that stock blocks do not break. Both
came from the power grid, and both were diagnosed on the deck's markers
and the GDS around them.

M6.W.2 (483 markers). Every M5 to M8 via stack was drawn as wide as the
crossing, so the M6 pad between V5 and V6 was 1.536 um tall under a
1.6 um M8 strap, against a 640 nm limit on M6 width:

.. code-block:: text

   M6.W.2 120.153 66.975 120.207 68.511
   - VIA56_14_1_114_114 + RECT M6 ( -23 -768 ) ( 23 768 ) ...

V1.S.3 (194 markers). The rule asks 30 nm between the corners of two V1
cuts unless one of them has 5 nm of M2 beyond it. The rail vias from M1 up
to M5 ended their M2 2 nm past the outer cuts, and signal vias of the
router landed diagonally next to them:

.. code-block:: text

   V1.S.3 125.532 66.96625 125.535 66.99875
   signal V1 (125.514,66.996;125.532,67.014), rail V1 (125.535,66.951;125.553,66.969)

The fix, in ``flow/pdn.tcl`` and ``flow/settings.tcl``:

- The rails are on M1 and M2, as in the kit's own grid, joined by V1
  along their length, and the straps reach the rails from M2. Every rail
  via is then under a continuous M2 rail.
- The M5 to M8 stacks are limited to five rows of cuts at the 114 nm
  pitch, which makes the M6 pad 0.51 um tall.

The RTL of this run differs from signoff-02 only in two assertions, and
the synthesised netlist is the same byte for byte. The layout was rebuilt
from the floorplan in a build folder of its own, and DRC was run alone on
its GDS (``--only drc``, the same 126 windows).

.. code-block:: text

   route: setup 145.1 ps at SS, TNS 0.0 ps, hold 5.7 ps at FF, hold TNS 0.0 ps
   finish: 0 router violations, 0 antenna violations
   finish: 74110 cells, 11740 um2 without fill
   FAIL  drc          3 of 5 items passed, 1472 s
         fail pending/rule/M6.W.2: nothing fails under the pending row tmu:drc:rule/M6.W.2: remove the row
         fail pending/rule/V1.S.3: nothing fails under the pending row tmu:drc:rule/V1.S.3: remove the row
         note: 66180 markers lie in 12 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-02
     - route-04
   * - M6.W.2 markers
     - 483
     - 0
   * - V1.S.3 markers
     - 194
     - 0
   * - Setup at SS, flow (ps)
     - 84.9
     - 145.1
   * - Hold at FF, flow (ps)
     - 5.3
     - 5.7
   * - Cells without fill
     - 74,939
     - 74,110
   * - Global route overflow
     - 0
     - 0

The setup gain comes with a different placement of the same paths (the
match engine's age registers) and was not analysed further. The two
pending rows were removed. Static IR drop was not run on this layout
alone; the stacks now have 5 cuts per layer instead of 14, so the drop is
taken again by the whole run that follows.

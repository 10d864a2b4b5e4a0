signoff-revb-02: revision B on the base with the spare field
============================================================

The sign-off command with ``signoff/tmu-revb.toml`` on revision B's
layout of run eco-03 (base of run field-05), with 5 jobs beside the
base's record run. Every check passes but the record check, which finds
the setup slack moved from release 1.0's row of ``runs/signoff.csv``;
this run was made without ``--record``.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 527 s
   PASS  clocks       10 of 10 items passed, 3965 s
   PASS  goals        6 of 6 items passed, 0 s
   FAIL  record       18 of 19 items passed, 0 s
         fail setup_slack_ns: 0.12085, recorded as 0.062352 (within 0.0213)
   SIGNOFF FAIL tmu-revb (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Ports, pins, pin order, outline and clock tree are as routed in the base,
and the goals hold 137 cells added (at most 400) and 46 moved (at most
1,000), with 23 removed and 150 resized by the first step's sizing repair
(eco-03). Both steps' netlists are proved equal to their RTL
(``tools/logs/revb_proofs.rst``). The project's own checks pass: the
floorplan check (0 misses), the SRAM clock 102.5 ps ahead of the register
mean at FF, the reset check on the step 2 RTL and its synthesis, SLVT
1.10% after synthesis and 2.26% in the final layout, the scan shift
through the 16 chains, and the hold margins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff-07)
     - On the field's base (signoff-revb-02)
   * - Setup slack at SS, hold slack at FF
     - 62.4 ps, 8.3 ps
     - 120.9 ps, 7.4 ps
   * - Cells in the layout, cell area
     - 65,005, 10,942 um2
     - 66,582, 11,130 um2
   * - Cells added, moved, removed, resized
     - 136, 0, 23, 0
     - 137, 46, 23, 150
   * - Power on the workload at TT
     - 109.4 mW
     - 110.02 mW
   * - Static IR drop, VDD and VSS
     - 1.05%, 1.86%
     - 1.16%, 1.87%
   * - Mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Line and branch coverage
     - 99.83%, 99.34%
     - 99.83%, 99.34%

The worst setup path of revision B is no longer on the credit reserve's
logic: the sizing repair of the first step brought the ring manager's
free count to 167.4 ps (run field-01). Not run: ``--record`` and
``--release``. DRC ran on the command's sample of windows.

early-01: early sign-off run time of the scan shift mode
========================================================

The constraints were first checked with the early sign-off run on the placed
DEF of place-02. In scan shift the locked limits give the north ports a
driver and a load but no budget, so the shift constraints bounded the 1,682
north ports with ``set_max_delay`` (and no hold check), which kept every
endpoint timed. The run passed, but took 20 minutes:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 1190 s
   PASS  sdc          20 of 20 items passed, 1196 s
   PASS  constrained  19 of 19 items passed, 1199 s
   SIGNOFF PARTIAL tmu (not signed off): 5 passed

The exception audit of the shift mode traced each port under those bounds on
its own, one thread, and took 14 of the 20 minutes. CI is to stay near 20
minutes in all.

The shift constraints now give the north ports input and output delays of
2,000 ps (a fifth of the shift period, as for the scan ports), and the sign-off
configuration of the block gives them a port budget for the shift mode only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Early run, wall time
     - 20 min 0 s
     - 5 min 27 s
   * - Exceptions
     - 14
     - 10
   * - Excepted endpoints
     - 3,614
     - 68
   * - Verdict
     - PARTIAL
     - PARTIAL

The run was made with a configuration of its own outside the repository,
holding the locked limits, both modes and those port budgets.

signoff-16: the three revisions with --record
=============================================

After run signoff-15 the lanes ran two at a time in one build folder,
each ``make signoff-LANE SIGNOFF_FLAGS=--record``: the base on commit
be1c747 from 04:18, revision B on de03098 from 04:32, revision C on
7865052 from 05:08, all on the layouts of runs field-06 and revc-eco-03
(commit de03098 for the ECO stages). Each command gave SIGNOFF PASS and
renewed its rows of ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS tmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tmu-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tmu-revc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: revision B ECOs and proofs exit 0, command exit 0, own checks and views exit 0
   signoff: revision C change and proof exit 0, command exit 0, own checks and views exit 0

The base lane's own checks failed one check, the new comparison of the
hand-off constraints' reference pins with the command's:

.. code-block:: text

   FAIL: build/handoff/tmu_func_slow.sdc counts from u_hdr_ingress.g_op[6].entry[63]$_DFF_P_/CLK,
   sign-off from u_hdr_ingress.g_op[1].entry[102]$_DFF_P_/CLK
   FAIL: build/handoff/tmu_func_fast.sdc counts from u_delivery.g_queue[1].entry_data[400]$_DFF_P_/CLK,
   sign-off from u_completion.g_entry[7].entry[76]$_DFF_P_/CLK

The register nearest the mean arrival is one of thousands within a
fraction of a picosecond of it. The command times each corner on its own
extraction, and a session of the flow that read the command's SS and FF
parasitics still picked other registers (``u_delivery.dlv_data_q[133]``
and ``u_match_engine.u_list.winner_key[23]``). The hand-off now takes the
pin from the command's effective constraints of each mode and corner
(commit 33378b4). ``make hand-off`` and ``make own-checks`` were then run
again on the base of this run, and passed; the lanes of revisions B and C
wrote their views after the change, and their own checks passed at once.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Revision B
     - Revision C
   * - Setup at SS
     - 94.9 ps
     - 99.8 ps
     - 99.8 ps
   * - Hold at FF
     - 0.9 ps
     - 1.6 ps
     - 1.6 ps
   * - Power on the workload at TT
     - 109.88 mW
     - 109.90 mW
     - 109.90 mW
   * - Static drop, VDD and VSS
     - 1.10%, 1.86%
     - 1.10%, 1.86%
     - 1.10%, 1.86%
   * - Port registers off the mean, worst corner
     - 17.9 ps
     - 18.0 ps
     - 18.0 ps
   * - Wire length
     - 788,627 um
     - 790,216 um
     - 790,700 um
   * - Mutants, control mutants
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

The worst hold of the base is the scan link from ``spare_16_0`` to
``u_ring_writer.write_data_q[245]``: the spare flops' branch arrives at
0.193 ns at FF and the capturing flop's clock gate at 0.243 ns, and the
link's hold buffers leave 0.9 ps. It meets the target. Own checks of the
base: 0 floorplan misses, the SRAM clock 112.7 ps ahead of the register
mean at FF, register skew 60.5 ps at SS and 37.2 ps at FF, the reset
checks, SLVT 1.35% after synthesis and 1.08% final, utilisation 48.66%,
the scan shift through all 16 chains at 100 MHz, hold margins at FF of
11.5 ps at the north inputs, 34.6 ps at the north outputs, 2.1 ps from
register to register, 85.3 ps at the SRAM inputs and 41.5 ps at the scan
inputs, and the reference pins of the four hand-off constraint files.

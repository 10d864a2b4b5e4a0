signoff-17: the three revisions with the release bars
=====================================================

With the rows of run signoff-16 committed, each lane ran again as ``make
signoff-LANE SIGNOFF_FLAGS=--release`` in the same build folder, on the
same layouts: the base on commit 6255124 from 05:19, revision C on
a54be7b from 06:02 and revision B on b0639b6 from 06:21. The record check
of each compared its figures with the rows of signoff-16, and each
command gave SIGNOFF PASS with ``release`` set and no check left unrun.

.. code-block:: text

   SIGNOFF PASS tmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: base command exit 0, own checks and views exit 0
   SIGNOFF PASS tmu-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: revision B ECOs and proofs exit 0, command exit 0, own checks and views exit 0
   SIGNOFF PASS tmu-revc: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: revision C change and proof exit 0, command exit 0, own checks and views exit 0

Revision B's first release lane, started beside revision C's while the
base lane still ran its own checks, was killed by the out-of-memory
handler after its coverage check (its command's process held 12 GB) and
is not counted; the lane was run again once the base lane had ended.

Every figure equals that of signoff-16: setup at SS 94.9, 99.8 and 99.8
ps, hold at FF 0.9, 1.6 and 1.6 ps, each on the scan link from
``spare_16_0`` to ``u_ring_writer.write_data_q[245]``; the static drop
1.10% on VDD and 1.86% on VSS; power 109.88, 109.90 and 109.90 mW; 27 of
30 mutants and 19 of 20 in control logic; DRC without markers in the
judged rules on the command's 126 windows. Revision C's frozen check found
0 changes on the base layers, ports, pins, pin order, outline, clock tree
and M6 to M9 and V5 to V9. The own checks and the reference pins of the
hand-off constraint files passed in every lane.

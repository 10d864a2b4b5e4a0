drc-seed-02: further DRC draws on both final layouts
====================================================

The sign-off command's DRC check runs its deck on a sample of 126 of the
die's 627 windows, and ``--seed`` draws others. Two more draws were run
on 2026-12-21 in the checkout of run signoff-07 (commit d37d4a1), each
on the layout that ``make signoff`` had built there, beside that call and
pinned to cores 0 to 6:

- ``signoff run signoff/tmu.toml --only drc --seed 3 -D build=build -j 4
  --out build/signoff-drc-seed3`` on the base layout, 64 minutes;
- ``signoff run signoff/tmu-revb.toml --only drc --seed 2 -D build=build
  -j 4 --out build/signoff-drc-seed2-revb`` on revision B's layout, 53
  minutes.

.. code-block:: text

   signoff 1.6d: tmu (block, asap7)
   PASS  drc          3 of 3 items passed, 3832 s
         note: the deck ran on 126 of the die's 627 windows; --seed draws others
         note: 67933 markers lie in 13 rules that stock blocks break too, and are not judged

   signoff 1.6d: tmu-revb (block, asap7)
   PASS  drc          3 of 3 items passed, 3157 s
         note: the deck ran on 126 of the die's 627 windows; --seed draws others
         note: 65408 markers lie in 13 rules that stock blocks break too, and are not judged

No marker lies in a judged rule in either draw. With the default draw of
each sign-off run and the second draw of run drc-seed-01, at most 378 of
the 627 windows have now been run on the base layout and at most 252 on
revision B's. The command does not report which windows it drew, so the
overlap of the draws was not measured, and the rest of the die has not
been run.

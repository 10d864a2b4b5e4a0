drc-seed-01: a second DRC draw on the final base layout
=======================================================

The sign-off command's DRC check runs its deck on a sample of 126 of the
die's 627 windows. Another draw was run on the final base layout of run
signoff-06, in the checkout of run signoff-release-01 (commit 53f5377):
``signoff run signoff/tmu.toml --only drc --seed 2 -D build=build -j 4``,
38 minutes.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2308 s
         note: the deck ran on 126 of the die's 627 windows; --seed draws others
         note: 65241 markers lie in 13 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL tmu (not signed off): 1 passed; ...

No marker lies in a judged rule. The run does not report which windows it
drew, so how far this draw and the default one overlap was not measured:
at most 252 of the 627 windows have been run on the base layout, and 126
on revision B's.

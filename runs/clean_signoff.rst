make signoff from a clean checkout
==================================

A fresh clone of commit 744ffbd, with ``build`` linked to an empty cache
folder, ran ``make layout`` (six minutes: synthesis, every partition to
GDS, the views, the top to its assembled GDS) and then ``make signoff``
(about 110 minutes: the whole sign-off of the tile, the hub and the top,
then ``make -k checks``). The DEFs came out the same byte for byte as
those in the working build; the GDS files differ only in the writer's
time stamps.

Sign-off::

   SIGNOFF PASS vue_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS vue_hub: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   PASS  levels       2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 2082 s
   SIGNOFF FAIL vue_top (not signed off): 26 passed; failed: record; open: ir, drc

The clone has no locked limits beside it, so lock was not applicable
there. The top's drop read 2.74% on VDD and 2.88% on VSS, and drc the
same 1,497 and 260 markers as route-6; both are pending. The levels
check passed, since the partitions' runs judged the same GDS that the top
merged. record failed on one figure: power 267.1 mW against the 251.16
mW that route-6's run recorded while it counted the hub at nothing (its
levels check had failed on the hub's rewritten GDS). That row is pending.

Own checks (``make -k checks``): flat timing, cell shares, idle ratio
(4.8%, an estimate from RTL activity), latencies (2 and 6 cycles) pass;
clock arrivals fail on the tap spread (17.6 / 20.8 ps) and the flat skew
at SS (159.6 ps), and the stacked drop on 3.24%, all pending with the
figures of the working build.

So a clean checkout rebuilds every result, and its failures are the
items of ``signoff/pending``; the record row is the only new one.

=========================================================
Clean-checkout sign-off 1: make signoff from an empty build
=========================================================

A fresh clone of commit 89c9520 with an empty build folder ran ``make signoff`` once: both levels from RTL
to GDS, the sign-off of each level with ``--record``, the rule checker, the floorplan checker and every
project check. It took 53 minutes and ended with exit 0.

Verdicts::

   SIGNOFF PASS stq_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS stq_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check was not applicable in that clone, since the locked limits are compared from outside the
repository; the clone's limits files are the committed ones, which pass the lock check in the working
repository (bank_signoff_4, top_signoff_4).

The layouts repeat those of the working build exactly: the placement, clock and route metrics of the top
are equal, and every recorded figure equals bank_signoff_4's and top_signoff_4's (``runs/signoff.csv`` did
not change), among them setup +81.3 ps and hold +4.3 ps at the bank, setup +13.9 ps and hold +4.0 ps at
the top.

Project checks: rule checker 0 padding, 0 reserved-track and 0 clock-layer at both levels; floorplan and
scan targets 13 of 13 at each level; scan flush through 3 and 27 chains; four-state reset on RTL and
synthesised netlist at both levels; equivalence of both placed netlists; flat timing setup +17.5 ps (SS),
hold +11.2 ps (FF), skew 54.8, 43.2 and 48.5 ps; IR sum within 3% on each rail; SLVT share 0%; mutant proofs
4 of 4.

Not run: the sign-off under the release bars (``signoff run signoff/NAME.toml --release``) at either level.

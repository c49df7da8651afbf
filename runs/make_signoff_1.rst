First make signoff from a clean clone
=====================================

``make signoff`` ran in a fresh clone of main at commit ``112ddd4`` (the frozen outlines in the
limits, the make fragments read with ``include``, and a flat summary that fails on any share
outside the partition's budgets), with an empty ``build/`` folder, 8 threads for the layout
and ``-j 8`` for the sign-off command. It started at 20:05 UTC and took 2 hours 8 minutes.
Eight steps passed and one failed::

  == pass: synthesis of both levels (12 s)
  == pass: layout of the partition to GDS (128 s)
  == pass: sign-off: dstt_port (1338 s)
  == pass: layout of the top to GDS (186 s)
  == pass: sign-off: dstt_top (3653 s)
  == pass: equivalence of the routed netlists (27 s)
  == pass: own checks (346 s)
  == pass: IR drop of both levels together (0 s)
  == FAIL: flat timing across both levels (1987 s)

Both levels passed the sign-off command with their records compared, the top's for the first
time against the row that ``top_signoff_1`` wrote::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dstt_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dstt_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The figures equal those of ``port_signoff_4`` and ``top_signoff_1`` (setup +36.6 and +13.6 ps,
hold +12.5 and +10.2 ps), and the routed DEF of each level is byte for byte that of the build
those runs judged. The IR sum gave 1.895% on VDD and 1.919% on VSS.

Flat timing did not finish. Its run of FF in mode ``func`` was stopped by the kernel for want
of memory (exit 137), while two more flat sessions of a layout trial shared the machine, each
of them holding about 8 GB. The flat summary would have failed in any case on the two shares
that ``flat_timing_2`` shows outside the partition's budgets, since the layout is the same.
The fix of those shares is in ``top_budget_1``, and the next ``make signoff`` runs on it. Flat
timing must have the machine's memory to itself: two sessions of about 8 GB each.

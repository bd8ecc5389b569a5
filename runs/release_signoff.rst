make signoff from a clean checkout
==================================

Release 1.0 needs one run of ``make signoff`` from a clean checkout whose results match the README. This record
holds the three runs made so far, all on the RTL of commit d4223e2 and its layout r23. The RTL changed at commit
0eb7b85 (``runs/r24_port_defects.rst``), so none of them judges the current design. None has ended: the first two were stopped by hand, the second after B0's three
parts; the third has ended every part but A0's whole run. Release 1.0 has not been made.

Both runs used a clone of the repository with ``build/`` linked to an empty folder, and ``make signoff`` with its
defaults (8 threads for A0's flow, 4 for the ECO, 4 parallel jobs for the sign-off command).

First run: commit f69aa8e
-------------------------

Started 16:43 UTC on 2026-12-25. make rebuilt A0 in about 16 minutes and B0's four rounds in about 10. A0's
``final.def``, ``final.v`` and ``final.gds`` have the same SHA-256 as those of run r23, and B0's ``round1.def``,
``round4.def``, ``final.def`` and ``final.v`` the same as those of r23's B0 (``runs/b0_eco.rst``).

B0's whole run (part ``b0``) passed its checks up to the 38th minute, and then:

- power failed: ``the workload test=workload runs clk at 1 ns, and the mode func signs it off at 0.952 ns; pass
  the bench that period in power.workload``;
- ir could not run (error), since the workload's power was not known.

Cause: B0's configuration read the project's ``design.json``, so every testbench run of B0's sign-off, the power
workload among them, ran ``clk`` at 1 ns. The run was stopped there. Fix (commit 40a9b18): B0's configuration
reads a design file that make writes from ``design.json`` with ``clk`` at 952 ps and ``+period_ns=0.952`` on
every testbench run (``scripts/b0_design``), so the bench, gate-level simulation, the mutants' runs and the power
workload of B0's sign-off run at B0's clock. The same commit keys each whole run by the files that it reads and
its command line, so that a change to the ECO's scripts or to B0's configuration leaves A0's finished part
standing.

Second run: commit 40a9b18
--------------------------

Started 17:42 UTC on 2026-12-25. make rebuilt A0 and B0 again byte for byte as r23 and r23's B0 (the same
SHA-256 for A0's ``final.def``, ``final.v``, ``final.gds`` and B0's ``final.def``, ``final.v``, ``final.gds``
and ``round1.v`` to ``round3.v``). The parts, in make's order:

.. list-table::
   :header-rows: 1

   * - Part
     - Exit
     - Result
   * - ``b0``: whole run on B0 (``runs/release_b0_signoff.txt``, 2 h 45 min)
     - 1
     - SIGNOFF FAIL: 28 checks passed, goals open on the die area alone (listed), and the record check could not
       run: ``runs/signoff.csv has no row for hemstitch_rrs_b0: run once with --record, and commit it``
   * - ``b0-own``: B0's own checks
     - 0
     - every round and the total within 5% (0.07%, 0.00%, 0.23%, 0.04%; 678 of 202,459 cells, 0.33%), SLVT 178 of
       202,899 cells (0.09%), pick loop +61.3 ps at 1.000 ns and +13.3 ps at 0.952 ns
   * - ``b0-rounds``: equivalence of each round's netlist with the RTL
     - 0
     - all four rounds exit 0
   * - ``a0``: whole run on A0
     - 
     - stopped by hand a minute after it began, since it could not end in the time left
   * - ``a0-own``: A0's own checks
     - 
     - not run

B0's whole run is the first on B0. Its figures at 952 ps, each from that run's ``report.json``:

- Setup +9.4 ps at SS, +142.5 ps at TT, +216.5 ps at FF; hold +32.2, +20.2 and +10.6 ps; shift mode +718.5 ps
  setup at SS. No pin over a slew or load limit (electrical 13 of 13 items).
- Clock-pin slew at TT 49.6 ps (0 of 39,746 pins over 60 ps); port registers within 35.4 ps of the mean
  insertion delay at SS (0.4395 ns), against B0's bar of 47.6 ps.
- Static IR drop 1.96% on VDD and 2.05% on VSS (at most 3%); power 492.7 mW on the workload at 952 ps (TT),
  with all 758,709 pins annotated.
- DRC on 370 of the die's 1,848 windows with no violation (285,352 markers in 16 rules that stock blocks break too
  are not judged), LVS 7 of 7 items, routing 5 of 5, frozen 4 of 4 (logic, pins, outline and clock tree of A0),
  equivalence 6 of 6 and the RTL check 7 of 7.
- The bench (16 of 16 items), gate-level simulation (24 of 24) and the mutants (2 of 2; 93.3% of mutants and
  100% of control mutants killed) at 952 ps; coverage 99.6% of lines and 98.6% of branches.
- Change budget: ``eco_changed_pct`` 0.335% (440 added, 0 removed, 235 resized, 3 moved) against 5%.

The two mutant survivors of the draw are those of A0's run on r23 (``tb/README.rst``, Coverage and mutants).

Third run: commits e0965df and 2259a22
--------------------------------------

A fresh clone of commit e0965df with ``build/`` linked to an empty folder, started 22:36 UTC on 2026-12-25. The
checkout stayed clean throughout; it moved to commit 2259a22 by a fast-forward pull once B0's recorded run was
committed. The commits between change only ``runs/signoff.csv`` and ``runs/``'s records, and ``runs/signoff.csv``
enters the keys of the whole runs only through each configuration's own rows.

- Build: make rebuilt A0 and B0 in about 15 minutes, for the third time byte for byte as r23 and r23's B0 (the
  same SHA-256 for A0's ``final.def``, ``final.v``, ``final.gds``, B0's ``final.def``, ``final.v``,
  ``final.gds``, ``design.json`` and ``round1.v`` to ``round3.v``). It ran beside B0's recorded run below.
- B0's recorded whole run (``make signoff-b0-record SIGNOFF_JOBS=6``, on the second run's checkout pulled to
  commit e0965df, whose layouts are the same bytes; ``runs/b0_record_signoff.txt``): SIGNOFF OPEN in 2 h 42 min,
  28 checks passed, goals open on the inherited die area alone (listed), the record check not applicable as the
  run wrote B0's 17 figures to ``runs/signoff.csv``. Every figure is the second run's: setup +9.4/+142.5/+216.5
  ps, hold +32.2/+20.2/+10.6 ps, power 492.7 mW, ``eco_changed_pct`` 0.335%. Commit 2259a22 holds those rows.
- ``make signoff SIGNOFF_PARTS="b0-own b0-rounds a0-own"`` at commit e0965df, beside the recorded run (17
  minutes): ``b0-own`` exit 0 (the same figures as the second run), ``b0-rounds`` exit 0 (all four rounds equal to
  the RTL), ``a0-own`` exit 2 on ``own_utilization`` alone (46.6% against 62%, listed); the other own checks of
  A0 passed: scan shift over 32 chains, four-state reset on both netlists, SLVT 0%, port-register skew 32.9 ps
  against 50 ps, pick loop +51.9 ps at 1.000 ns and +3.9 ps at 0.952 ns. The keys of these parts hold the
  project's scripts and the Makefile, which commit 2259a22 did not change.
- ``make signoff SIGNOFF_PARTS="b0 b0-own b0-rounds"`` at commit 2259a22, with make's default of 4 parallel
  jobs (``runs/release_b0_part_signoff.txt``): part ``b0``, B0's whole run, exit 0 in 2 h 42 min, SIGNOFF OPEN
  with 29 checks passed, the record check among them (19 of 19 items: every figure within its tolerance of the
  recorded run), and goals open on the inherited die area alone (listed). Its figures are those of the recorded
  run: setup +9.4/+142.5/+216.5 ps, hold +32.2/+20.2/+10.6 ps, IR drop 1.96% on VDD and 2.05% on VSS, power
  492.7 mW at 952 ps, DRC, LVS and routing passed. Parts ``b0-own`` and ``b0-rounds`` were not rerun, since their
  keys had not changed since they ended above.
- Left of this run: part ``a0``, A0's whole run (about 3 hours; r23's recorded run took 2 h 58 min), on the same
  checkout, where ``make signoff`` reruns only that part.

Memory and time. At 6 parallel jobs the recorded run peaked at 31.8 GB in use on its own in its first 12
minutes, and at 34.0 GB with the build and the own checks beside it; it took as long as the run at 4 jobs. The
mutants check (35 minutes against 94) and DRC (59 minutes against 110) ran faster, but the run's end is set by
the sign-off command's constraint audit at SS, one single-threaded process for each mode, which ended about
2 h 10 min after the start at both job counts, and by the LVS, IR and routing checks that end after it.

B0's sign-off timing of rounds 1 to 3
-------------------------------------

After the second run was stopped, the sign-off command's slack and electrical checks ran on the layouts of rounds
1 to 3 of the same B0, with the commands of ``make eco-timing-rounds`` (``-D layout=`` each round's DEF; rounds 1
and 3 one after the other at ``-j 4``, round 2 beside them at ``-j 3``). Round 4 is B0's final layout, whose whole
run is above. Figures at 952 ps, from each run's ``report.json``:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
     - Result
     - Rounds' own measurement (``runs/b0_eco.rst``)
   * - 1
     - -2.9 / +132.8 / +211.0
     - +36.2 / +20.2 / +10.6
     - slack 41 of 42 items: 2 of 86,706 endpoints miss at SS, worst ``tx_tready`` to the enable of egress's tag
       clock gate 0; electrical 13 of 13
     - -0.9 ps on 2 endpoints
   * - 2
     - -1.7 / +133.5 / +210.7
     - +36.2 / +20.2 / +10.6
     - slack 41 of 42 items: the same 2 endpoints, the same worst path; electrical 13 of 13
     - -0.0 ps on 1 endpoint
   * - 3
     - -1.7 / +133.8 / +210.6
     - +36.2 / +20.2 / +10.6
     - slack 41 of 42 items: the same 2 endpoints, the same worst path; electrical 13 of 13
     - -1.2 ps on 3 endpoints
   * - 4 (B0)
     - +9.4 / +142.5 / +216.5
     - +32.2 / +20.2 / +10.6
     - whole run above
     - +9.7 ps

The sign-off command reads rounds 1 to 3 up to 2 ps worse at SS than the rounds' own measurement, on one path
from ``tx_tready``, which round 4 closes (+9.4 ps). Round 3's 440 delay cells leave the sign-off command's worst
hold at FF where it was (+10.6 ps), so they padded endpoints other than the worst one. A round before the last may miss by what a later round
mends, so ``make eco-timing-rounds`` fails only on the last round's miss.

What is left for release 1.0
----------------------------

- Part ``a0`` of the third run: ``make signoff`` on the third run's checkout at commit 2259a22 or a later commit
  that changes no file of the parts' keys, about 3 hours. A whole run peaked at about 35 GB in use at 4 or 6
  parallel jobs, the sign-off command's own process about 18 GB of it, so one whole run goes at a time.
- Then the release commit, which names the commit of that checkout, with the README's results from its runs.

make signoff from a clean checkout
==================================

Release 1.0 needs one run of ``make signoff`` from a clean checkout whose results match the README. This record
holds the two runs made so far. Neither has ended: both were stopped by hand, the second after B0's three parts,
so release 1.0 has not been made.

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

- A recorded whole run of B0 (``make signoff-b0-record``, since commit 5062353), whose figures
  ``runs/signoff.csv`` then holds, so that the record check of B0's part has something to compare. make signoff
  keys each whole run by its own configuration's rows of that file, so recording B0 leaves A0's part standing.
- Then ``make signoff`` once from a clean checkout: the build, about 16 minutes; B0's part, about 2 h 45 min; B0's
  own checks and equivalence, about 20 minutes; A0's part, about 3 hours (r23's recorded run took 2 h 58 min); and
  A0's own checks. A stopped run resumes at the first part that had not ended. One whole run at a time fits in
  memory: the second run peaked at 34.6 GB in use at 4 parallel jobs, and the sign-off command's own process held
  about 18 GB of it.

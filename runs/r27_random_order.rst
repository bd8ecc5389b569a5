Random-order one-beat messages: where the grant slots go
========================================================

Bench run ``random_order`` sends one-beat messages in every cycle to one QP of each slice, in random order and
never to the same QP twice in a row, and needs every offered beat taken (``make bench-open``). On the RTL of
commit b3fbd97 it reads 977.1 to 986.2 beats per kcycle with each ACK 88 cycles after its grant and 987.2 to
988.1 at 60. Arrivals and grants both run at one a cycle here, so a grant slot that goes unused is never made
up: the packets behind it wait longer, hold their pages longer, and ingress stalls once the 128 pages are
taken.

We counted where the slots go with a probe, a copy of the RTL with counters in the scheduler and the grant
computation, built outside the repository and run on the bench's ``random_order`` run (seed 1, eight sets of
QPs, 160,000 cycles in all). The copies differ from the RTL only in their counters and in the picks described below.
The counters were read every 20,000 cycles, which falls close to, but not on, the start of each set.

Null grants on the RTL
----------------------

Of 158,631 picks, 2,247 were null grants (1.4%). A stale pick finds the QP with no packet left, because the
clear of ``has_data`` after the grant of its last packet had not landed. A lookup that no longer matches the
state (a predicted position or an append merged into the grant ahead) also retires as a null grant, and the
QP is picked again.

.. list-table:: Null grants by cause, probe on b3fbd97, run ``random_order``
   :header-rows: 1

   * - Cause
     - Null grants
   * - Stale pick, 1 cycle after the QP's last grant
     - 272
   * - Stale pick, 2 cycles after
     - 564
   * - Stale pick, 3 cycles after
     - 711
   * - Stale pick, 4 to 6 cycles after (no clear from D, another operation of the QP in C1 or C2)
     - 305
   * - Lookup mismatch
     - 395
   * - Bumped by a window operation, or blocked by a merged ACK
     - 0

A stale pick one cycle after the last grant costs nothing, since the round-robin pointer makes the last QP the
lowest priority and it is picked only when no other QP is eligible. The picks two and three cycles after cost a
slot each whenever another QP was eligible, which it was at 98% of the picks.

Ideal pick
----------

In a second copy the pick also required a count of the QP's packets that were appended and not yet picked,
kept by the simulator and updated in the cycle of the pick, which stands for a per-QP map bit that clears
``has_data`` at once. That copy made no null grants, and ingress read 1,000.0 beats per kcycle in all four sets
at a round trip of 60 cycles, but 998.9 to 999.1 at 88. A per-QP bit alone would not close the case at the
longest round trip.

.. list-table:: Ingress and queueing, probe on b3fbd97, run ``random_order``
   :header-rows: 1

   * - Pick
     - Beats per kcycle, 88 / 60 cycles
     - Append to grant, mean (cycles)
     - Append to grant, longest (cycles)
   * - RTL
     - 977.1 to 986.2 / 987.2 to 988.1
     - 27.5 to 28.6 / 50.9 to 52.5
     - 233 / 401
   * - Ideal
     - 998.9 to 999.1 / 1,000.0
     - 19.6 to 20.5 / 22.8 to 24.1
     - 193 / 232

With the ideal pick, 304 cycles had packets waiting and no QP eligible. In 296 of them a waiting QP had no
credit, at the turn of a deficit round: the new round starts in the cycle that finds no eligible QP, and its
refill takes effect in the next. In 117 a waiting QP's ``has_data`` was not yet set. Each such cycle
adds one packet to the backlog for good. At 88 cycles the interface specification allows 40 cycles of each
page's 128 for its time before the grant and after the ACK, and an append-to-grant time of 20 cycles on
average, with a tail past 100, leaves too little of that for the ACK's processing. These lost cycles are what
the round-turn pick below removes.

Round turn
----------

A third copy picked from the waiting QPs, credit or not, in a cycle that found no eligible QP, which is the
cycle that starts a new round. The grant so picked takes the new round's quantum, because the round count has
moved by the time the grant reads it. With the ideal pick as well, ingress read 1,000.0 beats per kcycle in all
eight cases, at 88 and at 60 cycles, and only one cycle in each 20,000 had packets waiting and no pick. With the
round-turn pick alone and the RTL's map, it read 981.8 to 983.8 at 88 cycles and 986.5 to 990.8 at 60. The other
bench runs were not run on these copies.

.. list-table:: Ingress with the round-turn pick, probe on b3fbd97, run ``random_order`` (beats per kcycle)
   :header-rows: 1

   * - Pick
     - 88 cycles
     - 60 cycles
   * - RTL
     - 977.1 to 986.2
     - 987.2 to 988.1
   * - Round-turn pick
     - 981.8 to 983.8
     - 986.5 to 990.8
   * - Ideal
     - 998.9 to 999.1
     - 1,000.0
   * - Ideal and round-turn pick
     - 1,000.0
     - 1,000.0

What the case still needs
-------------------------

- A pick that never takes a QP whose last packet is granted, without the 6,500 cells that the map bit cost in
  the fenced pick cluster (run r26t1).
- A round turn that loses no cycle, as the pick from the waiting QPs in the cycle that starts the round does,
  which in the RTL would put the reduction over every QP's eligibility ahead of the pick tree.

Neither is in the RTL. The probe was read, not checked in CI, and its counters are not part of the
repository.

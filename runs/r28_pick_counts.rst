r28: packet counts from D and the picks behind them
===================================================

On the RTL of commit b3fbd97, two-beat messages to four QPs in each of the eight slices read 883.9 to 891.4
beats per kcycle with each ACK 88 cycles after its grant, against 925.2 to 931.3 on the RTL of commit 0eb7b85
with the same draws. One-beat messages to two QPs in each slice stay near 890 on both, and to two QPs in each
of four slices near 796. These are the new cases of the bench's ``random_order`` run (seed 1, three draws
each), which every RTL below ran unchanged.

Cause
-----

A probe (a copy of the RTL with counters in the scheduler and the grant computation, built outside the
repository) counted the null grants of the ``random_order`` run by their cause and by the cycles since the
QP's last pick. On b3fbd97 nearly every null grant found its QP with nothing to send (42,786 of 45,242 in the
first 220,000 cycles of the shortened run described below, over 165,801 grants), and most were picks of the QP picked one cycle before. The
tree picks the QP being issued when no other QP is eligible, and its ``has_data`` is still set then, because
the clear of its last packet lands three cycles after the grant takes its slice. Such a pick costs no grant
slot, but the null grant holds its slice for a cycle and counts against the grant-ahead limit, and with
several QPs in a slice it takes the slice from the ingress updates of the others. The rest were picks two
and three cycles after the last one, while the grant was in D and C1, and picks behind another operation of
the QP, for which D sent no clear.

Change tried
------------

Commit b491b18 changed three things. Commit 51d2d27 takes them back, because of the layout trial below.

- The grant in D sends the count of packets that its QP has left after it and the grants and packet appends of
  the QP in C1 and C2 (``grant_left``, 0 to 7). A count of 0 clears ``has_data``, as the clear from D did, but
  also behind grants, appends and sweeps of the QP. Behind a window or configuration operation no count is sent.
- The tree passes over the QP being issued, and over the QPs of the picks in D and C1 unless they are the QP
  being issued or the last count shows a packet left.
- With no QP found, the pick goes to the QP of the last count while that count, less the QP's grants in D and
  being issued, leaves a packet, with credit or in the cycle that starts a round. Failing that, it goes again
  to the QP being issued when it is eligible and no update or ACK of another QP waits for its slice, which keeps
  a lone QP at one grant a cycle until its first count arrives.

.. list-table:: Bench run ``random_order``, seed 1, beats per kcycle (each ACK 88 cycles after its grant unless noted)
   :header-rows: 1

   * - Case
     - 0eb7b85
     - b3fbd97
     - b491b18
   * - One-beat, one QP of each slice in random order (4 sets)
     - 936.5 to 942.0
     - 977.1 to 986.2
     - 975.3 to 984.5
   * - The same at 60 cycles
     - 971.9 to 975.6
     - 987.2 to 988.1
     - 982.6 to 988.4
   * - One-beat, 16 QPs over 8 slices (3 draws)
     - 885.4 to 891.7
     - 888.3 to 890.7
     - 888.4 to 891.5
   * - One-beat, 8 QPs over 4 slices (3 draws)
     - 795.4 to 798.1
     - 794.2 to 798.2
     - 808.2 to 810.8
   * - Two-beat, 32 QPs over 8 slices (3 draws, floor 919)
     - 925.2 to 931.3
     - 883.9 to 891.4
     - 921.0 to 922.8

The two-beat case passes its floor of 919 again, but stays 3 to 9 beats per kcycle below 0eb7b85 on the same
draws. The one-beat cases are unchanged within the spread of the draws, and the random-order sets read up to
10.9 lower (set two, 986.2 to 975.3) and up to 7.4 higher (set four). So the run still fails, and its one-beat
cases stay open. On the probe of b491b18's RTL, null grants fell from 45,242 to 34,077 in the same 220,000
cycles, and now come mostly from the repeated pick of the QP being issued in cycles with no other eligible QP
and a free slice (29,791).

Other forms tried
-----------------

Each was a copy of the RTL run on a shortened ``random_order`` run (one random-order set, the same draws for the
other cases) and on ``segment`` and ``single_qp``, some also on ``drr`` or on all twelve runs. The last column
names the runs that failed.

.. list-table:: Probe runs, beats per kcycle
   :header-rows: 1

   * - Form
     - Random order, 88 / 60
     - 16 over 8
     - 8 over 4
     - Two-beat
     - Failed runs
   * - b3fbd97
     - 982.6 / 987.0
     - 885.4 to 886.8
     - 794.9 to 798.6
     - 883.9 to 884.5
     -
   * - Clear ``has_data`` as a grant is issued, set again from W
     - 990.0 / 993.5
     - 882.9 to 887.1
     - 781.4 to 783.7
     - 850.9, then 39.5
     - ``drr``: a QP with a 4 KB quantum took 61,440 of 163,840 bytes, because the round turns while the QP
       it hides holds credit
   * - Leave the QPs of D and C1 out, pick the counted QP
     - 918.2
     - 859.2 to 870.1
     - 805.0 to 817.4
     - 953.2 to 955.4
     - ``segment``
   * - Leave out only the QP being issued, pick the counted QP
     - 984.6 / 988.2
     - 888.2 to 888.4
     - 804.1 to 814.9
     - 927.9 to 930.6
     - ``segment`` (a gap before the first count)
   * - The same, and pick the QP being issued again when its slice is free
     - 985.2 / 989.6
     - 888.9 to 893.6
     - 799.7 to 808.7
     - 913.8 to 919.5
     -
   * - The same, and leave out the QPs of D and C1 (b491b18)
     - not kept (bench run above)
     - 888.9 to 889.9
     - 806.1 to 813.1
     - 920.8 to 925.1
     -
   * - The same, with the repeated pick only when D and C1 hide nothing
     - 960.2 / 976.8
     - 885.7 to 891.2
     - 810.9 to 820.6
     - 948.2 to 949.5
     - ``single_qp``

Layout trial
------------

Run r28 built b491b18 with ``make`` (the flow's defaults, 8 threads) and was stopped in detailed routing. The
change adds 4,060 cells at synthesis (155,398 against r27's 151,338). The pick loop missed from placement on,
and global routing overflowed by 18,881 tracks, 4.6% of the die, almost all under the pick cluster (horizontal
congestion of 6 to 8 tracks over the capacity at x = 377 to 429 um, y = 0 to 91 um). The flow's summaries at
its slow corner:

.. list-table::
   :header-rows: 1

   * - Stage
     - r26 (b3fbd97)
     - r28 (b491b18)
   * - Placement: setup, pick loop (ps)
     - +5.6, +15.4
     - -84.1, -69.9
   * - Clock tree: setup, pick loop (ps)
     - +1.7, +7.1
     - -81.8, -81.8
   * - Global route: setup, pick loop (ps), overflow
     - -190.6, not reported, 11,242
     - -155.8, -151.3, 18,881

In a first build of the change, not committed, with a binary 1,024-way select of the counted QP's rate,
enable and credit bits, the worst pick-loop path at placement ran from the count's QP register through that
select into the pointer (1,115.6 ps against 939.9 ps, -225.4 ps in the summary). The select from the QP's
decoded row and column in registers, as committed, took the loop to -69.9 ps at placement, and moving the
pointer's exclusion to the tree's input, which was not built, would shorten its wrap path further. The worst
placed path overall was in rate engine 1 (x1_forward to x2_target, -84.1 ps), logic that the change does not
touch, so part of the loss is the placement's own spread. Doubling the overflow under the pick cluster is the
same outcome as the map bit per QP of run r26t1.

A second trial, r28b, built the same RTL without the exclusion of the QPs in D and C1 (the fourth form of the
table above, in a copy outside the repository) to ``make groute`` at 6 threads. It synthesized to 152,575 cells
on a die of 846.83 x 215.46 um, close to r27's, and still overflowed by 22,768 tracks, 4.5% of the die:

.. list-table::
   :header-rows: 1

   * - Stage
     - r28b
   * - Placement: setup, pick loop (ps)
     - -175.0 (rate engine 1), +8.4
   * - Clock tree: setup, pick loop (ps)
     - -133.2, -61.5
   * - Global route: setup, pick loop (ps), overflow
     - -224.3, -193.4, 22,768

Counted in 50 um squares, the congestion reports of both trials put nearly all their entries in x = 300 to 500 um
and y = 0 to 100 um, the pick cluster. What the two trials share is the select of the counted QP's rate, enable
and credit bits, an AND-OR over all 1,024 bits of each map vector, and the pointer's exclusion from the tree's
last group. So the cluster takes no further logic across every map bit, and the select would have to come from
flags that follow the counted QP's events (CNP, engine update, enable write, credit clear, new round) by
compares on its number instead. Rate engine 1 was the worst placed path in all three builds, at -84.1 to
-228.3 ps, where r26 placed at +5.6 ps; the cause is not known.

What is open
------------

- None of the forms brings a one-beat case to 1,000. The random-order case needs a pick that never takes a QP
  whose last packet is granted and never hides one that has another, which the counts give only for the QP of
  the last count. The cases with several QPs in a slice lose a slot to every null grant and latency to every
  hidden QP, and their pages are then held past the round trip.
- The probe was read, not checked in CI, and its counters are not part of the repository.

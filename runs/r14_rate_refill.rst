r14: token refill cut at BURST
==============================

The testbench's ``rate`` run failed at a 1.25 ns clock (``+period_ns=1.25``, every seed from 1 to 5), in its first measurement. QP 100 is limited to 40 bytes per tick, sends 1 KB packets and has ``BURST`` of 2 KB:

::

  rate of QP 100: 98304 bytes in 3125 ticks, 125000 expected at 5120
  ERROR cycle 18212: QP 100 sent 98304 bytes in 3125 ticks, expected 125000 within 7296

The same QP sent 98,304 bytes in the same 16,000 cycles at 1.0 ns, against 100,000 expected, so it was limited per cycle and not per tick. The loss was there at 1.0 ns as well and stayed inside the tolerance.

Cause
-----

A copy of the rate engine with a print in X2 (kept out of the repository) gave QP 100's operations at 1.25 ns, in bytes:

::

  sweep  tokens -4056  refill 3880  result  -176
  sweep  tokens  -176  refill 4000  result  2048
  debit  tokens  2048  refill   80  result  1024
  debit  tokens  1024  refill   40  result    40
  debit  tokens    40  refill    0  result -3032   (three packets merged)
  debit  tokens -3032  refill   40  result -4016

A QP without positive tokens is granted again only after its engine's sweep visits it, every 512 cycles at two engines. At 1.25 ns that is 100 ticks, in which QP 100 earns 4,000 bytes, and the visit cut the result at ``BURST``. The six packets granted before their debits landed made the QP wait two sweeps for each burst, and the cap took about 1,800 of every 8,000 bytes. The refill and the token field do not saturate. The bench was right: the interface specification lets a backlogged QP send at its rate, and the loss grows with the refill of one sweep against ``BURST``. By the same arithmetic, at the default ``BURST`` of 8 KB the loss appears at 1.0 ns for any QP above about 100 bytes per tick that can outrun its rate, for example a QP alone on the port at line rate.

Fix
---

Commit 67da944 changes the token result in X2 of ``rrs_rate_engine`` only:

- an operation that finds no positive tokens adds its whole refill, even past ``BURST``, because the QP could not be granted while it waited;
- a debit that finds more than ``BURST`` is not capped either, so the QP spends that surplus with the refill of its debits added;
- a sweep visit or ``QP_RATE`` access that finds positive tokens caps at ``BURST`` as before, so the surplus lasts until the next visit, and a CNP clamps as before;
- the token field saturates at 131,071 bytes instead of wrapping.

A first version kept only the refill of the visit. The next debit then found more than ``BURST`` and cut it, and the run sent 98,304 bytes at 1.25 ns as before. A surplus that is never trimmed at a visit was ruled out, because a QP that sends below its rate would then collect tokens up to the field's limit. The rule and its limit are in the interface specification (Rate control, token sweep). A backlogged QP gets its rate when one sweep refills at most ``BURST``, or when the port gives it twice its rate, so that it spends the surplus before the next visit. Below that share the surplus that is left at the next visit is still cut.

Check
-----

Commit e63827b adds a second measurement to the ``rate`` run, with ``BURST`` of 1 KB and both limited QPs at 40 bytes per tick over 8,000 cycles. QP 205 sends 256-byte packets, so its overdraw is small and the cap shows. On the previous engine (commit 45ac50f) with that bench it fails at every period:

::

  0.952 ns  ERROR cycle 28219: QP 205 sent 23040 bytes in 1190 ticks, expected 47600 within 4582
  1.0 ns    ERROR cycle 28217: QP 205 sent 23040 bytes in 1250 ticks, expected 50000 within 4736
  1.25 ns   ERROR cycle 28212: QP 205 sent 23040 bytes in 1562 ticks, expected 62480 within 5536

.. list-table:: ``rate`` run, seed 1, bytes sent against bytes expected
   :header-rows: 1

   * - Measurement
     - ``clk``
     - 45ac50f
     - e63827b
   * - QP 100, 40 B/tick, BURST 2 KB
     - 0.952 ns
     - 93,184 of 95,200
     - 93,184 of 95,200
   * -
     - 1.0 ns
     - 98,304 of 100,000
     - 97,280 of 100,000
   * -
     - 1.25 ns
     - 98,304 of 125,000 (fail)
     - 126,976 of 125,000
   * - QP 205, 40 B/tick, BURST 1 KB
     - 0.952 ns
     - 23,040 of 47,600 (fail)
     - 49,408 of 47,600
   * -
     - 1.0 ns
     - 23,040 of 50,000 (fail)
     - 50,688 of 50,000
   * -
     - 1.25 ns
     - 23,040 of 62,480 (fail)
     - 65,792 of 62,480

All twelve runs pass on e63827b at 0.952, 1.0 and 1.25 ns, and eleven at 4.8 ns, where ``rate`` is left out (``tb/README.rst``). The sign-off command's lock, design, bench, coverage and mutants items pass on commit c4bbd67, with 99.6% of lines, 98.6% of branches and 29 of 30 and 20 of 20 mutants caught.

Not run
-------

- Synthesis, equivalence and timing of the changed engine. X2 gains a 24-bit compare and a select in front of the token result, which is off the pick loop.
- The token rule is checked in simulation only. The Murphi model of the engine pipeline still caps every refill at its small token limit. Its properties concern the map bit and the forwarding, not the cap, and it was not run again.

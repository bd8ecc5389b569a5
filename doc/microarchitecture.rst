Microarchitecture
=================

hemstitch_rrs is one flat level of ten units around three kinds of state: the payload buffer (16 single-port macros), the per-QP state (32 register-file macros) and the page records and eligibility map (flops). This note fixes what each unit owns and what passes between units. The records are in ``rrs_pkg``. The ports and registers are in the interface specification.

Conventions
-----------

- One clock per domain, rising edge. Core logic uses a synchronous reset from ``rst_core_n``, the output of ``u_reset_sync_core``, because ASAP7's scan flops have no asynchronous reset. Only the reset synchronizers use an asynchronous reset.
- Every output port is driven from a register. ``dma_tready``, ``rx_evt_ready``, ``tx_tvalid`` and ``rx_rsp_valid`` are that register ANDed with ``rst_core_n``, which falls asynchronously with ``rst_n``.
- Every input handshake enters through a two-entry skid buffer, so each ready is a register.
- No late handshake input enables a wide register. A skid entry that is free after the cycle takes the port's data whether or not a beat or event comes (``u_event_rx``, ``u_ingress``), and egress's output and descriptor registers select and gate without ``tx_tready`` (run r22). ``rx_evt_valid``, ``dma_tvalid`` and ``tx_tready`` reach only counts, readies, a few control flops and two clock gates.
- Egress's skid, tag and descriptor slots load their write slot whenever something could be written there, and the counts alone say what an entry holds, so neither ``tx_tready`` nor the start decision behind the page lookup reaches their clock gates (run r24).
- A record passed between units is registered by the sender. Where a path is long (the engines sit at both ends of the strip), the top adds register hops and the latency tables below count them.
- Macros, clock gates and synchronizers are reached only through ``rrs_sram_sp_256x256``, ``rrs_sram_1r1w_128x64``, ``rrs_clock_gate``, ``rrs_sync`` and ``rrs_reset_sync``.
- Each unit that owns register-file state runs an initialization sweep after reset (128 cycles, one word per cycle) and raises ``init_done``. The top ANDs them into ``ready_enable`` for ingress and the event port.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Owns
   * - ``u_reset_sync_core``, ``u_reset_sync_timer``
     - ``rrs_reset_sync``
     - Reset release, two flops each
   * - ``u_timer``
     - ``rrs_timer``
     - Toggle flop (timer domain), synchronizer, edge detect, tick count ``now``
   * - ``u_event_rx``
     - ``rrs_event_rx``
     - West port, decode, global registers and counters, configuration sequencing, replies, CNP credits of the rate engines
   * - ``u_ingress``
     - ``rrs_ingress``
     - North port, message and packet cutting, bank rotation, bank write steering, page requests
   * - ``u_bank_gen[b].u_bank``
     - ``rrs_payload_bank``
     - Two 256x256 macros (bits 255:0 in ``u_sram_lo``, 511:256 in ``u_sram_hi``), two-entry write buffer, read register, its stage of the read bus
   * - ``u_egress``
     - ``rrs_egress``
     - Descriptor queue, beat read sequencing, merge of the two read chains, south port
   * - ``u_page_manager``
     - ``rrs_page_manager``
     - Free list and the 128 page records, locks, retransmit stamps
   * - ``u_context``
     - ``rrs_context``
     - Eight slices (``u_slice_gen[s]``, macros ``u_word_a`` and ``u_word_b``, flop array ``timer_top``), the grant computation, per-QP PSNs, send position, deficit, MTU, quantum
   * - ``u_window``
     - ``rrs_window``
     - ACK and NAK intake, timeout judgment, search requests, page queries
   * - ``u_drr``
     - ``rrs_drr``
     - Eligibility map (four bits per QP), one-cycle pick, pointer, rounds, grant-ahead count
   * - ``u_engine_gen[e].u_engine``
     - ``rrs_rate_engine``
     - DCQCN and token state of QPs with qp mod ``N_ENGINES`` = e, in 16/``N_ENGINES`` macros (``u_state_gen[k].u_sram``)

Data path
---------

Ingress takes one beat a cycle. At a message's first beat it takes the offered free page and sends ``APPEND_MSG_START`` to the QP's context slice, which answers with the QP's MTU. Every operation from ingress to the slices passes through one shared queue of eight entries, which keeps the MTU answers in order. A one-beat message is one packet at every MTU, so it sends no ``APPEND_MSG_START``. Its page log entry is marked, and the cutter emits its packet without waiting for an answer. Beat b of a page whose start bank is s goes to bank (s + b) mod 8 at word 2p + b/8. A new page starts in the bank after the last beat written, so ingress writes the banks in turn whatever the message lengths, and the last beat of a short message and the first beat of the next never meet in one bank. When a page fills, ingress closes it and links the next one. When a packet's last beat has been written into its bank's write buffer and the MTU is known, ingress sends ``APPEND_PACKET`` with the packet's geometry. The context slice gives it the QP's next PSN and advances ``ready``.

Egress takes packet descriptors from the grant pipeline, reads one beat a cycle, follows page links through the page manager's read port, and counts a packet as started when its first beat is read. A read whose word is still in the bank's write buffer waits a cycle, so a packet's data is always the written data. When a packet's last beat has been read, egress unlocks its first page.

A read passes three stages of egress's pipeline: in t0 its bank and address are on the bank ports, in t1 the macros read, and in t2 the beat is in the bank's read register. The read data reaches egress over a distributed read bus rather than a mux:

- Each bank registers its ``read_valid`` twice (``read_valid_q``, ``read_select_q``). The second flop is high exactly in the cycle that the read is in t2, as the mux's select ``t2_bank_q`` was, also for a read that was blocked and is sent again.
- Each bank drives ``read_bus_out`` as ``read_bus_in`` ORed with its read register ANDed with ``read_select_q``.
- Banks 0 to 3 form the west chain, which starts at bank 0, and banks 7 to 4 the east chain, which starts at bank 7. Egress ORs the outputs of banks 3 and 4 into the landing beat, which goes to the skid buffer or the output register in the same cycle.

Egress reads at most one bank in a cycle, so at most one select is high and the landing beat equals the beat that the mux gave. A read register that holds no read yet is masked by its select, so its unknown state stays off the bus.

State slices
------------

Each context slice is one read-modify-write pipeline over its two macros, taking one operation a cycle: grant, ``APPEND_MSG_START``, ``APPEND_PACKET``, ACK, NAK, timeout rewind, configuration and initialization. A grant is taken first. The pipeline compares each operation's QP with every operation whose write-back has not landed and forwards the newest state. The slice is the only writer of its QPs' credit clears. Its packet counts reach the map in the order of the operations that computed them, and the map applies the younger appends and grants of the QP to each (Scheduling below).

One QP can be granted in every cycle, so its other operations ride with its grants. When the ingress queue's head or the window's ACK is for the granted QP, it is issued in the same operation, and the three apply in the order append, ACK, grant:

- The slice computes the append and the ACK in C2 as it does for them alone, with the ACK working on the appended state.
- An ACK that stays at or behind ``nxt`` and leaves a ready packet changes no decision of the grant, because ``nxt``, ``max`` and ``ready`` are offsets from ``una``. The grant computation goes ahead and subtracts the ACK's step from the three offsets of its result, and sets ``una``.
- Any other accepted ACK blocks the grant. It retires as a null grant, W writes the slice's own word, and the QP is picked again.
- A dropped ACK leaves the state as it was, and the grant goes ahead unchanged.

An ingress head issued without a grant also takes the window's ACK of its QP with it, applied after the append. With one QP in each slice, the ingress updates and the ACKs then never take a slice cycle from each other, and both queues move at one a cycle.

A window operation that cannot ride with a grant (NAK, timeout, search result, or an ACK of another QP) waits for a slice cycle without a grant. The ingress head also goes ahead of it, because the updates of all slices leave through the one ingress queue, and a head held by a busy slice would stall the others. After 4 cycles of waiting the window operation goes ahead of both, and a grant that it displaces retires as a null grant. A starved sweep still goes ahead of it. Duplicate ACKs at one per cycle to one QP therefore take only the slice cycles that ingress and the grants leave free, and the other QPs of that slice keep receiving their updates. A slice whose QP is granted in every cycle otherwise runs no sweep, which delays the timeouts of its other QPs until those grants pause.

The grant computation finds the packet at the QP's send position from the page records, builds the descriptor (PSN, opcode, length, first page and beat, beat count), charges the deficit (adding the quantum first when the QP's round stamp is old), moves the send position, locks the packet's first page, stamps it for the timeout, and sends the token debit to the QP's engine. A grant that finds no complete packet is a null grant: it writes ``has_data`` = 0 and is retired at once.

A packet that ends its page moves the send position to the page linked behind it. When the link is from a message start that left C2 one cycle earlier (in ``page_append``) or rides with the grant, the page record that C1 read does not hold it yet, so C2 takes the linked page from the append itself. This saves the grant a search and its result through the window, which runs one operation a cycle. The grant behind it in C1 predicted no position and retires as a null grant. A prediction is only made behind a grant whose own lookup held, so the null grant's successor reads the state, and a QP picked in every cycle cannot go on predicting from null grants.

QP_PSN check
------------

A ``QP_PSN`` write may change the PSNs only while nothing of the QP lies between the north port and its state. We look in three places:

- The page manager compares the owner of every page with the QP. The context sends this page check through the window's operation queue and the QP's slice, and the answer comes back at least 9 cycles after the request.
- Ingress compares the QP with the message starts in its two-entry input buffer, two cycles after the request. The second entry starts a message only if the head ends a message or is dropped. Beats inside a message need no compare, because the message took a page with its first beat.
- The slice refuses the write while the QP has a tail page or a ready packet. The write issues only after the ingress operations queued before the request have been taken.

A beat that leaves the input buffer between the ingress compare and the page check has taken its page by then. So every beat accepted before the request reaches the context, at least two cycles after the write is accepted at the west port, is seen by one of the checks. Beats accepted later can be seen too, and the write is then refused.

Timeouts
--------

The sweep of each slice reads the next QP's word in every cycle without other work, and at least once in 16 cycles. In C2 it reports the QP's ``timer`` (bits 16:7 of ``now`` at its last grant or rewind), whether it has sent packets that wait for an ACK (``max`` != 0) and whether a search for its send position is under way. ``u_context`` registers the reports. The window judges a report due when bits 16:7 of ``now`` minus ``timer``, modulo 1,024, reach the wait, which is (``RTO`` + 254) / 128 rounded down, and queues a timeout request that carries the judged ``timer``. The wait is 513 units at the largest ``RTO``, so a QP stays due for 511 units (65,408 ticks) and a dropped request is taken again at the next visit of the sweep.

The state word has 129 bits and the two macros hold 128 of them, so the top bit of ``timer`` is kept in a flop array of 128 x 1 per slice (``timer_top``) beside ``u_word_a`` and ``u_word_b``. It is written with the macros' enable, address and data, and its read address is registered when the macros' is, so its read data comes in D with the macros' data. A read of the bit being written returns the new bit where the macro model returns unknown data, and D forwards the written word in both cases.

The request can wait in the window's queue, in its operation register and for a slice cycle, and the QP can be granted in that time. The slice's ``WINDOW_TIMEOUT`` operation therefore compares the forwarded ``timer`` in C2 with the one the request carries. It rewinds only when they are equal and ``max`` is not zero, because every grant and every rewind writes ``timer``. A request judged before a send retires without effect, and a later visit judges the QP again from its new ``timer``.

A rewind sets ``nxt`` = 0, the send position to ``POS_WAIT`` and ``timer`` to the current unit, and sends the page manager a search for ``una``. The result returns through the window as ``WINDOW_FOUND``, which makes the position valid, and the QP is picked again. Counted from its last grant, a QP that stops sending resends within ``RTO`` + 254 ticks, one sweep round (2,048 cycles) and the latency from judgment to resent beat (see Latencies). This is inside the interface bound at every allowed ``clk`` period.

We compare the stored ``timer`` rather than reading ``now`` again in C2. A request judged in the last unit before the stored time wraps would otherwise find less than the wait and be lost for another 1,024 units. The compare cannot tell a send made exactly 1,024 units after the judged ``timer``, which needs a QP first found due in the last unit before the wrap.

Rate engines
------------

Each engine is one read-modify-write pipeline over its register files, taking one operation a cycle: a ``QP_RATE`` access, a CNP, a token debit or a sweep visit, in that order. An operation passes R (address to the macros), D (read data), X1 (products), X2 (new state and the map update) and W (write).

- D takes the state of the operation in W, and the state that W wrote in the read cycle from ``written_state_q``, because a read of the word being written returns undefined data. X1 takes the result of the operation that was in X2 when it was in D.
- Two operations of one QP are therefore at least two cycles apart, and an operation waits a cycle when its QP was issued in the cycle before. A CNP does not wait for a sweep visit or a debit of its QP in R. That operation is dropped, and a dropped debit is issued again from ``debit_retry_q`` ahead of the debit queue.
- The CNP queue has four entries, each holding one QP and a count of its CNPs. A CNP whose QP has an entry adds one to the count and each issue takes one, so every CNP is applied once. Entries with one CNP go first, then the arriving CNP, then entries with several, so a QP whose CNPs come faster than one in two cycles builds up a count and leaves the other entries free.
- The event unit holds four credits for each engine, one for each entry of its CNP queue. A CNP takes a credit when it leaves the event buffer, and the engine returns it (``cnp_applied``, through one register of the top) when it issues the CNP. The CNPs in the three hops and in the queue never outnumber the entries, so the queue always has room, no CNP is merged or lost, and a count never exceeds four. ``rx_evt_ready`` is raised only while every engine has a credit for each event in the buffer and one more, as if all of them were its CNPs. A CNP therefore never waits in the buffer for a credit, and its stop and its cut keep their latencies. A CNP in the buffer's second entry leaves past a head ACK or NAK that waits for the window's queue, because the two act on different state, so a flood of duplicate ACKs in its QP's slice does not delay it. A CNP accepted in cycle c reaches the engine in c + 4 and issues there at the earliest, and its credit is back in c + 6, so the port can accept an event on it in c + 7.
- From four entries on, the debit queue takes every cycle that it can, ahead of ``QP_RATE`` accesses and CNPs. Debits arrive at up to one a cycle and cannot be held back, because the grant loop has no stall. Once the queue has four entries, at most three cycles pass without a debit leaving: the retried debit waits a cycle behind the CNP that dropped it, then issues without popping the queue, and the head can wait a cycle behind it. The queue therefore holds at most seven of its eight entries. CNPs wait meanwhile, and once the engine's credits are spent the port stops taking events.
- A ``QP_RATE`` access waits while a CNP of its QP is at the engine input or in the queue, so it sees every CNP that has reached the engine.
- X1 registers alpha >> ``DCQCN_G`` and a step beside it, so X2 forms every new alpha as alpha - shift + step in one sum. Truncation takes one unit more than the shift when the bits shifted out are not all zero, so the step is then -1 for a decay and 1,023 >> ``DCQCN_G`` for a CNP, and otherwise 0 and 1,024 >> ``DCQCN_G``.

Scheduling
----------

The eligibility map holds ``has_data``, ``rate_ok``, ``credit`` and ``enabled`` for every QP in flops. ``rate_ok`` is the engine's ``token_ok`` and the absence of a CNP in flight in one bit: a CNP clears it, and the engine's update sets it again only when no later CNP of that QP is in the engine, while the map ignores engine updates of a QP for four cycles after each CNP, which covers the CNPs still in the two register hops. Every update reaches the map through a register, so the loop inside one cycle is the map, the picker and the pointer. The picker finds the first eligible QP at or after the pointer over all 1,024 bits with a two-level 32 x 32 priority tree, registers it as the grant and moves the pointer past it.

A new round starts when no QP that is eligible but for credit holds credit. Waiting for the last clear to land would cost one cycle without a pick at each round, between the clear and the refill. So the round starts in the cycle that the credit clear of the last eligible QP arrives, and the refill wins over the clear. A grant clears at most one credit a cycle, so the check is an OR over the eligible bits with the arriving clear masked out, beside the picker. A clear that lands on a QP with data that a CNP or its tokens hold also starts the round, when no eligible QP holds credit, so the QP has credit again in the cycle it is released and a CNP's stop costs no extra cycle.

The map counts each QP's packets that no grant has taken in two bits, ``has_data`` and ``multi``, as none, one, or two or more. Each slice's update from W carries the count of its QP's packets that no grant behind it in D, C1 or C2 takes, 0 while the send position is searched and 7 for seven or more. The events younger than that count are applied in the map's lane for the slice: less one for the QP's grant in D, plus one for the packet append issued in that cycle, and less one for the grant being issued. Only one ingress update is issued and one grant taken a cycle, so each of these is one lane wide. In a cycle without an update, the append issued adds one, and the grant issued takes one from a count of one but nothing from two or more, so the map never shows fewer packets than the QP holds. An append and a grant of one QP in the same cycle leave the count as it is. A packet that rides with a grant, and a grant that gives its slice to a window operation, count in neither.

The grant being issued takes a packet of the pointer's QP, which is still in the map in that cycle. When that QP is the only eligible one and no eligible QP holds two or more packets, it holds only the packet being taken, so the picker leaves it out. The terms that find it alone are formed beside the search, from the pointer's group and the other groups' summaries.

A QP whose count reads two or more can still be picked for a null grant after its last packet is taken, until an update from W that follows its last grant lands. The update counts every grant behind it as taking a packet, so when one of them turns out null, the map can read no packet for a cycle while an append's packet is unsent (design review notes, D3). A packet append also counts for a QP whose send position is being searched, which is then picked for null grants until the append's own update lands. Such a null grant finds the position at ``POS_NONE`` in C2 and clears the QP's credit as a grant with no deficit left would. Without it, QPs that get short messages now and then keep their credit through the end of a round, the picks of them are null, and QPs with a backlog and no credit wait for the round to end. A QP that loses its credit this way is granted again in the next round, which starts at once when no other eligible QP holds credit.

Latencies
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - grant (pick registered)
     - descriptor at egress (slice stages R, D, C1, C2)
     - 5
   * - grant (pick registered)
     - first beat on ``tx_tdata``, egress idle
     - ``GRANT_TO_BEAT`` = 9
   * - timeout judged in the window (sweep report registered)
     - rewind in slice stage C2, empty request queue
     - 5
   * - timeout judged
     - first resent beat on ``tx_tdata``, nothing else granted
     - 26
   * - CNP accepted at ``rx_evt``
     - ``hold`` set in the map
     - 2
   * - CNP accepted
     - engine input, after two register hops
     - 4
   * - CNP accepted
     - engine update registered (X2)
     - 8, or 9 when a CNP or ``QP_RATE`` access of its QP was issued in the cycle before it reached the engine
   * - CNP accepted
     - ``rate_ok`` in the map, after one hop
     - 10, or 11 as above
   * - CNP accepted
     - first grant of that QP
     - 11, or 12 as above (the second of two CNPs in consecutive cycles)

Microarchitecture
=================

hemstitch_rrs is one flat level of ten units around three kinds of state: the payload buffer (16 single-port macros), the per-QP state (32 register-file macros) and the page records and eligibility map (flops). This note fixes what each unit owns and what passes between units. The records are in ``rrs_pkg``. The ports and registers are in the interface specification.

Conventions
-----------

- One clock per domain, rising edge. Core logic uses a synchronous reset from ``rst_core_n``, the output of ``u_reset_sync_core``, because ASAP7's scan flops have no asynchronous reset. Only the reset synchronizers use an asynchronous reset.
- Every output port is driven from a register. ``dma_tready``, ``rx_evt_ready``, ``tx_tvalid`` and ``rx_rsp_valid`` are that register ANDed with ``rst_core_n``, which falls asynchronously with ``rst_n``.
- Every input handshake enters through a two-entry skid buffer, so each ready is a register.
- No late handshake input enables a wide register. A skid entry that is free after the cycle takes the port's data whether or not a beat or event comes (``u_event_rx``, ``u_ingress``), and egress's output and descriptor registers select and gate without ``tx_tready`` (run r22). ``rx_evt_valid``, ``dma_tvalid`` and ``tx_tready`` reach only counts, readies, a few control flops and two clock gates.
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
     - West port, decode, global registers and counters, configuration sequencing, replies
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
     - Eight slices (``u_slice_gen[s]``, macros ``u_word_a`` and ``u_word_b``), the grant computation, per-QP PSNs, send position, deficit, MTU, quantum
   * - ``u_window``
     - ``rrs_window``
     - ACK and NAK checks, timeout sweep over the page records, rewinds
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

Each context slice is one read-modify-write pipeline over its two macros, taking one operation a cycle: grant, ``APPEND_MSG_START``, ``APPEND_PACKET``, ACK, NAK, timeout rewind, configuration and initialization. A grant is taken first. The pipeline compares each operation's QP with every operation whose write-back has not landed and forwards the newest state. The slice is the only writer of its QPs' ``has_data`` map bits and of their credit clears, so a set and a clear of ``has_data`` are applied in the order of the operations that computed them.

One QP can be granted in every cycle, so its other operations ride with its grants. When the ingress queue's head or the window's ACK is for the granted QP, it is issued in the same operation, and the three apply in the order append, ACK, grant:

- The slice computes the append and the ACK in C2 as it does for them alone, with the ACK working on the appended state.
- An ACK that stays at or behind ``nxt`` and leaves a ready packet changes no decision of the grant, because ``nxt``, ``max`` and ``ready`` are offsets from ``una``. The grant computation goes ahead and subtracts the ACK's step from the three offsets of its result, and sets ``una``.
- Any other accepted ACK blocks the grant. It retires as a null grant, W writes the slice's own word, and the QP is picked again.
- A dropped ACK leaves the state as it was, and the grant goes ahead unchanged.

An ingress head issued without a grant also takes the window's ACK of its QP with it, applied after the append. With one QP in each slice, the ingress updates and the ACKs then never take a slice cycle from each other, and both queues move at one a cycle.

A window operation that cannot ride with a grant (NAK, timeout, search result, or an ACK of another QP) waits for a slice cycle without a grant. The ingress head also goes ahead of it, because the updates of all slices leave through the one ingress queue, and a head held by a busy slice would stall the others. After 4 cycles of waiting the window operation goes ahead of both, and a grant that it displaces retires as a null grant. A starved sweep still goes ahead of it. Duplicate ACKs at one per cycle to one QP therefore take only the slice cycles that ingress and the grants leave free, and the other QPs of that slice keep receiving their updates. A slice whose QP is granted in every cycle otherwise runs no sweep, which delays the timeouts of its other QPs until those grants pause.

The grant computation finds the packet at the QP's send position from the page records, builds the descriptor (PSN, opcode, length, first page and beat, beat count), charges the deficit (adding the quantum first when the QP's round stamp is old), moves the send position, locks the packet's first page, stamps it for the timeout, and sends the token debit to the QP's engine. A grant that finds no complete packet is a null grant: it writes ``has_data`` = 0 and is retired at once.

A packet that ends its page moves the send position to the page linked behind it. When the link is from a message start that left C2 one cycle earlier (in ``page_append``) or rides with the grant, the page record that C1 read does not hold it yet, so C2 takes the linked page from the append itself. This saves the grant a search and its result through the window, which runs one operation a cycle. The grant behind it in C1 predicted no position and retires as a null grant. A prediction is only made behind a grant whose own lookup held, so the null grant's successor reads the state, and a QP picked in every cycle cannot go on predicting from null grants.

Scheduling
----------

The eligibility map holds ``has_data``, ``rate_ok``, ``credit`` and ``enabled`` for every QP in flops. ``rate_ok`` is the engine's ``token_ok`` and the absence of a CNP in flight in one bit: a CNP clears it, and the engine's update sets it again only when no later CNP of that QP is in the engine, while the map ignores engine updates of a QP for four cycles after each CNP, which covers the CNPs still in the two register hops. Every update reaches the map through a register, so the loop inside one cycle is the map, the picker and the pointer. The picker finds the first eligible QP at or after the pointer over all 1,024 bits with a two-level 32 x 32 priority tree, registers it as the grant and moves the pointer past it.

A new round starts when no QP that is eligible but for credit holds credit. Waiting for the last clear to land would cost one cycle without a pick at each round, between the clear and the refill. So the round starts in the cycle that the credit clear of the last eligible QP arrives, and the refill wins over the clear. A grant clears at most one credit a cycle, so the check is an OR over the eligible bits with the arriving clear masked out, beside the picker.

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
   * - CNP accepted at ``rx_evt``
     - ``hold`` set in the map
     - 2
   * - CNP accepted
     - engine input, after two register hops
     - 4
   * - CNP accepted
     - engine update registered (second compute stage)
     - 8
   * - CNP accepted
     - ``rate_ok`` in the map, after one hop
     - 10
   * - CNP accepted
     - first grant of that QP
     - 11, at most 12 when the CNP's QP is in the engine's pipeline

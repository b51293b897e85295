Design review
=============

The plan was reviewed against the requirements in a separate pass, apart from its writing, by working
concrete cases through it and recording each fault that a case could show. The testbench was written from
the specification alone. Each row gives the failing case, its severity, the fix now in the specification,
and the test, model or run that covers it. Bench runs are named by their ``+test`` argument.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The credit was first returned through I0, I1, the slice input and credit registers and two top
       registers, so it reached the pins in cycle 6 and could be spent in cycle 7. Five credits then carry
       5/7 of a message a cycle per channel, about 1,430 messages per 1,000 cycles for both channels.
     - high
     - Five-entry ingress buffer per channel at the spine's south end, trace credit returned at dispatch
       from it (four-cycle loop). Slices get an eight-entry merged queue with their own credit loop. The
       data credit is returned from I0.
     - ``workload`` (``FIGURE msgs_per_kcycle``, at least 1990, and an assertion on each channel's loop)
   * - R2
     - With 16 transactions open in slice 0, a read waited at the channel 0 head for an entry while the
       completion that would free one queued behind it on channel 1. All credits ended in slice 0's queues
       and the trace port stopped.
     - high
     - Channel 0 never waits in a slice. The top reserves an entry per dispatched channel 0 message and
       returns a channel 0 credit only while every slice has more free entries than the credits the sender
       holds plus the undispatched channel 0 messages.
     - pipeline Murphi model (deadlock), ``table_fill``
   * - R3
     - Agent A's writeback and agent B's read held entries on one line. A's snoop response matched both,
       closed the wrong one, and B's completion was then reported as a mismatch.
     - medium
     - Entries hold line, agent and transaction; channel 1 messages carry the requester's agent and
       transaction and match on all three, so exactly one entry can match.
     - protocol Murphi model, ``crossed``
   * - R4
     - With channel 0 throttled, a read waited while its completion went out on channel 1 about twenty
       cycles earlier, giving a false mismatch and an entry that was never freed.
     - medium
     - The sender is bound to observation order per channel, no channel 1 message before its request, and
       channel 0 first within a cycle. The top dispatches every slice's messages in that order.
     - ``ch0_throttle``, protocol Murphi model
   * - R5
     - Two report credits against a four-cycle loop carried one record every two cycles, so a slice
       reporting every cycle dropped half its records.
     - medium
     - The merger holds four records per slice and grants four credits.
     - ``report_storm`` (one record a cycle, exact drop count)
   * - R6
     - A write cut by ``rst_reg_n`` was still performed by the core, and an access just after the core's
       release was answered with ``reg_error`` and also performed.
     - high
     - A ``clk_reg`` machine reset by ``rst_reg_n`` owns the handshake and passes requests only while a
       synchronized core-ready flag is set. The core acts only on requests from it, on an edge seen after
       its own reset. The interface specification gives the outcome of an access overlapping either reset.
     - ``resets``
   * - R7
     - Completions with a flipped address bit were discarded outside the window, their 16 entries stayed
       valid, and the next channel 0 message for the slice waited forever. A wrong transaction number, an
       unexpected channel 0 opcode or a window change with open transactions leaked entries the same way.
     - medium
     - Every entry has an age limit that retires it with a record. A channel 0 message that the model
       cannot accept gets a record and no entry, and releases its reservation. Window base and enable
       change only while disabled, and enabling clears the tables.
     - ``leaks``, ``window``
   * - R8
     - The plan quoted about 1,000 ps for the 330 um spine hop, but the hop crosses a slice port and has
       only the top's 60% share, about 670 ps after uncertainty.
     - low
     - The plan quotes the repeated wire at about 200 ps inside that share.
     - slice port budgets in the slice constraints; flat timing
   * - R9
     - The sender was bound in one direction only. Agent A's ownership completion waited in a backed-up
       channel 1 while A's writeback of the line went out on channel 0, and the checker saw a writeback
       from an agent that did not own the line.
     - medium
     - Ordering rule 3: a channel 0 message for a line is sent only after every channel 1 message for that
       line observed before it has been sent in an earlier cycle.
     - ``ch0_throttle`` (the sender model asserts rule 3), protocol Murphi model
   * - R10
     - After the window was moved and the checker enabled again, a slice still held the old owner and data
       of a line, and reported a missing snoop and a data mismatch on a legal read.
     - medium
     - Every enable rewrites the state memories, clears the known bits and the tables, with ``init_busy``
       until done. Window lines must be idle and uncached until ``active``.
     - ``window``
   * - R11
     - An entry aged out while its completion was in R; the completion reached X and freed it again, and
       the top counted one free entry too many, later granting a credit for an entry that did not exist.
     - high
     - No age-out of an entry while a message in I, R or X matches it.
     - pipeline Murphi model (pending count equals occupancy), ``leaks``
   * - R12
     - Two heads for one slice left the buffers together and the slice queued channel 0 first, so a
       new request was checked before an older completion on its line. Forbidding the pair instead cut
       throughput to about 1,750 messages per 1,000 cycles.
     - medium
     - Both heads may go together, and the older one travels in slot ``m0``, which the slice queues first.
     - ``order``, ``workload``, pipeline Murphi model
   * - R13
     - A writeback crossed by a snoop was discarded by the home, but its data still overwrote newer snoop
       data in the shadow, so a correct read was reported and a stale one passed.
     - medium
     - Cancelled writeback data has its own tag kind and is not written. The writeback's completion carries
       the cancellation, which the state pipeline checks against ownership.
     - ``crossed``, protocol Murphi model
   * - R14
     - Found by the protocol model. Agent X's writeback waited for a channel 0 credit while the home
       served an older read and X's snoop response went out on channel 1, so the writeback arrived after X
       had lost the line and made record 2 on legal traffic.
     - medium
     - Ordering rule 2: the home observes a request only in the cycle in which it is traced. Holding
       channel 1 behind channel 0 instead was rejected, because it brings back the deadlock of R2.
     - protocol Murphi model, ``test_response_overtaking_an_older_writeback``
   * - R15
     - Found by the protocol model. An agent answered a snoop with I and asked for the line again, and the
       home observed the request first, so the request looked illegal.
     - low
     - Ordering rule 6: the home observes each agent's requests and responses in the agent's order.
     - ``test_request_overtaking_its_own_response``
   * - R16
     - Found by the pipeline model. A second request of an agent on a line saw the first request's entry
       through the forward from W while the entry aged out in R, and was reported as a request while open.
     - medium
     - Requests count as matching messages for the age-out guard over stages I, R and X.
     - pipeline Murphi model, ``test_request_holds_back_the_age_out_of_its_entry``, ``leaks``
   * - R17
     - Found by the bench. ``rst_core_n`` fell while the core's acknowledge of an ID read was in the
       register port's synchronizer, and the read ended without ``reg_error`` during the reset.
     - medium
     - The register port sees the core reset through a synchronizer of its own that asserts with the pin.
     - ``resets``

Emuwren-CSB interface
=====================

Emuwren-CSB sits on the trace port of a coherent interconnect. The interconnect traces every coherence
message on two 128-bit message channels and every line of data on one 256-bit data channel, and the
checker compares each of them with a model of every line in a 64 KiB test window. Mismatches leave as
128-bit records on the report channel. Software controls the checker through a 32-bit register port on
its own clock.

All ports of the top level ``emuwren_csb`` are listed below. Vectors are little-endian, and bit 0 is the
least significant bit. Every trace and report port is timed to ``clk_core``, and every register port to
``clk_reg``.

.. list-table:: Top-level ports
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk_core``
     - in
     - 1
     - core clock, 850 MHz
   * - ``clk_reg``
     - in
     - 1
     - register port clock, 200 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``rst_reg_n``
     - in
     - 1
     - register port reset, active low, asserted asynchronously
   * - ``tr_m0_valid``, ``tr_m0_data``
     - in
     - 1, 128
     - message channel 0 (requests)
   * - ``tr_m0_credit``
     - out
     - 1
     - channel 0 credit return, one pulse per credit
   * - ``tr_m1_valid``, ``tr_m1_data``
     - in
     - 1, 128
     - message channel 1 (snoops, snoop responses, completions)
   * - ``tr_m1_credit``
     - out
     - 1
     - channel 1 credit return
   * - ``tr_d_valid``, ``tr_d_data``, ``tr_d_tag``
     - in
     - 1, 256, 32
     - data channel, one beat of 32 bytes with its tag
   * - ``tr_d_credit``
     - out
     - 1
     - data channel credit return
   * - ``tr_ready``
     - out
     - 1
     - link is up and the sender owns its initial credits
   * - ``rpt_valid``, ``rpt_data``
     - out
     - 1, 128
     - mismatch record, one per cycle at most
   * - ``reg_req``, ``reg_write``, ``reg_addr[11:2]``, ``reg_wdata``
     - in
     - 1, 1, 10, 32
     - register request
   * - ``reg_ack``, ``reg_error``, ``reg_rdata``
     - out
     - 1, 1, 32
     - register acknowledge, error flag and read data
   * - ``scan_en``, ``scan_in[39:0]``
     - in
     - 1, 40
     - scan shift enable and chain inputs (tester only)
   * - ``scan_out[39:0]``
     - out
     - 40
     - scan chain outputs

Trace link
----------

Credits
~~~~~~~

Each of the three channels has five credits. The sender spends one credit for each cycle in which it
drives ``valid`` high, and the checker returns credits as single-cycle pulses on the channel's
``credit`` output, at most one per cycle. A sender that holds no credit keeps ``valid`` low. The
``data`` and ``tag`` inputs are read only in a cycle in which ``valid`` is high.

``tr_ready`` is low while ``rst_core_n`` is asserted and falls in the same cycle as the reset, without a
clock edge. It rises when every slice has initialized its state memories after the reset (about 140
``clk_core`` cycles). In the cycle in which ``tr_ready`` is first seen high, the sender owns exactly five
credits per channel. While ``tr_ready`` is low the sender holds no credits, sends nothing, and must
ignore credit pulses. Credits that the sender held when ``tr_ready`` fell are void.

The loop that the sender sees for a message channel is four cycles. A beat sent in cycle 0 has its credit
pulse on ``tr_m0_credit`` or ``tr_m1_credit`` in cycle 3 at the earliest, and the sender can spend the
credit again in cycle 4. The data channel returns its credit in cycle 1, because the data path never
stalls.

A message channel's credit is returned when its message leaves the channel's five-entry ingress buffer
for a slice, which it can do from cycle 2. Each buffer sends at most one message a cycle, in arrival
order, and each channel returns at most one credit pulse a cycle. The top counts eight queue places per
slice. It takes a place when it dispatches a message and counts it free again two cycles after the slice
takes that message from its queue. A slice takes one message a cycle from its queue, two cycles after
dispatch at the earliest. The pulse of a message comes after cycle 3 for one of these reasons:

- The target slice has no free place by the top's count, or it has one free place while an older message
  for the same slice leaves the other channel's buffer in the same cycle.
- An older message for the same slice waits in the other channel's buffer. Older means sent in an
  earlier cycle, or sent on channel 0 in the same cycle.
- Channel 0 is throttled (see `Pending-table throttle`_). While ``CONTROL.enable`` is 1 this holds back
  the credits of channel 0 messages, those discarded at decode as well as those dispatched. The held
  credits then go out one a cycle.
- A credit is due in the same cycle as another of the same channel, for example for a message discarded
  at decode while an older message is dispatched, and waits one cycle.
- An older message of the same channel waited for one of these reasons, and the message waits behind it
  in the buffer.

The last reason lasts longer than its cause. Each cycle in which the head of a buffer waits delays every
message behind it by one cycle, and the buffer catches up only in a cycle in which the sender sends
nothing on that channel. A sender that sends every cycle never leaves such a cycle once its loop is five
cycles, because five credits carry a five-cycle loop at one message a cycle. After a single wait, every
later loop of the channel therefore takes five cycles for as long as the sender sends every cycle, with
no loss of throughput. A second wait before an idle cycle makes one loop of six cycles, the sender runs
out of credits for one cycle, and the loops return to five cycles. With lines drawn at random and both
channels sending every cycle, a slice queue is seldom short of places, but from the first such wait on
nearly every loop takes five cycles.

Sender ordering contract
~~~~~~~~~~~~~~~~~~~~~~~~

The checker relies on the sender to trace the interconnect in the order in which the home agent
observed each message. The sender and the home must keep these rules. The testbench's sender model
asserts rules 1 to 5 on its own output, and its home keeps rule 6:

1. Each channel is sent in observation order.
2. The home observes a request only in the cycle in which the request is sent on channel 0, so an
   observed request never waits for a credit, and no snoop, snoop response or completion that it causes
   is sent before it. A line's channel 1 messages therefore never overtake an older request for the line.
   A home that acted on a request before tracing it could let agent X's snoop response overtake X's own
   writeback while channel 0 is throttled, or queue completions behind a request that channel 0 holds
   back, which stops the link.
3. A channel 0 message for line L is sent only after every channel 1 message for line L that the home
   observed before it has been sent, in an earlier cycle. This holds channel 0 back behind channel 1 when
   channel 1 is short of credits, so a writeback never overtakes the completion that gave its agent the
   line.
4. Messages sent in the same cycle count as channel 0 first.
5. Data beats are sent in observation order on the data channel. A line's read data is sent after the
   snoop data and writeback data that the home observed before it. The data channel has no ordering
   against the message channels.
6. The home observes each agent's requests and snoop responses in the order in which the agent sent
   them. An agent that answers a snoop with I and then asks for the line again is seen in that order.

Message format
~~~~~~~~~~~~~~

Both message channels carry the same 128-bit format.

.. list-table:: Message fields
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - ``opcode``
     - see the opcode table
   * - 6:4
     - ``agent``
     - requesting agent (0 to 7); for snoops and snoop responses, the agent whose request caused them
   * - 7
     - reserved
     - ignored
   * - 10:8
     - ``target``
     - snooped agent (snoops and snoop responses); ignored otherwise
   * - 11
     - reserved
     - ignored
   * - 17:12
     - ``txn``
     - transaction number of the request, chosen by the requesting agent
   * - 19:18
     - ``result``
     - snoop response: state that the snooped agent keeps (0 I, 1 S); completion: grant (0 none,
       1 S, 2 M, 3 cancelled)
   * - 20
     - ``data``
     - snoop response: the snooped agent supplies data; completion: the home supplies data
   * - 31:21
     - reserved
     - ignored
   * - 79:32
     - ``address``
     - 48-bit byte address; bits 5:0 are ignored
   * - 127:80
     - trace metadata
     - ignored by the checker

.. list-table:: Opcodes
   :header-rows: 1

   * - code
     - name
     - channel
     - meaning
   * - 1
     - ``RD_SHARED``
     - 0
     - read for a shared copy
   * - 2
     - ``RD_UNIQUE``
     - 0
     - read for ownership
   * - 3
     - ``UPGRADE``
     - 0
     - a sharer asks for ownership
   * - 4
     - ``WRITEBACK``
     - 0
     - the owner returns a dirty line
   * - 5
     - ``EVICT``
     - 0
     - a sharer drops a clean copy
   * - 8
     - ``SNP_SHARED``
     - 1
     - the home asks the owner for the data and to keep at most a shared copy
   * - 9
     - ``SNP_INVAL``
     - 1
     - the home asks a holder to invalidate its copy
   * - 10
     - ``SNP_RESP``
     - 1
     - the snooped agent answers
   * - 11
     - ``COMP``
     - 1
     - the home completes the transaction ``(agent, txn)``

Every other code, and a code of one channel sent on the other, is an unexpected message.

An address is in the window when its bits 47:16 equal ``WINDOW_BASE``. The line number is address bits
15:6, from 0 to 1023. A message outside the window, or sent while the checker is not active, is discarded
at decode and its credit is returned as for a dispatched message, with the pulse in cycle 3, except that
while ``CONTROL.enable`` is 1 a channel 0 credit waits for the pending-table throttle like any other.
Discards outside the window while active are counted in ``MSG_DISCARDED``.

Data beats and tags
~~~~~~~~~~~~~~~~~~~

A 64-byte line moves as two beats. Beat 0 carries bytes 0 to 31 and beat 1 bytes 32 to 63, with byte i of
the beat on ``tr_d_data[8i+7:8i]``.

.. list-table:: Data tag fields
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - ``kind``
     - 1 read data, 2 writeback data, 3 snoop data, 4 cancelled writeback data; 0 and 5 to 7 are
       unexpected
   * - 3
     - ``beat``
     - 0 or 1
   * - 6:4
     - ``agent``
     - read data: the requester; writeback data: the writer; snoop data: the snooped agent
   * - 12:7
     - ``txn``
     - the transaction that moved the data
   * - 31:13
     - ``line_address``
     - address bits 24:6

The tag carries address bits 24:6 only, so a beat is in the window when bits 24:16 equal
``WINDOW_BASE[8:0]``. Addresses that differ from the window only in bits 47:25 alias into it. A beat
outside the window, or sent while the checker is not active, is discarded and counted in
``DATA_DISCARDED`` when active.

Writeback data of a writeback that a crossing snoop has cancelled must be sent with kind 4. The home
discards that data, so it must not reach the data shadow.

Line model
----------

Lines and slices
~~~~~~~~~~~~~~~~

The 1024 lines of the window are spread over four slices by the hash

``slice = line[1:0] ^ line[3:2] ^ line[5:4] ^ line[7:6] ^ line[9:8]``

and each slice keeps 256 lines at ``index = line[9:2]``. The mapping is one to one. Line 4, for example,
goes to slice 1 at index 1, and line 0x3FF to slice 3 at index 0xFF.

Line state
~~~~~~~~~~

For each line the checker keeps the state that the home must hold:

.. list-table:: Line state
   :header-rows: 1

   * - state
     - meaning
   * - I
     - no agent holds the line
   * - S
     - the agents in ``sharers`` (eight bits, never empty) hold clean copies
   * - M
     - agent ``owner`` holds the only copy, possibly dirty

Every line is in state I after initialization. Requests are checked when they arrive. The state changes
only on snoop responses and completions, and each check uses the state left by every earlier message
for the line, in trace order with channel 0 first within a cycle.

Pending transactions
~~~~~~~~~~~~~~~~~~~~

A legal request opens a pending entry that holds its line, agent, transaction number, opcode, a vector
of agents with a snoop outstanding, and an age. An agent has at most one open transaction on a line.
Channel 1 messages find their entry by line, ``agent`` and ``txn``, so only one entry can match. A
completion frees its entry. Several entries can hold one line, for example a writeback crossed by a
read from another agent.

Checks
~~~~~~

Each message is checked in trace order. A failed check makes one record, changes neither the line state
nor the pending table, and, for a request, opens no entry. The first failed check in this table names the
record.

.. list-table:: Checks by message
   :header-rows: 1

   * - message
     - check, in order
     - record kind on failure
   * - any
     - opcode is known and sent on its own channel
     - 1 ``UNEXPECTED_MESSAGE``
   * - request
     - the agent has no open entry on the line
     - 3 ``REQUEST_WHILE_OPEN``
   * - ``RD_SHARED``, ``RD_UNIQUE``
     - the agent does not hold the line
     - 2 ``ILLEGAL_REQUEST``
   * - ``UPGRADE``, ``EVICT``
     - the line is in S and the agent is a sharer
     - 2 ``ILLEGAL_REQUEST``
   * - ``WRITEBACK``
     - the line is in M and the agent is its owner
     - 2 ``ILLEGAL_REQUEST``
   * - channel 1
     - an entry matches line, ``agent`` and ``txn``
     - 4 ``NO_ENTRY``
   * - ``SNP_SHARED``
     - the entry is a ``RD_SHARED``, ``target`` is the owner, and no snoop to ``target`` is
       outstanding
     - 5 ``BAD_SNOOP``
   * - ``SNP_INVAL``
     - the entry is a ``RD_UNIQUE`` or ``UPGRADE``, ``target`` holds the line and is not the
       requester, and no snoop to ``target`` is outstanding
     - 5 ``BAD_SNOOP``
   * - ``SNP_RESP``
     - a snoop to ``target`` is outstanding; ``result`` is I, or S after ``SNP_SHARED``; ``data`` is set
       exactly when ``target`` is the owner
     - 6 ``BAD_RESPONSE``
   * - ``COMP``
     - no snoop is outstanding on the entry; for grant M no agent but the requester holds the line,
       and for grant S the line is not in M
     - 7 ``EARLY_COMPLETION``
   * - ``COMP``
     - ``result`` and ``data`` are as in the completion table
     - 8 ``BAD_GRANT``

.. list-table:: Completions
   :header-rows: 1

   * - request
     - ``result``
     - ``data``
     - new line state
   * - ``RD_SHARED``
     - S
     - 1
     - S, requester added to the sharers
   * - ``RD_UNIQUE``
     - M
     - 1
     - M, owner is the requester
   * - ``UPGRADE``
     - M
     - 1 if the requester no longer holds the line, else 0
     - M, owner is the requester
   * - ``WRITEBACK``, requester is still the owner
     - none
     - 0
     - I
   * - ``WRITEBACK``, requester lost the line to a snoop
     - cancelled
     - 0
     - unchanged
   * - ``EVICT``
     - none
     - 0
     - requester removed from the sharers (I when none is left); unchanged if an invalidating snoop
       already removed it

A snoop marks ``target`` outstanding on its entry. A snoop response clears it and applies the kept
state: an owner that keeps S leaves the line in S with itself as the only sharer, an owner that keeps I
leaves it in I, a sharer that keeps I leaves the sharers (I when none is left), a sharer that keeps S
stays a sharer, and a response from an agent that no longer holds the line changes nothing.

An entry is retired with record 9 ``NO_COMPLETION``, and frees its table place, once the age limit in
force in its slice (``SLICE_AGE_LIMIT``) is not 0 and the entry has been open for that limit x 256
cycles. The limit in force applies to every open entry, so a limit written while entries are open applies
to them at once. An entry opened while ageing was off ages from when it opened, and raising the limit
delays its retirement. A limit of 0 turns ageing off. The slice retires an entry in a cycle in which its
state check stage is free. It holds its input queue until stages I, R and X have emptied and the entry
is retired, which under steady traffic stops the queue for five cycles, and for one more for each further
entry due at once. An age-out therefore delays the checks of later messages but never drops one. An entry is not retired in a cycle
in which a message that matches it is in stage I, R or X of the state pipeline (Emuwren-CSB
specification, Slice pipeline), so a completion there and the age limit never both free one entry. A
matching message still in the slice's queue, or further back, is checked after the retirement and finds
no entry.

Examples
~~~~~~~~

A crossed writeback and snoop. Agent 2 owns line 5 in M and sends ``WRITEBACK`` (txn 7), which opens
entry (5, 2, 7). Agent 1 sends ``RD_SHARED`` (txn 3), which is legal and opens (5, 1, 3). The home snoops
agent 2 with ``SNP_SHARED`` for (1, 3). Agent 2 answers ``SNP_RESP`` with result I and data set, which
leaves line 5 in I. ``COMP`` (1, 3) with grant S makes the line S with sharer 1. ``COMP`` (2, 7) must
carry grant cancelled, and leaves the line in S. A ``COMP`` (2, 7) with grant none makes record 8. The
writeback data must be sent with kind 4.

A request overtaking its own permission. Agent 3 receives ``COMP`` for ``RD_UNIQUE`` on line 9 and then
sends ``WRITEBACK`` for line 9. Rule 3 of the ordering contract makes the sender trace the ``COMP`` in an
earlier cycle than the ``WRITEBACK``. A sender that breaks the rule makes record 3, because the
``WRITEBACK`` finds agent 3's ``RD_UNIQUE`` entry still open.

Data shadow
~~~~~~~~~~~

Each slice keeps a 64-byte image of each of its lines and a known bit for each beat, cleared by
initialization. Beats are handled in data-channel order.

.. list-table:: Data beats
   :header-rows: 1

   * - kind
     - action
   * - writeback data, snoop data
     - write the beat and set it known
   * - read data, beat known
     - compare with the shadow; on a difference make record 10 ``DATA_MISMATCH``
   * - read data, beat not known
     - write the beat and set it known
   * - cancelled writeback data
     - nothing
   * - unexpected kind
     - record 11 ``UNEXPECTED_DATA``

Reports
-------

Each slice makes at most two records a cycle, one from its state pipeline and one from its data path, and
queues them in a four-entry FIFO. A record that finds the FIFO full is dropped and counted in the slice's
``RECORD_DROPPED``; when both arrive with one place free, the state pipeline's record is kept. The report
merger takes records from the slices round-robin and drives one record per cycle on ``rpt_valid`` and
``rpt_data``. The report channel has no flow control, and a slice that reports every cycle gets one record
out every cycle.

.. list-table:: Record format
   :header-rows: 1

   * - bits
     - field
     - state pipeline records (kinds 1 to 9)
     - data records (kinds 10, 11)
   * - 3:0
     - ``kind``
     - record kind
     - record kind
   * - 5:4
     - ``slice``
     - slice number
     - slice number
   * - 15:6
     - ``line``
     - line number in the window
     - line number in the window
   * - 18:16
     - ``agent``
     - message ``agent``
     - tag ``agent``
   * - 21:19
     - ``target``
     - message ``target``
     - first differing 32-bit word of the beat (0 to 7)
   * - 27:22
     - ``txn``
     - message ``txn``
     - tag ``txn``
   * - 31:28
     - ``opcode``
     - message opcode; 0 for ``NO_COMPLETION``, whose agent, txn and line are the entry's
     - tag ``beat`` (bit 31) and ``kind`` (bits 30:28)
   * - 33:32
     - ``state``
     - line state before the message (0 I, 1 S, 2 M)
     - expected word, bits 1:0
   * - 36:34
     - ``owner``
     - owner before the message
     - expected word, bits 4:2
   * - 44:37
     - ``sharers``
     - sharers before the message
     - expected word, bits 12:5
   * - 52:45
     - ``snoops``
     - the entry's outstanding snoops (0 without an entry)
     - expected word, bits 20:13
   * - 55:53
     - ``result``, ``data``
     - message ``result`` (54:53) and ``data`` (55)
     - expected word, bits 23:21
   * - 63:56
     - zero
     - 0
     - expected word, bits 31:24
   * - 95:64
     - ``observed``
     - 0
     - observed word
   * - 127:96
     - ``stamp``
     - ``clk_core`` cycles since the slice left reset, when the record was made
     - ``clk_core`` cycles since the slice left reset, when the record was made

Owner is 0 unless the line is in M, and sharers are 0 unless it is in S. The ``snoops`` field holds the
vector of the entry that the message matched (on line and agent for a channel 0 message, on line, agent
and txn for a channel 1 message, unexpected ones included), and 0 where none matched. A
``NO_COMPLETION`` record carries the entry's line, agent, txn and snoops, the slice number, and 0 in every
other field up to the stamp. The stamp count is the same in every slice, and neither an initialization
nor a ``clear`` restarts it.

For data records, bits 63:32 hold the expected word of the shadow whole; the table splits it only to
show that the fields overlap. For kind 11 both words are 0 and bits 21:19 are 0.

Throughput
----------

Each slice checks one message and one data beat per cycle. With lines drawn at random over the window,
the checker sustains both message channels at one message per cycle each, 1990 messages per 1000 cycles
or more, and the data channel at one beat per cycle.

Pending-table throttle
~~~~~~~~~~~~~~~~~~~~~~

Each slice has ``PENDING_DEPTH`` = 24 entries. A channel 0 message never waits inside a slice for an entry.
The top counts, for each slice, the entries in use or reserved. While ``CONTROL.enable`` is 1, a channel 0
credit, that of a message discarded at decode included, is returned to the sender only while every slice
has more free entries than the channel 0 credits that the sender holds plus the channel 0 messages that
the checker has accepted and not yet dispatched. The rule holds through a ``SLICE_CONTROL`` ``init`` too,
because the other slices keep their entries. While ``enable`` is 0 the rule holds back no credit, since
every message is then discarded at decode. Channel 1 is never held back by this rule. A slice can
therefore hold ``PENDING_DEPTH`` - 5 = 19 open transactions before channel 0 is throttled in the worst
case.

Register port
-------------

Handshake
~~~~~~~~~

The register port is a four-phase handshake on ``clk_reg``. The requester raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable. The port raises ``reg_ack`` with ``reg_error`` and
``reg_rdata`` valid, and holds them while ``reg_ack`` is high. ``reg_error`` is never high while
``reg_ack`` is low. The requester then lowers ``reg_req``, and
the port lowers ``reg_ack``. The requester may raise ``reg_req`` again only after it has seen
``reg_ack`` low. An access takes about 12 ``clk_reg`` cycles.

Acknowledge latency
~~~~~~~~~~~~~~~~~~~

We count ``clk_reg`` rising edges from edge 0, the first edge on which the port samples ``reg_req`` high.
The port passes the request to the core on edge 1. The core answers on its Nth ``clk_core`` rising edge
after edge 1, with N from the table below, and ``reg_ack`` rises on the third ``clk_reg`` edge after that
``clk_core`` edge. This holds with ``clk_reg`` at 200 MHz or slower, when ``tr_ready`` has been high and
both resets released for at least five ``clk_reg`` cycles before edge 0. The figures are exact when no
synchronizer samples its input as it changes. A synchronizer that does may take one more cycle of its own
clock, so each of the two crossings can add one cycle, but the acknowledge never comes earlier.

.. list-table:: Core answer after edge 1
   :header-rows: 1

   * - access
     - N (``clk_core`` edges)
   * - a top or log register, and every access refused by the core (unmapped address, read-only
       register, ``WINDOW_BASE`` or ``AGE_LIMIT`` written while enabled)
     - 4
   * - a slice register, a ``CONTROL`` write that sets ``clear`` without starting an initialization, and
       an ``AGE_LIMIT`` write while disabled
     - 9
   * - an initialization (``enable`` set while disabled, or ``SLICE_CONTROL`` ``init``) with the checker
       not active and no message in flight
     - 11
   * - ``SLICE_CONTROL`` ``init`` while the checker is active and no message is in flight
     - 12
   * - an initialization while messages for the window are in flight
     - the figure above, or 8 edges after the last edge on which a slice takes a message for the
       window that the checker captured while active, whichever is later

Each slice takes the messages for it from its queue one a cycle, in the order of capture. It takes each
on the fourth ``clk_core`` edge after the one that captured it, or on the edge after the one that took
the message ahead of it, whichever is later. A lone message therefore gives 12 edges after its capture,
and a burst to one slice adds an edge for each message still queued ahead of the last. Messages outside
the window are discarded at decode and do not count, and neither do data beats. The figure assumes that
no entry ages out in the slice meanwhile, because an age-out holds the slice's queue.

With the clocks at 850 MHz and 200 MHz, ``reg_ack`` therefore rises on edge 4 for a top register, on
edge 5 or 6 for a slice register, depending on the phase of the two clocks, and on edge 6 for an
initialization with no message in flight. An access that the port refuses because it has already seen
the core not ready is acknowledged on edge 1.

The port sees ``rst_core_n`` through one ``clk_reg`` flop and acts on it at the second ``clk_reg`` edge
after the reset is asserted, or at the third when that flop samples the reset as it falls. An access cut
by ``rst_core_n`` is acknowledged with ``reg_error`` on the edge given below, or one edge later in that
case.

.. list-table:: Acknowledge of an access cut by the core reset
   :header-rows: 1

   * - ``rst_core_n`` asserted
     - ``reg_ack`` rises on
   * - before edge 0
     - edge 1
   * - between edge 0 and edge 1
     - edge 2
   * - after edge 1
     - the second ``clk_reg`` edge after the assertion

An access is performed in the core only when the core is ready, which is after ``rst_core_n`` and the
slices' initialization. An access while the core is not ready ends with ``reg_error`` set and has no
effect. ``reg_error`` is also set, with no effect, for an unmapped address, a write to a read-only
register, and a write to ``WINDOW_BASE`` or ``AGE_LIMIT`` while the checker is enabled. Reads of write-only
bits return 0, and so do unused bits of every register; writes to them are ignored. An unmapped offset
inside a slice's window is an unmapped address. A write of ``enable`` = 1 while the checker is already
enabled does not start a new initialization.

Registers
~~~~~~~~~

Addresses are byte addresses, and ``reg_addr`` carries bits 11:2. Every register is 32 bits wide and
resets to 0 unless the table says otherwise.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x4353_4231
   * - 0x004
     - ``CONTROL``
     - RW
     - bit 0 ``enable``; bit 1 ``clear`` (write 1: clear the log and every counter, reads 0)
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0 ``link_ready`` (as ``tr_ready``); bit 1 ``init_busy`` (a slice is initializing, after
       ``rst_core_n``, after an enable or during a ``SLICE_CONTROL`` ``init``); bit 2 ``active``; bit 3
       ``tables_empty``
   * - 0x00C
     - ``WINDOW_BASE``
     - RW
     - address bits 47:16 of the window
   * - 0x010
     - ``AGE_LIMIT``
     - RW
     - bits 7:0, entry age limit in units of 256 cycles, 0 off; reset value 0x40
   * - 0x014
     - ``MSG_DISCARDED``
     - RO
     - messages outside the window while active
   * - 0x018
     - ``DATA_DISCARDED``
     - RO
     - data beats outside the window while active
   * - 0x01C
     - ``RECORD_COUNT``
     - RO
     - records driven on ``rpt_*``
   * - 0x020
     - ``LOG_COUNT``
     - RO
     - records held in the log, 0 to 12
   * - 0x100 to 0x1BC
     - ``LOG``
     - RO
     - record n of the log at 0x100 + 16n, word k (bits 32k+31:32k) at + 4k; 0 for n at or beyond
       ``LOG_COUNT``
   * - 0x400 + 0x100 s
     - slice s
     - see below
     - slice registers, reached over the slice's configuration bus

Setting ``enable`` starts initialization of every slice: each rewrites its state memories to state I,
clears its known bits, its pending table and its counters, and then the checker becomes ``active``. The
write is acknowledged when initialization has started; ``init_busy`` is set until it ends (about 140
cycles). While ``active`` is low every message and data beat is discarded. Window lines must be idle and
uncached by the interconnect's agents from the enabling write until ``active`` is set. Clearing
``enable`` makes the checker discard traffic from the next message on. Transactions then open stay, and
still age out, until the next enable clears them.

The log keeps the first 12 records driven on ``rpt_*`` since reset or the last ``clear``, in order.

.. list-table:: Slice registers (offset from 0x400 + 0x100 s)
   :header-rows: 1

   * - offset
     - name
     - access
     - content
   * - 0x00
     - ``SLICE_STATUS``
     - RO
     - bit 0 ``ready``; bits 12:8 entries in use
   * - 0x04
     - ``MSG_COUNT``
     - RO
     - messages checked
   * - 0x08
     - ``DATA_COUNT``
     - RO
     - data beats in the window taken while the checker is active, of every kind, cancelled writeback
       data and unexpected kinds included
   * - 0x0C
     - ``RECORD_MADE``
     - RO
     - records made by the slice, dropped ones included
   * - 0x10
     - ``RECORD_DROPPED``
     - RO
     - records dropped at the slice's FIFO
   * - 0x14
     - ``SLICE_CONTROL``
     - WO
     - bit 0 ``init``: drain the pipeline, clear the pending table and counters, rewrite the state
       memories and clear the known bits; bit 1 ``clear``: clear the counters
   * - 0x18
     - ``SLICE_AGE_LIMIT``
     - RW
     - bits 7:0, the slice's age limit in force, as ``AGE_LIMIT``; reset value 0x40

A write to the top's ``AGE_LIMIT`` is also written to every slice's ``SLICE_AGE_LIMIT``, and ``clear``
and ``enable`` reach every slice's ``SLICE_CONTROL``. The slice acknowledges an ``init`` write once its
pending table is clear, with ``ready`` low until its memories are rewritten. Before it sends ``init``,
the top waits until its ingress buffers are empty and every slice has returned all its queue credits, and
it sets its count of each slice's entries to zero when the slice acknowledges. So no message is in a
slice when ``init`` arrives. The checker is not ``active`` while any slice initializes, whether by
``enable`` or by a direct ``SLICE_CONTROL`` write, and traffic to every slice is discarded meanwhile.

Counters wrap at 2\ :sup:`32`.

Resets
------

Both resets are asserted asynchronously and released synchronously inside the design. ``clk_core`` must
run during a reset. ``clk_reg`` may stop between accesses, but not during a reset.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - every core register: ingress, buffers, dispatch, slices, merger, log, counters and the register
       block (``enable`` returns to 0); ``tr_ready`` falls at once
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles
     - the register port's handshake machine; ``reg_ack`` and ``reg_error`` are low from the first
       ``clk_reg`` edge of the reset

A reset of one domain alone has these outcomes:

- ``rst_core_n`` alone: the trace link goes down and comes back with five credits per channel, and the
  checker is disabled. A register access in progress ends with ``reg_error`` on the edge that
  `Acknowledge latency`_ gives, and has no lasting effect. An access whose answer the port takes on its
  first ``clk_reg`` edge after the reset is asserted ends with that answer or with ``reg_error``, because
  the core raised the answer before the reset and the core's error flag resets high. Accesses during the
  reset and the initialization that follows end with ``reg_error``. The register port learns that the
  core is ready two ``clk_reg`` cycles after ``tr_ready`` rises, so an access that starts within those two
  cycles may still end with ``reg_error``.
- ``rst_reg_n`` alone: the core and the trace link run on. An access cut by the reset may or may not be
  performed in the core, so its outcome is unknown to the requester. The first access after the reset
  ends is served normally.
- Both together: as for ``rst_core_n``, and the register port starts idle.

Where requests meet
-------------------

.. list-table:: Meeting points
   :header-rows: 1

   * - case
     - outcome
   * - two messages for one line in one cycle, one per channel
     - channel 0 is checked first
   * - messages for one slice waiting in both ingress buffers
     - they enter the slice in arrival order, channel 0 first within a cycle; two can enter in one cycle
   * - back-to-back messages for one line
     - each is checked against the state that the previous one left
   * - a completion and the age limit on one entry
     - the entry is not aged out while the completion is in stage I, R or X, and a completion still in
       the slice's queue or further back is checked after the retirement and makes record 4
   * - a state record and a data record in one cycle with one FIFO place
     - the state record is kept, the data record is dropped and counted
   * - records from several slices in one cycle
     - round-robin over the slices; order between slices is free
   * - read data and writeback data for one line in consecutive beats
     - data-channel order
   * - a register access and ``rst_core_n``
     - ``reg_error``, or an answer that the core gave before the reset, with no lasting effect
   * - a register access and ``rst_reg_n``
     - outcome unknown to the requester
   * - a write to ``WINDOW_BASE`` or ``AGE_LIMIT`` while enabled
     - ``reg_error``, no effect

Slice ports
-----------

These are internal to the top but fixed, because the slice is hardened once and placed four times.
``clk_core`` and ``rst_n`` (synchronous, active low, from a register at the top) clock and reset it.

.. list-table:: csb_slice ports
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``m0_valid``, ``m0_data``
     - in
     - 1, 128
     - older message of the cycle (first into the queue)
   * - ``m1_valid``, ``m1_data``
     - in
     - 1, 128
     - younger message of the cycle
   * - ``d_valid``, ``d_data``, ``d_tag``
     - in
     - 1, 256, 32
     - data beat
   * - ``q_credit``
     - out
     - 1
     - one pulse for each message that leaves the input queue
   * - ``pt_release[1:0]``
     - out
     - 2
     - pending entries freed this cycle, counting channel 0 messages that opened none
   * - ``rp_valid``, ``rp_data``
     - out
     - 1, 128
     - record to the merger
   * - ``rp_credit``
     - in
     - 1
     - one pulse for each record place freed in the merger
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr[5:0]``, ``cfg_wdata``
     - in
     - 1, 1, 6, 32
     - configuration request, a single-cycle pulse
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - configuration acknowledge, a single-cycle pulse with read data
   * - ``ready``
     - out
     - 1
     - state memories initialized
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - 1, 8, 8
     - scan

``m0`` and ``m1`` are slots, not channels: the top puts the older message of a pair in ``m0``, whatever
channel it came from, and a channel bit inside the slice's queue entry keeps the channel. To carry the
channel across the port, the top sets message bit 7 (reserved on the trace link) to the channel number.
``m1_valid`` is high only with ``m0_valid``.

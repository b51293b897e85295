Emuwren-CSB specification
=========================

Emuwren-CSB is a cache-coherence scoreboard checker for a multiprocessor SoC validation chip. It watches the
trace port of the coherent interconnect and checks every coherence message and every line of data against a
model of each cache line in a 64 KiB test window. Stress tests keep their footprint this small to force
sharing. Mismatches leave on a report channel toward the debug fabric, and software reads counters and a
mismatch log through a register port.

The design is built in ASAP7. The core clock ``clk_core`` runs at 850 MHz (1.176 ns) and is closed at SS,
0.63 V, 100 C with 5% OCV, with hold also closed at FF. The register port runs on ``clk_reg`` at 200 MHz,
asynchronous to the core. Ports, formats, registers, resets and the checking rules are given in the
interface specification (Emuwren-CSB interface); this document covers the structure, the pipeline, the
floorplan and the budgets.

Structure
---------

The top level ``emuwren_csb`` holds four units and four copies of one hardened partition, ``csb_slice``.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - modules
     - function
   * - trace ingress and decode
     - ``csb_msg_ingress`` (two), ``csb_data_ingress``
     - I0 capture beside the pins, I1 window check, line number and slice hash, five-entry ingress buffer
       for each message channel, discard counters
   * - steering
     - ``csb_dispatch``
     - dispatch in per-slice order, queue and pending-entry counts per slice, trace credits and the
       channel 0 credit bank, spine buses to the slices
   * - report merger
     - ``csb_report_merger``
     - four records per slice, round-robin to ``rpt_*``, 12-entry mismatch log, record count
   * - register port
     - ``csb_reg_port``, ``csb_core_regs``
     - ``clk_reg`` handshake machine, core registers, configuration masters toward the slices
   * - slice (four)
     - ``csb_slice``
     - merged input queue, state pipeline, pending table, data shadow, formatter, slice registers

Each slice owns a quarter of the window, 256 lines, chosen by the hash of the interface specification.
It keeps each line's state, owner and 8-agent sharer vector in two 128x64 two-port SRAMs
(``fakeregfile_128x64``, banked by ``index[0]``) and a 64-byte image of each line in four 256x128
single-port SRAMs (``fakeram_256x128``, SRAM k holds bytes 16k to 16k+15). The 24 SRAMs sit behind the
wrappers ``csb_sram_tp128x64`` and ``csb_sram_sp256x128``. The kit gives them a typical timing view only
(218 ps clock to output), so they carry a 10% derate and every timing figure that rests on them is an
estimate.

Trace path
----------

A message passes these registers. The sender launches it in cycle 0.

.. list-table:: Message path
   :header-rows: 1

   * - end of cycle
     - register
     - place
   * - 0
     - I0 ingress capture
     - south strip, beside the pins
   * - 1
     - I1 decode into the channel's five-entry ingress buffer
     - spine, south end
   * - 2
     - dispatch register toward the slice, trace credit register
     - spine, south end
   * - 3
     - slice input register, then the merged queue
     - slice pins, up to 330 um from dispatch
   * - 4
     - slice stage I, queue credit register
     - slice
   * - 5
     - queue credit counted at the top
     - spine, south end

The trace credit of a message is returned when the message leaves its ingress buffer, so the sender's
loop is four cycles: the pulse is on the pins in cycle 3 and the credit can be spent in cycle 4. Five
credits cover the four-cycle loop with one cycle of slack, so each channel carries one message a cycle.
The ingress buffer needs five entries, because at most five messages of a channel are in the checker
between I0 and dispatch.

Dispatch takes a buffer's head when the target slice's queue has room by the top's count, and when no
older message for the same slice waits anywhere in the other buffer. An age matrix between the two buffers
gives the order, with channel 0 older within a cycle. Both heads can go to one slice in the same cycle; the
older one then travels in slot ``m0``, and the slice queues it first. Without the slot order a new request
could be queued ahead of an older completion on its line, and forbidding the pair instead would cost about
a quarter of the dispatch slots with random lines.

The slice's merged queue has eight entries. The loop from a dispatch decision to the top counting the
freed slot is four cycles (dispatch, slice input, stage I with the credit register, count at the top), and
a slice can receive two messages a cycle, so 4 x 2 = 8 entries cover the loop at the rate the pipeline
drains, one message a cycle. Dispatch still waits now and then when both channels bring messages for one
slice faster than that, and the interface specification's credit section gives the effect on the credit
loops.

Data beats take I0, I1 and one dispatch register to the slices. The data path never stalls, so the data
credit is returned from I0 and its loop is two cycles.

Pending-table throttle
~~~~~~~~~~~~~~~~~~~~~~

A channel 0 message must never wait inside a slice for a table entry, because that wait can block the
completions that would free entries. The top reserves an entry for each channel 0 message it dispatches and
releases it on the slice's ``pt_release`` count. A channel 0 credit goes back to the sender only while every
slice has more free entries than the channel 0 credits that the sender holds plus the channel 0 messages
accepted and not yet dispatched. Every channel 0 message that can reach a slice is then already covered by a
free entry, whatever slice it is for. While the checker is disabled every new message is discarded at
decode, so the throttle then holds nothing. It still holds through a single slice's initialization,
because the other slices keep their entries. The credits that the sender holds and the messages not yet dispatched
never add up to more than five, so a slice has at least ``PENDING_DEPTH`` - 5 open transactions before
throttling starts. The architects accept depths from 8 to 24. The first synthesis gave about 13,300 mapped
cells per slice at a depth of 16, well short of the planned 24,000, so the depth is set to 24, the value
nearest the plan, and a slice holds at least 19 open transactions before channel 0 is throttled. The depth
is a constant of ``csb_pkg``, read by the slice as its default and by the top's credit bank, so the top
never overrides it.

Slice pipeline
--------------

The state pipeline takes the queue head every cycle without waiting. It has four stages.

.. list-table:: State pipeline
   :header-rows: 1

   * - stage
     - work
   * - I
     - take the queue head, present the state SRAM read (bank ``index[0]``, word ``index[7:1]``), compare
       the message with every pending entry
   * - R
     - register the SRAM data and the entry picked by the registered match
   * - X
     - merge the read state and entry with forwarded results, check the message, compute the next line
       state and the table update
   * - W
     - write the state SRAM, keep the result for forwarding

The state read of a message misses the writes of the three messages ahead of it, because the third of them
is written on the same edge as the read. X therefore forwards line state from the W register and from two
hold registers behind it, nearest first. The table compare in I misses the table updates of the two
messages ahead, so X also forwards table updates (allocations, snoop vectors and frees) from the two
previous X results. The forward from the message just ahead is a one-cycle loop through X, placed beside the
state SRAMs, and has about 1,000 ps at SS for the forward mux, the checks and the next-state and table merge.

A pending entry is retired by its age limit only in a cycle in which no message in I, R or X matches it.
Without that rule, a completion in flight and the age limit could both free one entry, and the top would
count one free entry too many.

The data path has four stages: D0 input register, D1 access to the two SRAMs of the beat (beat 0 uses SRAMs
0 and 1, beat 1 uses 2 and 3) with the known bit read and updated, D2 read data, D3 compare. A beat reads or
writes, never both, so back-to-back beats to one line need no forward: a write in D1 is in the SRAM when the
next beat reaches D1. The 512 known bits are flip-flops.

The formatter takes up to two records a cycle from X and D3 into a four-entry FIFO and sends one record a
cycle to the merger against four credits. The merger holds four records per slice. A record launched on
edge 0 reaches the merger on edge 1, its credit is granted on edge 2 and counted in the slice on edge 3, so
four credits cover the four-cycle loop and a slice can report every cycle.

Initialization
--------------

State memories have no reset. After ``rst_n`` and after each enabling write, each slice clears its pending
table and known bits and writes all 128 words of both state banks to state I (128 cycles) before it raises
``ready``. Initializing on every enable, and not only after reset, matters because a window moved while the
checker was off would otherwise keep the old owners and data of its lines.

Clocks, resets and test
-----------------------

``clk_core`` enters on the west edge at the channel between the west slices and feeds one tree from the
spine centre to the top's registers and the four slice clock pins. The top's tree is balanced against each
slice's own insertion delay. ``clk_reg`` feeds the register port only.

Both resets assert asynchronously and are synchronized in their own domain, then reach registers as
synchronous resets, since ASAP7 scan flops have no asynchronous reset. Each slice receives the core reset
through a register at its boundary. The reset synchronizer flops keep an asynchronous reset, have no scan
twin and stay out of the chains. In shift mode ``scan_en`` holds the synchronized resets inactive and opens
every clock gate.

The boundary register that carries the core reset to the slices has no reset of its own, so at power-up
each slice sees an unknown reset level until the first ``clk_core`` edge after the reset pin goes low.
In that cycle the slice's registers hold their power-up values. Nothing the slice does then survives.
Its outputs reach only top registers that are held in reset, an SRAM write it makes is overwritten by
the initialization before ``ready`` rises, and every slice register with a reset is cleared on the
following edges, since the reset lasts at least eight cycles. The slice leaves reset one cycle after the top,
and the top sends nothing to a slice before the initialization that an enabling write starts. The
slice's assertions therefore check only after a reset has been seen.

The register port crosses between the clocks with a four-phase handshake. A ``clk_reg`` machine, reset by
``rst_reg_n``, owns it and passes a request to ``clk_core`` only while a synchronized core-ready flag is set.
The core acts only on a rising edge of the synchronized request seen after its own reset, so a request
that was already raised when the core left reset is never performed. Request, acknowledge and core-ready
cross through two-stage synchronizers, and address and data are held stable while the request is up.
The core reset reaches the machine through a ``clk_reg`` reset synchronizer that asserts with the pin,
and the machine reads that through one more flop, so all of its registers act on the same value of it
when ``rst_core_n`` falls near a ``clk_reg`` edge.

Clock gates (``csb_clock_gate``, ICG cells) enable the buffers, queue, table, log and pipeline registers.
Scan is full: mux-D flops are swapped in and stitched by location, eight chains per slice and eight at the
top, one clock domain per chain.

Floorplan
---------

The figures below were derived from the trial synthesis. RTL freeze then fixed the outlines at 115.344 x
150.660 um for the slice (core 114.912 x 149.580 um) and 271.134 x 328.320 um for the top, which the
layouts use. The placed south pins span 130.4 um.

Slice. The six SRAMs take 4 x 16.72 x 84.0 + 2 x 8.36 x 33.6 = 6,180 um2, and about 24,000 cells with scan
flops take about 3,900 um2. At 52% utilization the core is 10,080 / 0.52 = 19,400 um2, about 122 x 159 um.
The four data SRAMs stand in a row along the slice's south edge with their pins facing west into channels
of about 10 um that hold their registers. The two state SRAMs stand near the spine-facing edge above that
row, with the state pipeline between them and the merged queue at the pins. Macros keep R0 or MY so that
their M4 pins stay horizontal. Slice pins sit on the spine-facing edge on M4 and M6, grouped by interface
from south to north, in one order that serves the R0 and MY copies alike.

Top. Two slices side by side and the 40 um spine give 2 x 122 + 40 = 284 um, and 286 um with the edges. A
14 um south strip, two slice rows of 159 um and a 12 um channel between them give 14 + 159 + 12 + 159 = 344
um, and 346 um with the edge, so the outline is 286 x 346 um (1:1.21). ``u_slice0`` stands south-west (R0),
``u_slice1`` south-east (MY), ``u_slice2`` north-west (R0) and ``u_slice3`` north-east (MY).

Pins. The trace port abuts the south edge, so both message channels, the data channel, their credits and
the report channel leave there in the trace port's own pin order (message bytes interleaved with data
bytes, west to east), centred on the spine over about 150 um on M5 and M7. The order is kept in the project
as a file that the pin script reads. The register port, clocks, resets and scan enter on the west edge at
the channel between the west slices and at the west end of the south strip.

Routing. Slices route on M1 to M6 and the top on M1 to M7, with the north-south buses in the spine on M3,
M5 and M7. A horizontal route cannot cross a slice, because slices own M1 to M6 and M7 is vertical. M8 and
M9 carry power.

Power. The slice grid has M1 and M2 rails and M5 and M6 straps, with pins on M6. The top adds M7 and an M8
and M9 mesh that reaches each slice's M6 straps through a macro grid. The static IR limit of 3% per rail is
shared out as 1.0% in the slice and 2.0% at the top, because the two drops add. Power is estimated at about
45 mW per slice, 30 mW of it in the SRAMs (6 mW per 256x128 and 3 mW per 128x64 macro), and 190 mW in all.

Budgets
-------

.. list-table:: Port budgets at 1,176 ps
   :header-rows: 1

   * - path
     - budget
     - derivation
   * - trace input pin to I0
     - 671 ps
     - 1,176 - 470 input delay - 35 uncertainty; one buffer and at most about 100 um
   * - credit flop to pin
     - 671 ps
     - 1,176 - 470 output delay - 35; the flops sit within about 60 um of their pins
   * - report flop to pin
     - 551 ps
     - 1,176 - 590 - 35
   * - register port, each way
     - 2,465 ps
     - 5,000 - 2,500 - 35, on ``clk_reg``
   * - top side of a slice port
     - 705.6 ps
     - 60% of the period; the repeated 330 um spine hop takes about 200 ps
   * - slice side of a slice port
     - 470.4 ps
     - 40% of the period, of which 35 ps uncertainty, so 435.4 ps from pin to register or register to pin;
       every slice input is registered at the pin and every output leaves a register

The slice therefore sees 706 ps of input and output delay on every data port against ``clk_core``.

Vt. LVT is used first (flops and clock buffers) and SLVT only where timing needs it, at most 35% of cells.

Size. The plan is 24,000 cells per slice and 14,000 at the top. Hold buffers at the SRAM inputs may add
several thousand cells per slice after placement.

Verification
------------

The interface specification and a Python reference model (``model/``) come before the RTL. Two Murphi models
check the message protocol and the slice pipeline with the top's dispatch, queue counts and channel 0 credit
bank (``make model``, outside CI). The top-level testbench is written from the specification by an engineer
who did not write the RTL. Its sustained workload draws lines at random over the whole window and prints
``FIGURE msgs_per_kcycle N``, which must reach 1990.

Protocol and pipeline models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both Murphi models run under ``make model`` in about 3.5 minutes on eight threads.

The message model (``model/murphi/protocol.m``) has one line, three agents, one-bit data, a home that
serves one transaction at a time, and a sender that keeps the ordering contract with up to three messages
waiting to be traced. It checks that a state never meets a message it does not expect, that there is at
most one owner and an owner excludes sharers, that the shadow equals memory once the data channel is
empty, that the checker's line state equals the home's once the trace is empty, that the checker never
reports on legal traffic, and that every transaction can complete. It covers 2.7 million states in 80 s.
It leaves out transaction numbers, ageing and a home that overlaps two transactions on one line, and the
backlog was cut from four messages to three to stay within five minutes.

The pipeline model (``model/murphi/pipeline.m``) has one slice, two lines, two agents, two credits per
channel, two-entry ingress buffers, a two-entry queue and a three-entry table, the smallest sizes at which
channel 0 is throttled. It runs the top's dispatch, queue count, credit bank and pending count, and stages
I, R, X and W with every forward, and it ages out an entry in any cycle that the rule allows. At X the
pipeline's state, entry, record and update must equal the in-order line model, the top's pending count
must equal occupancy plus reservations and releases in flight, no channel 0 message may find the table
full, and traffic must drain. It covers 34.7 million states in 132 s, with at most six messages and one
age-out a run, and it leaves out a second slice, the data path, the formatter and transaction numbers.
Dropping a hold register or a table forward, guarding the age-out with X alone, or using ``>=`` in the
credit bank each makes it fail.

The models found three things that are now in the interface specification.

- A snoop response of agent X, caused by an older request, was traced ahead of X's own writeback while
  channel 0 was throttled, so the writeback looked illegal. Holding channel 1 behind the writeback instead
  would let channel 1 wait for channel 0 and bring back the full-table deadlock. Ordering rule 2 now lets
  the home observe a request only in the cycle in which it is traced.
- An agent's snoop response and its next request reached the home in the other order. Ordering rule 6
  binds the home to each agent's own order.
- A second request of the same agent on the same line saw the first one's entry through the forward from W
  while that entry aged out in R. Requests therefore count as matching messages for the age-out guard,
  which covers stages I, R and X.

Each is a case of the reference model's tests (``test_response_overtaking_an_older_writeback``,
``test_request_overtaking_its_own_response``, ``test_request_holds_back_the_age_out_of_its_entry``).


L1 credit loops with their causes
=================================

``make check-credit-loops`` ran at commit 3b0db43 (the script itself, with four jobs). It builds the bench,
runs the sustained workload and reads the loop lines that the bench now writes for each channel and phase.
The checker's part of a loop runs from a beat's cycle to its credit pulse, and the sender's part from the
pulse to the channel's next beat. Every loop over four cycles carries a cause from the bench's model of
dispatch, which matched the RTL's dispatch stalls cycle by cycle in a probe of the workload run.

.. list-table:: Loops by length
   :header-rows: 1

   * - channel and phase
     - checker part 3 / 4 / 5 / 6 cycles
     - sender part
     - loops 4 / 5 / 6 / 7 cycles
   * - 0, full rate
     - 394 / 0 / 0 / 0
     - all 1 cycle
     - 394 / 0 / 0 / 0
   * - 1, full rate
     - 390 / 0 / 0 / 0
     - all 1 cycle
     - 390 / 0 / 0 / 0
   * - 0, random lines
     - 734 / 9,247 / 15 / 0
     - all 1 cycle
     - 734 / 9,247 / 15 / 0
   * - 1, random lines
     - 328 / 9,642 / 23 / 1
     - all 1 cycle
     - 328 / 9,642 / 23 / 1

Every extra cycle is the checker's. In the random-line phase a buffer head waited in only ten cycles, nine
of them for a slice queue with one free place by the top's count when both channels brought a message for
that slice, and one behind an older message for the same slice in the other channel. Each wait leaves one
message of backlog in the buffer, which drains only in a cycle in which the sender sends nothing on that
channel, so from the first wait on nearly every loop takes five cycles. Throughput is unaffected (1999
messages per 1000 cycles in this run).

::

    channel 0 random-line: 9247 loops of 5 cycles, causes: queue_full_slice1 1, behind_queue_full_slice1 7749, behind_queue_full_slice3 1497
    channel 1 random-line: 1 loops of 7 cycles, causes: queue_full_slice1 1
    channel 1 random-line: 9666 of 9994 loops over four cycles, 0 without a cause, table estimate at most 10 of 24
    PASS credit loops: at most 5 cycles at full rate, every loop over four cycles with a cause, 0 failures

The design was right and the interface specification's credit section was not: it allowed loops over four
cycles only when channel 0 is throttled or a slice queue is full. It now states the same-slice pair, the
wait behind an older message in the other channel, the one credit pulse a cycle and the backlog. The
check fails on a log with two five-cycle loops that have no cause (``tests/run_bad_inputs.sh``).

Not covered: the model knows nothing of a slice holding its queue for an age-out, and shows ten loops
without a cause in the ``leaks`` run, which the check does not judge. Discards are not modelled. The
throttle cause rests on an upper bound of open table entries.

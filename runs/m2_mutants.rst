M2 mutants after the acknowledge latency check
==============================================

The interface specification now gives the register acknowledge latency, counted in ``clk_core`` edges
from the ``clk_reg`` edge after the request is sampled. The bench checks it on every access that it
makes through its register task once the core has been ready for five ``clk_reg`` cycles, and checks an
init write only when no message was captured in the 24 ``clk_core`` cycles before it or when the test
timed the one message itself. The bench's ``registers`` run also initializes slice 0 six times with a request captured
two ``clk_core`` edges behind the write, each time one ``clk_reg`` edge later, so the write waits for the
drain at changing phases of the two clocks. ``signoff run ... --only mutants`` then ran at both levels on
the working tree of commit 39e06e1 with these changes, each into its own output folder.

::

    emuwren_csb  PASS  mutants  pass all: 100 % (at least 85), 30 of 30 caught
                                pass control: 90 % (at least 70), 18 of 20 caught
    csb_slice    PASS  mutants  pass all: 100 % (at least 85), 30 of 30 caught
                                pass control: 95 % (at least 70), 19 of 20 caught

.. list-table::
   :header-rows: 1

   * - level
     - before (same draw)
     - after
     - caught now
   * - ``emuwren_csb``
     - 29 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - ``core_ack`` raised in the first SEND cycle (``csb_core_regs.sv`` line 307), by ``table_fill``
   * - ``csb_slice``
     - 30 of 30, 18 of 20
     - 30 of 30, 19 of 20
     - the ``CLEAR`` constant in the init acknowledge (``csb_slice_regs.sv`` line 140), by ``registers``

With no message in flight the ``CLEAR`` mutant moves the core's answer from edge 11 or 12 to edge 10 or
11, and at 1.176 ns against 5.0 ns both edges always fall between the same two ``clk_reg`` edges, so
``reg_ack`` does not move. Only an init write that waits for the drain, with its answer at edge 13 or
later, shows it, which is why the timed request was added. The bench passes every run at both levels
(``--only bench``: 16 of 16 items at the top, 15 of 15 at the slice).

Three survivors remain:

- ``ready_seen`` stuck at 1 in the register port's request-state refusal. ``formal/run_proof.py reg_port
  ready_seen_in_request --task prove`` proves the port's outputs equal to the design's, unbounded (ABC
  PDR), with ``rst_core_n`` held low for at least 8 ``clk_core`` cycles as the specification requires. The
  same miter with the reset length left free finds a difference at step 13, and the variant without the
  drain-state refusal fails at step 9 (``tests/run_bad_inputs.sh`` runs it).
- ``w_write`` stuck at 1 in the state pipeline, which writes each passed message's unchanged state back.
  ``formal/run_proof.py state_pipe w_write_always --task bmc`` with every input free found no
  difference at the pipeline's outputs in 16 steps, eight ``clk_core`` edges from reset, in 15 minutes;
  the run was stopped during step 16. The variant that drops the completions' state write fails at step
  15. The proof is bounded and shallow, so the reasoning of S3 still carries the rest.
- ``pipe_empty`` with stage I taken as empty. The slice alone can tell it apart, since a message popped in
  the edge of the init write would be lost, but the top sends an init only after every queue credit is
  back. That rests on the reasoning in M1; no test or proof covers it.

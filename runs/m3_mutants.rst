M3 proofs for the last surviving mutants
========================================

Two of the three survivors of M2 had no unbounded result: ``w_write`` stuck at 1 in the slice's state
pipeline (a 16-step bounded run only) and ``pipe_empty`` with stage I taken as empty (reasoning only). Both
now have unbounded proofs that they change no port behaviour, in ``formal/`` (its README gives the
lemmas, the cut-out parts and the argument from each property to equal outputs). The mutant list and the
RTL are unchanged.

.. list-table::
   :header-rows: 1

   * - run (``python3 formal/run_proof.py ...``)
     - result
     - time
   * - ``state_pipe_lemmas as_designed --task prove --depth 4``
     - PASS (k-induction, smtbmc with Yices): every W stage that does not write holds its line's stored
       state; R, X and the hold register agree with the state memory; the pipeline is empty while the
       memories are filled
     - 3 s
   * - ``state_pipe_lemmas w_write_responses --task bmc --depth 280 --timeout 3000``
     - FAIL at step 271 on the W lemma, after the fill that follows reset
     - 28 min
   * - ``init_drain as_designed --task prove``
     - PASS (ABC PDR): in every slice of the top, stage I is empty wherever the drain state reads
       ``pipe_empty``, with a lemma that every queue credit is accounted for
     - 101 s
   * - ``init_drain drained_without_credits --task bmc --depth 200``
     - FAIL at step 65: slice 0 pops a message on the edge of its init write
     - 16 s
   * - ``reg_port ready_seen_in_request --task prove``, rerun with the changed script
     - PASS
     - 9 s

The ``init_drain`` proof holds ``rst_core_n`` low for at least 8 ``clk_core`` cycles, as the
specification requires. With the reset length left free, PDR finds its credit lemma false at step 83: a
core reset shorter than the minimum leaves the top's count for a slice one credit high. Whether the drain
check itself needs the reset rule was not decided. A two-copy proof for ``w_write`` (design and mutant
side by side with lemmas on both memories) did not close: with the memories as arrays the base case had
not finished step 2 after 10 minutes, and with them flattened the induction ran 17 minutes undecided and
was stopped.

``make check-mutant-proofs`` runs the three proofs that must pass (about 2 minutes) and is a CI step;
``tests/run_bad_inputs.sh`` runs the two new variants that must fail. The ``mutants`` check of the
sign-off command still counts these as survivors, since it draws and runs mutants against the bench; its
figures stay as in M2 (slice 30 of 30 and 19 of 20, top 30 of 30 and 18 of 20).

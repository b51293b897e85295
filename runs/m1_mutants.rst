M1 mutants
==========

The first mutant run (``signoff run signoff/emuwren_csb.toml --only mutants``, 150 s) caught 23 of 30
mutants over all modules, under the bar of 26, and 14 of 20 in control logic, at the bar of 14.

::

    FAIL  mutants      1 of 2 items passed, 150 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

Survivors included a stuck bit of an entry's age countdown, the clearing of the shadow's known bits,
``reg_error`` inverted on a normal response, the report merger's round-robin pointer, an SRAM enable
stuck at 1, the broadcast acknowledge count, a line bit of a pending entry, and the state pipeline's table
forward select. Each gets a sharper bench check; the design is not changed to remove a survivor.

After the bench gained exact checks of every aged-out entry's fields in every slice, shadow checks in every
slice, the round-robin order of a four-slice report storm, back-to-back transactions through the table
forward, record stamps and ``reg_error`` only with ``reg_ack``, the CI run C1 caught 29 of 30 and 18 of 20,
and 27 of 30 and 20 of 20 with ``--seed 7``. Coverage reached 759 of 761 lines and 328 of 330 branches.

.. list-table::
   :header-rows: 1

   * - run
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
   * - M1
     - 23
     - 14
   * - C1
     - 29
     - 18

Three survivors remain at the default draw, and no test at the ports can catch them, by the following
reasoning (not proved by a tool):

- ``csb_core_regs.sv:307``, a constant of the broadcast acknowledge count: ``core_ack`` rises a state early
  on an init write. The acknowledge synchronizer is slower than the slices' answer, and the specification
  fixes no latency for that write.
- ``csb_reg_port.sv:84``, ``!ready_seen`` in the refusal: redundant with ``!core_up``, which always falls
  first, and the request state is entered only with ``ready_seen`` high.
- ``csb_state_pipe.sv:518``, stage I in ``pipe_empty``: the top sends ``init`` only once every queue credit
  is back, so stage I is always empty by then.

The two uncovered lines and two uncovered branches are the ``default`` arm of the register block's state
machine, whose three unused codes are never entered, and the wait in the slice's drain state, which the same
rule makes unreachable.


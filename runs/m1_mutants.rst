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

B1 register access during a core reset
======================================

The first bench run with all twelve runs built (commit 6a4c537) passed eleven and failed ``resets``::

    BENCH FAIL at cycle 3447: access cut by rst_core_n at clk_reg cycle 3 ended without reg_error

``reg_req`` rose at 4013.87 ns and ``rst_core_n`` fell at 4030.36 ns, and ``reg_ack`` rose at 4038.87 ns
with ``reg_error`` low while the core was still in reset. The core's acknowledge had already entered the
register port's two-stage synchronizer, and the core-ready flag takes two ``clk_reg`` cycles to follow
the reset, so the port completed the access. The interface specification says that an access in progress
ends with ``reg_error``.

The fix gives the register port a reset synchronizer of its own on ``rst_core_n``, which asserts with the
pin, and the port refuses or ends an access while it is low. With it all twelve runs pass at both levels
(B2), with ``FIGURE msgs_per_kcycle 1998``.

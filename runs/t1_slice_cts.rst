T1 slice clock tree
===================

The slice's clock tree was built at commit 3bb9926 (``flow/cts.tcl``) with LVT BUFx12 buffers and clock
wires estimated on M5. The SRAM clock pins are taken off the tree while it is built and hung on the
register tree afterwards, so they sit 25 to 45 ps after the register mean rather than 60 to 200 ps ahead
of it. The SDC is then read again with the tree built, and setup and hold are repaired at SS and FF
together. Parasitics are from placement, so these figures are estimates.

::

    after the tree slow: setup WNS 138.8 TNS 0.0, hold WNS -69.5 TNS -12501.7
    after the tree fast: setup WNS 258.4 TNS 0.0, hold WNS -58.5 TNS -19604.5
    after repair slow: setup WNS 101.3 TNS 0.0, hold WNS 12.6 TNS 0.0
    after repair fast: setup WNS 257.1 TNS 0.0, hold WNS 2.6 TNS 0.0

The worst setup path after repair runs from the data tag register ``d0_tag[16]`` through four hold
buffers to the enable of the D1 clock gate. The tree's skew is large, 229 ps at SS and 247 ps at FF
between the earliest and the latest register (``u_formatter`` entries at 137 ps, ``u_pending_table.due``
at 366 ps), and the sign-off rule for registers on port paths (within 5% of the period or 30 ps of the
mean) is not expected to hold until the gated branches are balanced. Global and detailed routing of this
database were still running when this record was written; their results are not recorded.

S7 sign-off run of the rebuilt slice
====================================

``signoff run signoff/csb_slice.toml -j 7 --record`` on the slice of R4 (commit 17fa15e), with the three
slice rows taken out of ``signoff/pending``. A first run on the same database, with those rows still
listed, failed only on them: it found nothing failing under them and asked for their removal.

::

    SIGNOFF PASS csb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

S6 failed routing, drc and lvs on the build before R4, whose ECO stage wrote its database after an
extraction and so without the router's patches (R4). With the database written before extraction, all
three pass.

.. list-table::
   :header-rows: 1

   * - figure
     - S7
     - S3 (old tree)
   * - setup slack at SS, func
     - +73.7 ps
     - +66.9 ps
   * - hold slack at FF, SS, TT
     - +3.2, +14.1, +10.5 ps
     - +4.1, +9.3, +11.5 ps
   * - shift mode setup at SS
     - +3.665 ns
     - +3.712 ns
   * - clock skew, clock latency at SS
     - 59.1 ps, 320.8 ps
     - not kept
   * - port skew
     - 17.6 ps
     - 24.5 ps
   * - placed cells, cell area
     - 26,189, 4,012.9 um2
     - 29,863
   * - wire, vias
     - 191,779 um, 257,772
     - not kept
   * - power at TT on the workload
     - 54.74 mW, 49.12 mW of it in the SRAMs (estimate: SRAM power is the stated figure)
     - 54.5 mW
   * - static IR drop
     - 0.51% (3.57 mV)
     - 0.41%
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - coverage, mutants
     - 100% of lines, 98.2% of branches; 30 of 30 and 19 of 20
     - 100%, 99.4%; 30 of 30, 19 of 20

Worst paths
-----------

The three worst setup paths at SS all start at ``u_state_pipe.i_message[22]`` and end in the state
pipeline's record register (``record[24]`` +73.7 ps, ``record[26]`` +81.5 ps, ``record[23]`` +87.0 ps).
The path is the next-state check behind the state SRAMs, about 20 cells deep, and it starts with two
HB4xp67 delay cells (160 ps) that the tree stage's hold repair put on the register's output for the
register's short paths.

The three worst hold paths at FF are scan hops and one data hop: ``u_data_path.d0_tag[0]`` to the scan
input of ``u_formatter.g_entry[0].stored[45]`` (+3.2 ps), ``u_data_path.d2_observed[40]`` to the scan input
of ``d2_observed[93]`` (+4.7 ps), and ``u_data_path.d2_tag[1]`` to ``u_data_path.record[29]/D`` (+5.2 ps).
The scan hops have no logic, so their slack is the delay buffers that repair gave them against the 8 ps
hold uncertainty and the clock skew between the two registers.

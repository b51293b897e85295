S2 sign-off run of the frozen slice
===================================

``signoff run signoff/csb_slice.toml -j 4 --record`` ran on the routed slice of R2 with the
configuration of commit b05da34 and ended with SIGNOFF OPEN: 26 checks pass, and the only check that
fails, ``slack``, is listed in ``signoff/pending``. Its figures are in ``runs/signoff.csv``. A first run
on the same database, before ``pt_release[1]`` was listed as a constant output, failed ``structure`` for
that bit alone.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack, setup
     - +73.8 ps at SS (func), worst ``u_pending_table.valid[0]`` to a pending entry's clock gate enable;
       output setup +193.2 ps; shift +3.715 ns
   * - slack, hold
     - +9.6 ps at SS, +10.3 ps at TT, **-1.2 ps at FF** on 2 of 9,491 endpoints (scan inputs of
       ``u_data_path.d1_data[162]`` and ``[180]``), in func and shift alike
   * - clocks
     - clock slew 37.8 ps at TT (limit 60); port register skew 24.3 ps at SS (limit 58.8)
   * - equiv, rtl
     - 166 of 166 outputs, 4,404 of 4,404 registers proved equal to the synthesized netlist and to the RTL
   * - structure
     - pass, with the unread inputs and ``pt_release[1]`` listed with their reasons
   * - DRC, LVS, routing
     - 258 rules run, no marker; no short or open of 31,090 nets; 0 router violations
   * - IR drop
     - 0.40% on VDD, 0.41% on VSS (limit 1.0%), with 6 mW per data SRAM and 3 mW per state SRAM
   * - power
     - 54.5 mW on the ``workload`` run at TT (estimate: the SRAMs' power is only their stated figure)
   * - bench, gate-level simulation, coverage, mutants
     - all runs pass; lines 100%, branches 99.4%; 29 of 30 mutants caught, 18 of 20 in control logic
   * - size and area
     - 17,484 cells at synthesis (buffers and ties aside); standard-cell area 4,243 um2; core
       17,188.5 um2; die 17,377.7 um2

The hold miss is on a scan path inside the data path, and the flow's own timing shows the same figure
(R2, -1.2 ps at FF).

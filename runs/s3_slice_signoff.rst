S3 sign-off run of the slice after the hold ECO
===============================================

``signoff run signoff/csb_slice.toml -j 6 --record`` ran on the routed slice of R3 with the configuration
of commit fc05d38 and ended with **SIGNOFF PASS**: 27 checks pass, and levels, goals, faults, frozen,
rebuilt, antenna and record have nothing to judge. A first run on the same database failed only because
the two hold rows of S2 still stood in ``signoff/pending`` with nothing left failing under them; they were
taken out and the run repeated. Its figures are in ``runs/signoff.csv``.

.. list-table:: Slack by mode and corner (ns)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +0.067 (``d2_expected[140]`` to ``record[48]``)
     - +0.009
   * - func
     - TT
     - +0.254
     - +0.011
   * - func
     - FF
     - +0.294
     - +0.004 (``d2_observed[144]`` to the scan input of ``d1_data[145]``)
   * - shift
     - SS
     - +3.712
     - +0.009
   * - shift
     - TT
     - +3.783
     - +0.011
   * - shift
     - FF
     - +3.824
     - +0.004

TNS is 0 in every mode and corner. Output setup is +0.195 ns and output hold +0.032 ns at their worst.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clocks
     - clock slew 37.3 ps at TT (limit 60); port register skew 24.5 ps at SS (limit 58.8); register
       clock arrival 299.7 ps at SS, 174.1 ps at FF (mean)
   * - equiv, rtl, structure
     - pass
   * - DRC
     - 258 rules, 0 markers judged (15,374 markers in 14 rules that stock blocks also break are not
       judged); the deck ran on 39 of the die's 192 windows
   * - LVS
     - 0 shorts, 0 of 31,104 nets open, 775 port labels on their pins, every n-well tapped (the kit has no
       device extraction: metal and vias traced to the cells' pins)
   * - IR drop
     - 0.396% on VDD, 0.406% on VSS (limit 1.0%) with 6 mW per data SRAM and 3 mW per state SRAM
   * - power
     - 54.5 mW on the ``workload`` run at TT, of which 49.1 mW is the SRAMs' stated figure (estimate)
   * - bench, gate-level simulation, coverage
     - 15 bench runs and 24 gate-level runs pass; lines 100% (383 of 383), branches 99.4% (164 of 165)
   * - mutants
     - 29 of 30 caught (bar 85%), 18 of 20 in control logic (bar 70%)
   * - size and area
     - 17,484 cells at synthesis; standard-cell area 4,243.9 um2; core 17,188.5 um2; die 17,377.7 um2

Paths through the SRAMs rest on their typical-only timing views (with a 10% derate), so their slack is an
estimate. Three mutants survived this run: ``age_due`` stuck at 0 in ``queue_hold``, the ``CLEAR``
constant in the ``cfg_ack`` logic, and ``x_op[7] || x_op[8]`` stuck at 1 in ``w_write``.

The bench's ``leaks`` run then got a check that an entry ages out within its limit while slice 0 takes a
message every cycle (commit 9492575). The full run repeated at that commit on the same database ended
with SIGNOFF PASS again, the same slack and physical figures, and 30 of 30 mutants caught (18 of 20 in
control logic). The two that survive change no port behaviour that the interface specification fixes:
the ``CLEAR`` constant moves the initialization acknowledge one core cycle earlier, into the single
DRAIN cycle, and ``w_write`` stuck at 1 writes each checked request or snoop's unchanged state back to
the state memory, whose contents stay the same because of the W-stage forwarding.

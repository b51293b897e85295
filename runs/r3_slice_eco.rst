R3 slice hold ECO on the routed database
========================================

The routed slice of R2 missed hold at FF by 1.2 ps on two scan inputs, in the flow's extraction and in
sign-off (S2) alike. R3 adds a scripted ECO stage (``flow/eco.tcl``, ``5_4_eco.odb``) and ran it at commit
fc05d38 with 8 threads (``make slice-final slice-views``); the stages before it were not rerun.

The stage extracts the routed database and lists every endpoint whose hold slack at either corner is below
5 ps (``ECO_HOLD_MARGIN``). All 12 were scan inputs of ``u_data_path.d1_data``, at the fast corner:

::

    ECO: u_data_path.d1_data[162]$_DFF_P_/SI hold slack -1.2 ps at fast, setup slack 1003.4 ps
    ECO: u_data_path.d1_data[177]$_DFF_P_/SI hold slack -0.3 ps at fast, setup slack 1002.9 ps
    ECO: u_data_path.d1_data[140]$_DFF_P_/SI hold slack 0.2 ps at fast, setup slack 1000.2 ps
    ...
    ECO: 12 endpoints below the hold margin of 5 ps
    ECO: 12 buffers added, 24 nets changed

Each got one BUFx2 in front of its pin; only the new buffers were legalized (largest move 0.5 um). The
first attempt kept the routed wires of the unchanged nets and rerouted only the changed ones: the detailed
router then reported 818,313 violations at 80% of its first pass and was stopped. The stage now takes
off every signal wire after the incremental global route and routes all nets again in their guides. That
took 7 iterations to 0 violations (8,720 after the first), with no antenna violation.

::

    routed, before the ECO slow: setup WNS 73.8 TNS 0.0, hold WNS 10.6 TNS 0.0
    routed, before the ECO fast: setup WNS 292.4 TNS 0.0, hold WNS -1.2 TNS -1.5
    routed slow: setup WNS 66.9 TNS 0.0, hold WNS 10.5 TNS 0.0
    routed fast: setup WNS 290.1 TNS 0.0, hold WNS 4.1 TNS 0.0

These are the flow's own figures on its extraction and the SRAMs' typical-only view, so they are
estimates; S3 has the sign-off figures of the same database.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after routing (taps, fill and SRAMs aside)
     - 29,863 (R2: 29,851)
   * - cell area with the SRAMs
     - 10,555 um2 (61% of the core)
   * - register clock arrival at SS
     - 142.8 to 355.5 ps (the latest is an SRAM clock pin); SRAM clock pins 14.6 to 32.8 ps after the
       register mean at SS
   * - slice views
     - the LEF is the same as R2's; each Liberty view differs from R2's only in its area line
       (10,300.769 against 10,299.890 um2)

The routed slice's scan chains shift through every flop (``make check-scan-slice
CHECK_SLICE_DB=build/csb_slice/6_final/final.odb``: 8 chains, 4,404 flops, PASS).

.. figure:: csb_slice_routed.png
   :width: 300

   csb_slice routed after the hold ECO (R3).

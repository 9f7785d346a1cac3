Top placement at 1.1 GHz
========================

The top was synthesized with the six slices as black boxes and placed on slice views written from the placed slice database, one corner per session (``make top-place``, four threads).
Those views rest on ideal clocks and the SRAMs' typical-only views, so every figure here is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - slice views
     - die (um)
     - top cells placed
     - WNS SS (ps)
     - TNS SS (ps)
     - hold SS / FF (ps)
   * - ``first_cut``
     - the plan's outline
     - 548.5 x 334.5
     - 52,725
     - -88.5
     - -3,367
     - 11.4 / 0.1
   * - ``preliminary``
     - placed slice, 188.4 x 157.1
     - 587.8 x 354.8
     - 52,841
     - -48.1
     - -429
     - 11.6 / 0.1
   * - ``test_pins_free``
     - placed slice, 190.0 x 158.5
     - 591.4 x 357.2
     - 51,189
     - -135.1
     - -1,728
     - 11.5 / -0.3
   * - ``test_pins_cut``
     - same
     - 591.4 x 357.2
     - 51,111
     - -96.8
     - -1,536
     - 11.4 / -0.3
   * - ``edge_margin``
     - same
     - 591.4 x 358.3
     - 51,439
     - -101.2
     - -1,280
     - 11.4 / -0.2
   * - ``split_add`` (commit c601128)
     - same
     - 591.4 x 358.3
     - 51,602
     - -40.6
     - -89
     - 11.5 / 0.1

The top RTL changed between these runs (the fusion was shrunk and retimed at commit 51fd1fd), so the runs compare flow settings only where the RTL stayed the same.

- ``test_pins_free`` left ``scan_en`` and ``test_mode`` free in the flow, and repair then skipped their nets: 3.2 ns of slew reached the reset muxes and clock-gate enables.
  ``test_pins_cut`` cuts their paths in the flow's reading of the constraints instead, and sign-off still holds both at 0.
- ``edge_margin`` moved the slice rows one row pair inside the north and south die edges, because the bottom rails in the channels lost their vias at the die edge and the supply check failed on VSS.

Lines from the ``edge_margin`` report::

    setup_wns_slow_ps -101.2
    setup_tns_slow_ps -1279.7
    failing_endpoints_slow 28
      -101.2 ps    27 endpoints  u_fusion.u_weighted_sum -> u_fusion.u_weighted_sum
       -11.7 ps     1 endpoints  port scan_in[0] -> u_slice_0

The miss of ``edge_margin`` was one RTL stage: the weighted sum's compressor tree and its 27-bit final add sat in one cycle (about 29 logic levels).
Commit c601128 keeps only the carry out of the low 15 bits in that cycle and adds the upper 12 bits in the next one, which only rounding reads, so latency stays at 49 cycles.
It also takes the digit encoder out of the softmax divider's remainder path.
The ``split_add`` run (``make top-place`` at that commit, on the same slice views) then came within the target of -45 ps::

    setup_wns_slow_ps -40.6
    setup_tns_slow_ps -88.6
    hold_wns_fast_ps 0.1
    failing_endpoints_slow 6
       -40.6 ps     6 endpoints  u_fusion.u_weighted_sum -> u_fusion.u_weighted_sum

The top's own cells are 49,210 after synthesis in that run, three times the estimate of 16,000 and above the 48,000 that the size check allows (1.5 times the locked 32,000).
The size check itself has not been run.

Not run: clock tree, routing, IR drop and DRC. The top's scan chains are not stitched yet.

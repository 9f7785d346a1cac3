Slice placement at 1.1 GHz
==========================

The slice was synthesized from the RTL of commit 8fc2f68 with ``LANES = 4`` and placed with the flow as it stood just before commit 4efd29f (``make slice-place``, eight threads).
Its outline came from 51% utilization of the synthesized netlist, and the macro row fitted inside it, so the macros did not set the outline.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 53,492 (6,655 flip-flops, 31 clock gates)
   * - die
     - 190.0 x 158.5 um (1.2:1), core 187.9 x 156.3 um
   * - utilization at the floorplan
     - 51.0% (7,357 um2 of cells with scan flops and 156 um2 of taps over 14,738 um2 of rows)
   * - utilization after placement
     - 55.7%, 19.2% SLVT
   * - macro row
     - four facing pairs flush with the far edge, 10 um channels, 173.8 um long

Timing was read with the sign-off functional constraints at SS: scan flops, clock gates, 5% derate (10% on the SRAMs' typical-only views), 27 ps setup uncertainty and ideal clocks.
The SRAM figures are estimates.

.. list-table::
   :header-rows: 1

   * - placement run
     - WNS (ps)
     - TNS (ns)
   * - repair spent on the ``scan_en`` fan-out
     - -322
     - -83.2
   * - ``scan_en`` setup left to the shift mode in the flow's reading of the constraints
     - -50.4
     - -1.64
   * - second repair pass with a 15 ps margin (the committed flow)
     - -37.5
     - -0.89

The first run spent its repair on the ``scan_en`` net, which fans out to every scan flop and has the 10 ns tester clock in shift.
The flow now reads ``scan_en`` as free, so shift paths still get hold repair, and sign-off keeps holding it at 0 in the functional mode.

Lines from the placed check report (``checks/func_timing.rpt``)::

    setup_wns_ps -37.5
    setup_tns_ps -893.9
    hold_wns_ps -11.0
        45  u_project.u_matrix_mac -> u_project.u_matrix_mac
         8  u_project.u_depth_reciprocal -> u_project.u_depth_reciprocal
         7  u_project -> u_project.u_coordinate_u

The 61 failing endpoints lie in the projection.
The worst path runs from ``u_matrix_mac`` operand registers to a partial product of about 30 logic levels, already almost all SLVT, so the next RTL step is to split that stage.
Hold (-11 ps) was not repaired before the clock tree.

Not run: clock tree, routing and congestion.
A trial clock tree with hold repair fell to -108.9 ps of setup, mostly from gated registers that see the clock late, with 293 ps of skew on ``clk_core``. That is the first thing to fix when the flow goes past placement.

The checks built into ``make slice-place`` (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies) each failed once on a planted fault: a result output's delay removed (128 unconstrained endpoints), a constraint naming a port that does not exist (STA-0366), one SRAM moved onto its neighbour (overlap), and the hit-list SRAM's supply disconnected.

Apply handshake under a minimum core reset and at power-on
==========================================================

Two faults of the apply handshake between the top's ring stop and its ingress were reported against the RTL of both revisions after the freeze.
A core reset of the minimum length (8 core cycles) that falls just after the core raises its acknowledge clears the acknowledge, and the ring took its fall as the end of the apply.
``ring_in_ready`` rose for one or two ring cycles, an ``ENABLE`` write queued behind the ``APPLY`` was taken, and the core, which had left its reset while its synchronizer still showed the request that the ring had just dropped, ran the apply a second time with that write already in the shadow registers.
At power-on the core's minimum reset ends before the ring reset has cleared the ring's request flop, so a flop that powered up at 1 started an apply of undefined shadow registers.

The bench did not see either.
Its check on ``ring_in_ready`` during a core reset that caught an apply started 32.3 ns into the reset, which a minimum reset never reaches, nothing checked ``ring_in_ready`` after the reset had ended, and the bench wrote the same configuration again after every reset, so a second apply copied identical values.

Fix
---

- RTL (f88da89): the ingress reports ``apply_idle`` (out of reset, idle, request seen low), which the ring synchronizes like busy and acknowledge, and the ring takes the apply as complete only on acknowledge low and core idle.
  The core's synchronized request is qualified by the synchronized ring reset pin, as ``map_load`` already was.
- Specification, Resets, and the interface note (3aa89eb): the minimum reset lengths are derived with the handshake's round trip through both synchronizers, and what a core reset at any cycle of an apply leaves is stated at the ports.
- Bench: an 8-cycle core reset at every core cycle of an apply (offsets 0 to 99) in ``test=core_reset,seed=5``, every kind of minimum reset at 112 offsets in ``test=sweep``, six ``ENABLE`` writes of other values queued behind each ``APPLY``, and probe voxels that read the active configuration afterwards; ``ring_in_ready`` must rise exactly once for each ``APPLY`` and stay low during a core reset that caught it.
  Three runs start with both resets at their minimum lengths and 64 voxels before the first ``APPLY``, which must leave with no view.
  The four-state reset run repeats with the ring's request flop forced to 1 at power-on (``+request_at_power_on``).
  The verification plan lists these checks.

Runs
----

Every run below is ``signoff run ... --only lock,design,bench`` (with coverage and mutants where given) or ``make reset-x``, on six threads, with the present bench.
The earlier RTL is that of b0884a3, the final revision that RTL with ``eco/final.patch`` applied.

.. list-table::
   :header-rows: 1

   * - check
     - RTL of b0884a3, both revisions
     - RTL of f88da89, both revisions
   * - ``ring_in_ready`` rises once for each ``APPLY``
     - fails in ``test=core_reset,seed=5`` (resets at 68, 70 and 72 core cycles after the ``APPLY``) and in ``test=sweep``
     - passes
   * - cleared set or whole applied set after a caught apply
     - fails: five views where the applied set gives six (slice 0 took the queued ``ENABLE`` before the second apply)
     - passes: 144 probe voxels saw the applied set and 40 no camera in ``test=core_reset,seed=5``, 134 and 238 in ``test=sweep``
   * - four-state run, request flop at 1 at power-on
     - fails: ``voxel_ready`` unknown from core cycle 37, ``fused_valid`` from 48, none of 64 voxels fused
     - passes, 64 of 64 fused with no view
   * - bench, 12 runs
     - 10 of 12 (core_reset, sweep fail)
     - 12 of 12; 4.0 cycles a voxel, latency 49
   * - coverage and mutants, base revision
     - not run
     - 99.2% of lines, 98.6% of branches; 29 of 30 and 20 of 20 caught
   * - final revision, 12 runs and four-state run
     - both fail as above
     - pass (16.1 s of simulation); coverage and mutants not run

The tool's lines on the earlier RTL, ``test=core_reset,seed=5``:

.. code-block:: text

   ERROR at 30096000 ps, core cycle 33109: ring_in_ready fell 18 ring cycles after an APPLY was taken, with no APPLY since it rose
   ERROR at 30720000 ps, core cycle 33796: voxel 172: fused {index, views, data} 3d42509cfe31ee4fec3961baf36fef6f8b8fd,
   expected 3d42609cfe31ee4fec3961baf36fef6f8b8fd or no camera

and the four-state run with the request flop at 1:

.. code-block:: text

   FAIL voxel_ready is x at core cycle 37
   FAIL fused_valid is x at core cycle 48
   FAIL 0 of 64 voxels fused

Not shown or not run
--------------------

- Two of the new bench checks were not seen to fail on the committed bench and the earlier RTL, and were shown failing on scratch copies only.
  The power-on check cannot fail there, because the bench may not reach the request flop and from a zero or random start the flop takes a 0 at the first ring edge.
  A copy of the bench that holds the flop at 1 for the first 15 ns fails it on the earlier RTL with 2 or 3 views on the first voxels.
  The check that ``ring_in_ready`` stays low during a caught core reset allows four ring cycles for the ring to see the reset, and both RTL versions stay inside that (at most four over ``test=core_reset`` at seeds 1 to 30); a copy of the ring stop that sees the acknowledge three ring cycles late fails it, 7 ring cycles into a 60-cycle reset.
- The mutant ingress ``apply_busy`` stuck at 0, applied by hand to the RTL of f88da89, still passes all twelve runs; the verification plan gives the reason.
- Gate-level runs, the crossing check and the top's equivalence check have not run on the mended RTL, and neither top has been laid out on it.
  The top figures in the README come from layouts of the RTL before the mend.

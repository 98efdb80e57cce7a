First placement at 24 entries
=============================

The 24-entry netlist was placed on the designed floorplan (outline from 48%
utilization at aspect 1.2, core 192.0 by 159.3 um), with scan flops swapped
in and sixteen chains stitched after global placement. Placement ran only
design repair, no timing repair.

.. code-block:: text

   [INFO FLW-0100] place: 109039 instances, 15579.9 um2 over a core of 30693.0 um2, utilization 50.76%
   core_clk worst slack -611.9 ps (ideal clocks)
   chains 880 to 881 flops, spread 0.11%

Two findings came from this run. The wakeup loop (``alu_grant_q`` to
``load_grant_q``) arrived at 1,683 ps, which needs timing repair in the flow.
The scan shift check on the stitched netlist found that the shared datapath
group holds 3,786 of 14,097 scan flops, 26.9% of those clocked on one tck
edge, against the limit of 25% (slice groups 2,496 each, always-on and fabric
327). The per-lane dispatch registers and the per-port issue pipeline were
then moved from the shared group to the slice that owns them.

The overall worst slack (-1,273 ps) was on asynchronous paths from
``test_mode``, whose input budget exceeded its bound into the clock
controllers. The constraints were corrected.

.. ============================================================================
.. grid-joint.rst : wider joints between the VDD straps and their ring
.. ============================================================================

=====================================
Wider joints at the VDD strap ends
=====================================

1 Run
=====

Run ``em-grid`` traced VDD's extra drop to the joints where each VDD strap
passes under the inner (VSS) ring to reach its own: seven 1.16 um Metal5
pieces with 14 TopVia1 cuts at the strap end, about 0.74 ohm in series with
each strap end. Run ``grid-joint`` widened each VDD strap end into a 28 um
TopMetal1 pad between the inner ring and the core edge, under the 30 um at
which TopMetal1 needs slits, with 19 Metal5 pieces and 38 cuts under it.
The five taps of each rail, the inner ring and its straps were unchanged.
The layout was rebuilt from the RTL of commit ``c487647`` with that grid,
and sign-off's ``slack``, ``antenna``, ``power`` and ``ir`` checks and
``make check-em`` were run on it.

2 Results
=========

The flow routed the layout with 0 global-route overflow, and the ECO
stage ended with 0 router violations and 0 antenna nets, but with setup at
-0.004 ns. Sign-off read -0.00894 ns of setup at the slow corner in func
and mbist, from ``u_vit.u_metric.gap_k7[2][9]`` to
``g_state[50].u_acs.metric[13]`` in the ACS array, far from the pads; 3 of
37,343 endpoints miss. A third ECO round gave the same -0.004 ns in the
flow. The flow's timer read that ACS path at +0.127 ns, so the repair
rounds, which aim at 0.10 ns, did not take it up. Its worst stage is an
inv_2 driving 251 fF at 0.79 ns of slew.

Power over the peak window was 302.02 mW. VDD dropped 1.34% (16.1 mV) and
VSS 1.01% (12.1 mV). ``make check-em`` found nothing over its limit: Metal1
at most 90.2% at (511.35, 223.02), the strap-end TopVia1 86.0% at (823.32,
58.35) next to a south VDD tap, Metal5 36.5%, taps 28.9%.

.. table:: Grid of release 1.0 against the wider joints

   ========================== ===================== =====================
   Figure                     Release 1.0 grid      Wider joints
                              (``signoff-1.1b``)    (``grid-joint``)
   ========================== ===================== =====================
   cuts at a VDD strap end    14                    38
   Metal5 pieces a joint      7                     19
   power, peak window         299.39 mW             302.02 mW
   setup, slow, func          +0.0435 ns            -0.00894 ns
   VDD drop, peak window      1.6214%               1.34%
   VSS drop, peak window      0.99%                 1.01%
   worst Metal1 rail          117.2%                90.2%
   ========================== ===================== =====================

3 Outcome
=========

The wide joints are kept, since they bring both rails within the drop and
current-density limits with margin. The setup miss is taken up by a step
added to the ECO stage after its repair rounds: each driver with an output
slew over 0.3 ns on a path under 0.15 ns of slack takes the next drive
strength, with the other cells locked. On this layout it swapped four
cells, among them the inv_2 above (to inv_4). Run ``signoff-1.1`` signs off
the result.

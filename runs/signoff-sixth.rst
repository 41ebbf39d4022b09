.. ============================================================================
.. signoff-sixth.rst : sixth whole sign-off, TopMetal2 row as a tool item
.. ============================================================================

=====================
Sixth whole sign-off
=====================

1 Run
=====

Run ``signoff-sixth`` is ``signoff run signoff/tenonel_smc.toml --record
-j 4`` (signoff 1.6d), whole, in the modes func, shift and mbist at the
slow, typical and fast corners, alone on the machine. It read the final DEF
and GDS of run ``untimed-route`` (RTL of commit ``84565f7``, flow of commit
``59779fa``), rebuilt unchanged at commit ``caea01d`` (``make views`` found
every stage up to date), the bench of commit ``6d241ca`` with all 12 runs,
and signoff/pending of the commit that adds this record. It took 88
minutes (1:27:50 wall clock, 12.0 GB peak) and ended in SIGNOFF OPEN.

::

   SIGNOFF OPEN tenonel_smc (not signed off): 27 passed; open: drc, sdc;
   not applicable: frozen, rebuilt, levels, faults, record

2 What changed
==============

Only the reason of the TopMetal2 row in signoff/pending. The drc check
applies the kit's global TopMetal2 density rule (TM2.c, at least 25%) to
the block, although the locked limits set the block's routing top layer
to TopMetal1 and the requirements give TopMetal2 to the chip grid. The
check cannot serve the block on that rule, so the row now starts with
``tool:``, and the project's density check of the final GDS (``make
checks``) stands in: it holds Metal1 to TopMetal1 to their global and
window density rules, checks the fill's width and space, and finds
TopMetal2 empty (20 of 20 items on run ``untimed-route``). The rule was
run again here, as the tool's item, and fails as before.

3 Open items
============

::

   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]:
   25.00.' at (1354.56, 965.79) in tenonel_smc [open: tool: ...]
   fail input_delay/func: trst_n: no [[timing.port]] gives input_ns (the
   SDC has [0, 20] ns against the mean clock arrival at slow_1p08V_125C)
   [open: limit: ...]
   fail input_delay/mbist: trst_n: ... [open: limit: ...]

4 Figures
=========

Every figure equals that of run ``signoff-fifth``: the layout, bench and
constraints read are the same.

.. table:: Figures of signoff-sixth

   ============================ ==========================================
   Figure                       signoff-sixth
   ============================ ==========================================
   Checks passed                27 of 29 judged (5 not applicable)
   Slack                        63 of 63; setup +0.052 ns, hold +0.063 ns
   Bench                        17 of 17 (12 runs); 4.0 chips per cycle
   Gate-level runs              24 of 24
   Coverage                     99.7% of lines, 99.3% of branches
   Mutants                      28 of 30 and 20 of 20 caught
   Equivalence                  6 of 6
   Power                        255.37 mW
   IR drop, VDD / VSS           1.50% (18.0 mV) / 0.92% (11.1 mV)
   Synthesized cells            94,311
   Cell area                    2,165,040 um2
   Wire length                  7,474,946 um
   Die                          2,709.12 x 1,931.58 um, aspect 1.4025
   ============================ ==========================================

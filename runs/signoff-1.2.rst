.. ============================================================================
.. signoff-1.2.rst : make signoff of release 1.2, the metal-only ECO
.. ============================================================================

====================================
Sign-off of release 1.2, the ECO
====================================

1 Run
=====

Run ``signoff-1.2`` is ``make signoff THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` in a clean checkout of commit ``d0fc126``. The
checkout's build folder had been built by ``make`` from the same files:
release 1.1's stages, whose final DEF equals that of run ``signoff-1.1c``,
and the ECO's stages of run ``eco-1.2``, so no stage was redone. The run
took 108 minutes.

2 Results
=========

Sign-off gave SIGNOFF PASS with the ECO's configuration: 31 checks
passed, among them ``[frozen]`` (15 of 15 items) and ``faults`` (the four
planted mutants of the changed enable, 4 of 4), with ``rebuilt`` and
``levels`` not applicable and the record written. Every own check but one
passed and failed on its planted fault.

::

   PASS  check-final    14 passed, 0 failed; planted fault found
   PASS  check-clock    6 passed, 0 failed; planted fault found
   PASS  check-cells    5 passed, 0 failed; planted fault found
   PASS  check-density  20 passed, 0 failed; planted fault found
   PASS  check-views    36 passed, 0 failed; planted fault found
   PASS  scan-shift     scan-shift: PASS, 20 passed, 0 failed, 3 s; planted fault found
   PASS  reset-check    reset-check-netlist: PASS, 14 passed, 0 failed, 0 s; planted fault found
   PASS  mbist-faults   mbist-faults-netlist: PASS, 41 passed, 0 failed, 122 s; planted fault found
   FAIL  eco-patch      make[1]: *** [flow/eco_patch.mk:24: eco-patch] Error 1
   PASS  eco-nets       compare_nets.py: 0 lines differ outside the NETS section; planted fault found
   PASS  eco-masks      compare_masks.py: 41 layers compared, 4 masks differ: Metal2 Metal3 Via1 Via2; planted fault found
   PASS  check-em       12 passed, 0 failed; planted fault found
   PASS  check-models   12 passed, 0 failed; planted fault found
   PASS  signoff        SIGNOFF PASS tenonel_smc-eco: 31 passed; not applicable: rebuilt, levels, record
   13 passed, 1 failed

``make eco-patch`` stopped before its proof, because the folder it writes
the proof into did not exist (``FileNotFoundError``); its self-test had
passed. Commit ``8fa7d81`` makes that folder. The check and its self-test
then ran alone, in a clean clone of commit ``1e86804`` on the same build
folder, and passed:

::

   proof: all 56853 compare points of the patched netlist match the new synthesis (4096 vectors); 25 s
   eco-patch-selftest: dropped: eco_patch.py: patched: pin 'A' of spare_6_2_9 is unconnected
   eco-patch-selftest: swapped: eco_patch.py: the patched netlist differs from the new synthesis at 2 compare points
   eco-patch-selftest: renamed: eco_patch.py: registers in one netlist only: 1 in base (such as ['u_axi_reset.stage1$_DFF_P__renamed']), ...

The ``[frozen]`` check found no change of the ports, placement, base
layers, pins, pin order, outline or clock tree, and none on Via3 to
TopMetal2. Its figures are 0 cells added, removed, resized or moved, and
9 nets rerouted. The four planted mutants were caught by the bench, two
in ``test=resets`` and two, which hold the enable low or invert it, already
in ``test=stalls``. The spare check lists the three spares of the patch as
used, with 1,341 of 1,344 spares free (1.17%) and every cell within
165.5 um of a group with free spares. The views' constraints name
``u_comb.g_bank[7].u_bank.a_dout[13]$_DFF_PP0_/CLK`` as the reference of
every ``clk_core`` budget, and no spare.

3 Figures against release 1.1
=============================

The table gives the figures that moved against run ``signoff-1.1c``, and
the main ones that did not.

.. table:: Figures of runs signoff-1.1c and signoff-1.2

   ======================================== ====================== ======================
   Figure                                   signoff-1.1c           signoff-1.2
   ======================================== ====================== ======================
   setup, slow, func and mbist              +0.063284 ns           +0.063284 ns
   setup, fast, func and mbist              +2.096418 ns           +2.096416 ns
   setup, typical, func and mbist           +1.608574 ns           +1.608573 ns
   hold, fast, func                         +0.070932 ns           +0.070932 ns
   setup / hold, shift                      +4.3705 / +0.0783 ns   +4.3705 / +0.0783 ns
   clock pin slew, typical                  111.42 ps              111.42 ps
   power over the peak window               304.664 mW             304.667 mW
   drop VDD / VSS                           1.3974% / 1.0297%      1.3974% / 1.0298%
   wire length                              7,632,894 um           7,634,438 um
   vias                                     980,240                980,273
   DRC / LVS                                0 (862 rules) / 0      0 (862 rules) / 0
   equivalence, final against synthesis     17,707 of 17,707       17,707 of 17,707
   registers against the RTL, proved        16,779 of 17,776       16,782 of 17,776
   mutants, all / control                   28 of 30 / 20 of 20    29 of 30 / 20 of 20
   bench / gate-level runs                  17 of 17 / 24 of 24    17 of 17 / 24 of 24
   coverage, lines / branches               99.72% / 99.28%        99.72% / 99.28%
   synthesized cells                        94,463                 93,896
   timing models, ports over 10 ps          0 of 302 in 6 scenes   0 of 302 in 6 scenes
   slow func minimum period                 6.1870 ns              6.1870 ns
   current density, Metal1 / TopVia1        80.4% / 86.4%          80.4% / 86.4%
   ======================================== ====================== ======================

No timing figure moves by more than 2 fs. The synthesized cell count is that of the changed
RTL's synthesis, against which sign-off proves the final netlist. The one
surviving mutant is the RS decoder's result-buffer select loaded while
idle, which ``make mutant-proof`` proves to change no output of its unit
(run ``mutant-proof``).

4 Not checked
=============

The checkout's build folder held stages built before from the same files,
so this run did not rebuild release 1.1's database or the ECO. The
failing case of the bench on release 1.1's RTL is run
``bench-axi-reset-1.1``. ``make eco-patch-equiv`` was not run here, and its
self-test against release 1.1's netlist ends undecided (README, weaknesses).

.. ============================================================================
.. release-1.3.rst : Tenonel-SMC release 1.3 note
.. ============================================================================

=======================
Tenonel-SMC release 1.3
=======================

1 Release
=========

Release 1.3 delivers ``tenonel_smc`` from a new layout run. It mends three
faults of release 1.2 in the RTL and holds every rule of the kit's density
deck but TopMetal2's on the final GDS. The outline, macro placement, pin
edges and power grid are those of release 1.1, and the change of release 1.2
is part of the sources.

The release is built by commit ``de9c206``. ``make signoff`` in a clean
checkout gave SIGNOFF PASS with 30 checks (run ``signoff-1.3b``), and
``signoff run --release`` gave SIGNOFF PASS with 31 checks (run
``release-1.3``). Three
targets that the project's own checks measure are not met, and
``signoff/pending`` lists them with their figures (Section 4). Each figure
in this note names its run.

Release 1.2's metal ECO (``eco/``, ``flow/eco*.mk`` and their scripts, and
``signoff/tenonel_smc-eco.toml``) stays in the tree outside the build and
CI. It runs at commit ``7e94118``, which rebuilds release 1.2.

2 Changes
=========

2.1 Hand-over of a full block
-----------------------------

A block of 4,095 or 4,096 symbols fills all 2,048 words of the LLR buffer,
so a frame that follows it directly writes its first pair to the block's
first word, four cycles after the block's last pair. Release 1.2 handed the
block over three cycles after that pair and issued its first read two
cycles later, so the follower found the word unread and was dropped. The
combiner now hands the block over in the cycle that admits its last pair,
and the decoder issues the first read two cycles later, one cycle inside
the budget for every ``R``, symbol format and code (*Tenonel-SMC
specification*, Section 6.4).

2.2 Descriptor queue
--------------------

Release 1.2 dropped a frame when four blocks waited for the decoder. A
4,096-symbol block holds the Viterbi decoder for about 8,300 cycles, while
minimal frames arrive every 248 cycles, so about 34 of them wait behind it
at the rated rate, and the fifth was dropped. The queue now holds 66
blocks, as many complete blocks of 62 or more symbols as the buffer's 2,048
words can hold, so no block count drops a legal frame. A frame is dropped
only when a pair of repeat 0 finds its word unread, or when its ``N`` is
below 62 (specification, Section 6.3; *Tenonel-SMC interface*, Section 8.1).
The queue adds 2,552 flip-flops.

2.3 MBIST start and status
--------------------------

Release 1.2's TAP lowered its start request only when ``tck`` saw the
controller busy, so a run that began and ended while ``tck`` was stopped
left BUSY set until ``trst_n``, and no later start ran. Busy and done also
crossed into ``tck`` through separate synchronizers, so a capture could read
neither at a run's end, and a core reset after a failed run could read DONE
with its fail bits cleared. The TAP and the controller now exchange a
four-phase request and acknowledge, and the acknowledge, busy, done and
fail bits cross as one vector, which the TAP takes only when two successive
``tck`` samples agree (interface, Section 7.1).

2.4 Density
-----------

The project's density check now holds Activ (global and 800 um windows),
GatPoly, LBE and the slit rule of plates over 35 um, with the metal layers
as before. The kit's density deck stays off in sign-off, because it also
holds TopMetal2, the chip grid's layer, to its global minimum.

3 Layout
========

The outline, macros, pins, power grid and clock structure are those of
release 1.1. The descriptor queue's cells filled the centre and east rows
to 93% under release 1.1's placement limits, and the ACS array's paths
then ran far round the crowd. The west band's limit rose from 60% to 74%,
the ACS box's from 55% to 62%, and setup repair prices speed at ten times
its default, which took the flow's routed setup slack from -2.866 ns to
+0.060 ns (run ``flow-1.3``). Scan has 21 chains, 20 of 980 or 981
``clk_core`` flip-flops and one of 607 on ``clk_axi``.

4 Sign-off
==========

The table gives the main checks of run ``signoff-1.3b``, which passed
all 30 of sign-off's checks.

.. table:: Sign-off of release 1.3

   ======================== ==================================================
   Check                    Result
   ======================== ==================================================
   slack                    63 of 63: setup +0.061 ns (func, slow), hold
                            +0.036 ns (func, fast)
   crossings                10 of 10
   equiv, rtl               6 of 6, 7 of 7
   bench, gatesim           17 of 17, 24 of 24
   coverage                 3 of 3: lines 99.8%, branches 99.4%
   mutants                  27 of 30 all, 20 of 20 control
   faults                   3 of 3 planted faults caught
   ir                       2 of 2: VDD 1.58%, VSS 1.15%
   power                    318.0 mW over the peak window
   drc, lvs, antenna        3 of 3, 12 of 12, 1 of 1
   clocks, sdc, goals       33 of 33, 31 of 31, 5 of 5
   ======================== ==================================================

Three own-check items miss their targets and stand in ``signoff/pending``.
The floorplan check reads the starting utilization at 67.9% against 62%
+- 1. The clock check reads the clk_axi balance at -0.258 ns against
0.10 ns, while sign-off's setup and hold between the two clocks pass. The
current-density check finds 3 of 1,684,785 Metal1 followpin segments over
the technology LEF's limit at 1.25 times the window's power, the worst at
105.9%, or 84.7% at the window's own power. The density, cell, view, model,
scan-shift, reset and MBIST fault checks passed, and every check found its
planted fault.

5 Open points
=============

The weaknesses that remain are listed in the README. Those that release
1.3 brings are the placed instance count, which the queue raises above the
plan, the 255-marker limit of a long stall, the outcomes of a core reset
or a very slow ``tck`` near an MBIST step, and the TAP survivor that no
port shows.

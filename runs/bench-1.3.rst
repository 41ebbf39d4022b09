.. ============================================================================
.. bench-1.3.rst : bench cases of the release 1.3 mends, before and after
.. ============================================================================

=========================================
Bench cases of the release 1.3 mends
=========================================

1 Runs
======

Run ``bench-1.3-before`` is ``signoff run signoff/tenonel_smc.toml --only
design,bench -j 3`` on commit ``679a086``: the bench with the three new
cases, the MBIST handshake mended, and the combiner as in release 1.2. Run
``bench-1.3`` is ``signoff run signoff/tenonel_smc.toml --only
lock,design,bench,coverage,mutants -j 4`` on commit ``c08fa9f``, with every
mend. Run ``faults-1.3`` is ``signoff run signoff/tenonel_smc.toml --only
faults -j 4`` on commit ``46ef085``, which plants each mend taken back.

2 Cases
=======

The table gives each new case, the run ``test=NAME`` that holds it, and how
it failed on the RTL of release 1.2.

.. table:: New cases

   =========== =========== ================================================ ==========================================
   Case        Run         Input                                            Release 1.2
   =========== =========== ================================================ ==========================================
   follow      buffer      blocks of 4,095 and 4,096 symbols (K=3 and 7,    follower dropped: ``byte 445 (frame 1):
                           1 and 2 repeats), each followed 0, 1 or 2 beats  got 00 last 1 error 1, expected ba last 0
                           behind by a short frame, ``rx_valid`` in every   error 0``
                           cycle
   queue       overflow    a 4,096-symbol block and 40 minimal frames one   ``byte 448 (frame 5): got 00 last 1 error
                           every 264 beats, at full rate and at 78% of      1, expected d1 last 1 error 0``;
                           cycles, ``byte_ready`` high                      FRAMES_DROPPED 28 at full rate
   stopped tck mbist       start, ``tck`` held low in Run-Test/Idle for     ``MBIST_STATUS 00001 after a run with tck
                           6,400 cycles, status 8 edges after it resumes,   stopped, expected DONE alone``
                           a second start and run
   =========== =========== ================================================ ==========================================

The case ``follow`` fails only where both frames have SYM_CODE 0, the one
pair whose symbols come 4 cycles apart; its pair with SYM_CODE 1 passes on
both releases and guards against a regression. Later commits add a frame of
fewer than 62 symbols to ``test=overflow`` and a status read straight after
a start's Update-DR to ``test=mbist``.

3 Results
=========

.. table:: Bench before and after the mends

   ==================== ======================= ======================= =========
   Run                  Bench                   Coverage                Mutants
   ==================== ======================= ======================= =========
   ``bench-1.3-before`` 15 of 17: buffer and    not run                 not run
                        overflow fail
   ``bench-1.3``        17 of 17 (511 s)        3 of 3                  2 of 2
   ``faults-1.3``       each of the three mends taken back fails its run
   ==================== ======================= ======================= =========

Run ``bench-1.3`` left four surviving mutants. Two are those of earlier
releases, which ``make mutant-proof`` covers. The other two are in the TAP:
the request's term of BUSY stuck at 0, which a status read straight after a
start now catches, and a status synchronizer's first stage without reset,
which no port shows (run ``bench-tapfix``).

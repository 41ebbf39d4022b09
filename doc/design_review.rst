.. ============================================================================
.. design_review.rst : findings of the plan reviews and their coverage
.. ============================================================================

========================
Tenonel-SMC plan review
========================

1 Findings
==========

The plan was reviewed three times against the requirements by reviewers who
had no part in it, the third time for the changes of release 1.3. Each row gives a failing case found by working a concrete
example through the plan, its severity, the fix made (or the reason for
none) and the test or run that covers it. Bench runs are named by their
plusargs (``test=NAME``); their results are in Section 2.

.. table:: First review

   ==== ========================================== ========= ============================================== ===========================================
   ID   Failing case                               Severity  Fix                                            Covered by
   ==== ========================================== ========= ============================================== ===========================================
   O1   A 1,210-symbol block, then a 130-symbol    serious   Circular LLR buffer of blocks, each written    ``test=buffer``: long block, 130 symbols
        block, then a third: the third frame's               after the one before it and freed as read;     at 8 repeats and a third frame, every
        first repeat overwrites the second block             the writer never passes the reader             byte checked
        before it is decoded
   O2   Ready inputs registered at the pin: a      serious   ``axi_rready``, ``axi_bready`` and             ``test=stalls``: random ready, drops in the
        read returns two beats or the bus hangs              ``byte_ready`` drive their registers' enables  cycle valid rises, one beat per request
                                                             directly                                       and one byte per handshake asserted
   O3   Traceback of 128 reads in 128 cycles       minor     Traceback depth 48 below the bank depth, 112   Viterbi assertion that the ACS never
        stalls the ACS at any bubble                         reads in 128 cycles                            waits within a block, in every run
   O4   8-bit saturating sums of 16 terms give     minor     4-bit scaled LLRs per chain, 8-bit sums never  ``test=repeats``: opposite-sign repeats
        the wrong sign                                       saturate                                       at full magnitude
   L1   AXI ready held low during the core reset   serious   Register file on ``clk_axi`` with its own      ``test=resets``: each reset alone in mid
        loses a handshake                                    reset; status mirrored; commands held          traffic, then an access at once
   L2   ``trst_n`` released through a              serious   TAP reset asynchronously, released directly    ``test=resets``: ``trst_n`` mid-scan, then
        synchronizer: the TAP misses two edges                                                              IDCODE from the first edge after release
   L3   ``byte_ready`` low with no backpressure    serious   Writer guard of O1; the overtaking frame is    ``test=overflow``: one frame dropped,
        on the chips overwrites unread LLRs                  dropped, counted and flagged                   earlier and later frames correct
   L4   MBIST timing passes on a launch that is    serious   ``*_BIST_CLK`` on the ``*_CLK`` net;           ``mbist`` mode timing; ``test=mbist`` with
        not the real one; ``BIST_EN`` switching              ``BIST_EN`` changes only with both enables     a start during traffic; wrapper
        while enabled                                        low one cycle each side                        assertion on the sequence
   L5   A finger table update straddles a frame    serious   Shadow and active copies, one commit applied   ``test=commit``: commit during back-to-back
        start                                                at the first frame start after it              frames, each frame with one table
   B1   The cell ceiling allows three times the    serious   Not adopted: the ceiling is twice the plan on  Placed instance count against 103,000 at
        planned logic                              (as       purpose, the size target is the placed count   every placement
                                                   reported)
   B2   Facing macro pairs leave all-keep-out      serious   No pin edge faces another macro; 100 um of     Global route overflow at placement;
        channels; a DOUT pin 390 um from its cell            rows before interior pin edges; a 15 um        SRAM read paths at the slow corner
                                                             keep-out
   B3   Cell area estimate too low for the         serious   Estimate 2.1 mm2 of cells, outline about       Starting utilization at the floorplan
        flop count                                           2,690 x 1,920 um, fixed at RTL freeze          check
   B4   Limits do not bound insertion delay and    minor     Die area bound to the frozen outline (5.232    Own insertion-delay script after the
        admit exactly 7 mm2                                  to 5.233 mm2); insertion delay measured by     clock tree
                                                             the project's own script
   B5   A 280 um spare grid leaves a cell 221 um   minor     Grid of at most 240 um, groups out of          Own spare-distance script on the final
        from its group                                       keep-outs, checked by distance                 database
   ==== ========================================== ========= ============================================== ===========================================

.. table:: Second review

   ==== ========================================== ======== ============================================== ==========================================
   ID   Failing case                               Severity Fix                                            Covered by
   ==== ========================================== ======== ============================================== ==========================================
   R1   The next frame's configuration reaches     serious  Each frame's settings travel with its data:    ``test=buffer``: blocks of 4,095 and 4,096
        the decoders while they still hold the              the combiner takes them at its own first       symbols (K=3 and 7, 1 and 2 repeats) each
        previous frame's block                              symbol and hands every block over with its     followed 0, 1 or 2 beats behind by a
                                                            code, length, RS layout and error flag at      frame of another length; sign-off fault
                                                            the admission of its last pair, so that a      ``handover_late``
                                                            frame that follows a 4,096-symbol block
                                                            finds its first word read
   R2   A shadow write during a pending commit     serious  Shadow writes while a commit is pending end    ``test=commit``: shadow write while
        waits for a frame and can hang the bus              at once with SLVERR; CANCEL withdraws a        pending, CANCEL, commit during core reset
                                                            pending commit
   R3   The last 64 chips of an isolated frame     serious  The front end sends 16 tail beats after the    ``test=repeats``: isolated frame with
        stay in the delay line                              last payload beat; the block processes them    exactly 16 tail beats, then ``rx_valid``
                                                            as the frame's tail                            low
   R4   An asynchronous reset assertion in one     serious  Both functional resets are sampled by their    ``test=resets``; the reset-to-register
        domain corrupts the other, running                  own clock when asserted and when released;     paths are timed as ordinary paths
        domain                                              the commit state is cleared only by the
                                                            synchronized AXI reset
   R5   The power workload leaves the decoders     minor    The power window covers a long block being     Sign-off power run with the workload's
        idle most of the time                               decoded while the next is received             ``power_from_ns`` and ``power_to_ns``
   R6   The keystream bits that give the hop       serious  Specified: hop from the bits of the symbol's   ``test=formats``: secure repeats at every
        position are not defined                            first ``m`` chips, polarity from the bit of    symbol length against the model
                                                            each burst chip
   ==== ========================================== ======== ============================================== ==========================================

The table below gives the findings in the RTL of release 1.2 that the
mends of release 1.3 answer, in the same columns.

.. table:: Findings in release 1.2

   ==== ========================================== ======== ============================================== ==========================================
   ID   Failing case                               Severity Fix                                            Covered by
   ==== ========================================== ======== ============================================== ==========================================
   T1   A start, then ``tck`` stopped in           serious  Four-phase request and acknowledge; the        ``test=mbist`` (start, a start while busy,
        Run-Test/Idle for longer than a run: the            controller's acknowledge, busy, done and fail  ``trst_n`` and core reset); the stopped
        TAP reads BUSY until ``trst_n`` and no              bits cross into ``tck`` as one vector, taken   ``tck`` and the reset after a failed run
        later start runs. Busy and done through             by the TAP only when two successive samples    are not in the bench
        separate synchronizers can read neither at          agree (interface, Section 7.1)
        a run's end, and a core reset after a
        failed run can read DONE with its fail
        bits cleared
   Q1   Minimal frames behind a 4,096-symbol       serious  Descriptor queue of 66 entries, as many as     ``test=overflow``: a 4,096-symbol block and
        block: from the fifth on, each is dropped           complete blocks of 62 or more symbols can      40 minimal frames, at full rate and at 78%
        by a limit of four waiting blocks                   hold buffer words; no queue limit remains;     of cycles; sign-off fault ``queue_four``
                                                            frames below 62 symbols are dropped
   ==== ========================================== ======== ============================================== ==========================================

.. table:: Third review, of the hand-over, queue and MBIST changes

   ==== ========================================== ======== ============================================== ==========================================
   ID   Failing case                               Severity Fix                                            Covered by
   ==== ========================================== ======== ============================================== ==========================================
   D1   A ``byte_ready`` stall long enough for 256 serious  Not changed: the count stops at 255, which     not in the bench; the queue's assertion
        drops between two accepted blocks: the              the specification (Section 6.3) now states;    ``markers_kept`` flags the case in
        dropped-frame count wraps                           FRAMES_DROPPED and OVERFLOW count every drop   simulation
   D2   K=7 with 445 bytes needs ``N`` = 4,098     minor    Specification, Section 2.4: 444 bytes at most  ``test=format4096`` (444 bytes, K=7)
                                                            for K=7
   D3   A core reset within four ``tck`` edges of  serious  Stated: one run or none, as the end of the     not in the bench (interface, Section 7.1)
        the acknowledge: the TAP lowers its                 reset and the TAP's view come in either
        request and no run follows                          order
   D4   ``tck`` slower than a run: a run's start   minor    Stated: the mix is limited to a ``tck`` period not in the bench
        and end can mix in the view                         shorter than a run; slower, the test program
                                                            reads MBIST_STATUS twice
   D5   The view's latency, "the third edge",      minor    Stated as the third edge after the             ``test=mbist`` reads the status 8 edges
        does not hold at every phase                        synchronizers take a step, the fourth at any   after ``tck`` resumes
                                                            phase
   D6   ``tck`` stopped with the request raised:   minor    Stated: the receiver is armed again at done;   not in the bench
        the receiver could stay disarmed                    a core reset reruns the request
   D7   A start on the edge where the view         minor    Stated: judged by the view before the          not in the bench
        changes                                             Update-DR edge
   D8   Which frames a ``byte_ready`` stall drops  minor    Stated: free                                   ``test=overflow`` checks one stall's drop
        is not given to the cycle                                                                          as the design times it
   ==== ========================================== ======== ============================================== ==========================================

2 Status
========

The table below gives, for each finding, the state of the test or run that
covers it. Bench, layout and sign-off figures are those of run
``signoff-clean`` (all 12 bench runs pass), the release 1.0 layout rebuilt
from a clean checkout.

.. table:: Coverage status

   ======== =====================================================================
   ID       Status
   ======== =====================================================================
   O1       passes (``test=buffer``)
   O2       passes (``test=stalls``, with the bench's handshake assertions)
   O3       passes: the Viterbi's step assertion held in every run
   O4       passes (``test=repeats``)
   L1, L2   pass (``test=resets``, and ``test=reset_read`` for a core reset
            while the LLR reader is active)
   L3       passes (``test=overflow``)
   L4       ``test=mbist`` passes with the wrappers' and controller's sequence
            assertions; ``mbist`` timing at sign-off +0.031 ns setup at the
            slow corner and +0.062 ns hold at the fast one
   L5       passes (``test=commit``)
   B1       placed instance count 107,246 at ``FINGERS`` = 4, its lower bound
   B2       global route has no overflow after placement or after the clock
            tree; SRAM read paths met at sign-off (worst setup +0.031 ns is
            in the ACS array)
   B3       starting utilization 62.5%, outline as fixed at RTL freeze
   B4       clk_core insertion delay 2.318 ns at most, by the project's script;
            die area 5,232,882 um2 within the frozen bound
   B5       1.19% spares in 96 groups, every cell within 166.1 um of a group
   R1       passes (``test=buffer``, case ``follow`` with followers 0, 1 and 2
            beats behind full blocks, run ``bench-1.3``); the hand-over taken
            back fails it (run ``faults-1.3``)
   R2       passes (``test=commit`` and ``test=resets``)
   R3       passes (``test=repeats``)
   R4       passes (``test=resets``); reset paths timed at placement
   R5       the workload run prints the power window (183,581 to 192,331 ns),
            and sign-off takes power and IR drop over it: 291.64 mW, VDD
            1.56% and VSS 0.96%. Runs ``signoff-fifth`` and ``signoff-sixth``
            had no window, so their 255.37 mW was the whole workload's
            average, not the window's as this row said before (run
            ``power-window``)
   R6       passes (``test=formats`` and ``test=format4096``)
   T1       passes (``test=mbist``: a start with ``tck`` stopped for longer
            than a run, then the status and a second run, run ``bench-1.3``);
            the handshake taken back fails it (run ``faults-1.3``). The core
            reset after a failed run and the skew between the status bits are
            not bench cases; they rest on RTL simulation outside the bench and
            on sign-off's crossing check (run ``signoff-1.3b``)
   Q1       passes (``test=overflow``, case ``queue``, run ``bench-1.3``);
            the queue of four taken back fails it (run ``faults-1.3``)
   ======== =====================================================================

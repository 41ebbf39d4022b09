.. ============================================================================
.. flow-correlation.rst : flow setup slack against sign-off's, worst endpoints
.. ============================================================================

==================================================
Flow timing against sign-off at the slow corner
==================================================

1 Run
=====

Run ``flow-correlation`` times the ECO stage's database of run
``untimed-route`` on the flow's own extraction, in the modes func and
mbist at the slow corner, and compares the setup slack of the flow's 100
worst endpoints with the slack that run ``signoff-sixth`` gives the same
pins. Sign-off read the final DEF of the same run, whose routed nets are
those of the ECO database (the NETS sections of the two DEFs are
identical). flow/correlate_timing.tcl loads the database as the routed
stages do, extracts with the flow's extraction step and writes each mode's
worst endpoints with their slack. flow/correlate_timing.py matches them by
pin name against sign-off's endpoint slacks (timing/MODE/CORNER/sta.tsv,
the worst check of each pin), checks them against the run's own figure in
report.json and writes the table. The flow side took 39 s at 4 threads.

::

   make correlation SIGNOFF_DIR=<folder of run signoff-sixth> THREADS=4
   make correlation-selftest SIGNOFF_DIR=<folder of run signoff-sixth> THREADS=4

Two further runs replaced the extraction step alone, through a hook file
outside the repository, so they cannot be repeated from it:
``flow-correlation-spef`` reads sign-off's own parasitics of the corner
into the flow's timer, and ``flow-correlation-scale`` multiplies the
flow's extracted capacitance by 1.04 to 1.12 (the SPEF's capacitance unit)
before timing.

2 Results
=========

The flow reads more setup slack than sign-off on the Viterbi decoder's ACS
array and about the same elsewhere. func and mbist give the same 100
endpoints and the same figures.

::

   correlation func slow_1p08V_125C: 100 of 100 endpoints matched, mean gap
   +0.0110 ns, max optimistic gap +0.0800 ns at
   u_vit.u_metric.g_state[3].u_acs.metric[11]$_DFF_PP0_/D, min gap -0.0172 ns,
   22 with gap over 0.02 ns; flow worst +0.1064 ns, sign-off worst +0.0523 ns

The gap is the flow's slack less sign-off's. The table below gives it by
the block that the endpoint lies in.

.. table:: Gap by block, func at slow_1p08V_125C, run flow-correlation

   ========================== ========== ================= ===============
   Endpoints                  Count      Gap (ns)          Over 0.02 ns
   ========================== ========== ================= ===============
   ACS units (u_vit.u_metric) 13         +0.034 to +0.080  13
   rake fingers               4          -0.017 to +0.037  2
   LLR bank read registers    61         -0.009 to +0.024  7
   survivor bank registers    22         +0.002 to +0.011  0
   ========================== ========== ================= ===============

Five of sign-off's 100 worst endpoints are not among the flow's 100, four
of them in the ACS array, where the flow reads +0.203 ns or more. Over the
flow's 300 worst endpoints (``CORRELATION_ENDPOINTS=300``) the largest gap
is +0.082 ns, at ``g_state[59].u_acs.metric[13]``. The flow is therefore not within 0.02 ns
of sign-off on these endpoints.

The comparison refuses a bad sign-off folder (``make
correlation-selftest``): a report torn within a line fails on the unparsed
line, one cut after a whole line fails for want of its end record, and one
without an endpoint of the flow's list fails with exit 1.

::

   ERROR .../torn/timing/func/slow_1p08V_125C/sta.tsv:62903: unparsed line ...
   ERROR .../cut/timing/func/slow_1p08V_125C/sta.tsv: no end record; the report is cut short
   ERROR no sign-off slack for u_comb.g_bank[6].u_bank.a_dout[20]$_DFF_PP0_/D
   correlation-selftest: the torn and the cut report and the missing endpoint were refused

3 Cause
=======

The gap lies in the parasitics alone. With sign-off's SPEF of the corner,
the flow's timer gives every one of the 100 endpoints within -0.006 and
+0.001 ns of sign-off (run ``flow-correlation-spef``), so libraries,
constraints, the 5% derates, clock reconvergence and the SRAM views agree.
Both sides extract with the kit's rules file, which holds one model, and
give the cut layers the technology's resistance (Via1 to Via4 20 ohm,
TopVia1 4 ohm, TopVia2 2.2 ohm). Two things differ:

- Sign-off scales all capacitance by 1.12 at the slow corner and leaves
  resistance as extracted. The flow times every scene on one nominal
  extraction.
- The flow's extraction reads 4.0% more capacitance than sign-off's
  unscaled one over the design (1,172.07 against 1,126.58 pF), and keeps
  more of it as coupling, which both timers count as grounded. Resistance
  agrees to 0.4% (22.54 against 22.64 Mohm).

The flow's capacitance thus stands at 0.93 of sign-off's at the slow
corner. The ACS paths feel this most. Each launches from a register whose
buffer (``sg13g2_buf_2``) drives about 0.22 pF across the array at 0.7 ns
of slew. On sign-off's own SPEF, its 12% on capacitance moves the worst of
them by 0.186 ns. The table below follows sign-off's worst path, from
``g_state[7].u_acs.metric[1]`` to ``g_state[3].u_acs.metric[13]``, part by
part.

.. table:: Worst sign-off path by part (ns), runs flow-correlation and signoff-sixth

   ============================== ========= ================ ==========
   Part                           Flow      Flow timer,      Sign-off
                                            sign-off SPEF
   ============================== ========= ================ ==========
   Launch clock at CLK            2.1520    2.1953           2.1947
   CLK to D                       5.4876    5.5531           5.5514
   of which Q to _118791_/Y       1.1821    1.2343           1.2329
   Capture clock at CLK           8.2118    8.2430           8.2424
   Clock reconvergence            0.1011    0.1021           0.1021
   Library setup time             0.3565    0.3560           0.3561
   Slack                          0.1268    0.0506           0.0523
   ============================== ========= ================ ==========

The net that load_slew26305 drives loads it with 0.2147 pF in the flow and
0.2289 pF in sign-off. The stretch from the register's Q through that
buffer to the gate after it takes 0.051 ns of the 0.064 ns by which the
data path is longer in sign-off. The launch
clock arrives 0.043 ns later there and the capture clock 0.031 ns later,
which makes up the gap of 0.075 ns. On the LLR bank reads the gap comes
from the clock tree instead. With sign-off's SPEF the SRAM's clock arrives
0.043 ns later than on the flow's extraction and its read register's
0.022 ns later, because the two branches differ in capacitance net by net.

4 Fix
=====

No single factor on the flow's capacitance brings all 100 endpoints within
0.02 ns. The table below gives the flow's own 100 worst endpoints for each
factor tried (run ``flow-correlation-scale``).

.. table:: Flow capacitance factor at the slow corner against sign-off

   ========== ============ =============== ============ =============== ==========
   Factor     Mean gap     Most optimistic Least        Over +0.02 /    Flow worst
              (ns)         (ns)            (ns)         under -0.02     (ns)
   ========== ============ =============== ============ =============== ==========
   1.00       +0.0110      +0.0800         -0.0172      22 / 0          +0.1064
   1.04       -0.0001      +0.0227         -0.0478      7 / 4           +0.0602
   1.06       -0.0083      +0.0219         -0.0666      6 / 20          +0.0269
   1.08       -0.0209      +0.0210         -0.0854      3 / 37          -0.0065
   1.12       -0.0685      +0.0177         -0.1467      0 / 63          -0.0732
   ========== ============ =============== ============ =============== ==========

A factor of 1.04 centres the gap and brings the ACS endpoints to -0.023
to +0.014 ns, but leaves seven LLR bank reads at +0.021 to +0.023 ns, which
no factor moves by more than 0.006 ns. The ECO stage's repair rounds also
extract within the router's own step, which takes no such factor. The ECO
stage therefore aims by the measured gap: ``ECO_SETUP_MARGIN`` is 0.10 ns,
the largest optimistic gap of +0.080 ns (+0.082 ns over the flow's 300
worst endpoints) with the 0.02 ns tolerance on top. The ECO stage of the
same routed design then ends as the table below gives (run ``eco-aim``).

.. table:: ECO stage by setup aim, flow timer

   ============ ============= ============ ==================
   Aim (ns)     Setup (ns)    Hold (ns)    Router violations
   ============ ============= ============ ==================
   0.05         +0.106        +0.052       0
   0.10         +0.107        +0.056       0
   ============ ============= ============ ==================

The layout of that ECO stage, rebuilt from a clean checkout and signed
off in run ``signoff-clean``, was measured again with the same target
(``make correlation`` on that run's sign-off folder). The table below
compares the two runs.

.. table:: Flow against sign-off before and after the aim, func at slow_1p08V_125C

   ============================== ================= =================
   Figure                         ECO aim 0.05 ns   ECO aim 0.10 ns
                                  (signoff-sixth)   (signoff-clean)
   ============================== ================= =================
   flow worst setup               +0.1064 ns        +0.1065 ns
   sign-off worst setup           +0.0523 ns        +0.0310 ns
   mean gap, 100 endpoints        +0.0110 ns        +0.0112 ns
   most optimistic gap            +0.0800 ns        +0.0868 ns
   endpoints over +0.02 ns        22                20
   ============================== ================= =================

The flow already ended above 0.10 ns with the lower aim, so the higher aim
changed little. The ECO's rerouting moved the worst ACS path by 0.021 ns
at sign-off, and the largest gap is now +0.087 ns, which the aim covers
with 0.013 ns left rather than the 0.02 ns intended. Sign-off's setup
stays positive in every mode and corner, and the ACS array remains the
place where the flow's extraction reads optimistic.

5 What was not checked
======================

Only setup at the slow corner was compared. Hold at the fast corner, where
sign-off scales capacitance by 0.88 and the flow again times one nominal
extraction, and the shift mode were not. Capacitance was compared by net
and over the design, not by layer, as the SPEF carries no layers. The hand-off
views' SPEF now scale capacitance alone, by 1.12 and 0.88 as sign-off
does; the timing models were not compared with sign-off.

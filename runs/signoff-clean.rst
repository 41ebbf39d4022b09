.. ============================================================================
.. signoff-clean.rst : make signoff from a clean checkout, SIGNOFF PASS
.. ============================================================================

==========================================
Sign-off of a clean rebuild
==========================================

1 Run
=====

Run ``signoff-clean`` is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
on a fresh clone of commit ``13ba155`` with no ``build/`` folder, with
the mutant proofs running beside it in its first hour. It rebuilt the netlist, the
layout, the final GDS and the hand-off views from the committed files, ran
each own check on the final layout and then against its planted fault,
then ran ``signoff run signoff/tenonel_smc.toml --record -j 4`` (signoff
1.6d) whole, in the modes func, shift and mbist at the slow, typical and
fast corners. It took 105 minutes (1:44:36 wall clock), of which sign-off
took about 78. The clone lay outside the project's usual folder, so sign-off
found no lock to compare and gave ``lock`` as not applicable; the release
run (run ``release-1.0``) compares it.

::

   PASS  check-final    14 passed, 0 failed; planted fault found
   PASS  check-clock    6 passed, 0 failed; planted fault found
   PASS  check-cells    5 passed, 0 failed; planted fault found
   PASS  check-density  20 passed, 0 failed; planted fault found
   PASS  check-views    23 passed, 0 failed; planted fault found
   PASS  scan-shift     scan-shift: PASS, 20 passed, 0 failed, 2 s; planted fault found
   PASS  reset-check    reset-check-netlist: PASS, 14 passed, 0 failed, 0 s; planted fault found
   PASS  signoff        SIGNOFF PASS tenonel_smc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   8 passed, 0 failed

The final DEF is byte for byte the one that the same commit's flow built
in another folder (run ``eco-aim``, SHA-256 ``19b1b6acf0ba``), so the
rebuild repeats.

2 What changed since run signoff-sixth
======================================

- The specification's limits give ``trst_n`` its own input budget (40% of
  the TCK period, as the SDC gives it), take power over the workload's
  peak window, leave the kit's density deck off and bound the die area to
  the frozen outline. The four ``limit:`` rows and the TopMetal2 ``tool:``
  row left signoff/pending, which is empty.
- The ECO stage aims at 0.10 ns of setup instead of 0.05 ns, from the
  measured gap between the flow's extraction and sign-off's (run
  ``flow-correlation``).
- The views' slow and fast SPEF scale capacitance alone, by 1.12 and 0.88,
  as sign-off does.
- ``make signoff`` exists. A first pass of its own checks on the earlier
  layout failed the check-cells self-test, whose twelve removed spare
  groups left 1.04% of the instances, above the 1% bar. The self-test now
  removes a quarter of the groups.

3 Figures
=========

The table below compares the main figures with run ``signoff-sixth``.

.. table:: Figures before and after

   ================================ ====================== ======================
   Figure                           signoff-sixth          signoff-clean
   ================================ ====================== ======================
   verdict                          SIGNOFF OPEN, 27 pass  SIGNOFF PASS, 28 pass
   setup, slow, func and mbist      +0.052 ns              +0.031 ns
   hold, fast, every mode           +0.063 ns              +0.062 ns
   setup, shift, slow               +4.377 ns              +4.377 ns
   power (typical)                  255.37 mW, whole run   291.64 mW, peak window
   IR drop VDD / VSS                1.50% / 0.92%          1.56% / 0.96%
   DRC                              TM2.c open             0 (density deck off)
   sdc                              29 of 31               31 of 31
   LVS                              0 faults               0 faults
   bench / gate-level runs          17 of 17 / 24 of 24    17 of 17 / 24 of 24
   coverage, lines / branches       99.7% / 99.3%          99.7% / 99.3%
   mutants, all / control           28 of 30 / 20 of 20    28 of 30 / 20 of 20
   die area                         5,232,882 um2          5,232,882 um2
   ================================ ====================== ======================

The worst setup path is the same in both runs, inside the ACS array:

::

   setup/func/slow_1p08V_125C | 0.031001 ns (at least 0),
   u_vit.u_metric.g_state[7].u_acs.metric[1]$_DFF_PP0_/Q to
   u_vit.u_metric.g_state[3].u_acs.metric[13]$_DFF_PP0_/D
   hold/func/fast_1p32V_m40C | 0.061846 ns (at least 0),
   u_comb.g_bank[7].u_bank.b_din_q[11]$_DFF_PP0_/Q to
   u_comb.g_bank[7].u_bank.b_dout[11]$_DFF_PP0_/SCD
   drop/VDD | 1.5636 % (at most 1.6), 18.8 mV at hold37476 (34.53, 805.307)
   drop/VSS | 0.96142 % (at most 1.6), 11.5 mV at clkbuf_leaf_1331_clk_core (44.044, 1058.02)

The table gives the worst setup and hold by mode and corner, with the
worst of recovery and removal where it is lower.

.. table:: Worst slack by mode and corner (ns), run signoff-clean

   ====== ================ ========= ========= =========================================
   Mode   Corner           Setup     Hold      Worst setup endpoint
   ====== ================ ========= ========= =========================================
   func   slow_1p08V_125C  +0.031    +0.149    ACS metric, u_vit.u_metric.g_state[3]
   func   typ_1p20V_25C    +1.602    +0.137    RS byte output from byte_ready
   func   fast_1p32V_m40C  +2.072    +0.062    RS byte output from byte_ready
   shift  slow_1p08V_125C  +4.377    +0.235    trst_n recovery at the TDO register
   shift  typ_1p20V_25C    +4.548    +0.145    trst_n recovery at the TDO register
   shift  fast_1p32V_m40C  +4.639    +0.062    trst_n recovery at the TDO register
   mbist  slow_1p08V_125C  +0.031    +0.149    ACS metric, u_vit.u_metric.g_state[3]
   mbist  typ_1p20V_25C    +1.602    +0.137    RS byte output from byte_ready
   mbist  fast_1p32V_m40C  +2.072    +0.062    RS byte output from byte_ready
   ====== ================ ========= ========= =========================================

Power and IR drop are taken over 183,581 to 192,331 ns of the workload
run. The drop is highest at the west edge at mid-height, as run
``power-window`` found on the earlier layout. The setup margin fell by
0.021 ns at the ACS array with the ECO's new aim, which run
``flow-correlation`` records.

4 Not checked
=============

The lock was not compared in this run (no lock beside the clone). The
own checks ran on the final layout of the run; the mutant proofs (run
``mutant-proof``) and the flow correlation are separate targets. Sign-off
judged the final DEF and GDS and not the other views, which
``make check-views`` holds to them.
